# branch trimming
# The tree builder balances the gated subtrees of a group only coarsely (the
# egress store gate's flops came 1.3 ns before the window's). Each branch of a
# group (a functional gate, or a subtree of flops alone) whose median latency
# at the slow corner lies below the group's median is delayed at its root by
# the difference. A delay cell gives about 0.58 ns there and a sg13g2_buf_4
# about 0.12 ns.
proc branch_flops {net} {
  set found {}
  clock_groups::trace $net 0 found
  return [dict keys $found]
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# clock gates and memories reached from a net through buffers only
proc gates_below {net} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_slgcp_1" || [string match sg13g2_mux2* $master] || [[$inst getMaster] isBlock]} {
      lappend found $inst
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[gates_below [$output getNet]]
        }
      }
    }
  }
  return $found
}

# buffer inputs below a net whose subtrees hold flops alone
proc flop_branches {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL"} {
      continue
    }
    if {[gates_below $output] eq {}} {
      lappend found $iterm
    } else {
      lappend found {*}[flop_branches $output]
    }
  }
  return $found
}

proc branch_median {net latencies} {
  set values {}
  foreach name [branch_flops $net] {
    set name [clock_groups::plain $name]
    if {[dict exists $latencies $name clk]} {
      lappend values [dict get $latencies $name clk]
    }
  }
  if {[llength $values] < 8} {
    return ""
  }
  return [list [expr {[median $values] * 1e9}] [llength $values]]
}

