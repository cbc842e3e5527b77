# clock tree fixes on the routed block
# Sourced by the ECO stage. Its procedures change only placement and
# connectivity; the ECO then legalizes the cells that moved or were added and
# routes their nets again.

namespace eval clock_eco {

  # The first prefix_N that names no cell and no net: the ECO runs in rounds,
  # and each round adds cells of the same kinds.
  proc free_name {prefix} {
    set block [ord::get_db_block]
    set index 0
    while {[$block findInst ${prefix}_$index] ne "NULL" || [$block findNet ${prefix}_$index] ne "NULL"} {
      incr index
    }
    return ${prefix}_$index
  }

  # centre of a net's load cells, antenna diodes left out
  proc load_centre {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
        continue
      }
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    if {$xs eq {}} {
      return {}
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  }

  # Leaf trim cells of B7 were placed at their net's first pin, which was at
  # times the far driver: 78 trim cells sat over 150 um from their loads, up to
  # 1.47 mm, and their flops saw slow clock edges (248 ps at typical) and late
  # clocks (the line bank's half_q flop behind two 440 um legs, 3.94 ns at
  # slow). Each trim cell further than the limit from its loads moves to their
  # centre; a chain's upper cells follow its lower ones in the next passes.
  proc place_trim_cells {limit_um} {
    set block [ord::get_db_block]
    set limit [ord::microns_to_dbu $limit_um]
    set moved {}
    for {set pass 0} {$pass < 8} {incr pass} {
      set changed 0
      foreach inst [$block getInsts] {
        if {![string match "*leaf_trim_*" [$inst getName]]} {
          continue
        }
        set output [$inst findITerm X]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
          continue
        }
        set centre [load_centre [$output getNet]]
        if {$centre eq {}} {
          continue
        }
        lassign [$inst getLocation] x y
        lassign $centre cx cy
        if {abs($cx - $x) + abs($cy - $y) > $limit} {
          $inst setLocation $cx $cy
          dict set moved [$inst getName] 1
          incr changed
        }
      }
      if {!$changed} {
        break
      }
    }
    return [dict size $moved]
  }

  # A register clock pin on a tree net that drives leaf buffers sees that
  # net's long edge, and a driver already at sg13g2_buf_16 has no larger size:
  # on C2, lane 1's pass_two[7] hung on a level-5 net of group 3 beside five
  # leaf buffers, 183.55 ps at the typical corner at sign-off (150 ps allowed).
  # Each register clock pin over the slew limit at the corner whose driver
  # is not in the list of sizes moves to the nearest buffer on the same net
  # whose output clocks registers, one buffer later, as the registers around
  # it are. The pins are read first, and moved after.
  proc move_to_leaves {corner limit sizable} {
    set block [ord::get_db_block]
    set slow {}
    foreach pin [sta::all_registers -clock_pins] {
      if {[get_property $pin slew_max] <= $limit} {
        continue
      }
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
      if {[llength $driver] != 1 || [dict exists $sizable [get_property [get_cells -of_objects $driver] ref_name]]} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm ne "NULL"} {
        lappend slow [list $iterm [format %.3f [get_property $pin slew_max]]]
      }
    }
    set moved 0
    foreach entry $slow {
      lassign $entry iterm slew
      set net [$iterm getNet]
      lassign [[$iterm getInst] getLocation] px py
      set best {}
      set best_distance {}
      foreach load [$net getITerms] {
        if {[$load isOutputSignal]} {
          continue
        }
        set inst [$load getInst]
        if {![string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
          continue
        }
        set output [$inst findITerm X]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
          continue
        }
        set clocks_registers 0
        foreach leaf [[$output getNet] getITerms] {
          if {[[$leaf getMTerm] getName] eq "CLK"} {
            set clocks_registers 1
            break
          }
        }
        if {!$clocks_registers} {
          continue
        }
        lassign [$inst getLocation] bx by
        set distance [expr {abs($bx - $px) + abs($by - $py)}]
        if {$best_distance eq {} || $distance < $best_distance} {
          set best [$output getNet]
          set best_distance $distance
        }
      }
      if {$best eq {}} {
        puts "clock pin: [[$iterm getInst] getName] at $slew ns on [$net getName], no leaf buffer on its net"
        continue
      }
      $iterm disconnect
      $iterm connect $best
      puts [format "clock pin: %s at %s ns moved from %s to %s, %.0f um away" [[$iterm getInst] getName] $slew \
        [$net getName] [$best getName] [ord::dbu_to_microns $best_distance]]
      incr moved
    }
    return $moved
  }

  # The kit's fanout limit of 8 holds for the tree too, and the tree builder
  # left one root buffer of lane 2's store gate with 16 loads. A tree buffer
  # with more loads than the limit gets a twin of the same cell on the same
  # input net; the loads are split in two halves along the longer side of
  # their box, and each buffer moves to the centre of its half.
  proc split_fanout {max_fanout} {
    set block [ord::get_db_block]
    set split 0
    foreach inst [$block getInsts] {
      if {![string match "clkbuf_*" [$inst getName]]} {
        continue
      }
      set output [$inst findITerm X]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      set net [$output getNet]
      set loads {}
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          lassign [[$iterm getInst] getLocation] x y
          lappend loads [list $iterm $x $y]
        }
      }
      if {[llength $loads] <= $max_fanout} {
        continue
      }
      set xs [lmap load $loads {lindex $load 1}]
      set ys [lmap load $loads {lindex $load 2}]
      set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
      set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
      set middle [expr {[llength $sorted] / 2}]

      set twin [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_split"]
      set twin_net [odb::dbNet_create $block "[$net getName]_split"]
      $twin_net setSigType [$net getSigType]
      if {[$net getNonDefaultRule] ne "NULL"} {
        $twin_net setNonDefaultRule [$net getNonDefaultRule]
      }
      [$twin findITerm A] connect [[$inst findITerm A] getNet]
      [$twin findITerm X] connect $twin_net
      foreach load [lrange $sorted $middle end] {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $twin_net
      }
      foreach {cell half} [list $inst [lrange $sorted 0 [expr {$middle - 1}]] $twin [lrange $sorted $middle end]] {
        set x [expr {[tcl::mathop::+ {*}[lmap load $half {lindex $load 1}]] / [llength $half]}]
        set y [expr {[tcl::mathop::+ {*}[lmap load $half {lindex $load 2}]] / [llength $half]}]
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
      }
      puts "clock fanout: [$inst getName] drove [llength $loads] loads, split in two halves"
      incr split
    }
    return $split
  }
}

