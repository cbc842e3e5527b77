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