proc trim_branches {} {
  set block [ord::get_db_block]
  set latencies [clock_groups::register_latencies slow]
  set cells 0
  foreach gate [$block getInsts] {
    if {![regexp {^u_clocking\.gen_group\\\[(\d)\\\]\.u_gate\.u_gate$} [$gate getName] -> group]} {
      continue
    }
    set drive [$block findInst "[$gate getName]_drive"]
    set group_net [[$drive findITerm X] getNet]

    # a branch is a functional gate, entered at its drive buffer, or a load of
    # the group net whose subtree holds flops alone
    set branches {}
    foreach inst [gates_below $group_net] {
      if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
        continue
      }
      set net [[$inst findITerm GCLK] getNet]
      set result [branch_median $net $latencies]
      if {$result ne ""} {
        lappend branches [list [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] {*}$result [$inst getName]]
      }
    }
    foreach iterm [flop_branches $group_net] {
      set result [branch_median [[[$iterm getInst] findITerm X] getNet] $latencies]
      if {$result ne ""} {
        lappend branches [list [list $iterm] {*}$result [[$iterm getInst] getName]]
      }
    }
    if {$branches eq {}} {
      continue
    }

    set target [lindex [branch_median $group_net $latencies] 0]
    set index 0
    foreach branch $branches {
      lassign $branch iterms latency flops name
      set delay [expr {$target - $latency}]
      puts [format "group %d branch %s: %d flops at %.3f ns, %.3f ns to add" $group $name $flops $latency $delay]
      set pins [get_pins [lmap iterm $iterms {clock_groups::plain "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]]
      set location [[[lindex $iterms 0] getInst] getLocation]
      set x [ord::dbu_to_microns [lindex $location 0]]
      set y [ord::dbu_to_microns [lindex $location 1]]
      while {$delay > 0.1} {
        set cell [expr {$delay >= 0.6 ? "sg13g2_dlygate4sd3_1" : "sg13g2_buf_4"}]
        set net_name [get_full_name [get_nets -of_objects [lindex $pins 0]]]
        insert_buffer -buffer_cell $cell -net $net_name -load_pins $pins -location [list $x $y] \
          -buffer_name clock_trim_${group}_$index -net_name clock_trim_${group}_$index
        set delay [expr {$delay - ($cell eq "sg13g2_buf_4" ? 0.12 : 0.58)}]
        incr index
        incr cells
      }
    }
  }
  return $cells
}

# leaf trimming
# After the branches, flops of one group still spread by up to 0.96 ns, and the
# four groups' means by 0.5 ns (P9 trial). The fast-corner hold repair then put
# up to five delay cells on paths that already failed setup (run B2). Every
# leaf net whose flops all arrive before a common target is delayed by the
# difference. The targets are a quantile of all the groups' flop latencies at
# each corner, taken once, so that the groups line up as well. A cell gives
# about half its slow delay at the fast corner, and the delay added is the
# smaller of the two corners' needs, so that no leaf ends up late at either.
# Cell delays are taken on the high side and the trim is repeated, because an
# overshoot cannot be taken back. A leaf net that also feeds buffers or gates
# is delayed at its flops alone, so that nothing below it moves. Memory clock
# pins stay early.
proc leaf_latencies {} {
  set block [ord::get_db_block]
  set slow [clock_groups::register_latencies slow]
  set fast [clock_groups::register_latencies fast]
  set leaves {}
  dict for {name group} [clock_groups::flop_groups] {
    set plain [clock_groups::plain $name]
    if {![dict exists $slow $plain clk] || ![dict exists $fast $plain clk]} {
      continue
    }
    set net [[[$block findInst $name] findITerm CLK] getNet]
    dict lappend leaves [$net getName] [list [expr {[dict get $slow $plain clk] * 1e9}] \
      [expr {[dict get $fast $plain clk] * 1e9}] "[clock_groups::plain $name]/CLK" $name]
  }
  return $leaves
}

proc leaf_targets {quantile} {
  set slow {}
  set fast {}
  foreach flops [dict values [leaf_latencies]] {
    foreach flop $flops {
      lappend slow [lindex $flop 0]
      lappend fast [lindex $flop 1]
    }
  }
  set targets {}
  foreach values [list $slow $fast] {
    set sorted [lsort -real $values]
    lappend targets [lindex $sorted [expr {int($quantile * ([llength $sorted] - 1))}]]
  }
  return $targets
}

proc trim_leaves {targets round} {
  lassign $targets slow_target fast_target
  set block [ord::get_db_block]
  set leaves [leaf_latencies]
  set cells 0
  set trimmed 0
  dict for {net_name flops} $leaves {
    set slow_latest [tcl::mathfunc::max {*}[lmap flop $flops {lindex $flop 0}]]
    set fast_latest [tcl::mathfunc::max {*}[lmap flop $flops {lindex $flop 1}]]
    set delay [expr {min($slow_target - $slow_latest, 2.0 * ($fast_target - $fast_latest))}]
    if {$delay < 0.1} {
      continue
    }

    # where the delay goes: the driving buffer's input, or the flops alone
    set net [$block findNet $net_name]
    set driver [$net getFirstOutput]
    set flops_only [expr {$driver ne "NULL" && [regexp {^sg13g2_buf} [[[$driver getInst] getMaster] getName]]}]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![regexp {^sg13g2_s?df} [[[$iterm getInst] getMaster] getName]]} {
        set flops_only 0
      }
    }
    if {$flops_only} {
      set pins [get_pins [clock_groups::plain "[[$driver getInst] getName]/A"]]
    } else {
      set pins [get_pins [lmap flop $flops {lindex $flop 2}]]
    }
    # The delay cells sit where they drive: beside the leaf's driving buffer,
    # or at the centre of the flops. B7 placed them at the net's first pin,
    # which could be the driver of a leaf 1.2 mm wide: 78 trim cells ended over
    # 150 um from their loads, and four lane-1 flops saw 248 ps clock edges at
    # typical behind 1.4 mm of wire.
    if {$flops_only} {
      set places [list [[$driver getInst] getLocation]]
    } else {
      set places [lmap flop $flops {[$block findInst [lindex $flop 3]] getLocation}]
    }
    set x [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / [llength $places]}]]
    set y [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / [llength $places]}]]
    while {$delay >= 0.1} {
      set cell [expr {$delay >= 0.7 && $flops_only ? "sg13g2_dlygate4sd3_1" : "sg13g2_buf_4"}]
      set load_net [get_full_name [get_nets -of_objects [lindex $pins 0]]]
      insert_buffer -buffer_cell $cell -net $load_net -load_pins $pins -location [list $x $y] \
        -buffer_name leaf_trim_${round}_$cells -net_name leaf_trim_${round}_$cells
      set delay [expr {$delay - ($cell eq "sg13g2_buf_4" ? 0.18 : 0.7)}]
      incr cells
    }
    incr trimmed
  }
  puts [format "leaf trimming round %s: targets %.3f ns slow, %.3f ns fast, %d of %d leaf nets, %d cells" \
    $round $slow_target $fast_target $trimmed [dict size $leaves] $cells]
  return $cells
}
