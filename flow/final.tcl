set ::clock_tree_built 1
source flow/setup.tcl
source flow/report_corners.tcl
load_stage 6_2_eco
set_propagated_clock [all_clocks]

global_connect
check_placement -verbose
report_design_area

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# routed picture, small
save_image -resolution 4.0 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build/final.png

# timing with extracted parasitics
# Extraction drops the router's patches from the database in memory, so it
# comes after the database and the DEF are written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $build/final.spef
# Sign-off reads the extraction's capacitance 1.12 times at slow and 0.88 times
# at fast; read at 1.0, B7's final stage gave -0.443 ns where sign-off gave
# -0.788 ns.
foreach {corner scale} {slow 1.12 fast 0.88} {
  exec sed "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $build/final.spef > $build/final_$corner.spef
  read_spef -corner $corner $build/final_$corner.spef
}
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
report_corners "routed"
