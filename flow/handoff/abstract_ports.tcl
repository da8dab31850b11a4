# Port paths of the block from its hand-off views alone: the abstract, the Liberty model and the SDC,
# around a wrapper that carries the block's port names.
set out $::env(READ_OUT)
set corner $::env(READ_CORNER)
source [file join [file dirname [info script]] readback_status.tcl]

set_thread_count 1
foreach file [list $::env(TECH_LEF) $::env(CELL_LEF) $::env(BLOCK_LEF) $::env(BLOCK_LIB) $::env(READ_SDC)] {
  if {![file readable $file]} {
    miss "cannot read $file"
  }
}

# the abstract
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(BLOCK_LEF)
set master [[ord::get_db] findMaster fmc_top]
if {$master eq "NULL"} {
  miss "[file tail $::env(BLOCK_LEF)] holds no macro fmc_top"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set faults {}
set size [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
if {$size ne {2636.0 2136.0}} {
  lappend faults "size $size"
}
set keepout [lmap value $::env(KEEPOUT) {expr {round($value * $dbu)}}]
lassign $keepout keep_x1 keep_y1 keep_x2 keep_y2
set blocked {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  dict incr blocked $layer
  if {[$box xMin] < $keep_x2 && [$box xMax] > $keep_x1 && [$box yMin] < $keep_y2 && [$box yMax] > $keep_y1} {
    lappend faults "an obstruction on $layer reaches into the keep-out"
  }
}
if {[lsort [dict keys $blocked]] ne [lsort {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}]} {
  lappend faults "obstructions on [lsort [dict keys $blocked]]"
}
set pin_layers {}
set ports {}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict set pin_layers [$mterm getSigType] [[$box getTechLayer] getName] 1
    }
  }
  if {[$mterm getSigType] ni {POWER GROUND}} {
    lappend ports [list [$mterm getName] [string tolower [$mterm getIoType]]]
  }
}
foreach kind {POWER GROUND} {
  if {![dict exists $pin_layers $kind] || [dict keys [dict get $pin_layers $kind]] ne "TopMetal2"} {
    lappend faults "$kind pins not on TopMetal2 alone"
  }
}
if {[llength $faults]} {
  miss "abstract: [join $faults {, }]"
}
note "abstract: [llength $ports] signal pins on [lsort [dict keys [dict get $pin_layers SIGNAL]]],\
  supplies on TopMetal2, obstructions on [llength [dict keys $blocked]] layers clear of the keep-out"

# wrapper with one block, its buses whole
set directions {}
set bits {}
foreach port $ports {
  lassign $port name direction
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
    dict set directions $base $direction
    dict lappend bits $base $bit
  } else {
    dict set directions $name $direction
  }
}
set declarations {}
set connections {}
dict for {name direction} $directions {
  set range ""
  if {[dict exists $bits $name]} {
    set indices [dict get $bits $name]
    set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
  }
  lappend declarations "  $direction $range$name;"
  lappend connections "    .$name\($name\)"
}
set handle [open $out.wrapper.v w]
puts $handle "module fmc_handoff ([join [dict keys $directions] {, }]);"
puts $handle [join $declarations \n]
puts $handle "  fmc_top u_block (\n[join $connections ,\n]\n  );"
puts $handle "endmodule"
close $handle

