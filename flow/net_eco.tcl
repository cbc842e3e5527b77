# data net fixes on the routed block
# Sourced by the ECO stage. The procedure changes only connectivity and adds
# cells; the ECO then legalizes the added cells and routes their nets again.

namespace eval net_eco {

  # centre of a cell, in database units
  proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  # Far loads off the critical path
  # The ECO's buffer moves fail on extracted parasitics (RSZ-0075), so a driver
  # on a failing path that also drives a load far away keeps that wire on its
  # output. On B7g, lane 2's sum_xy[7] register drove a buffer 40 um away on the
  # worst path and a cofactor gate 510 um away: 0.154 pF, a 0.5 ns edge and
  # 0.72 ns from clock to output. A driver on a failing path whose next cell
  # on the path lies within the distance, and which has loads beyond it whose
  # own paths have the given slack, gets a buffer beside it that takes those
  # far loads, so that the long wire hangs on the buffer.
  # The nets are found on the extraction as read, and buffered after the
  # repairs: the ECO's timing keeps the old extraction of a changed net, which
  # on B7g read -4.5 ns after the buffers went in, and sizing must not chase
  # that. A path counts if its slack is under path_slack.
  proc find_far_loads {corner distance far_slack path_slack max_nets} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set limit [expr {$distance * $dbu}]
    set seen {}
    set found {}
    # The paths' pins are read before any other timing query, which would
    # free the paths (signal 11 when they were read after slack queries).
    set failing {}
    foreach path [find_timing_paths -path_delay max -corner $corner -group_path_count 500 \
                    -endpoint_path_count 1 -slack_max $path_slack] {
      # the path's pins from start to end
      set pins [[$path path] pins]
      if {[lindex $pins 0] eq [$path pin]} {
        set pins [lreverse $pins]
      }
      lappend failing [list [get_property $path slack] $pins]
    }
    foreach path_pins $failing {
      lassign $path_pins slack_of_path pins
      for {set index 0} {$index < [llength $pins] - 1} {incr index} {
        set pin [lindex $pins $index]
        if {[get_property $pin direction] ne "output"} {
          continue
        }
        set net [get_nets -of_objects $pin]
        set net_name [get_full_name $net]
        if {[dict exists $seen $net_name]} {
          continue
        }
        dict set seen $net_name 1
        # ports and nets without a database object are left alone
        set dbnet [sta::sta_to_db_net $net]
        set driver_pin [sta::sta_to_db_pin $pin]
        set next_pin [sta::sta_to_db_pin [lindex $pins [expr {$index + 1}]]]
        if {$dbnet eq "NULL" || $driver_pin eq "NULL" || $next_pin eq "NULL" || [$dbnet getSigType] ne "SIGNAL"} {
          continue
        }
        set driver [$driver_pin getInst]
        lassign [centre $driver] dx dy
        set next [$next_pin getInst]
        lassign [centre $next] nx ny
        if {abs($nx - $dx) + abs($ny - $dy) > $limit} {
          continue
        }
        set far {}
        set far_worst 1e9
        set farthest 0
        foreach iterm [$dbnet getITerms] {
          if {[$iterm isOutputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          lassign [centre $inst] lx ly
          set reach [expr {abs($lx - $dx) + abs($ly - $dy)}]
          if {$reach <= $limit} {
            continue
          }
          set load [get_pins [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]]
          set slack [get_property $load slack_max]
          set far_worst [expr {min($far_worst, $slack)}]
          set farthest [expr {max($farthest, $reach)}]
          lappend far $load
        }
        if {$far eq {} || $far_worst < $far_slack} {
          if {$far ne {}} {
            puts [format "far loads: %s keeps %d loads up to %.0f um away (their slack %.3f ns)" \
              $net_name [llength $far] [expr {double($farthest) / $dbu}] $far_worst]
          }
          continue
        }
        puts [format "far loads: %s on a path of %.3f ns drives %d loads up to %.0f um away (their slack %.3f ns)" \
          $net_name $slack_of_path [llength $far] [expr {double($farthest) / $dbu}] $far_worst]
        lappend found [list $net_name [lmap load $far {get_full_name $load}] [expr {double($dx) / $dbu}] [expr {double($dy) / $dbu}]]
        if {[llength $found] >= $max_nets} {
          return $found
        }
      }
    }
    return $found
  }

  # a buffer beside each driver that find_far_loads listed, taking its far
  # loads that are still on the net
  proc buffer_far_loads {found} {
    set buffered 0
    foreach entry $found {
      lassign $entry net_name load_names x y
      set loads {}
      foreach name $load_names {
        set load [get_pins $name]
        if {$load ne "" && [get_full_name [get_nets -of_objects $load]] eq $net_name} {
          lappend loads $load
        }
      }
      if {$loads eq {}} {
        continue
      }
      set cell_name [clock_eco::free_name far_load]
      insert_buffer -buffer_cell sg13g2_buf_8 -net $net_name -load_pins $loads -location [list $x $y] \
        -buffer_name $cell_name -net_name ${cell_name}_net
      incr buffered
    }
    puts "far loads: $buffered nets buffered"
    return $buffered
  }

  # Signal nets over the fanout limit
  # The kit's Liberty allows a fanout of 8, and sign-off counts every input
  # pin but antenna diodes. The slew repair's fanout moves fail on extracted
  # parasitics as its other buffer moves do (RSZ-0075), and the setup repair
  # at global route may remove a buffer: C2's final database had lane 2's
  # low_multiples[157] register driving eight gates and the next scan flop's
  # SCD (9 loads, a miss in sign-off's electrical check). The count is taken from the database, not from
  # OpenSTA's fanout check, which crashed in the ECO (signal 11 in
  # CheckFanouts). Each entry is the net's name and its load pins.
  proc over_fanout {max_fanout} {
    set block [ord::get_db_block]
    set found {}
    foreach net [$block getNets] {
      if {[$net getSigType] ni {SIGNAL RESET SCAN}} {
        continue
      }
      set driven 0
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          # tie cells' nets are constants, which the check leaves out
          if {[string match "sg13g2_tie*" [[[$iterm getInst] getMaster] getName]]} {
            break
          }
          set driven 1
        } elseif {![string match "*antenna*" [[[$iterm getInst] getMaster] getName]]} {
          lappend loads $iterm
        }
      }
      if {$driven && [llength $loads] > $max_fanout} {
        lappend found [list [$net getName] $loads]
      }
    }
    return $found
  }

  # Each net over the limit keeps the loads with the least setup slack, and
  # the others move behind sg13g2_buf_4 buffers of at most max_fanout loads
  # each, placed at the centre of their loads, so that the driver keeps at
  # most max_fanout pins. The ECO then legalizes the buffers and routes the
  # nets again.
  proc split_fanout {max_fanout} {
    set split 0
    foreach entry [over_fanout $max_fanout] {
      lassign $entry db_name iterms
      set ranked {}
      foreach iterm $iterms {
        set inst [$iterm getInst]
        set pin [get_pins [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]]
        set slack [get_property $pin slack_max]
        lappend ranked [list $slack $pin {*}[centre $inst]]
      }
      set ranked [lsort -real -index 0 $ranked]
      set net_name [get_full_name [get_nets -of_objects [lindex $ranked 0 1]]]
      set count [llength $ranked]
      # the fewest buffers k with (max_fanout - k) kept loads
      for {set buffers 1} {$buffers < $max_fanout} {incr buffers} {
        set keep [expr {$max_fanout - $buffers}]
        if {($count - $keep + $max_fanout - 1) / $max_fanout <= $buffers} {
          break
        }
      }
      set moved [lrange $ranked $keep end]
      for {set first 0} {$first < [llength $moved]} {incr first $max_fanout} {
        set group [lrange $moved $first [expr {$first + $max_fanout - 1}]]
        set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 3}]] / [llength $group]}]
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        set cell_name [clock_eco::free_name fanout_split]
        insert_buffer -buffer_cell sg13g2_buf_4 -net $net_name -load_pins [lmap load $group {lindex $load 1}] \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
          -buffer_name $cell_name -net_name ${cell_name}_net
      }
      puts [format "fanout: %s drove %d loads; the %d with the most slack (%.3f ns least) moved behind %d buffers" \
        $net_name $count [llength $moved] [lindex $moved 0 0] $buffers]
      incr split
    }
    return $split
  }
}
