set ::clock_tree_built 1
source flow/setup.tcl
source flow/report_corners.tcl
load_stage 6_1_fill
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_1_fill.spef
}
report_corners "before the ECO"

set block [ord::get_db_block]
remove_fillers

# every cell's master, place and nets before the repair
proc signature {inst} {
  set nets [lmap iterm [$inst getITerms] {$iterm getNet}]
  return [list [$inst getMaster] {*}[$inst getLocation] $nets]
}

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [signature $inst]
}

# repair on extracted wires
# Slow memory inputs get their buffers, and slew and capacitance are repaired
# with the margins of global route (B3 kept three compressor pins over the
# kit's slew limit at sign-off). Setup is repaired by sizing and pin swaps
# alone, so that few new cells must fit between routed wires. Hold misses get
# delay cells. Every repair works from the extraction of the routed block.
source flow/memory_inputs.tcl
global_route -start_incremental -allow_congestion
buffer_memory_inputs eco

# Port buffers are put in at placement, where the placer sets them beside their
# pins (B4b's ECO put in 182 and legalized them up to 370 um away).
repair_design -slew_margin 20 -cap_margin 25
repair_timing -setup -sequence sizeup,swap -setup_margin 0.0 -skip_last_gasp -max_passes 3
repair_timing -hold -hold_margin 0.03 -allow_setup_violations

# Only new and resized cells move in legalization.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [$inst getMaster] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# The wires of every net at a new, resized, moved or swapped cell are removed,
# so that the router connects them afresh.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [signature $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [llength $locked] cells kept in place, [dict size $touched] nets to route again"
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/congestion_eco.rpt

set route_args [list -output_drc $build/reports/eco_route_drc.rpt -verbose 1]
detailed_route {*}$route_args

# antennas of the rerouted nets
# The ECO on B3 left 6 nets over the rule without this.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 1 -allow_congestion
  detailed_route {*}$route_args
}
check_antennas -report_file $build/reports/antennas_eco.rpt
if {![design_is_routed]} {
  error "nets are left unrouted after the ECO"
}

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
report_design_area
write_db $build/6_2_eco.odb
