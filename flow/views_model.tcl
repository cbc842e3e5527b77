source flow/views_common.tcl
set corner $::env(CORNER)

load_corner $corner
read_sdc_without_drivers constraints/func.sdc

write_timing_model -library_name krems_fpf_$corner -cell_name krems_fpf $views/krems_fpf_$corner.lib
