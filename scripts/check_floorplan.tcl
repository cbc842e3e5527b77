set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/krems_fpf"}]
set floorplan_file [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$build/2_1_floorplan.odb"}]
set placed_file [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$build/3_2_detail_place.odb"}]

set failures 0
proc check {name passed detail} {
  global failures
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc microns {value} {
  return [expr {$value * [ord::dbu_to_microns 1]}]
}

# utilization at the floorplan
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_file
set floorplan [[$floorplan_db getChip] getBlock]
set core [$floorplan getCoreArea]
set used 0.0
foreach inst [$floorplan getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {$used / ([$core dx] * double([$core dy]))}]
check utilization [expr {abs($utilization - 0.52) <= 0.02}] [format "%.3f of the core at the floorplan, 0.52 wanted" $utilization]

# outline
read_db $placed_file
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set ratio [expr {double([$die dx]) / [$die dy]}]
check die_ratio [expr {abs($ratio / 4.0 - 1.0) <= 0.005}] [format "die %.2f x %.2f um, ratio %.4f, 4.00 within 0.5%% wanted" [microns [$die dx]] [microns [$die dy]] $ratio]

# the outline goal of the limits
set limits [open signoff/krems_fpf.limits.toml]
set goal ""
regexp {figure = "die_area_um2"\s+max = ([0-9.]+)} [read $limits] -> goal
close $limits
set die_area [expr {[microns [$die dx]] * [microns [$die dy]]}]
if {$goal eq ""} {
  check die_area 0 "no die_area_um2 goal found in the limits"
} else {
  check die_area [expr {$die_area <= $goal}] [format "die %.0f um2, at most %.0f wanted" $die_area $goal]
}
set centre [expr {([$die xMin] + [$die xMax]) / 2.0}]

# memory rows
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memories $inst
  }
}
check memory_count [expr {[llength $memories] == 12}] "[llength $memories] memories"

set south {}
set north {}
foreach inst $memories {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box yMin] == [$core yMin]} {
    lappend south $inst
    check orientation [expr {[$inst getOrient] eq "MX"}] "$name in the south row is [$inst getOrient], MX wanted"
  } elseif {[$box yMax] == [$core yMax]} {
    lappend north $inst
    check orientation [expr {[$inst getOrient] eq "R0"}] "$name in the north row is [$inst getOrient], R0 wanted"
  } else {
    check rows 0 "$name touches neither long edge of the core"
  }
  check placed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name is [$inst getPlacementStatus]"
  check inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax]}] "$name within the core"
}
check rows [expr {[llength $south] == 6 && [llength $north] == 6}] "[llength $south] south, [llength $north] north"

foreach row {south north} {
  set west {}
  set east {}
  foreach inst [set $row] {
    set box [$inst getBBox]
    if {[$box xMax] <= $centre} {
      lappend west [$box xMax]
    } elseif {[$box xMin] >= $centre} {
      lappend east [$box xMin]
    }
  }
  check split [expr {[llength $west] == 3 && [llength $east] == 3}] "$row row [llength $west] + [llength $east]"
  if {[llength $west] && [llength $east]} {
    set corridor [microns [expr {[tcl::mathfunc::min {*}$east] - [tcl::mathfunc::max {*}$west]}]]
    set offset [microns [expr {([tcl::mathfunc::min {*}$east] + [tcl::mathfunc::max {*}$west]) / 2.0 - $centre}]]
    check corridor [expr {abs($corridor - 200.0) <= 2.0 && abs($offset) <= 2.0}] [format "$row corridor %.2f um, %.2f um off centre" $corridor $offset]
  }
}

for {set i 0} {$i < [llength $memories]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $memories]} {incr j} {
    set a [[lindex $memories $i] getBBox]
    set b [[lindex $memories $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      check overlap 0 "[[lindex $memories $i] getName] overlaps [[lindex $memories $j] getName]"
    }
  }
}

# keep-outs
# No cell may stand within 20 um beside or 10 um in front of a memory.
set halo_x [ord::microns_to_dbu 20]
set halo_y [ord::microns_to_dbu 10]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach memory $memories {
    set keep [$memory getBBox]
    if {[$box xMax] > [$keep xMin] - $halo_x && [$box xMin] < [$keep xMax] + $halo_x &&
        [$box yMax] > [$keep yMin] - $halo_y && [$box yMin] < [$keep yMax] + $halo_y} {
      incr intruders
      break
    }
  }
}
if {[file tail $placed_file] eq "3_1_place.odb"} {
  puts "SKIP keepout: $intruders cells in the memories' keep-outs before legalization, which is judged on the legalized database"
} else {
  check keepout [expr {$intruders == 0}] "$intruders cells in the memories' keep-outs"
}

# pin sides
set tech [ord::get_db_tech]
set side_errors {}
set layer_errors {}
set corridor_left [expr {$centre - [ord::microns_to_dbu 100]}]
set corridor_right [expr {$centre + [ord::microns_to_dbu 100]}]
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} continue
  if {[llength [$term getBPins]] == 0} {
    lappend side_errors "$name unplaced"
    continue
  }
  set box [[lindex [$term getBPins] 0] getBBox]
  if {[string match in_* $name] || $name in {clk rst_n}} {
    set wanted south
  } elseif {[string match out_* $name]} {
    set wanted north
  } else {
    set wanted west
  }
  switch $wanted {
    south {set right [expr {[$box yMin] == [$die yMin] && [$box xMin] >= $corridor_left && [$box xMax] <= $corridor_right}]}
    north {set right [expr {[$box yMax] == [$die yMax] && [$box xMin] >= $corridor_left && [$box xMax] <= $corridor_right}]}
    west {set right [expr {[$box xMin] == [$die xMin]}]}
  }
  if {!$right} {
    lappend side_errors "$name not $wanted"
  }
  foreach pin [$term getBPins] {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getName] ni {Metal2 Metal3}} {
        lappend layer_errors "$name on [[$shape getTechLayer] getName]"
      }
    }
  }
}
check pin_sides [expr {[llength $side_errors] == 0}] "[llength $side_errors] misplaced [lrange $side_errors 0 4]"
check pin_layers [expr {[llength $layer_errors] == 0}] "[llength $layer_errors] off Metal2 and Metal3 [lrange $layer_errors 0 4]"

# supply pins
foreach net {VDD VSS} {
  set term [$block findBTerm $net]
  set points {}
  if {$term ne "NULL"} {
    foreach pin [$term getBPins] {
      foreach shape [$pin getBoxes] {
        if {[[$shape getTechLayer] getName] eq "TopMetal1"} {
          lappend points [format "%.2f" [expr {([$shape xMin] + [$shape xMax]) / 2.0 / [$die dx]}]]
        }
      }
    }
  }
  check feed_points [expr {[llength $points] == 5}] "$net fed on TopMetal1 at [lsort -real $points] of the die width"
}

# layers
set min_layer [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set max_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
check routing_layers [expr {$min_layer eq "Metal2" && $max_layer eq "Metal5"}] "signals on $min_layer to $max_layer"

set top_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "TopMetal2"} {
        incr top_shapes
      }
    }
  }
}
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getName] eq "TopMetal2"} {
        incr top_shapes
      }
    }
  }
}
check top_metal2 [expr {$top_shapes == 0}] "$top_shapes shapes on TopMetal2"

if {$failures} {
  puts "FLOORPLAN CHECK FAIL ($failures)"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
