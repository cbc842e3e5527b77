source flow/setup.tcl
load_stage 2_4_scan

# supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Metal1 rails join TopMetal1 straps directly. TopMetal2 belongs to the chip.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 8.0 -pitch 60.0 -spacing 4.0 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# lateral straps
# Horizontal Metal5 straps spread the current of the five feed points across
# the block. They sit in a grid of their own, because pdngen takes the Metal1
# rails between parallel Metal5 straps of the same grid for unrepairable
# channels. Each strap is centred on a rail of its own net (VDD on odd row
# edges, VSS on even ones), or the via stacks beside it would be dropped.
define_pdn_grid -name lateral -voltage_domains CORE
add_pdn_stripe -grid lateral -layer Metal5 -width 2.0 -pitch 52.92 -spacing 9.34 -offset 2.78
add_pdn_stripe -grid lateral -layer TopMetal1 -width 8.0 -pitch 60.0 -spacing 4.0 -offset 20.0
add_pdn_connect -grid lateral -layers {Metal5 TopMetal1}

# memory grid
# The memories' supply pins stand upright on Metal4, so denser Metal5 straps
# cross them and carry the current up to TopMetal1.
define_pdn_grid -name memory -macro -cells $sram -grid_over_boundary
add_pdn_stripe -grid memory -layer Metal5 -width 4.0 -pitch 20.16 -offset 5.0
add_pdn_connect -grid memory -layers {Metal4 Metal5}
add_pdn_connect -grid memory -layers {Metal5 TopMetal1}

pdngen

# feed points
# Each supply is fed at five places on TopMetal1 near mid-height, at a tenth,
# three tenths and so on of the die width, where the chip's straps cross.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set top_metal [[ord::get_db_tech] findLayer TopMetal1]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $top_metal && [$box yMin] < $middle && [$box yMax] > $middle} {
        lappend straps [list [$box xMin] [$box xMax]]
      }
    }
  }
  set term [odb::dbBTerm_create $net $net_name]
  $term setIoType INOUT
  $term setSigType [$net getSigType]
  foreach fraction {0.1 0.3 0.5 0.7 0.9} {
    set target [expr {[$die xMin] + $fraction * ([$die xMax] - [$die xMin])}]
    set nearest {}
    foreach strap $straps {
      set distance [expr {abs(([lindex $strap 0] + [lindex $strap 1]) / 2.0 - $target)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $strap
        set nearest_distance $distance
      }
    }
    set pin [odb::dbBPin_create $term]
    odb::dbBox_create $pin $top_metal [lindex $nearest 0] [expr {$middle - 5 * $dbu}] \
      [lindex $nearest 1] [expr {$middle + 5 * $dbu}]
    $pin setPlacementStatus FIRM
  }
}

write_db $build/2_5_pdn.odb
