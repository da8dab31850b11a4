# Layout only, applied once the clock tree is built (flow/common/post_cts.tcl); sign-off keeps the kit's
# limits. The partitions take their inputs by 3.0 ns after their registers' mean clock arrival (interface
# manual, section Partition pins), but the top times those pins through the partitions' views, which
# allow about 1.9 ns more, so its repair never sees the budget. At the kit's slew limit it left a 0.3 pF
# fork of the east tag station on an inv_2 with a 1.0 ns edge, and flat timing saw tag_vaddr[1] reach the
# NE and SE copies 0.16 ns late. A tighter limit on the top's own nets makes the repair buffer them.
set_max_transition 0.5 [current_design]
