set run $::env(POWER_RUN)
set out $::env(POWER_SESSION)
file mkdir $out

proc plain {object} {
  string map {\\ {}} [get_full_name $object]
}

# libraries, layout and typical parasitics of the run
read_liberty $::env(POWER_CELL_LIB)
foreach lib [lsort [glob $run/power/*.lib]] {
  read_liberty $lib
}
read_db $run/layout/final.odb

set spef [glob $run/parasitics/typ*.spef]
if {[llength $spef] != 1} {
  error "expected one typical SPEF in $run/parasitics, found [llength $spef]"
}
set divider /
set handle [open $spef]
while {[gets $handle line] >= 0} {
  if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
}
close $handle
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

# loads, drivers and activity
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $run/power/ports.sdc
namespace eval ::so {}
source $run/activity/activity.tcl

set scene [sta::cmd_scene]
set registers [dict create]
foreach inst [all_registers -cells] {
  dict set registers [plain $inst] 1
}

# every leaf instance at the run's activity
set handle [open $out/cells.tsv w]
puts $handle [join {instance cell memory sequential buffer internal_w switching_w leakage_w total_w} \t]
set memories {}
set flops {}
foreach inst [sta::network_leaf_instances] {
  set name [plain $inst]
  set cell [$inst liberty_cell]
  set memory 0
  set buffer 0
  if {$cell ne "NULL"} {
    set memory [get_property $cell is_memory]
    set buffer [expr {[$cell is_buffer] || [$cell is_inverter]}]
  }
  set sequential [dict exists $registers $name]
  if {$memory} {
    lappend memories $inst
  } elseif {$sequential} {
    lappend flops $inst
  }
  puts $handle [join [list $name [get_property $inst ref_name] $memory $sequential $buffer \
    {*}[sta::instance_power $inst $scene]] \t]
}
close $handle

# The duty of every pin is kept when its density is set to zero, because the clock pin's energy
# depends on the states of the other pins.
proc silence {pin} {
  set key [string map {\\ {} / .} [get_full_name $pin]]
  if {[info exists ::so::activity($key)]} {
    set duty [lindex $::so::activity($key) 1]
  } else {
    set duty [lindex [get_property $pin activity] 1]
  }
  sta::set_power_pin_activity $pin 0 $duty
}

# registers with only their clock pins toggling
foreach inst $flops {
  foreach pin [get_pins -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    if {![get_property $pin is_register_clock]} {
      silence $pin
    }
  }
}
set handle [open $out/clock_pins.tsv w]
puts $handle [join {instance internal_w switching_w leakage_w total_w} \t]
foreach inst $flops {
  puts $handle [join [list [plain $inst] {*}[sta::instance_power $inst $scene]] \t]
}
close $handle
source $run/activity/activity.tcl

# memories with their clock stopped
foreach inst $memories {
  foreach pin [get_pins -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    if {[get_property $pin is_clock]} {
      silence $pin
    }
  }
}
set handle [open $out/clock_stopped.tsv w]
puts $handle [join {instance internal_w switching_w leakage_w total_w} \t]
foreach inst $memories {
  puts $handle [join [list [plain $inst] {*}[sta::instance_power $inst $scene]] \t]
}
close $handle

# The clock network is traced from the clock sources through buffers, inverters and clock gates.
# The timer's own clock network is not used, because the run's memory Liberty copies give the
# read data a combinational arc from the clock and the clocks would reach the data logic.
source $run/power/mode.sdc
set handle [open $out/clock_network.tsv w]
puts $handle [join {driver load pin kind} \t]
set front {}
foreach clock [all_clocks] {
  foreach source [$clock sources] {
    lappend front $source
  }
}
set seen [dict create]
while {[llength $front]} {
  set driver [lindex $front 0]
  set front [lrange $front 1 end]
  if {[get_property $driver is_port]} {
    set net [[$driver term] net]
    set from -
  } else {
    set net [$driver net]
    set from [plain [$driver instance]]
  }
  if {$net eq "NULL"} continue
  foreach load [get_pins -quiet -of_objects $net -filter {direction == input}] {
    set inst [$load instance]
    set cell [$inst liberty_cell]
    set kind other
    if {$cell eq "NULL"} {
      set kind block
    } elseif {[get_property $load is_register_clock]} {
      set kind register
    } elseif {[get_property $cell is_memory]} {
      set kind memory
    } elseif {[$cell is_buffer] || [$cell is_inverter] || [string match sg13g2_*lgcp* [$cell name]]} {
      set kind tree
    } elseif {[llength [get_pins -quiet -of_objects $inst -filter {direction == output}]] == 0} {
      set kind diode
    }
    puts $handle [join [list $from [plain $inst] [get_property $load lib_pin_name] $kind] \t]
    if {$kind eq "tree" && ![dict exists $seen [plain $inst]]} {
      dict set seen [plain $inst] 1
      foreach output [get_pins -of_objects $inst -filter {direction == output}] {
        lappend front $output
      }
    }
  }
}
close $handle
puts "POWER SESSION DONE"
