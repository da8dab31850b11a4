# usage: tclsh break_gate.tcl IN OUT FROM TO
# The first instance of cell FROM becomes cell TO, which must have the same
# pins. Prints the instance so that the log shows which gate was changed.
lassign $argv source target from to

set file [open $source r]
set text [read $file]
close $file

if {![regexp -indices -lineanchor "^(\\s*)${from}(\\s+)(\[^\\s(\]+)" $text match indent space instance]} {
  puts stderr "break_gate: no instance of $from in $source"
  exit 1
}
set name [string range $text {*}$instance]
set start [expr {[lindex $indent 1] + 1}]
set end [expr {[lindex $space 0] - 1}]
set text [string replace $text $start $end $to]

set file [open $target w]
puts -nonewline $file $text
close $file
puts "break_gate: $name is now $to, was $from"
