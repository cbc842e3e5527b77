set step $::env(CHECK_STEP)
set work $::env(VIEWS_CHECK_DIR)
set flat_table $work/flat.tsv

# The model holds the block's own delays and checks, with no derate, clock
# uncertainty or port driver, so the flat reference drops them too. Both sides
# then sum the same delays from the same parasitics; 10 ps leaves room for the
# Liberty writer's five decimals and is far below the shift that a wrong
# corner, parasitics file, mode or driver would give.
set tolerance 0.010
set resets {rst_n reg_rst_n trst_n}
set covered {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}

# worst path from one port to a register of each capture clock:
# {capture {launch required endpoint}}, required at the port in ns
proc port_paths {port} {
  set found [dict create]
  set ends [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 20 -endpoint_path_count 1]
  foreach end $ends {
    set endpoint [get_property $end endpoint]
    if {[$endpoint is_top_level_port]} {
      continue
    }
    set capture [get_property $end endpoint_clock]
    set launch [get_property $end startpoint_clock]
    if {$capture eq "NULL" || $capture eq "" || $launch eq "NULL" || $launch eq ""} {
      continue
    }
    set capture [get_name $capture]
    set start [lindex [get_property $end points] 0]
    set required [expr {[get_property $end slack] + [get_property $start arrival]}]
    if {![dict exists $found $capture] || $required < [lindex [dict get $found $capture] 1]} {
      dict set found $capture [list [get_name $launch] $required [get_full_name $endpoint]]
    }
  }
  return $found
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {min($ax1, $bx1) > max($ax0, $bx0) && min($ay1, $by1) > max($ay0, $by0)}]
}