read_liberty $::env(CELL_LIB)
read_liberty $::env(BLOCK_LIB)
with_output_to_variable log [list read_verilog $out.wrapper.v]
with_output_to_variable text [list link_design fmc_handoff]
append log $text
set warnings [faults_in $log]
if {[llength $warnings]} {
  miss "[llength $warnings] warnings or errors linking the wrapper, the first: [lindex $warnings 0]"
}
set open {}
foreach pin [get_pins -quiet u_block/*] {
  if {![llength [get_nets -quiet -of_objects $pin]]} {
    lappend open [get_full_name $pin]
  }
}
if {[llength [get_pins -quiet u_block/*]] != [llength $ports] || [llength $open]} {
  miss "the wrapper connects [expr {[llength [get_pins -quiet u_block/*]] - [llength $open]}] of [llength $ports] block pins"
}
note "[file tail $::env(BLOCK_LIB)] linked in a wrapper of [dict size $directions] ports"

# The SDC's budget references are inner pins of the block, so each gives way to its clock arrival at
# this corner, as the SDC's notes give it. A port's bound to a synchronizer's first stage goes to the
# stage's clock, less the stage's noted early arrival, since the model's setup counts from the
# block's clock pin. Other commands on inner cells have no object here and are left out.
set handle [open $::env(READ_SDC)]
set lines [split [read $handle] \n]
close $handle
set arrivals {}
set stages {}
foreach line $lines {
  if {[regexp {^# reference arrival of (\w+), early:late \(ns\): (.*)$} $line -> clock list]} {
    foreach item [split $list ,] {
      lassign [string trim $item] name times
      if {$name eq $corner} {
        dict set arrivals $clock [split $times :]
      }
    }
  }
  if {[regexp {^# first-stage arrival of (\w+) at (\w+), early:late \(ns\): (.*)$} $line -> port clock list]} {
    foreach item [split $list ,] {
      lassign [string trim $item] name times
      if {$name eq $corner} {
        dict set stages $port [list $clock {*}[split $times :]]
      }
    }
  }
}
set sides {}
set kept {}
set left_out {}
set moved 0
set command ""
foreach line $lines {
  append command $line
  if {![info complete $command]} {
    append command \n
    continue
  }
  set text $command
  set command ""
  if {[regexp {^set (\w+) \[list -clock (\w+) -reference_pin \[get_pins \{[^\}]*\}\]\]$} $text -> name clock]} {
    if {![dict exists $arrivals $clock]} {
      miss "no reference arrival of $clock at $corner in [file tail $::env(READ_SDC)]"
    }
    dict set sides $name $clock
    lappend kept "set $name \[list -clock $clock\]"
  } elseif {[regexp {^\s*set_max_delay\s+([-0-9.]+)\s+-ignore_clock_latency\s+-from \[get_ports (\w+)\]\s+-to \[get_cells \{[^\}]*\}\]\s*$} \
                $text -> value port] && [dict exists $stages $port]} {
    lassign [dict get $stages $port] clock early
    lappend kept "set_max_delay [format %.3f [expr {$value - $early}]] -ignore_clock_latency\
      -from \[get_ports $port\] -to \[get_clocks $clock\]"
    incr moved
  } elseif {[regexp {^\s*set_false_path\s+-hold\s+-from \[get_ports (\w+)\]\s+-to \[get_cells \{[^\}]*\}\]\s*$} \
                $text -> port] && [dict exists $stages $port]} {
    lappend kept "set_false_path -hold -from \[get_ports $port\] -to \[get_clocks [lindex [dict get $stages $port] 0]\]"
    incr moved
  } elseif {[regexp {get_cells|get_pins|reference_pin} $text]} {
    lappend left_out [string trim $text]
  } elseif {[regexp {^\s*set_(input|output)_delay\s} $text]} {
    if {![regexp {^(\s*set_(input|output)_delay \{\*\}\$(\w+) -(max|min)) ([-0-9.]+)( .*)$} $text \
          -> head direction name side value tail] || ![dict exists $sides $name]} {
      miss "unexpected port delay: $text"
    }
    lassign [dict get $arrivals [dict get $sides $name]] early late
    set shift [expr {$side eq "max" ? $late : $early}]
    set value [expr {$direction eq "input" ? $value + $shift : $value - $shift}]
    lappend kept "$head [format %.3f $value]$tail"
  } else {
    lappend kept $text
  }
}
set handle [open $out.sdc w]
puts $handle [join $kept \n]
close $handle
with_output_to_variable log [list read_sdc $out.sdc]
set warnings [faults_in $log]
if {[llength $warnings]} {
  miss "[llength $warnings] warnings or errors reading [file tail $::env(READ_SDC)] on the wrapper, the first: [lindex $warnings 0]"
}
if {[llength [all_clocks]] != 2} {
  miss "[file tail $::env(READ_SDC)] defines [llength [all_clocks]] clocks on the wrapper"
}
set_propagated_clock [all_clocks]
note "[file tail $::env(READ_SDC)] read on the wrapper, $moved reset commands moved to the block's pins,\
  [llength $left_out] commands on inner cells left out"
set handle [open $out.left_out.sdc w]
puts $handle [join $left_out \n]
close $handle

source [file join [file dirname [info script]] port_groups.tcl]
report_port_groups $out.tsv $::env(READ_LABEL)
note "port groups reported"
close $status
