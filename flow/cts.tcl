source flow/setup.tcl
source flow/clock_groups.tcl
source flow/skew_trim.tcl
source flow/report_corners.tcl
load_stage 3_3_scan_chains

set block [ord::get_db_block]

# phase counter and shift enable
# The two phase flops and the shift enable register sit on the clk pin's own
# net beside the group gates. Left on the tree, the phase flops would be
# balanced against the gated branches through some fifty delay buffers, and
# the shift enable register split the root into a register net and a gate net
# (run B4). All three are taken off it and put back afterwards.
set clock_net [[$block findBTerm clk] getNet]
set held {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
    lappend held $iterm
    $iterm disconnect
  }
}

# gate drive
# A clock gate (sg13g2_slgcp_1) cannot drive the trunk to its subtree, whose
# root the tree builder places at the centre of the sinks (1.4 ns of slew seen).
# Each gate gets a sg13g2_buf_16 beside it.
set drive_master [[ord::get_db] findMaster sg13g2_buf_16]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set output [$inst findITerm GCLK]
  set net [$output getNet]
  set drive [odb::dbInst_create $block $drive_master "[$inst getName]_drive"]
  set driven [odb::dbNet_create $block "[$net getName]_drive"]
  foreach iterm [$net getITerms] {
    if {$iterm ne $output} {
      $iterm disconnect
      $iterm connect $driven
    }
  }
  [$drive findITerm A] connect $net
  [$drive findITerm X] connect $driven
  lassign [$inst getLocation] x y
  $drive setLocation $x $y
  $drive setPlacementStatus PLACED
}
global_connect
detailed_placement

# core tree
# The kit's Liberty allows a fanout of 8 on every net, clock nets too, so the
# leaf clusters hold eight sinks. Trunks get a buffer every 300 um, which gave
# 0.6 ns less insertion delay than 100 um at the same skew. The tree is built
# without non-default rules, because repair_timing stops with ODB-0445 on them.
clock_tree_synthesis \
  -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers 300 \
  -apply_ndr none \
  -repair_clock_nets

# Sign-off wants a tree between a clock pin and its registers, so the phase
# flops come back behind a buffer of their own.
set phase_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] phase_clock_buffer]
set phase_net [odb::dbNet_create $block phase_clock]
$phase_net setSigType CLOCK
[$phase_buffer findITerm A] connect $clock_net
[$phase_buffer findITerm X] connect $phase_net
lassign [[[lindex $held 0] getInst] getLocation] x y
$phase_buffer setLocation $x $y
$phase_buffer setPlacementStatus PLACED
foreach iterm $held {
  $iterm connect $phase_net
}

set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

puts "branch trimming: [trim_branches] cells"
detailed_placement
estimate_parasitics -placement
set leaf_targets [leaf_targets 0.9]
foreach round {1 2 3} {
  trim_leaves $leaf_targets $round
  detailed_placement
  estimate_parasitics -placement
}

# shift enable arrival
# The shift enable register drives every scan enable, so it is brought near
# the flops' arrival by delay cells at its clock pin, about 0.6 ns each at the
# slow corner. Its enable paths then need no hold repair, and its path back to
# the group gates at the clk pin keeps most of a cycle.
set shift_name [get_full_name [get_cells -hierarchical *u_clocking*shift_enable*]]
set shift_clock_pin [get_pins $shift_name/CLK]
set shift_target [expr {[lindex $leaf_targets 0] - 0.4}]
lassign [[$block findInst $shift_name] getLocation] x y
for {set step 0} {$step < 12} {incr step} {
  set latency [expr {[dict get [clock_groups::register_latencies slow [list $shift_name]] $shift_name clk] * 1e9}]
  puts [format "shift enable register: clock at %.3f ns, target %.3f ns" $latency $shift_target]
  if {$latency >= $shift_target - 0.3} {
    break
  }
  set cell [expr {$shift_target - $latency > 0.9 ? "sg13g2_dlygate4sd3_1" : "sg13g2_buf_4"}]
  insert_buffer -buffer_cell $cell -net [get_full_name [get_nets -of_objects $shift_clock_pin]] \
    -load_pins $shift_clock_pin -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name shift_enable_delay_$step -net_name shift_enable_clock_$step
  detailed_placement
  estimate_parasitics -placement
}
write_db $build/4_1_cts_tree.odb

