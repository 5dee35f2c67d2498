source flow/setup.tcl

read_db $build/final.odb
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(HANDOFF_SPEF)
