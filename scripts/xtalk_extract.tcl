# Extraction of a routed DEF as sign-off reads it

foreach lef $::env(XE_LEFS) {
  read_lef $lef
}
read_def $::env(XE_DEF)

# Set each cut's resistance, the platform's setRC.tcl values in ohms (V9 as V8)
foreach {layer ohms} {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(XE_RULES)
write_spef $::env(XE_SPEF)
puts "XTALK EXTRACT DONE"
