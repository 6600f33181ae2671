# One corner a session: with several loaded, every view would get the slow clock-to-output.
source [file dirname [info script]]/load.tcl
read_db $::env(IN_ODB)

# parasitics of the routed wires; the kit has one set of extraction rules for every corner
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $::env(OUT_SPEF)
read_spef $::env(OUT_SPEF)

set ::clock_tree_built 1
read_sdc $::env(SDC)

write_timing_model -library_name $::env(LEVEL)_$::env(CORNER) -cell_name $::env(LEVEL) $::env(OUT_LIB)
if {[info exists ::env(OUT_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT_LEF)
  write_verilog $::env(OUT_VERILOG)
}
