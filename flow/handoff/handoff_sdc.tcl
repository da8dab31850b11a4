set_thread_count $::env(NUM_CORES)
set corners $::env(SDC_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach lib [dict get $::env(SDC_LIBS) $corner] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ODB_FILE)
foreach corner $corners {
  read_spef -corner $corner [dict get $::env(SDC_SPEFS) $corner]
}
set ::clock_tree_built 1

# early and late clock arrival at a pin
proc pin_arrival {pin corner clock} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    utl::error FLW 951 "no rising $clock arrival at [get_full_name $pin] in $corner"
  }
  format "%.3f:%.3f" $early $late
}

# clock pin and clock of the one register among cells
proc stage_clock_pin {cells} {
  set names [lmap cell $cells {get_full_name $cell}]
  set found {}
  foreach pin [all_registers -clock_pins] {
    if {[get_full_name [$pin instance]] in $names} {
      lappend found $pin
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 954 "[llength $found] register clock pins among [join $names {, }]"
  }
  set pin [lindex $found 0]
  with_output_to_variable text [list report_arrival -scene [lindex $::corners 0] -digits 6 $pin]
  if {![regexp {\((\w+) \^\) r [-0-9.]+:[-0-9.]+} $text -> clock]} {
    utl::error FLW 955 "no rising clock arrival at [get_full_name $pin]"
  }
  list $pin $clock
}

# The mode's constraints are copied with their comments and every sourced file in place. Each command
# also runs here, so that a port budget's reference can be resolved to a clock pin of this layout.
set exceptions {set_false_path set_max_delay set_min_delay set_multicycle_path set_case_analysis set_disable_timing}
set output {}
set unexplained {}
proc copy_file {file} {
  global output corners exceptions unexplained
  set handle [open $file]
  set lines [split [string trimright [read $handle] \n] \n]
  close $handle
  lappend output "# [file tail $file]"
  set command ""
  set previous ""
  foreach line $lines {
    append command $line
    if {![info complete $command]} {
      append command \n
      continue
    }
    set text $command
    set command ""
    if {[regexp {^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]\s*$} $text -> name]} {
      copy_file [file join [file dirname $file] $name]
      continue
    }
    if {[regexp {^\s*source\s+(\S+)\s*$} $text -> sourced]} {
      uplevel #0 [list source $sourced]
      continue
    }
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $text -> name clock]} {
      set reference [at_mean_arrival $clock]
      if {[llength $reference] != 4} {
        utl::error FLW 952 "$clock has no reference pin: $reference"
      }
      set pin [lindex $reference 3]
      set arrivals [lmap corner $corners {list $corner [pin_arrival $pin $corner $clock]}]
      lappend output "# The port budgets count from the mean arrival of $clock at the block's registers. The register"
      lappend output "# clock pin below lies nearest that mean. When the block is timed from its Liberty view, add"
      lappend output "# the pin's late clock arrival to the -max input delays and its early arrival to the -min ones,"
      lappend output "# and take them from the output delays in the same way."
      lappend output "# reference arrival of $clock, early:late (ns): [join [lmap item $arrivals {join $item { }}] {, }]"
      set text "set $name \[list -clock $clock -reference_pin \[get_pins {[get_full_name $pin]}\]\]"
    }
    uplevel #0 $text

    # The model's setup to a synchronizer's first stage counts from the block's clock pin, so a bound
    # from a port to that stage gets the stage's clock arrival noted beside it.
    set notes {}
    if {[regexp {^\s*set_max_delay\s+\S+\s+-ignore_clock_latency\s+-from \[get_ports (\w+)\]\s+-to \[get_cells \{([^\}]*)\}\]\s*$} \
          $text -> port pattern]} {
      lassign [stage_clock_pin [get_cells $pattern]] pin clock
      set arrivals [lmap corner $corners {list $corner [pin_arrival $pin $corner $clock]}]
      lappend notes "# When the block is timed from its Liberty view, this bound holds from the $port pin to $clock,"
      lappend notes "# without clock latency, less the early clock arrival at [get_full_name $pin]."
      lappend notes "# first-stage arrival of $port at $clock, early:late (ns): [join [lmap item $arrivals {join $item { }}] {, }]"
    }
    set word [lindex [regexp -inline {^\s*(\S+)} $text] 1]
    if {$word in $exceptions && ![string match "#*" [string trim $previous]]
        && [lindex [regexp -inline {^\s*(\S+)} $previous] 1] ni $exceptions} {
      lappend unexplained "[file tail $file]: $text"
    }
    if {[string trim $text] ne ""} {
      set previous $text
    }
    lappend output $text {*}$notes
  }
}

set mode_sdc $::env(MODE_SDC)
copy_file $mode_sdc
if {[llength $unexplained]} {
  utl::error FLW 953 "exceptions without a written reason: [lrange $unexplained 0 2]"
}

set handle [open $::env(SDC_FILE) w]
puts $handle "# fmc_top, mode $::env(SDC_MODE), for the chip. Written by flow/handoff/handoff_sdc.tcl from"
puts $handle "# [file tail $mode_sdc] and the files that it sources, with each port budget's reference resolved"
puts $handle "# on the routed top. It needs no other file."
puts $handle ""
puts $handle [join $output \n]
puts $handle ""
puts $handle "# the block's clock tree is built"
puts $handle "set_propagated_clock \[all_clocks\]"
close $handle
puts "sdc: $::env(SDC_MODE) written to $::env(SDC_FILE), [llength $output] lines"
