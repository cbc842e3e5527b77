source flow/setup.tcl
source constraints/select_pins.tcl
load_stage 3_2_detail_place

set block [ord::get_db_block]
set chain_file $build/scan_chains.txt
set groups {0 1 2 3}
set chains_per_group 4

proc net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  return $net
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [net_of $iterm]
    }
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_flop {master} {
  return [regexp {^sg13g2_s?df} $master]
}

# synchronizer first stages
source flow/synchronizers.tcl
set sync_instances [sync_instances]
puts "synchronizers: $sync_instances"

# group gates
set group_gate {}
set group_net {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" &&
      [regexp {u_clocking\.gen_group\\\[(\d)\\\]} [$inst getName] -> group]} {
    dict set group_gate $group $inst
    dict set group_net $group [net_of [$inst findITerm GCLK]]
  }
}
if {[dict size $group_gate] != 4} {
  error "expected four shift-group gates, found [dict size $group_gate]"
}
set core_clock_net [net_of [[dict get $group_gate 0] findITerm CLK]]

# clock tracing
# Each flop gets the group whose gate reaches its clock pin. A flop is movable
# when its clock net is a group net or the output of a functional gate directly
# under one. The register port sits behind the test clock mux and stays put.
set flop_group {}
set flop_movable {}
set functional_gates {}

proc trace {net group movable depth} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[is_flop $master] && $pin eq "CLK"} {
      dict set ::flop_group [$inst getName] $group
      dict set ::flop_movable [$inst getName] $movable
    } elseif {$master eq "sg13g2_slgcp_1" && $pin eq "CLK"} {
      if {$depth == 0} {
        dict set ::functional_gates [$inst getName] $group
      }
      trace [net_of [$inst findITerm GCLK]] $group [expr {$movable && $depth == 0}] [expr {$depth + 1}]
    } elseif {[string match sg13g2_mux2* $master] && $pin in {A0 A1}} {
      trace [output_net $inst] $group 0 [expr {$depth + 1}]
    } elseif {[regexp {^sg13g2_(buf|inv)} $master]} {
      trace [output_net $inst] $group 0 [expr {$depth + 1}]
    } elseif {[[$inst getMaster] isBlock]} {
      continue
    } else {
      error "unexpected clock load [$inst getName]/$pin ($master) under group $group"
    }
  }
}

dict for {group net} $group_net {
  trace $net $group 1 0
}

# flops to scan and flops kept out
set scan_flops {}
set exclusions {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    lappend scan_flops $name
  } elseif {[is_flop $master]} {
    if {[string match *u_tap* $name]} {
      lappend exclusions $name "TAP register on tck, which must hold its instruction while the chains shift"
    } elseif {[regexp {u_clocking.*phase} $name]} {
      lappend exclusions $name "shift phase counter, which opens the group gates in turn while the chains shift"
    } elseif {[regexp {u_clocking.*shift_enable} $name]} {
      lappend exclusions $name "shift enable register, which drives the group gates and the scan enables while the chains shift"
      set shift_enable_flop $inst
    } else {
      error "flop $name ($master) has no scan twin and no reason to stay out of the chains"
    }
  }
}
set total [llength $scan_flops]
set limit [expr {($total + 3) / 4}]

# Scan flops on the core clock ahead of the group gates (the core reset
# synchronizer) would shift on every core edge, so they join a group. In
# functional mode and in capture every group gate is open, so nothing changes there.
set count [dict create 0 0 1 0 2 0 3 0]
foreach name $scan_flops {
  if {[dict exists $flop_group $name]} {
    dict incr count [dict get $flop_group $name]
  }
}
foreach name $scan_flops {
  if {[dict exists $flop_group $name]} {
    continue
  }
  set inst [$block findInst $name]
  if {[net_of [$inst findITerm CLK]] ne $core_clock_net} {
    error "scan flop $name is under no group gate"
  }
  set target 0
  foreach group $groups {
    if {[dict get $count $group] < [dict get $count $target]} {
      set target $group
    }
  }
  [$inst findITerm CLK] connect [dict get $group_net $target]
  dict set flop_group $name $target
  dict set flop_movable $name 1
  dict incr count $target
  puts "clock of $name moved from the core clock to group $target"
}

puts "scan flops $total, at most $limit a group"
foreach group $groups {
  puts "group $group before balancing: [dict get $count $group]"
}

# balance
# Flops leave a full group for the group with the most room, first those
# clocked straight from the group gate, then those behind a functional gate,
# which gets a clone under the other group's clock. The westmost go first, so
# that each group keeps a few contiguous regions.
set clones {}

