# usage: tclsh fault_inputs.tcl FAULT COPY VALUE NETLIST SPEF FOLDER
# Writes FOLDER/fmc_top.v and FOLDER/fmc_top_slow.spef from the top's netlist and parasitics with one fault:
#   resistance  every resistance of the top's net into COPY's clk pin multiplied by VALUE
#   unannotated the parasitics of that net left out (VALUE unused)
#   open        COPY's clk pin left open

lassign $argv fault copy value netlist_file spef_file folder
file mkdir $folder

proc slurp {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  return $text
}

proc spill {file text} {
  set handle [open $file w]
  puts -nonewline $handle $text
  close $handle
}

set netlist [slurp $netlist_file]
set start [string first " $copy (" $netlist]
if {$start < 0} {
  error "$netlist_file: no instance $copy"
}
set end [string first ");" $netlist $start]
set ports [string range $netlist $start $end]
if {![regexp {\.clk\s*\(\s*(\S+)\s*\)} $ports -> clock_net]} {
  error "$netlist_file: $copy has no clk connection"
}

switch $fault {
  resistance -
  unannotated {
    file copy -force $netlist_file $folder/fmc_top.v
    set lines [split [slurp $spef_file] "\n"]
    set name ""
    foreach line $lines {
      if {[regexp {^(\*[0-9]+) (\S+)$} $line -> number net] && $net eq $clock_net} {
        set name $number
        break
      }
    }
    if {$name eq ""} {
      error "$spef_file: no name map entry for $clock_net"
    }
    set inside 0
    set section ""
    set changed 0
    set result {}
    foreach line $lines {
      set words [split $line]
      if {[lindex $words 0] eq "*D_NET"} {
        set inside [expr {[lindex $words 1] eq $name}]
      } elseif {[string match {\*[A-Z]*} $line]} {
        set section [lindex $words 0]
      }
      if {$inside && $fault eq "unannotated"} {
        if {[lindex $words 0] eq "*END"} {
          set inside 0
          incr changed
        }
        continue
      }
      if {$inside && $section eq "*RES" && [llength $words] == 4} {
        lset words 3 [format %.4f [expr {[lindex $words 3] * $value}]]
        set line [join $words]
        incr changed
      }
      lappend result $line
    }
    if {!$changed} {
      error "$spef_file: net $clock_net ($name) has no parasitics to change"
    }
    spill $folder/fmc_top_slow.spef [join $result "\n"]
    if {$fault eq "resistance"} {
      puts "$copy: $changed resistances of $clock_net multiplied by $value"
    } else {
      puts "$copy: the parasitics of $clock_net left out"
    }
  }
  open {
    regsub {\.clk\s*\([^)]*\)} $ports ".clk()" opened
    spill $folder/fmc_top.v [string replace $netlist $start $end $opened]
    file copy -force $spef_file $folder/fmc_top_slow.spef
    puts "$copy: clk pin left open"
  }
  default {
    error "unknown fault '$fault'"
  }
}
