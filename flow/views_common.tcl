set build $::env(BUILD)
set views $::env(VIEWS_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_512x32_c2_bm_bist
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# libraries of each corner
set corner_libraries [dict create \
  slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram_dir/lib/${sram}_slow_1p08V_125C.lib] \
  typ [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib $sram_dir/lib/${sram}_typ_1p20V_25C.lib] \
  fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_dir/lib/${sram}_fast_1p32V_m55C.lib]]

# final database at one corner, with that corner's parasitics
proc load_corner {corner} {
  foreach library [dict get $::corner_libraries $corner] {
    read_liberty $library
  }
  read_db $::build/final.odb
  read_spef $::views/krems_fpf_$corner.spef
  set ::clock_tree_built 1
}

# A block model is timed from its pins, and the chip's own driver is added in
# front of each of them, so the mode's SDC is read here with its driving cells
# dropped. On the clock pin a driving cell would shift every arc of the model.
proc read_sdc_without_drivers {file} {
  set ::dropped_drivers 0
  rename ::set_driving_cell ::project_set_driving_cell
  proc ::set_driving_cell {args} { incr ::dropped_drivers }
  read_sdc $file
  rename ::set_driving_cell {}
  rename ::project_set_driving_cell ::set_driving_cell
  if {$::dropped_drivers == 0} {
    error "$file set no driving cell through the global command; the model would carry one"
  }
}
