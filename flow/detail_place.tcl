source flow/setup.tcl
load_stage 3_1_place

detailed_placement
optimize_mirroring

# supplies of the buffers that repair added
global_connect
check_placement -verbose

# reports
estimate_parasitics -placement
report_design_area
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 3
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $build/3_2_detail_place.odb

# picture
# Without the supply nets, so that the placement is not hidden under the grid.
save_image -resolution 2.0 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build/3_2_detail_place.png
