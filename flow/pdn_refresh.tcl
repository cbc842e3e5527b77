source flow/setup.tcl
set stage $::env(STAGE)
load_stage $stage
set block [ord::get_db_block]

# supply wiring of a placed database
# The grid is built again from flow/pdn_grid.tcl on a database whose cells are
# already placed, after a fix to the grid itself. The feed points and every
# cell stay where they are.
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    odb::dbSWire_destroy $swire
  }
}
source flow/pdn_grid.tcl
check_placement -verbose

write_db $build/$stage.odb
