# clock tree fixes on the routed block
# Sourced by the ECO stage. Both procedures change only placement and
# connectivity; the ECO then legalizes the cells that moved or were added and
# routes their nets again.

namespace eval clock_eco {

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
