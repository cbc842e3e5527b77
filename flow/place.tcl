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
# Now each lane fills 52 to 60 percent of its region, and lane 2 ends 300 um
# short of the corridor and leaves 80 um in front of the memories to their
# wrappers. The rest of the centre logic is placed freely between lane 2 and
# lane 1, at about 52 percent. A region must be one rectangle and must not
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

  # rows are cut 10 um in front of each memory
  set south [expr {$south + 90 * $um}]
  set north [expr {$north - 90 * $um}]
  set xl [$core xMin]
  set xh [$core xMax]
  set yl [$core yMin]
  set yh [$core yMax]
  set boxes [dict create \
    0 [list $xl $yl [expr {$west - 320 * $um}] $yh] \
    2 [list [expr {$west - 320 * $um}] $south [expr {$west + 967 * $um}] $north] \
    1 [list [expr {$east + 320 * $um}] $yl $xh $yh]]
  set groups [dict create]
  foreach lane {0 1 2} {
    set region [odb::dbRegion_create $block lane$lane]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region {*}[dict get $boxes $lane]
    dict set groups $lane [odb::dbGroup_create $region lane$lane]
  }
  set count [dict create 0 0 1 0 2 0]
  foreach inst [$block getInsts] {
    if {[regexp {^gen_lane\\\[(\d)\\\]\.u_lane/} [$inst getName] -> lane]} {
      [dict get $groups $lane] addInst $inst
      dict incr count $lane
    }
  }
  foreach lane {0 1 2} {
    puts [format "lane %d region: %.2f %.2f %.2f %.2f, %d cells" $lane \
      {*}[lmap v [dict get $boxes $lane] {expr {$v / double($um)}}] [dict get $count $lane]]
    if {[dict get $count $lane] < 10000} {
      error "lane $lane: only [dict get $count $lane] cells found for its region"
    }
  }
}

# wrapper flops at their memory
# The SRAM's access ends in its wrapper's flops, which leave no time for
# wire. Exclusive regions 80 um deep in front of each memory made the global
# placer diverge (GPL-0305, first run of B7), so the flops are set in four
# rows in front of the memory instead, each below the pin it serves, and held
# fixed while the global placer pulls the rest of the wrapper after them.
proc anchor_wrapper_flops {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set um [ord::microns_to_dbu 1]
  set memories [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set name [$inst getName]
      dict set memories [string range $name 0 [string last / $name]] $inst
    }
  }
  set flops [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set slash [string first / $name]
    if {$slash > 0 && [dict exists $memories [string range $name 0 $slash]] &&
        [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
      dict lappend flops [string range $name 0 $slash] $inst
    }
  }

  set anchored {}
  dict for {prefix memory} $memories {
    set box [$memory getBBox]
    set keyed {}
    foreach flop [dict get $flops $prefix] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      foreach iterm [$flop getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach other [$net getITerms] {
          if {[$other getInst] eq $memory} {
            set pin [$other getBBox]
            set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
          }
        }
      }
      set x [expr {max([$box xMin] + 2 * $um, min($x, [$box xMax] - 12 * $um))}]
      lappend keyed [list $flop $x]
    }
    set index 0
    foreach item [lsort -integer -index 1 $keyed] {
      lassign $item flop x
      set row [expr {$index % 4}]
      if {[$box yMin] == [$core yMin]} {
        set y [expr {[$box yMax] + (14 + 16 * $row) * $um}]
      } else {
        set y [expr {[$box yMin] - (18 + 16 * $row) * $um}]
      }
      $flop setLocation $x $y
      $flop setPlacementStatus FIRM
      lappend anchored $flop
      incr index
    }
    puts "[$memory getName]: $index wrapper flops set at its pins"
  }
  if {[llength $anchored] < 12 * 60} {
    error "only [llength $anchored] wrapper flops found"
  }
  return $anchored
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
set wrapper_flops [anchor_wrapper_flops]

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
foreach flop $wrapper_flops {
  $flop setPlacementStatus PLACED
}

# corridor mouths
# The mouth blockages steer global placement only. The detailed placer takes
# them as hard, and in the first placement of B7 it pushed the clock root out
# of the corridor and in front of the memories' pins, so they are removed here
# and the pixel port buffers are set beside their pins like the clock root.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
set core [$block getCoreArea]
set index 0
foreach bterm [$block getBTerms] {
  if {![regexp {^(in|out)_} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set pin [lindex [$bterm getBPins] 0]
  set x [expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2}]
  set row [expr {$index % 3}]
  foreach iterm [[$bterm getNet] getITerms] {
    set buffer [$iterm getInst]
    if {[[$buffer getMaster] getName] ne "sg13g2_buf_4"} {
      continue
    }
    if {[string match in_* [$bterm getName]]} {
      set y [expr {[$core yMin] + [ord::microns_to_dbu [expr {4 + 3.78 * $row}]]}]
    } else {
      set y [expr {[$core yMax] - [ord::microns_to_dbu [expr {8 + 3.78 * $row}]]}]
    }
    $buffer setLocation $x $y
    incr index
  }
}
puts "pixel port buffers set at their pins: $index"

# clock root
# The four group gates, the shift phase counter and the core reset synchronizer
# are moved beside the clk pin, so that the core tree starts at the block's
# centre. Detailed placement legalizes them there.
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

# supplies of the repair's new buffers, which the checks of CI read here
global_connect

report_design_area
report_worst_slack -max
report_tns
write_db $build/3_1_place.odb
