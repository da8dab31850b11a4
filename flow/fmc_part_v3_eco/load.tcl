# the spliced DEF as the ECO's routed database, with the edit's dont_touch cells and nets
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(SPLICED_DEF)
set block [ord::get_db_block]
set handle [open $::env(DONT_TOUCH)]
set count 0
foreach line [split [read $handle] \n] {
  if { [llength $line] != 2 } continue
  lassign $line kind name
  set object [expr { $kind == "inst" ? [$block findInst $name] : [$block findNet $name] }]
  if { $object == "NULL" } {
    error "eco: $kind $name of the edit is not in the spliced DEF"
  }
  $object setDoNotTouch 1
  incr count
}
close $handle
puts "eco: dont_touch set again on $count cells and nets"
write_db $::env(ROUTE_ODB)
