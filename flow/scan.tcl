source flow/setup.tcl
load_stage 2_3_pins

# The tap's own registers run on tck, and the shift phase counter and the shift
# enable register must keep their state while the chains shift, so all stay
# plain flops.
set kept [concat [get_cells -hierarchical *u_tap*] [get_cells -hierarchical *u_clocking*phase*] \
  [get_cells -hierarchical *u_clocking*shift_enable*]]
set_dont_touch $kept

# Scan flops go in before the power grid, because scan_replace fails on a
# database that already has one.
scan_replace
unset_dont_touch $kept

set flops 0
set scan_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    incr scan_flops
  } elseif {[string match sg13g2_df* $master]} {
    incr flops
  }
}
puts "scan flops $scan_flops, plain flops $flops"
report_design_area

write_db $build/2_4_scan.odb