# register-port root delay
# reg_clk reaches its few registers through a short tree, while clk passes the
# group gates and a deep tree. Delay cells between the reg_clk pin and the test
# clock mux bring its arrival at the register port up to that of clk at the
# registers that take the settings (the shadow registers).

proc mean {values} {
  if {$values eq {}} {
    error "no latencies to average"
  }
  set total [expr [join $values +]]
  return [expr {$total / [llength $values]}]
}

proc shadow_registers {} {
  set names {}
  foreach path [find_timing_paths -from [get_clocks reg_clk] -to [get_clocks clk] -group_path_count 2000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    dict set names [get_full_name [get_cells -of_objects $pin]] 1
  }
  return $names
}

proc register_clock_gap {shadows} {
  set arrivals [clock_groups::register_latencies slow [concat [dict keys $shadows] $::port_registers]]
  set core {}
  set port {}
  dict for {name clocks} $arrivals {
    if {[dict exists $clocks reg_clk]} {
      lappend port [dict get $clocks reg_clk]
    }
    if {[dict exists $shadows $name] && [dict exists $clocks clk]} {
      lappend core [dict get $clocks clk]
    }
  }
  return [list [mean $core] [mean $port]]
}

set shadows [shadow_registers]
set mux [lindex [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] *u_reg_clock_mux*] 0]
set found {}
clock_groups::trace [[[$block findInst $mux] findITerm X] getNet] 0 found
set port_registers [lmap name [dict keys $found] {clock_groups::plain $name}]
puts "shadow registers: [dict size $shadows]"
set mux_pin [get_pins -hierarchical *u_reg_clock_mux*/A0]
# The delay cells go beside the mux, so that the long wire from the reg_clk pin
# stays with the buffers that repair put on it. Beside the pin (as up to B5),
# with the mux 1.4 mm away once lane 0 took the west end (B6), the last cell
# drove that wire and the root came out 1.36 ns late instead of matched.
lassign [[$block findInst $mux] getLocation] x y
set x [ord::dbu_to_microns [expr {$x + [ord::microns_to_dbu 5]}]]
set y [ord::dbu_to_microns $y]
for {set step 0} {$step < 20} {incr step} {
  lassign [register_clock_gap $shadows] core port
  set gap [expr {($core - $port) * 1e9}]
  puts [format "reg_clk root: clk %.3f ns at the shadow registers, reg_clk %.3f ns at the register port" [expr {$core * 1e9}] [expr {$port * 1e9}]]
  if {$gap < 0.08} {
    break
  }
  # about 0.6 ns a delay cell at the slow corner
  set cells [expr {$gap > 0.5 ? int($gap / 0.6) : 0}]
  for {set index 0} {$index <= $cells} {incr index} {
    set cell [expr {$index < $cells ? "sg13g2_dlygate4sd3_1" : "sg13g2_buf_2"}]
    set net [get_full_name [get_nets -of_objects $mux_pin]]
    insert_buffer -buffer_cell $cell -net $net -load_pins $mux_pin -location [list $x $y] \
      -buffer_name reg_clk_delay_${step}_$index -net_name reg_clk_delayed
    set x [expr {$x + 5}]
  }
  detailed_placement
  estimate_parasitics -placement
}

# timing repair after the tree
# The port budgets follow the tree, so the constraints are read again once it
# stands. Setup repair is bounded while the logic is still being re-pipelined
# (SETUP_PASSES). Hold is repaired last and may not cost setup: in B6 the
# global route stage's hold repair, allowed to, left setup at -4.45 ns.
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corners "after the tree"

set setup_passes [expr {[info exists ::env(SETUP_PASSES)] ? $::env(SETUP_PASSES) : 5}]
if {$setup_passes > 0} {
  repair_timing -setup -setup_margin 0.0 -repair_tns 0 -skip_last_gasp -max_passes $setup_passes
}
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_design_area
report_corners "after repair"

write_db $build/4_1_cts.odb

# insertion delay and skew
file mkdir $build/reports
clock_groups::write_report $build/reports/clock_tree.rpt
