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

# placement regions
# In B5 the placer spread each fit lane over the whole core, and the lane
# trees hung leaf buffers up to 1.3 mm from their parents. Each lane talks to
# the rest of the block over the narrow screen bus and its result port, so in
# B6 it got a region of its own: lane 0 at the west end, lane 2 between the
# western memories (lanes 0 and 2 share shift group 2), lane 1 at the east end.
# Placed slack went from -0.74 to +0.055 ns, but the centre then held the
# screen, window, residual, ingress and all twelve memory wrappers at about
# 75 percent, and global routing overflowed at the south corridor mouth.
# Now each lane fills 52 to 60 percent of its region, lane 2 ends 300 um short
# of the corridor, and each memory wrapper gets a band 80 um deep in front of
# its own pins. The rest of the centre logic is placed freely between lane 2
# and lane 1, at about 52 percent. A region must be one rectangle and must not
# reach over a memory: an L-shaped region in B6a put lane cells onto the
# memories. OpenROAD's detailed placer treats every region as a fence, which
# new repair, tree and hold cells could not enter, so the regions are removed
# again once global placement has put their cells inside them.
proc placement_regions {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set um [ord::microns_to_dbu 1]
  set west 1e9
  set east 0
  set south 0
  set north 1e9
  set memories {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    lappend memories $inst
    set box [$inst getBBox]
    set west [expr {min($west, [$box xMin])}]
    set east [expr {max($east, [$box xMax])}]
    if {[$box yMin] == [$core yMin]} {
      set south [expr {max($south, [$box yMax])}]
    } else {
      set north [expr {min($north, [$box yMin])}]
    }
  }

  # rows are cut 10 um in front of each memory
  set south [expr {$south + 10 * $um}]
  set north [expr {$north - 10 * $um}]
  set band [expr {80 * $um}]
  set xl [$core xMin]
  set xh [$core xMax]
  set yl [$core yMin]
  set yh [$core yMax]
  set boxes [dict create \
    lane0 [list $xl $yl [expr {$west - 320 * $um}] $yh] \
    lane2 [list [expr {$west - 320 * $um}] [expr {$south + $band}] [expr {$west + 967 * $um}] [expr {$north - $band}]] \
    lane1 [list [expr {$east + 320 * $um}] $yl $xh $yh]]
  set members [dict create]
  foreach inst $memories {
    set box [$inst getBBox]
    set name [$inst getName]
    set prefix [string range $name 0 [string last / $name]]
    if {[$box yMin] == [$core yMin]} {
      dict set boxes $prefix [list [$box xMin] $south [$box xMax] [expr {$south + $band}]]
    } else {
      dict set boxes $prefix [list [$box xMin] [expr {$north - $band}] [$box xMax] $north]
    }
  }

  set groups [dict create]
  dict for {key box} $boxes {
    set region [odb::dbRegion_create $block [regsub -all {[^A-Za-z0-9_]} $key _]]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region {*}$box
    dict set groups $key [odb::dbGroup_create $region [$region getName]]
    dict set members $key 0
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^gen_lane\\\[(\d)\\\]\.u_lane/} $name -> lane]} {
      set key lane$lane
    } elseif {[set slash [string first / $name]] > 0 && [dict exists $groups [string range $name 0 $slash]] &&
              ![[$inst getMaster] isBlock]} {
      set key [string range $name 0 $slash]
    } else {
      continue
    }
    [dict get $groups $key] addInst $inst
    dict incr members $key
  }
  dict for {key box} $boxes {
    set count [dict get $members $key]
    puts [format "region %-50s %8.2f %8.2f %8.2f %8.2f  %6d cells" $key {*}[lmap v $box {expr {$v / double($um)}}] $count]
    if {$count < ([string match lane* $key] ? 10000 : 100)} {
      error "region $key: only $count cells found"
    }
  }
}

proc remove_placement_regions {} {
  set block [ord::get_db_block]
  foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
  }
  foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
  }
  if {[llength [$block getRegions]] != 0} {
    error "placement regions left in the database"
  }
}

placement_regions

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

remove_placement_regions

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
