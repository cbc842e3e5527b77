source flow/setup.tcl
load_stage 2_5_pdn

# synthesis buffers
# ABC strings chains of buffers on wide selects (59 stages on one screen net at
# the first placement). They are removed here and the resizer builds fanout
# trees from the placed loads instead.
remove_buffers

# port buffers
# Sign-off of B3 found 105 ports that met logic with no buffer between. Put in
# by the ECO on routed B4b, 182 port buffers were legalized up to 370 um from
# where they were wanted and their nets had to be routed again, so each port
# now gets its buffer here and the placer sets it beside its pin. Clock ports
# are left to the tree; the scan ports are held back, since the scan stage
# buffers them itself when it stitches the chains.
set scan_port_nets {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[regexp {^scan_(in|out)\[} [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    lappend scan_port_nets [$bterm getNet]
  }
}
if {[llength $scan_port_nets] != 32} {
  error "expected the nets of 32 scan ports, found [llength $scan_port_nets]"
}
foreach net $scan_port_nets {
  $net setDoNotTouch 1
}
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
foreach net $scan_port_nets {
  $net setDoNotTouch 0
}

# global placement
# Timing-driven placement repeats a virtual repair of every net, which took
# minutes at 40,000 cells and did not end within an hour at 200,000, so it is
# off by default (TIMING_DRIVEN=1 turns it on) and timing is repaired after
# placement instead.
set_global_routing_layer_adjustment Metal2-Metal5 0.3
if {$::env(TIMING_DRIVEN)} {
  global_placement -timing_driven -density 0.6
} else {
  global_placement -density 0.6
}

# clock root
# The four group gates, the shift phase counter and the core reset synchronizer
# are moved beside the clk pin, so that the core tree starts at the block's
# centre. Detailed placement legalizes them there.
set block [ord::get_db_block]
set core [$block getCoreArea]
set clk_pin [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set x [expr {([$clk_pin xMin] + [$clk_pin xMax]) / 2 - [ord::microns_to_dbu 40]}]
set y [expr {[$core yMin] + [ord::microns_to_dbu 20]}]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {([string match *u_clocking*gen_group* $name] && $master eq "sg13g2_slgcp_1") ||
      ([regexp {u_clocking.*(phase|u_core_reset)} $name] && [string match sg13g2_*df* $master])} {
    $inst setLocation $x $y
    puts "clock root: $name"
    set x [expr {$x + [ord::microns_to_dbu 10]}]
  }
}

# electrical and timing repair
estimate_parasitics -placement
repair_design
# Setup repair works on every failing endpoint. Held to the worst one, it left
# short paths with weak cells untouched (runs P5 to P8); on every endpoint it
# took the slack of the P8 netlist from -2.56 to -0.40 ns in 19 minutes.
if {![info exists ::env(REPAIR_TIMING)] || $::env(REPAIR_TIMING)} {
  repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_last_gasp -max_passes 100
}

report_design_area
report_worst_slack -max
report_tns
write_db $build/3_1_place.odb
