set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/krems_fpf"}]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_2_detail_place"}]
read_db $build/$stage.odb
set block [ord::get_db_block]
set core [$block getCoreArea]
set um [ord::microns_to_dbu 1]

# memory rows and the corridor between the groups
set south 0
set north 1e12
set xs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    if {[$box yMin] == [$core yMin]} {
      set south [expr {max($south, [$box yMax])}]
    } else {
      set north [expr {min($north, [$box yMin])}]
    }
  }
}
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
set corridor_west [tcl::mathfunc::max {*}[lmap x $xs {expr {$x <= $centre ? $x : 0}}]]
set corridor_east [tcl::mathfunc::min {*}[lmap x $xs {expr {$x >= $centre ? $x : 1e12}}]]

set areas [dict create \
  "south mouth" [list $corridor_west [$core yMin] $corridor_east [expr {$south + 190 * $um}]] \
  "north mouth" [list $corridor_west [expr {$north - 190 * $um}] $corridor_east [$core yMax]] \
  "south fronts" [list [tcl::mathfunc::min {*}$xs] $south [tcl::mathfunc::max {*}$xs] [expr {$south + 90 * $um}]] \
  "north fronts" [list [tcl::mathfunc::min {*}$xs] [expr {$north - 90 * $um}] [tcl::mathfunc::max {*}$xs] $north]]

# cell area inside each area, over its row area
dict for {name box} $areas {
  lassign $box x0 y0 x1 y1
  set used 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set cell [$inst getBBox]
    set dx [expr {min([$cell xMax], $x1) - max([$cell xMin], $x0)}]
    set dy [expr {min([$cell yMax], $y1) - max([$cell yMin], $y0)}]
    if {$dx > 0 && $dy > 0} {
      set used [expr {$used + double($dx) * $dy}]
    }
  }
  set rows 0.0
  foreach row [$block getRows] {
    set r [$row getBBox]
    set dx [expr {min([$r xMax], $x1) - max([$r xMin], $x0)}]
    set dy [expr {min([$r yMax], $y1) - max([$r yMin], $y0)}]
    if {$dx > 0 && $dy > 0} {
      set rows [expr {$rows + double($dx) * $dy}]
    }
  }
  puts [format "%-13s %8.1f x %6.1f um  cells %9.0f um2  rows %9.0f um2  density %5.1f%%" $name \
    [expr {($x1 - $x0) / double($um)}] [expr {($y1 - $y0) / double($um)}] \
    [expr {$used / $um / $um}] [expr {$rows / $um / $um}] [expr {$rows > 0 ? 100 * $used / $rows : 0}]]
}
