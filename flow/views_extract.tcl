read_db $::env(BUILD)/final.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(VIEWS_DIR)/krems_fpf_$::env(CORNER).spef
