set ::clock_tree_built 1
source flow/setup.tcl
source flow/report_corners.tcl
source flow/clock_eco.tcl
source flow/net_eco.tcl
set eco_in [expr {[info exists ::env(ECO_IN)] ? $::env(ECO_IN) : "6_1_fill"}]
set eco_out [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "6_2_eco"}]
load_stage $eco_in
set_propagated_clock [all_clocks]

# parasitics as sign-off reads them
# Sign-off takes the extraction's capacitance 1.12 times at slow and 0.88 times
# at fast. Read at 1.0, B7's ECO ended at -0.014 ns in its own timing and
# sign-off found -0.788 ns.
foreach {corner scale} {slow 1.12 fast 0.88} {
  exec sed "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $build/$eco_in.spef > $build/${eco_in}_$corner.spef
  read_spef -corner $corner $build/${eco_in}_$corner.spef
}
# The port constraints take their reference register from the clock arrivals
# when the SDC is read (at_mean_arrival of sign-off's SDC helper), so they are
# read again on the propagated clocks and the parasitics, as the final stage
# and sign-off read them. Read only before them, C2's third round found its
# input at +0.023 ns where the final stage and sign-off found -0.046 ns, on
# out_ready to u_egress.out_amplitude[2].
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
report_corners "before the ECO"

# A round whose input already meets setup and hold at both corners, with no
# signal net over the fanout limit, keeps it unchanged: a further round would
# only reroute nets that need nothing. Slew and capacitance are left to the
# rounds before it and to sign-off: OpenSTA's own counts here are not
# sign-off's (on B7g, 79 slew and 6 capacitance misses against the ECO's
# limits where sign-off's electrical check passed). The fanout count is the
# database's (net_eco::over_fanout); OpenSTA's crashed (signal 11 in
# CheckFanouts).
set worst {}
foreach corner {slow fast} {
  foreach side {max min} {
    lappend worst [sta::worst_slack_scene [sta::find_scene $corner] $side]
  }
}
set over_fanout [llength [net_eco::over_fanout 8]]
puts "before the ECO: $over_fanout signal nets over a fanout of 8"
if {[tcl::mathfunc::min {*}$worst] >= 0.0 && $over_fanout == 0} {
  puts "ECO: the input meets setup and hold at both corners; the round keeps it unchanged"
  write_db $build/$eco_out.odb
  exit
}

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
# kit's slew limit at sign-off). Setup and then hold are repaired below, hold
# with delay cells that may not cost setup. Every repair works from the
# extraction of the routed block.
source flow/memory_inputs.tcl
source flow/clock_groups.tcl
global_route -start_incremental -allow_congestion

# Port buffers are put in at placement, where the placer sets them beside their
# pins (B4b's ECO put in 182 and legalized them up to 370 um away).
# The repair's own wire buffers can take over a memory pin again (B5: address
# pin A_BIST_ADDR[5] of plane 0 line 2 at 0.758 ns behind a buf_2), so slow
# memory pins are buffered once more after it, each memory on its own, since
# the BIST address nets run from memory to memory.
buffer_memory_inputs eco
# Sign-off holds every net under 300 fF, which the library's pin limits do
# not (two fanout nets of B5f drove 342 fF), so the design gets that limit too.
set_max_capacitance 0.3 [current_design]
# Its wire, fanout and capacitance buffers are sg13g2_buf_4 at least, and
# never delay cells. C2's first round put in 306 sg13g2_buf_1 wire buffers,
# and once routed two of them on the column bus drove 0.27 and 0.29 pF at 1.25
# and 1.35 ns: -0.038 ns in the round's own timing became -2.448 ns after its
# routes. With the small buffers barred, the repair took a
# sg13g2_dlygate4sd3_1 for an eight-load fanout net in the screen (1.43 ns
# once routed).
set weak_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set_dont_use $weak_buffers
repair_design -slew_margin 20 -cap_margin 25
unset_dont_use $weak_buffers
buffer_memory_inputs eco_pins 1

