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

# lane regions
# In B5 the placer spread each fit lane over the whole core (lane 2's solver
# from x = 0 to 5,000 um, lane 0's solver beside the screen at the east end
# and the rest of lane 0 at the west end). The lane clock trees then hung leaf
# buffers up to 1.3 mm from their parents, ran late at the fast corner, and the
# hold repair put delay cells on the lanes' setup-critical paths. Each lane
# talks to the rest of the block over the narrow screen bus and its result
# port, so it is given a region of its own for global placement: lane 0 at the
# west end, lane 2 beside it between the western memories (lanes 0 and 2 share
# shift group 2), lane 1 at the east end. The window, screen and the rest stay
# between the eastern memories, beside the pixel pins at the centre. Placed
# slack went from -0.74 ns (B5) to +0.055 ns (B6). The global placer's
# multi-region run stops on a divergence check near an overflow of 0.19
# (GPL-0324) and keeps its best snapshot; legalization then cost 0.17 ns,
# which the repair after it won back. OpenROAD's detailed placer treats
# every region as a fence, which new repair, tree and hold cells could not
# enter, so the regions are removed again once global placement has put the
# lanes' cells inside them.
proc lane_regions {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set west 1e9
  set east 0
  set south 0
  set north 1e9
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set west [expr {min($west, [$box xMin])}]
    set east [expr {max($east, [$box xMax])}]
    if {[$box yMin] == [$core yMin]} {
      set south [expr {max($south, [$box yMax])}]
    } else {
      set north [expr {min($north, [$box yMin])}]
    }
  }
  set um [ord::microns_to_dbu 1]
  # rows are cut 10 um in front of each memory
  set south [expr {$south + 10 * $um}]
  set north [expr {$north - 10 * $um}]
  set xl [$core xMin]
  set xh [$core xMax]
  set yl [$core yMin]
  set yh [$core yMax]
  # One rectangle a lane, each about 1.13 mm2 for 0.53 mm2 of cells at
  # placement (47%). The global placer takes a region as its bounding box, so
  # a region must not reach over a memory: an L-shaped region in the first
  # run of B6 put lane 2's cells onto the memories, and legalization then
  # piled them in front of the memory rows.
  set boxes [dict create \
    0 [list [list $xl $yl [expr {$west - 190 * $um}] $yh]] \
    2 [list [list [expr {$west - 190 * $um}] $south [expr {$west + 1160 * $um}] $north]] \
    1 [list [list [expr {$east + 192 * $um}] $yl $xh $yh]]]
  set count [dict create 0 0 1 0 2 0]
  foreach lane {0 1 2} {
    set region [odb::dbRegion_create $block lane$lane]
    $region setRegionType EXCLUSIVE
    foreach box [dict get $boxes $lane] {
      odb::dbBox_create $region {*}$box
      puts [format "lane %d region: %.2f %.2f %.2f %.2f" $lane {*}[lmap v $box {expr {$v / double($um)}}]]
    }
    set group [odb::dbGroup_create $region lane$lane]
    dict set groups $lane $group
  }
  foreach inst [$block getInsts] {
    if {[regexp {^gen_lane\\\[(\d)\\\]\.u_lane/} [$inst getName] -> lane]} {
      [dict get $groups $lane] addInst $inst
      dict incr count $lane
    }
  }
  foreach lane {0 1 2} {
    puts "lane $lane region: [dict get $count $lane] cells"
    if {[dict get $count $lane] < 10000} {
      error "lane $lane: only [dict get $count $lane] cells found for its region"
    }
  }
}

proc remove_lane_regions {} {
  set block [ord::get_db_block]
  foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
  }
  foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
  }
  if {[llength [$block getRegions]] != 0} {
    error "lane regions left in the database"
  }
}

lane_regions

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

remove_lane_regions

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
