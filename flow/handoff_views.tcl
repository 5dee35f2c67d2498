source flow/setup.tcl

# TIMING VIEW
# One corner a session, from constraints without driving cells, because the
# view writer adds the clock port's driving cell to every arc.
set ::clock_tree_built 1
read_db $build/final.odb
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)
write_timing_model -library_name ${level}_$corner -cell_name $level $::env(HANDOFF_LIB)
