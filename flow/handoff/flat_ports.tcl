# Port paths of the flat block: both levels' netlists, each copy of the partition with its own parasitics.
set out $::env(READ_OUT)
source [file join [file dirname [info script]] readback_status.tcl]

if {[info commands set_thread_count] ne ""} {
  set_thread_count 1
}
foreach lib $::env(READ_LIBS) {
  read_liberty $lib
}
foreach name {READ_PART_NETLIST READ_TOP_NETLIST READ_PART_SPEF READ_TOP_SPEF READ_SDC} {
  if {![file readable $::env($name)]} {
    miss "$name: cannot read $::env($name)"
  }
}
source [file join [file dirname [info script]] .. common flat_design.tcl]
set copies {u_part_nw u_part_ne u_part_sw u_part_se}
set missing [link_flat_block $::env(READ_PART_NETLIST) $::env(READ_TOP_NETLIST) $copies]
if {[llength $missing]} {
  miss [join $missing ", "]
}
set log [read_flat_parasitics $::env(READ_TOP_SPEF) $::env(READ_PART_SPEF) $copies]
set warnings [faults_in $log]
if {[llength $warnings]} {
  miss "[llength $warnings] warnings or errors reading the parasitics, the first: [lindex $warnings 0]"
}
note "netlists and parasitics read"

set_operating_conditions -analysis_type on_chip_variation
set ::clock_tree_built 1
with_output_to_variable log [list read_sdc $::env(READ_SDC)]
set warnings [faults_in $log]
if {[llength $warnings]} {
  miss "[llength $warnings] warnings or errors reading [file tail $::env(READ_SDC)], the first: [lindex $warnings 0]"
}
if {[llength [all_clocks]] != 2} {
  miss "[file tail $::env(READ_SDC)] defines [llength [all_clocks]] clocks"
}
set_propagated_clock [all_clocks]
note "[file tail $::env(READ_SDC)] read without warnings"

source [file join [file dirname [info script]] port_groups.tcl]
report_port_groups $out.tsv $::env(READ_LABEL)
note "port groups reported"
close $status
