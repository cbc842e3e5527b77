source flow/setup.tcl
load_stage 6_1_fill

global_connect
check_placement -verbose
report_design_area

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# routed picture, small
save_image -resolution 4.0 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build/final.png
