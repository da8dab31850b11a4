# Netlist and slow and fast parasitics of one level from its newest layout database, for flat
# timing before the level's own hand-off views exist.
# env: VIEW_DB, VIEW_LIBS, VIEW_RC, VIEW_RULES, VIEW_NETLIST, VIEW_SPEF_SLOW, VIEW_SPEF_FAST

if {![file readable $::env(VIEW_DB)]} {
  error "no layout database to read: '$::env(VIEW_DB)'"
}
read_db $::env(VIEW_DB)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
source $::env(VIEW_RC)
write_verilog $::env(VIEW_NETLIST)

# a routed layout is extracted, a placed one estimated
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set raw $::env(VIEW_SPEF_SLOW).nominal
if {$routed} {
  extract_parasitics -ext_model_file $::env(VIEW_RULES)
  write_spef $raw
} else {
  estimate_parasitics -placement -spef_file $raw
}
puts "views of [file tail $::env(VIEW_DB)]: [expr {$routed ? {extracted} : {estimated from placement}}]"

# The kit's rules are nominal only, so the corners scale capacitance by the spread that sign-off
# takes for them: 1.12 for max RC at the slow corner and 0.88 for min RC at the fast one.
set handle [open $raw]
set text [read $handle]
close $handle
foreach {target scale} [list $::env(VIEW_SPEF_SLOW) 1.12 $::env(VIEW_SPEF_FAST) 0.88] {
  if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled]} {
    error "$raw: no *C_UNIT 1 PF line to scale"
  }
  set handle [open $target w]
  puts -nonewline $handle $scaled
  close $handle
}
file delete $raw
