set ::clock_tree_built 1
source flow/setup.tcl
load_stage $::env(STAGE)

# Extraction drops the router's patches from the database in memory, so it
# runs in a session of its own and writes only the parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $build/$::env(STAGE).spef
