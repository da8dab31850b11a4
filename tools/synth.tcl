set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT_DIR)
file mkdir $out_dir

set_thread_count $::env(SYNTH_THREADS)

# libraries
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# registers as written
# Every register keeps its name, its polarity and its place, also constant
# and equal ones, because the rtl check pairs registers by name and the scan
# swap needs a flop for each of them. The floorplan is sized with them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# design
read_rtl -top $top -include $::env(SYNTH_INCLUDE) {*}$::env(SYNTH_SOURCES)
link_design
# the constraints may source files from one further folder
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# instantiated clock gates stay, also one that is always enabled
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
if {[llength $clock_gates] > 0} {
  set_dont_touch $clock_gates
}

# build
set stage_args {}
if {[info exists ::env(SYNTH_STAGES)] && $::env(SYNTH_STAGES) ne ""} {
  lappend stage_args -stages $::env(SYNTH_STAGES)
}
synthesize -effort $::env(SYNTH_EFFORT) {*}$stage_args

# reports
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_checks -path_count 20 -format end > $out_dir/endpoints.txt
report_checks -path_count 5 > $out_dir/paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/checks.txt

# cell counts; logic_cells leaves out buffers and ties
set synth_cells 0
set logic_cells 0
set registers 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  incr synth_cells
  if {![regexp {^sg13g2_(buf|tie)} $master]} {
    incr logic_cells
  }
  if {[regexp {^sg13g2_s?dfrbp} $master]} {
    incr registers
  }
}
set counts [open $out_dir/counts.txt w]
puts $counts "synth_cells $synth_cells"
puts $counts "logic_cells $logic_cells"
puts $counts "registers $registers"
close $counts
puts "synth_cells $synth_cells logic_cells $logic_cells registers $registers"

write_netlist $::env(SYNTH_NETLIST)
