# Layout only, applied once the clock tree is built (flow/common/post_cts.tcl); sign-off keeps the kit's
# limits. At the kit's slew limit the repair left an o21ai_1 driving 87 fF with a 1.3 ns edge on the
# partition's worst setup path (119 fF and 1.8 ns in release 2.0), because it mends a weak driver only
# where slack is negative. A tighter limit makes it size or buffer such drivers off the critical path too.
set_max_transition 0.6 [current_design]
