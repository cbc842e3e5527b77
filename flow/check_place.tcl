source flow/setup.tcl
set failures {}

# constraints of every mode on the placed design
# A name that matches nothing only warns in OpenSTA, so the messages are
# collected and counted.
set placed [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$build/3_2_detail_place.odb"}]
set constraints [expr {[info exists ::env(CONSTRAINTS_DIR)] ? $::env(CONSTRAINTS_DIR) : "constraints"}]
read_db $placed
source $platform/setRC.tcl
# read_sdc adds to the constraints already read, so each mode needs a session of its own
# (MODE); the macro, supply and placement checks run with func
set modes [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
foreach mode $modes {
  sta::redirect_string_begin
  read_sdc $constraints/$mode.sdc
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  foreach line [split $messages "\n"] {
    if {[regexp {not found|no objects|matches nothing|unknown} $line]} {
      lappend failures "$mode: $line"
    }
  }

  # the scan inputs of unstitched scan flops stay unconstrained until the chains are stitched
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  set report [sta::redirect_string_end]
  set scan_inputs 0
  foreach line [split $report "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "Warning: There are*" $line]} {
      continue
    }
    if {[regexp {/(SCD|SCE)$} $line]} {
      incr scan_inputs
    } elseif {$mode in {shift capture} && [regexp {^u_regfile/u_core_reset_sync\.stage.*/D$} $line]} {
      # with the reset synchronizers bypassed in test mode this data input comes straight
      # from rst_n, which has a set_max_delay and, as a reset pin, no input delay
      puts "$mode: $line bounded by the rst_n maximum delay"
    } else {
      lappend failures "$mode: check_setup: $line"
    }
  }
  puts "$mode: $scan_inputs unstitched scan inputs left unconstrained"
}

# macros, supplies and placement, once with the func session
if {"func" in $modes} {
  # macros
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend failures "macro [$inst getName] lies outside the core"
    }
    if {![$inst isFixed]} {
      lappend failures "macro [$inst getName] is not fixed"
    }
  }

  # supplies
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
  # cells off their rows touch no rail before legalization
  set global_only [expr {[file tail $placed] eq "3_1_place.odb"}]
  foreach net {VDD VSS} {
    if {$global_only} {
      puts "SKIP $net grid connectivity: global placement is not legalized, which is judged on the legalized database"
    } elseif {[catch {check_power_grid -net $net} message]} {
      lappend failures "$net: $message"
    }
  }

  # placement legality
  if {$global_only} {
    puts "SKIP placement legality: global placement is not legalized, which is judged on the legalized database"
  } elseif {[catch {check_placement} message]} {
    lappend failures "check_placement: $message"
  }
}

foreach failure [lrange $failures 0 49] {
  puts "FAIL $failure"
}
if {[llength $failures] > 0} {
  puts "check_place: [llength $failures] failures"
  exit 1
}
puts "check_place: constraints, macros, supplies[expr {[file tail $placed] eq "3_1_place.odb" ? "" : " and placement"}] pass"
