# usage: tclsh open_clock.tcl NETLIST INSTANCE COPY
# Writes a copy of the netlist in which the instance's clk pin is left open.

lassign $argv source instance target
set handle [open $source]
set text [read $handle]
close $handle

set start [string first " $instance (" $text]
if {$start < 0} {
  error "$source: no instance $instance"
}
set end [string first ");" $text $start]
set ports [string range $text $start $end]
if {[regsub -all {\.clk\s*\([^)]*\)} $ports ".clk()" opened] != 1} {
  error "$source: $instance has no single clk connection"
}

set handle [open $target w]
puts -nonewline $handle [string replace $text $start $end $opened]
close $handle
