source flow/setup.tcl
load_stage 3_1_place
set block [ord::get_db_block]

# rebuffer chains
# Setup repair strings dozens of rebuffer cells in series on a side path (32 on
# one divisor net of lane 1 in P9) and then fails on that path. Chains of three
# or more are removed before each legalization.
proc rebuffer_chains {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match *rebuffer* [$inst getName]]} {
      continue
    }
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match *rebuffer* [[$driver getInst] getName]]} {
      continue
    }
    set chain [list [$inst getName]]
    set current $inst
    while {1} {
      set next ""
      foreach iterm [[[$current findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal] && [string match *rebuffer* [[$iterm getInst] getName]]} {
          set next [$iterm getInst]
        }
      }
      if {$next eq ""} {
        break
      }
      set current $next
      lappend chain [$current getName]
    }
    if {[llength $chain] >= 3} {
      lappend names {*}$chain
    }
  }
  return $names
}

proc remove_rebuffer_chains {} {
  set names [rebuffer_chains]
  puts "rebuffer chain cells: [llength $names]"
  # remove_buffers with no argument would strip every buffer
  if {$names ne {}} {
    remove_buffers {*}[lmap name $names {get_cells $name}]
  }
}

proc report_setup {label} {
  estimate_parasitics -placement
  puts [format "%s: worst slack %.3f ns, total %.2f ns" $label [sta::worst_slack -max] [sta::total_negative_slack -max]]
}

report_setup "placed"
remove_rebuffer_chains
report_setup "chains removed"
detailed_placement
report_setup "legalized"

# repair after legalization
# Legalization cost 0.4 ns after the repair at global placement (P9). A second
# full repair, its chains removed, and a repair by sizing and pin swaps alone
# leave only resized and new cells to move, and only those are legalized.
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_last_gasp -max_passes 100
report_setup "repaired"
remove_rebuffer_chains
report_setup "chains removed"
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_last_gasp -max_passes 30 -sequence unbuffer,sizeup,swap
report_setup "sized"

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
report_setup "legalized with unchanged cells locked"

# supplies of the buffers that repair added
global_connect
check_placement -verbose

# reports
estimate_parasitics -placement
report_design_area
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 3
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $build/3_2_detail_place.odb

# picture
# Without the supply nets, so that the placement is not hidden under the grid.
save_image -resolution 2.0 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build/3_2_detail_place.png
