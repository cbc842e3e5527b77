set build $::env(BUILD)
set views $::env(VIEWS_DIR)

read_db $build/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

# pins and size from the tool, obstructions of our own
# The tool's obstructions cover the pins on their own layers, and its
# detailed ones leave gaps that a chip router would use.
file mkdir $views/logs
set raw $views/logs/krems_fpf_tool.lef
write_abstract_lef -bloat_occupied_layers $raw

# A covered layer is obstructed over the whole die except a window at each
# pin: a signal pin keeps its layer's spacing clear around it, a supply pin
# only its own shape, since the strap around it is the same net.
set covered {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set windows [dict create]
foreach layer $covered {
  dict set windows $layer {}
}
foreach term [$block getBTerms] {
  set supply [expr {[$term getSigType] in {POWER GROUND}}]
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      set name [$layer getName]
      if {$name ni $covered} {
        error "pin [$term getName] is on $name, which the abstract does not cover"
      }
      set clear [expr {$supply ? 0 : [$layer getSpacing]}]
      dict lappend windows $name [list \
        [expr {max([$box xMin] - $clear, [lindex $die_box 0])}] \
        [expr {max([$box yMin] - $clear, [lindex $die_box 1])}] \
        [expr {min([$box xMax] + $clear, [lindex $die_box 2])}] \
        [expr {min([$box yMax] + $clear, [lindex $die_box 3])}]]
    }
  }
}

# rectangles that tile an area less its windows, in vertical slabs
proc cover {area windows} {
  lassign $area left bottom right top
  set edges [list $left $right]
  foreach window $windows {
    lappend edges [lindex $window 0] [lindex $window 2]
  }
  set edges [lsort -integer -unique $edges]
  set rects {}
  set open [dict create]
  foreach x0 [lrange $edges 0 end-1] x1 [lrange $edges 1 end] {
    set cuts {}
    foreach window $windows {
      lassign $window wx0 wy0 wx1 wy1
      if {$wx0 <= $x0 && $wx1 >= $x1} {
        lappend cuts [list $wy0 $wy1]
      }
    }
    set spans {}
    set y $bottom
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut y0 y1
      if {$y0 > $y} {
        lappend spans [list $y $y0]
      }
      set y [expr {max($y, $y1)}]
    }
    if {$y < $top} {
      lappend spans [list $y $top]
    }
    set next [dict create]
    foreach span $spans {
      dict set next $span [expr {[dict exists $open $span] ? [dict get $open $span] : $x0}]
    }
    dict for {span start} $open {
      if {![dict exists $next $span]} {
        lappend rects [list $start [lindex $span 0] $x0 [lindex $span 1]]
      }
    }
    set open $next
  }
  dict for {span start} $open {
    lappend rects [list $start [lindex $span 0] $right [lindex $span 1]]
  }
  return $rects
}

set obstructions "  OBS\n"
foreach layer $covered {
  append obstructions "    LAYER $layer ;\n"
  foreach rect [cover $die_box [dict get $windows $layer]] {
    append obstructions [format "      RECT %.3f %.3f %.3f %.3f ;\n" \
      {*}[lmap value $rect {expr {double($value) / $dbu}}]]
  }
}
append obstructions "  END\n"

# antenna areas at the signal pins
# A chip's antenna check knows of the block's pins only what the abstract
# states, and the tool writes nothing: a chip wire into an input pin would be
# checked against no gate at all. Each signal pin gets the gate area of the
# cell inputs on its net inside the block and the diffusion area of the
# drivers and diodes on it, summed from the cells' own figures in the kit's
# cell LEF. A net with a cell pin that has no figure stops the view.
set cell_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
set cell_areas [dict create]
set handle [open $cell_lef]
set macro {}
set cell_pin {}
while {[gets $handle line] >= 0} {
  if {[regexp {^MACRO\s+(\S+)} $line - macro]} {
    set cell_pin {}
  } elseif {[regexp {^  PIN\s+(\S+)} $line - cell_pin]} {
  } elseif {[regexp {^\s+ANTENNA(GATE|DIFF)AREA\s+([0-9.]+)} $line - kind value]} {
    set key [list $macro $cell_pin [string tolower $kind]]
    if {[dict exists $cell_areas $key] && [dict get $cell_areas $key] != $value} {
      error "$cell_lef: $macro/$cell_pin has two [string tolower $kind] areas"
    }
    dict set cell_areas $key $value
  }
}
close $handle
if {![dict size $cell_areas]} {
  error "no antenna areas in $cell_lef"
}
set pin_antennas [dict create]
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set areas [dict create gate 0.0 diff 0.0]
  foreach iterm [[$term getNet] getITerms] {
    set key [list [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]]
    set found 0
    foreach kind {gate diff} {
      if {[dict exists $cell_areas [list {*}$key $kind]]} {
        dict set areas $kind [expr {[dict get $areas $kind] + [dict get $cell_areas [list {*}$key $kind]]}]
        set found 1
      }
    }
    if {!$found} {
      error "pin [$term getName]: [join $key /] on its net has no antenna area in $cell_lef"
    }
  }
  set lines {}
  if {[dict get $areas diff] > 0} {
    append lines [format "    ANTENNADIFFAREA %.4f ;\n" [dict get $areas diff]]
  }
  if {[dict get $areas gate] > 0} {
    append lines "    ANTENNAMODEL OXIDE1 ;\n"
    append lines [format "    ANTENNAGATEAREA %.4f ;\n" [dict get $areas gate]]
  }
  # a pin that the block leaves unconnected (the register port's two low
  # address bits and protection bits of each channel) reaches no gate and
  # gets no figure
  if {$lines ne {}} {
    dict set pin_antennas [$term getName] $lines
  }
}

# the tool's file with its obstructions replaced and the antenna areas added
set handle [open $raw]
set text [read $handle]
close $handle
if {![regexp -indices {\n  OBS\n.*?\n  END\n} $text span]} {
  error "no obstruction section in $raw"
}
set text [string replace $text [expr {[lindex $span 0] + 1}] [lindex $span 1] $obstructions]
dict for {name lines} $pin_antennas {
  set start [string first "\n  PIN $name\n" $text]
  set port [string first "\n    PORT\n" $text $start]
  set stop [string first "\n  END $name\n" $text $start]
  if {$start < 0 || $port < 0 || $port > $stop} {
    error "$raw: no pin $name with a port"
  }
  set text [string range $text 0 $port]$lines[string range $text [expr {$port + 1}] end]
}
set handle [open $views/krems_fpf.lef w]
puts -nonewline $handle $text
close $handle
