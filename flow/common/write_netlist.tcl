read_db $::env(ODB_FILE)

# The antenna diodes stay in the netlist, because the extracted parasitics connect them. Only fill goes.
set fill {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^sg13g2_(fill|decap)_} [$master getName]]} {
      lappend fill [$master getName]
    }
  }
}
write_verilog -remove_cells $fill $::env(NETLIST_FILE)
