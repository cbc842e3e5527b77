source flow/setup.tcl
load_stage 2_4_scan

source flow/pdn_grid.tcl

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
