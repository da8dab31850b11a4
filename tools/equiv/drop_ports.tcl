# usage: tclsh drop_ports.tcl TOP IN OUT PORT..
# The named outputs leave the port list of module TOP and stay as wires, so
# that their drivers remain but nothing compares them.
lassign $argv top source target
set ports [lrange $argv 3 end]

set file [open $source r]
set text [read $file]
close $file

# port list of the top module
if {![regexp -indices "module\\s+${top}\\s*\\((\[^)\]*)\\)\\s*;" $text match list]} {
  puts stderr "drop_ports: no module $top in $source"
  exit 1
}
set names {}
foreach name [split [string range $text {*}$list] ,] {
  lappend names [string trim $name]
}

foreach port $ports {
  set index [lsearch -exact $names $port]
  if {$index < 0} {
    puts stderr "drop_ports: $top has no port $port"
    exit 1
  }
  set names [lreplace $names $index $index]
}
set header "[join $names ",\n    "]"
set text [string replace $text [lindex $list 0] [lindex $list 1] $header]

# declarations after the header
foreach port $ports {
  set pattern "(\n\\s*)output(\\s+(?:wire\\s+)?(?:\\\[\[^\]\]*\\\]\\s*)?)$port\\s*;"
  if {[regsub $pattern $text "\\1wire\\2$port;" text] != 1} {
    puts stderr "drop_ports: no single output declaration of $port"
    exit 1
  }
}

set file [open $target w]
puts -nonewline $file $text
close $file
