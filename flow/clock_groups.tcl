source /opt/signoff/sdc.tcl

namespace eval clock_groups {

  # flop name -> shift group, traced from each group gate through the tree's
  # buffers, the functional gates and the test clock mux
  proc flop_groups {} {
    set block [ord::get_db_block]
    set groups {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" &&
          [regexp {^u_clocking\.gen_group\\\[(\d)\\\]} [$inst getName] -> group]} {
        trace [[$inst findITerm GCLK] getNet] $group groups
      }
    }
    return $groups
  }

  proc trace {net group found_name} {
    upvar $found_name found
    if {$net eq "NULL"} {
      return
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^sg13g2_s?df} $master] && $pin eq "CLK"} {
        dict set found [$inst getName] $group
      } elseif {($master eq "sg13g2_slgcp_1" && $pin eq "CLK") ||
                [regexp {^sg13g2_(buf|inv|dlygate)} $master] ||
                ([string match sg13g2_mux2* $master] && $pin in {A0 A1})} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            trace [$output getNet] $group found
          }
        }
      }
    }
  }

  # flops that drive a net, through buffers and inverters
  proc driving_flops {net} {
    set found {}
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        break
      }
      set master [[$driver getMaster] getName]
      if {[regexp {^sg13g2_s?df} $master]} {
        lappend found [$driver getName]
        break
      }
      if {![regexp {^sg13g2_(buf|inv)} $master]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    return $found
  }

  # instance -> clock -> latency in seconds at the corner, midway between
  # early and late, for every register and memory clock pin
  proc register_latencies {corner {names {}}} {
    sta::worst_slack_cmd max
    set found {}
    if {$names eq {}} {
      set pins [sta::all_registers -clock_pins]
    } else {
      set pins [get_pins -of_objects [get_cells $names] -filter "is_clock"]
    }
    foreach pin $pins {
      set vertex [lindex [$pin vertices] 0]
      set edge [::clock_arrival::active_edge $vertex]
      if {$edge eq ""} {
        continue
      }
      set name [get_full_name [$pin instance]]
      dict for {clock corners} [::clock_arrival::at_vertex $vertex $edge] {
        if {[dict exists $corners $corner]} {
          dict set found $name $clock [dict get $corners $corner]
        }
      }
    }
    return $found
  }

  # odb names escape the brackets, timing names do not
  proc plain {name} {
    return [string map {\\ {}} $name]
  }

  proc summary {values} {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set total [expr [join $values +]]
    set mean [expr {$total / [llength $values]}]
    return [list [llength $values] [expr {$low * 1e9}] [expr {$mean * 1e9}] [expr {$high * 1e9}] [expr {($high - $low) * 1e9}]]
  }

  # group -> {flops min mean max skew} in ns on clk at the corner
  proc group_skews {corner {groups {}}} {
    if {$groups eq {}} {
      set groups [flop_groups]
    }
    set latencies [register_latencies $corner]
    set values {}
    dict for {name group} $groups {
      set name [plain $name]
      if {[dict exists $latencies $name clk]} {
        dict lappend values $group [dict get $latencies $name clk]
      }
    }
    set result {}
    foreach group [lsort [dict keys $values]] {
      dict set result $group [summary [dict get $values $group]]
    }
    return $result
  }

  proc write_report {file} {
    set groups [flop_groups]
    set handle [open $file w]
    foreach corner {slow fast} {
      set latencies [register_latencies $corner]
      puts $handle "corner $corner"

      # insertion delay per clock
      set by_clock {}
      dict for {name clocks} $latencies {
        dict for {clock value} $clocks {
          dict lappend by_clock $clock $value
        }
      }
      puts $handle [format "  %-22s %7s %9s %9s %9s %9s" clock sinks "min ns" "mean ns" "max ns" "skew ns"]
      foreach clock [lsort [dict keys $by_clock]] {
        puts $handle [format "  %-22s %7d %9.3f %9.3f %9.3f %9.3f" $clock {*}[summary [dict get $by_clock $clock]]]
      }

      # skew per shift group, flops only
      set values {}
      dict for {name group} $groups {
        set name [plain $name]
        if {[dict exists $latencies $name clk]} {
          dict lappend values $group [dict get $latencies $name clk]
        }
      }
      foreach group [lsort [dict keys $values]] {
        puts $handle [format "  %-22s %7d %9.3f %9.3f %9.3f %9.3f" "clk group $group" {*}[summary [dict get $values $group]]]
      }

      # memories against the flops that drive their inputs
      foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
          continue
        }
        set name [plain [$inst getName]]
        if {![dict exists $latencies $name clk]} {
          continue
        }
        set drivers {}
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            foreach driver [driving_flops [$iterm getNet]] {
              set driver [plain $driver]
              if {[dict exists $latencies $driver clk]} {
                lappend drivers [dict get $latencies $driver clk]
              }
            }
          }
        }
        if {$drivers eq {}} {
          continue
        }
        set driver_mean [lindex [summary $drivers] 2]
        set memory [expr {[dict get $latencies $name clk] * 1e9}]
        puts $handle [format "  memory %-60s clock %6.3f ns, its %3d input flops %6.3f ns, earlier by %6.3f ns" \
          $name $memory [llength $drivers] $driver_mean [expr {$driver_mean - $memory}]]
      }
    }
    close $handle
  }
}