switch $step {
  flat {
    source flow/views_common.tcl
    load_corner slow
    read_sdc_without_drivers constraints/func.sdc
    set_clock_uncertainty -setup 0 [all_clocks]

    set lines {}
    set clock_ports {}
    foreach clock [all_clocks] {
      set sources [get_property $clock sources]
      if {[llength $sources] != 1 || ![[lindex $sources 0] is_top_level_port]} {
        error "clock [get_name $clock] does not start at one block pin"
      }
      lappend clock_ports [get_full_name [lindex $sources 0]]
      lappend lines [list clock [get_name $clock] [get_full_name [lindex $sources 0]] [get_property $clock period]]
    }

    # data inputs, with and without the derates
    set ports {}
    foreach port [all_inputs] {
      set name [get_full_name $port]
      if {$name ni $clock_ports && $name ni $resets} {
        lappend ports $name
      }
    }
    set derated [dict create]
    foreach port $ports {
      dict set derated $port [port_paths $port]
    }
    unset_timing_derate
    foreach port $ports {
      set paths [port_paths $port]
      if {![dict size $paths]} {
        lappend lines [list none $port]
      }
      dict for {capture path} $paths {
        lassign $path launch required endpoint
        set with_derates [lindex [dict get $derated $port $capture] 1]
        lappend lines [list path $port $launch $capture $required $with_derates $endpoint]
      }
    }

    # antenna areas of each signal pin's net, from the kit's cell LEF:
    # input gate area and driver or diode diffusion area, in um2
    set cell_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
    set cell_areas [dict create]
    set handle [open $cell_lef]
    while {[gets $handle line] >= 0} {
      if {[regexp {^MACRO (\S+)} $line - macro]} {
        set cell_pin {}
      }
      regexp {^  PIN (\S+)} $line - cell_pin
      if {[regexp {ANTENNA(GATE|DIFF)AREA ([0-9.]+)} $line - kind value]} {
        dict set cell_areas $macro/$cell_pin $kind $value
      }
    }
    close $handle
    set block [ord::get_db_block]
    foreach term [$block getBTerms] {
      if {[$term getSigType] in {POWER GROUND}} {
        continue
      }
      set gate 0.0
      set diff 0.0
      foreach iterm [[$term getNet] getITerms] {
        set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
        if {![dict exists $cell_areas $key]} {
          error "[$term getName]: $key has no antenna area in $cell_lef"
        }
        set figures [dict get $cell_areas $key]
        set gate [expr {$gate + ([dict exists $figures GATE] ? [dict get $figures GATE] : 0)}]
        set diff [expr {$diff + ([dict exists $figures DIFF] ? [dict get $figures DIFF] : 0)}]
      }
      lappend lines [list antenna [$term getName] $gate $diff]
    }

    # pins and outline for the abstract
    set die [$block getDieArea]
    lappend lines [list die [$block getDbUnitsPerMicron] [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    foreach term [$block getBTerms] {
      foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
          lappend lines [list pin [$term getName] [$term getSigType] [[$box getTechLayer] getName] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }

    file mkdir $work
    set handle [open $flat_table.part w]
    foreach line $lines {
      puts $handle [join $line \t]
    }
    close $handle
    file rename -force $flat_table.part $flat_table
    puts "flat reference: [llength $ports] data inputs, [llength $lines] lines in $flat_table"
  }

  model {
    set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
    set views $::env(VIEWS_DIR)
    set model [expr {[info exists ::env(MODEL_LIB)] ? $::env(MODEL_LIB) : "$views/krems_fpf_slow.lib"}]
    set abstract [expr {[info exists ::env(ABSTRACT_LEF)] ? $::env(ABSTRACT_LEF) : "$views/krems_fpf.lef"}]
    foreach file [list $flat_table $abstract $model] {
      if {![file exists $file]} {
        error "no file $file"
      }
    }

    # flat reference
    set clocks {}
    set flat [dict create]
    set empty {}
    set pins [dict create]
    set antennas [dict create]
    set handle [open $flat_table]
    while {[gets $handle line] >= 0} {
      set fields [split $line \t]
      switch [lindex $fields 0] {
        clock { lappend clocks [lrange $fields 1 end] }
        path { dict set flat [lindex $fields 1] [lindex $fields 3] [list [lindex $fields 2] {*}[lrange $fields 4 end]] }
        none { lappend empty [lindex $fields 1] }
        die { lassign [lrange $fields 1 end] dbu die_x0 die_y0 die_x1 die_y1 }
        pin { dict lappend pins [lindex $fields 1] [lrange $fields 2 end] }
        antenna { dict set antennas [lindex $fields 1] [lrange $fields 2 3] }
        default { error "$flat_table: unread line: $line" }
      }
    }
    close $handle
    if {![dict size $flat] || ![llength $clocks] || ![dict size $pins] || ![dict size $antennas] || ![info exists dbu]} {
      error "$flat_table is incomplete"
    }

    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $abstract
    read_liberty $model
    read_verilog tests/views/krems_fpf_wrapper.v
    link_design krems_fpf_wrapper

    # abstract
    set failures {}
    set master [[ord::get_db] findMaster krems_fpf]
    if {$master eq "NULL"} {
      error "the abstract has no macro krems_fpf"
    }
    set scale [expr {double([[ord::get_db_tech] getDbUnitsPerMicron]) / $dbu}]
    set size [list [expr {round([$master getWidth] / $scale)}] [expr {round([$master getHeight] / $scale)}]]
    if {$size ne [list [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}]]} {
      lappend failures "abstract: size $size differs from the die"
    }
    set pin_boxes [dict create]
    foreach term [$master getMTerms] {
      set name [$term getName]
      if {![dict exists $pins $name]} {
        lappend failures "abstract: pin $name is not a block pin"
        continue
      }
      set shapes {}
      foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
          set layer [[$box getTechLayer] getName]
          set rect [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {round($value / $scale)}}]
          lappend shapes [list $layer {*}$rect]
          dict lappend pin_boxes $layer $rect
        }
      }
      set expected [lmap shape [dict get $pins $name] {lrange $shape 1 end}]
      if {[lsort $shapes] ne [lsort $expected]} {
        lappend failures "abstract: pin $name has shapes {[lsort $shapes]}, the layout {[lsort $expected]}"
      }
      set kind [lindex [dict get $pins $name] 0 0]
      if {$kind in {POWER GROUND} && [$term getSigType] ne $kind} {
        lappend failures "abstract: pin $name is [$term getSigType], the layout $kind"
      }
      dict unset pins $name
    }
    foreach name [dict keys $pins] {
      lappend failures "abstract: block pin $name is missing"
    }
    foreach supply {VDD VSS} {
      set term [$master findMTerm $supply]
      set count 0
      if {$term ne "NULL"} {
        foreach pin [$term getMPins] {
          foreach box [$pin getGeometry] {
            if {[[$box getTechLayer] getName] eq "TopMetal1"} {
              incr count
            }
          }
        }
      }
      if {$count != 5} {
        lappend failures "abstract: $supply has $count pins on TopMetal1, five expected"
      }
    }
    # antenna areas as stated in the abstract's text, against the layout's
    set stated [dict create]
    set handle [open $abstract]
    set lef_pin {}
    while {[gets $handle line] >= 0} {
      if {[regexp {^  PIN (\S+)$} $line - lef_pin]} {
        dict set stated $lef_pin {0 0}
      } elseif {[regexp {^  END } $line]} {
        set lef_pin {}
      } elseif {[regexp {^    ANTENNA(GATE|DIFF)AREA ([0-9.]+) ;$} $line - kind value] && $lef_pin ne {}} {
        dict set stated $lef_pin [lreplace [dict get $stated $lef_pin] [expr {$kind eq "DIFF"}] [expr {$kind eq "DIFF"}] $value]
      } elseif {[regexp {ANTENNA} $line] && ![regexp {^    ANTENNAMODEL OXIDE1 ;$} $line]} {
        lappend failures "abstract: unread antenna line: $line"
      }
    }
    close $handle
    set antenna_pins 0
    dict for {name figures} $antennas {
      lassign $figures gate diff
      lassign [expr {[dict exists $stated $name] ? [dict get $stated $name] : {missing missing}}] lef_gate lef_diff
      if {$lef_gate eq "missing" || abs($lef_gate - $gate) > 0.0005 || abs($lef_diff - $diff) > 0.0005} {
        lappend failures "abstract: pin $name antenna gate and diffusion areas {$lef_gate $lef_diff} um2, the layout {$gate $diff}"
      } elseif {$gate > 0 || $diff > 0} {
        incr antenna_pins
      }
    }
    puts "abstract: antenna areas of $antenna_pins signal pins as the layout's nets"

    set area [dict create]
    foreach box [$master getObstructions] {
      set layer [[$box getTechLayer] getName]
      set rect [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {round($value / $scale)}}]
      if {$layer ni $covered} {
        lappend failures "abstract: obstruction on $layer, which the chip owns"
        continue
      }
      dict incr area $layer [expr {([lindex $rect 2] - [lindex $rect 0]) * ([lindex $rect 3] - [lindex $rect 1])}]
      if {[dict exists $pin_boxes $layer]} {
        foreach pin_rect [dict get $pin_boxes $layer] {
          if {[overlap $rect $pin_rect]} {
            lappend failures "abstract: obstruction $rect on $layer covers pin shape $pin_rect"
          }
        }
      }
    }
    set die_area [expr {($die_x1 - $die_x0) * ($die_y1 - $die_y0)}]
    foreach layer $covered {
      set share [expr {[dict exists $area $layer] ? double([dict get $area $layer]) / $die_area : 0.0}]
      puts [format "abstract: %-9s obstructed over %.4f of the die" $layer $share]
      if {$share < 0.99} {
        lappend failures "abstract: $layer is obstructed over [format %.4f $share] of the die only"
      }
    }

    # model against the flat block
    # The clocks are propagated as at the chip. On an ideal clock OpenSTA takes
    # the model's shortest clock tree path off the capture edge, as if the pin
    # latency were that of the registers inside.
    foreach clock $clocks {
      lassign $clock name port period
      create_clock -name $name -period $period [get_ports $port]
    }
    set_propagated_clock [all_clocks]
    foreach port [dict keys $flat] {
      set launches [lsort -unique [lmap {capture path} [dict get $flat $port] {lindex $path 0}]]
      foreach launch $launches {
        set_input_delay 0 -add_delay -clock [get_clocks $launch] [get_ports $port]
      }
    }
    foreach port $empty {
      set_input_delay 0 -clock [get_clocks [lindex $clocks 0 0]] [get_ports $port]
    }

    puts [format "%-20s %-8s %12s %12s %9s %14s" port capture "model (ns)" "flat (ns)" "diff (ps)" "flat+ocv (ns)"]
    set compared 0
    set largest 0.0
    set worst {}
    foreach port [lsort -dictionary [concat [dict keys $flat] $empty]] {
      set modelled [port_paths $port]
      set reference [expr {[dict exists $flat $port] ? [dict get $flat $port] : {}}]
      foreach capture [lsort -unique [concat [dict keys $modelled] [dict keys $reference]]] {
        if {![dict exists $reference $capture]} {
          lappend failures "$port: the model has a setup arc to $capture, the flat block no path"
          continue
        }
        lassign [dict get $reference $capture] launch required with_derates endpoint
        if {![dict exists $modelled $capture]} {
          lappend failures "$port: the flat block reaches $endpoint on $capture, the model has no arc"
          continue
        }
        set model_required [lindex [dict get $modelled $capture] 1]
        set difference [expr {$model_required - $required}]
        puts [format "%-20s %-8s %12.4f %12.4f %9.1f %14.4f" $port $capture $model_required $required \
          [expr {1000 * $difference}] $with_derates]
        incr compared
        set largest [expr {max($largest, abs($difference))}]
        if {abs($difference) > $tolerance} {
          lappend failures [format "%s: required %.4f ns in the model, %.4f ns flat on %s (%s)" \
            $port $model_required $required $capture $endpoint]
        }
        if {![llength $worst] || $required < [lindex $worst 2]} {
          set worst [list $port $capture $required $endpoint]
        }
      }
    }
    foreach port $empty {
      if {![dict exists $flat $port]} {
        puts [format "%-20s %-8s %12s %12s" $port - "no arc" "no path"]
      }
    }
    if {$compared == 0} {
      lappend failures "no port compared"
    }
    if {[llength $worst]} {
      puts [format "worst: %s on %s, required %.4f ns flat, at %s" {*}$worst]
    }

    foreach failure $failures {
      puts "FAIL $failure"
    }
    if {[llength $failures]} {
      puts "VIEWS FAIL: [llength $failures] problems, $compared port paths compared, tolerance [expr {1000 * $tolerance}] ps"
      exit 1
    }
    puts [format "VIEWS PASS: %d port paths within %.0f ps (largest difference %.2f ps), abstract pins, antenna areas and obstructions as the layout" \
      $compared [expr {1000 * $tolerance}] [expr {1000 * $largest}]]
  }

  damage {
    # one setup arc of the port with the least required time, 0.5 ns later
    set source $::env(MODEL_SOURCE)
    set target $::env(MODEL_LIB)
    set worst {}
    set handle [open $flat_table]
    while {[gets $handle line] >= 0} {
      set fields [split $line \t]
      if {[lindex $fields 0] eq "path" && (![llength $worst] || [lindex $fields 4] < [lindex $worst 4])} {
        set worst $fields
      }
    }
    close $handle
    if {![llength $worst]} {
      error "$flat_table has no path"
    }
    lassign $worst - port launch capture
    set clock_port {}
    set handle [open $flat_table]
    while {[gets $handle line] >= 0} {
      set fields [split $line \t]
      if {[lindex $fields 0] eq "clock" && [lindex $fields 1] eq $capture} {
        set clock_port [lindex $fields 2]
      }
    }
    close $handle

    set handle [open $source]
    set text [read $handle]
    close $handle
    set start [string first "pin(\"$port\")" $text]
    set stop [string first "pin(" $text [expr {$start + 1}]]
    if {$start < 0} {
      error "$source has no pin $port"
    }
    if {$stop < 0} {
      set stop [string length $text]
    }
    set arc [format {related_pin : "%s";\s*timing_type : setup_\w+;\s*rise_constraint\(scalar\) \{\s*values\("([-0-9.]+)"\);\s*\}\s*fall_constraint\(scalar\) \{\s*values\("([-0-9.]+)"\);} $clock_port]
    if {![regexp -indices -start $start $arc $text span rise fall] || [lindex $span 1] > $stop} {
      error "$source has no setup arc from $clock_port to $port"
    }
    foreach range [list $fall $rise] {
      set value [string range $text {*}$range]
      set text [string replace $text {*}$range [format %.5f [expr {$value + 0.5}]]]
    }
    set handle [open $target w]
    puts -nonewline $handle $text
    close $handle
    puts "damaged: setup arc $clock_port -> $port 0.5 ns later in $target"
  }

  default {
    error "CHECK_STEP is flat, model or damage, not $step"
  }
}
