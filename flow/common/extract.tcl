set_thread_count $::env(NUM_CORES)
read_db $::env(ODB_FILE)

# cut resistance from the technology LEF
# The platform's RC settings give the vias a tenth of the resistance that
# the kit's LEF states. Extraction takes the LEF's values, as sign-off does.
set tech [ord::get_db_tech]
set handle [open $::env(TECH_LEF)]
set layer ""
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
    set layer ""
  } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
    set cut [$tech findLayer $layer]
    if {$cut ne "NULL" && [$cut getType] eq "CUT"} {
      $cut setResistance $ohms
    }
  }
}
close $handle

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_FILE)