namespace eval clock_eco {

  # Useful skew for the last setup misses
  # Registers whose setup slack is under the target (in ns) are delayed.
  # Sizing alone left B7e's ECO 66 endpoints short at sign-off (-0.382 ns, a
  # lane solver's operand_a registers, whose clock came 0.41 ns before that of
  # the sum_xy registers feeding them). A register that still misses setup, and
  # whose own outgoing paths have room, gets its clock later by buffers at its
  # clock pin, up to the latest register clock of its shift group or to the
  # given spread above the group's earliest, whichever is later, so that a
  # group's skew stays within that spread (the limit is 0.6 ns). The ECO's hold
  # repair follows. The outgoing room is read with a margin, since the ECO's
  # timing of rerouted nets came 0.1 to 0.3 ns better than sign-off's on B7e.
  proc delay_capture_clocks {corner max_cells room_margin spread {target 0.05}} {
    set block [ord::get_db_block]
    set groups [clock_groups::flop_groups]
    set latencies [clock_groups::register_latencies $corner]
    set odb_names {}
    set latest {}
    set earliest {}
    dict for {name group} $groups {
      set plain [clock_groups::plain $name]
      dict set odb_names $plain $name
      if {[dict exists $latencies $plain clk]} {
        set latency [dict get $latencies $plain clk]
        if {![dict exists $latest $group] || $latency > [dict get $latest $group]} {
          dict set latest $group $latency
        }
        if {![dict exists $earliest $group] || $latency < [dict get $earliest $group]} {
          dict set earliest $group $latency
        }
      }
    }
    foreach group [dict keys $latest] {
      dict set latest $group [expr {max([dict get $latest $group], [dict get $earliest $group] + $spread * 1e-9)}]
    }

    # worst slack under the target at each register
    set needs {}
    foreach path [find_timing_paths -path_delay max -corner $corner -group_path_count 5000 -endpoint_path_count 1 -slack_max $target] {
      set cell [get_cells -of_objects [get_property $path endpoint]]
      if {![regexp {^sg13g2_s?df} [get_property $cell ref_name]]} {
        continue
      }
      set name [get_full_name $cell]
      set slack [get_property $path slack]
      if {![dict exists $needs $name] || $slack < [dict get $needs $name]} {
        dict set needs $name $slack
      }
    }

    set cells 0
    set registers 0
    dict for {name slack} $needs {
      if {![dict exists $odb_names $name] || ![dict exists $latencies $name clk]} {
        continue
      }
      set odb_name [dict get $odb_names $name]
      set group [dict get $groups $odb_name]
      set headroom [expr {([dict get $latest $group] - [dict get $latencies $name clk]) * 1e9}]
      set clock_pin [get_pins $name/CLK]
      set out [find_timing_paths -path_delay max -corner $corner -from $clock_pin -group_path_count 1 -endpoint_path_count 1]
      set room [expr {$out eq "" ? 1.0 : [get_property [lindex $out 0] slack] - $room_margin}]
      # Each buffer adds about 0.15 ns at slow (0.117 ns measured on B7i). As
      # many as bring the register to the target are put in, as far as the room
      # and the headroom allow: B7h's round rounded 0.1 ns beyond the miss down
      # to whole buffers, which left ten registers that missed by 2 to 24 ps
      # with room for a buffer untouched.
      set wanted [expr {int(ceil(($target - $slack) / 0.15))}]
      set allowed [expr {int(floor(min($room, $headroom) / 0.15))}]
      set count [expr {max(0, min($max_cells, $wanted, $allowed))}]
      puts [format "useful skew: %s misses by %.3f ns, room %.3f ns, group %d headroom %.3f ns: %d buffers" \
        $name [expr {-$slack}] $room $group $headroom $count]
      if {$count < 1} {
        continue
      }
      lassign [[$block findInst $odb_name] getLocation] x y
      set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      set before [dict get $latencies $name clk]
      for {set step 0} {$step < $count} {incr step} {
        set clock_net [get_full_name [get_nets -of_objects $clock_pin]]
        set cell_name [free_name useful_skew]
        insert_buffer -buffer_cell sg13g2_buf_4 -net $clock_net -load_pins $clock_pin -location $location \
          -buffer_name $cell_name -net_name ${cell_name}_clock
        incr cells
      }
      set measured [clock_groups::register_latencies $corner [get_cells -of_objects $clock_pin]]
      if {[dict size $measured] == 1 && [dict exists [lindex [dict values $measured] 0] clk]} {
        set after [dict get [lindex [dict values $measured] 0] clk]
        puts [format "useful skew: %s clock from %.3f to %.3f ns, group %d bound %.3f ns" $name \
          [expr {$before * 1e9}] [expr {$after * 1e9}] $group [expr {[dict get $latest $group] * 1e9}]]
      } else {
        puts "useful skew: $name clock not measured after the buffers"
      }
      incr registers
    }
    puts "useful skew: $registers registers, $cells buffers"
    return $cells
  }
}