proc clone_gate {gate_name group} {
  global clones block group_net
  if {[dict exists $clones $gate_name,$group]} {
    return [dict get $clones $gate_name,$group]
  }
  set gate [$block findInst $gate_name]
  set name "${gate_name}_group$group"
  set clone [odb::dbInst_create $block [$gate getMaster] $name]
  set location [$gate getLocation]
  $clone setLocation [lindex $location 0] [lindex $location 1]
  $clone setPlacementStatus PLACED
  foreach pin {GATE SCE} {
    [$clone findITerm $pin] connect [net_of [$gate findITerm $pin]]
  }
  [$clone findITerm CLK] connect [dict get $group_net $group]
  set net [odb::dbNet_create $block "${name}_clk"]
  [$clone findITerm GCLK] connect $net
  dict set clones $gate_name,$group $net
  puts "functional gate $gate_name cloned as $name under group $group"
  return $net
}

proc by_location {names} {
  set keyed {}
  foreach name $names {
    lassign [centre [$::block findInst $name]] x y
    lappend keyed [list $name $x $y]
  }
  return [lmap item [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $item 0}]
}

proc move_flops {names group net} {
  foreach name $names {
    [[$::block findInst $name] findITerm CLK] connect $net
    dict set ::flop_group $name $group
    dict set ::flop_movable $name 0
  }
}

foreach source $groups {
  while {[dict get $count $source] > $limit} {
    set target ""
    foreach group $groups {
      if {$target eq "" || [dict get $count $group] < [dict get $count $target]} {
        set target $group
      }
    }
    set amount [expr {min([dict get $count $source] - $limit, $limit - [dict get $count $target])}]
    if {$amount <= 0} {
      error "group $source cannot be balanced"
    }

    # movable flops by clock net, the group net first
    set by_net [dict create]
    foreach name $scan_flops {
      if {[dict get $flop_group $name] == $source && [dict get $flop_movable $name]} {
        set net [net_of [[$block findInst $name] findITerm CLK]]
        dict lappend by_net [$net getName] $name
      }
    }
    set source_net_name [[dict get $group_net $source] getName]
    set order {}
    if {[dict exists $by_net $source_net_name]} {
      lappend order $source_net_name
    }
    foreach net_name [lsort [dict keys $by_net]] {
      if {$net_name ne $source_net_name} {
        lappend order $net_name
      }
    }
    if {$order eq {}} {
      error "group $source holds no movable flops"
    }

    set net_name [lindex $order 0]
    set candidates [by_location [dict get $by_net $net_name]]
    set picked [lrange $candidates 0 [expr {$amount - 1}]]
    if {$net_name eq $source_net_name} {
      move_flops $picked $target [dict get $group_net $target]
    } else {
      set gate [[[$block findNet $net_name] getFirstOutput] getInst]
      move_flops $picked $target [clone_gate [$gate getName] $target]
    }
    dict incr count $source -[llength $picked]
    dict incr count $target [llength $picked]
    puts "[llength $picked] flops of $net_name moved from group $source to group $target"
  }
}
foreach group $groups {
  puts "group $group after balancing: [dict get $count $group]"
}

# chain order
# Each chain runs east along one band of its group and back west along the
# band above, so that both ends sit near the scan ports on the west edge
# (chains read west to east ended up to 4.5 mm from their ports in B6). Inside
# a band the flops are read in columns 40 um wide, up one column and down the
# next. The bands hold equal counts, so the four chains stay equal.
set column [ord::microns_to_dbu 40]
set bands [expr {2 * $chains_per_group}]
set chains {}
foreach group $groups {
  set placed {}
  foreach name $scan_flops {
    if {[dict get $flop_group $name] == $group} {
      lassign [centre [$block findInst $name]] x y
      lappend placed [list $name $x $y]
    }
  }
  set placed [lsort -integer -index 2 $placed]
  set size [llength $placed]
  for {set part 0} {$part < $chains_per_group} {incr part} {
    set members {}
    foreach band [list [expr {2 * $part}] [expr {2 * $part + 1}]] direction {1 -1} {
      set keyed {}
      foreach item [lrange $placed [expr {$band * $size / $bands}] [expr {($band + 1) * $size / $bands - 1}]] {
        lassign $item name x y
        set index [expr {$direction * ($x / $column)}]
        set key [expr {$index % 2 ? -$y : $y}]
        lappend keyed [list $name $index $key]
      }
      lappend members {*}[lmap item [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $item 0}]
    }

    # a chain never ends on a synchronizer's first stage
    set last [expr {[llength $members] - 1}]
    set swap $last
    while {$swap >= 0 && [is_first_stage [lindex $members $swap] $sync_instances]} {
      incr swap -1
    }
    if {$swap < 0} {
      error "chain of group $group holds only synchronizer first stages"
    }
    if {$swap != $last} {
      set kept [lindex $members $swap]
      set members [lreplace $members $swap $swap]
      lappend members $kept
    }
    lappend chains [list [expr {$group * $chains_per_group + $part}] $group $members]
  }
}

