source flow/setup.tcl
load_stage 5_2_detailed_route

# Decap cells are left out, because on routed rows they can break spacing to the wires.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

write_db $build/6_1_fill.odb
