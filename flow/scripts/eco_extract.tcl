source [file dirname [info script]]/load.tcl
read_db $::env(LOHR_BUILD)/7_route.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(LOHR_BUILD)/7_route.spef