# clock leaf edges
# Leaf trimming drives each trimmed leaf with a sg13g2_buf_4, which left 14
# flop clock pins of B5 over 150 ps at the typical corner (up to 276 ps, about
# 0.38 ns at slow). A leaf driver whose flops see more than 0.19 ns at slow is
# sized up.
set larger {sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
set slow_leaves {}
foreach pin [sta::all_registers -clock_pins] {
  if {[get_property $pin slew_max] > 0.19} {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    dict set slow_leaves [get_full_name [get_cells -of_objects $driver]] 1
  }
}
set clock_sizes 0
foreach name [dict keys $slow_leaves] {
  set master [get_property [get_cells $name] ref_name]
  if {[dict exists $larger $master]} {
    replace_cell [get_cells $name] [dict get $larger $master]
    incr clock_sizes
  }
}
puts "clock leaf drivers sized up: $clock_sizes"
puts "clock pins moved to leaf buffers: [clock_eco::move_to_leaves slow 0.19 $larger]"

# clock cells away from their loads, and tree buffers over the fanout limit
puts "leaf trim cells moved to their loads: [clock_eco::place_trim_cells 100]"
puts "tree buffers split: [clock_eco::split_fanout 8]"

# shift enable clock
# In capture mode the shift enable register counts as a port register, and B5
# clocked it 0.648 ns before the port registers' mean (0.5 ns allowed). Buffers
# at its clock pin bring it to 0.3 ns before the mean of every flop's clock.
set flop_latencies {}
dict for {name clocks} [clock_groups::register_latencies slow] {
  if {[dict exists $clocks clk]} {
    lappend flop_latencies [dict get $clocks clk]
  }
}
set total 0.0
foreach latency $flop_latencies {
  set total [expr {$total + $latency}]
}
set shift_target [expr {$total / [llength $flop_latencies] * 1e9 - 0.3}]
set shift_name [get_full_name [get_cells -hierarchical *u_clocking*shift_enable*]]
set shift_clock_pin [get_pins $shift_name/CLK]
lassign [[$block findInst $shift_name] getLocation] x y
for {set step 0} {$step < 4} {incr step} {
  set latency [expr {[dict get [clock_groups::register_latencies slow [list $shift_name]] $shift_name clk] * 1e9}]
  puts [format "shift enable register: clock at %.3f ns, target %.3f ns" $latency $shift_target]
  if {$latency >= $shift_target - 0.05} {
    break
  }
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_full_name [get_nets -of_objects $shift_clock_pin]] \
    -load_pins $shift_clock_pin -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name [set cell_name [clock_eco::free_name shift_enable_eco_delay]] -net_name ${cell_name}_clock
}
# setup on extracted wires
# Setup is not repaired at global route, whose wires B6 showed to be far off
# (1.7 ns lost between the tree and the first route on the same cells). Here
# every repair move is allowed, on every failing endpoint, from the extraction
# of the routed block; the new and changed nets are routed again below.
# Useful skew comes first, on the extraction as read: after sizing, the ECO's
# own timing shows few misses (B7f's round 2 found 119 endpoints short before
# sizing and one register after it), and they come back once the round's nets
# are extracted. What sizing leaves gets a second pass. Registers within
# the target of a miss are delayed too: on B7j, a register that had +0.015 ns
# before the round, and that the round did not touch, missed by 0.010 ns
# once its neighbours' nets were routed again. A group's clocks may
# spread to 0.55 ns at slow, 0.05 ns inside the 0.6 ns limit: at 0.45 ns, B7g's
# worst register (lane 2's operand_a[15], -0.076 ns) had 0.05 ns of headroom,
# less than one buffer.
# Long wires off the worst paths are found first, on the extraction as read,
# and buffered after the repairs (net_eco.tcl says why): paths under 0.1 ns,
# loads beyond 200 um whose own paths have 0.3 ns.
# Setup is repaired to a target of 0.1 ns in the ECO's own timing: each
# round's new routes gave back up to 0.06 ns on paths that the round had
# brought to its target of 0.05 ns (B7i, B7j, B7k: -0.012, -0.010 and -0.007
# ns after rounds that ended at +0.051 ns in their own timing).
set setup_target 0.1
set far_loads [net_eco::find_far_loads slow 200 0.3 0.1 40]
clock_eco::delay_capture_clocks slow 3 0.15 0.55 $setup_target
repair_timing -setup -setup_margin $setup_target -repair_tns 100 -skip_last_gasp -max_passes 30
clock_eco::delay_capture_clocks slow 3 0.15 0.55 $setup_target
# Hold is repaired to 0.06 ns in the ECO's timing: at 0.03 ns, B7e's final
# database met hold at sign-off by 0.2 ps (fast corner, scan_in[1]).
repair_timing -hold -hold_margin 0.06
net_eco::buffer_far_loads $far_loads
# last, so that no repair move above undoes it
puts "fanout: [net_eco::split_fanout 8] nets split"

# Only new, resized and moved cells move in legalization.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lrange [dict get $before $name] 0 2] eq [list [$inst getMaster] {*}[$inst getLocation]] &&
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
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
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
write_db $build/$eco_out.odb