# scan enable
# The shift enable register (scan_en and test mode, sampled on the core tree)
# drives the scan enables through a buffer of its own, so that its loads at the
# group gates stay on a short net.
if {![info exists shift_enable_flop]} {
  error "no shift enable register among the plain flops"
}
set shift_enable_net [net_of [$shift_enable_flop findITerm Q]]
set root_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] scan_enable_root]
set scan_enable [odb::dbNet_create $block scan_enable]
[$root_buffer findITerm A] connect $shift_enable_net
[$root_buffer findITerm X] connect $scan_enable
lassign [$shift_enable_flop getLocation] x y
$root_buffer setLocation $x $y
$root_buffer setPlacementStatus PLACED

# port buffers
# Names hold no bracket: the skew check's parasitics of B3 did not match the
# scan_in[k]_buffer nets.
proc port_buffer {port_name} {
  regsub -all {[^A-Za-z0-9_]} "${port_name}_buffer" _ name
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster sg13g2_buf_2] $name]
  set box [[lindex [[$::block findBTerm $port_name] getBPins] 0] getBBox]
  $buffer setLocation [$box xMax] [$box yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# stitching
foreach chain $chains {
  lassign $chain index group members
  set in_port "scan_in\[$index\]"
  set out_port "scan_out\[$index\]"

  set buffer [port_buffer $in_port]
  [$buffer findITerm A] connect [[$block findBTerm $in_port] getNet]
  set previous [odb::dbNet_create $block "scan_in_$index"]
  [$buffer findITerm X] connect $previous

  foreach name $members {
    set inst [$block findInst $name]
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm SCD] connect $previous
    set previous [net_of [$inst findITerm Q]]
    if {$previous eq ""} {
      regsub -all {[^A-Za-z0-9_]} "${name}_scan" _ net_name
      set previous [odb::dbNet_create $block $net_name]
      [$inst findITerm Q] connect $previous
    }
  }

  # the rtl ties scan_out low
  set out_net [[$block findBTerm $out_port] getNet]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    if {![string match sg13g2_tie* [[$tie getMaster] getName]]} {
      error "$out_port is driven by [$tie getName], not by a tie cell"
    }
    odb::dbInst_destroy $tie
  }
  set buffer [port_buffer $out_port]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $out_net
}

# scan enable tree
# Left to repair_design, the enable reached its 11,000 flops through chains of
# small buffers, 5.6 ns from the pin (run B2). It gets a tree of its own: the
# sinks are halved across their wider extent until at most eight remain, each
# such cluster gets a buffer at its centre, and the buffers are clustered the
# same way, level by level.
proc split_sinks {sinks} {
  if {[llength $sinks] <= 8} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]]] [split_sinks [lrange $sorted $half end]]]
}

set sinks {}
foreach iterm [$scan_enable getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list $iterm $x $y]
  }
}
set level 0
while {[llength $sinks] > 8} {
  set master_name [expr {$level == 0 ? "sg13g2_buf_4" : ($level == 1 ? "sg13g2_buf_8" : "sg13g2_buf_16")}]
  set master [[ord::get_db] findMaster $master_name]
  set next {}
  set index 0
  foreach cluster [split_sinks $sinks] {
    set buffer [odb::dbInst_create $block $master "scan_enable_tree_${level}_$index"]
    set net [odb::dbNet_create $block "scan_enable_${level}_$index"]
    set x 0
    set y 0
    foreach sink $cluster {
      set iterm [lindex $sink 0]
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $net
      set x [expr {$x + [lindex $sink 1]}]
      set y [expr {$y + [lindex $sink 2]}]
    }
    set x [expr {$x / [llength $cluster]}]
    set y [expr {$y / [llength $cluster]}]
    [$buffer findITerm X] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend next [list [$buffer findITerm A] $x $y]
    incr index
  }
  puts "scan enable tree level $level: $index buffers"
  set sinks $next
  incr level
}
foreach sink $sinks {
  [lindex $sink 0] connect $scan_enable
}

# hand-off file
set handle [open $chain_file w]
puts $handle "# scan chains of $design, written by flow/scan_chains.tcl"
puts $handle "# chain INDEX in PORT out PORT group GROUP length LENGTH, then its flops from scan in to scan out"
foreach {name reason} $exclusions {
  puts $handle "exclude $name $reason"
}
foreach chain $chains {
  lassign $chain index group members
  puts $handle "chain $index in scan_in\[$index\] out scan_out\[$index\] group $group length [llength $members]"
  foreach name $members {
    puts $handle "flop $name"
  }
}
close $handle

foreach chain $chains {
  lassign $chain index group members
  puts "chain $index group $group length [llength $members]"
}
puts "excluded flops: [expr {[llength $exclusions] / 2}]"

# fanout of the scan enable and the new long nets
global_connect
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

report_design_area
write_db $build/3_3_scan_chains.odb
