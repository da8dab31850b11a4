# the spliced DEF as the ECO's routed database
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(SPLICED_DEF)
write_db $::env(ROUTE_ODB)
