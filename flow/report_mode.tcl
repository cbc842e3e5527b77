# one mode at one corner in a session of its own, as sign-off times them
set build $::env(BUILD)
set mode $::env(MODE)
set corner $::env(CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_512x32_c2_bm_bist
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set views [dict create \
  slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram_dir/lib/${sram}_slow_1p08V_125C.lib] \
  fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_dir/lib/${sram}_fast_1p32V_m55C.lib]]

foreach view [dict get $views $corner] {
  read_liberty $view
}
read_db $build/3_2_detail_place.odb
source $platform/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
read_sdc constraints/$mode.sdc
estimate_parasitics -placement

puts "mode $mode corner $corner"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 5
report_checks -path_delay min -group_path_count 3
check_setup -verbose
