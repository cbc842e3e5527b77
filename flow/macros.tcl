source flow/setup.tcl
load_stage 2_1_floorplan

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set centre [expr {round(($core_left + $core_right) / 2 / 0.48) * 0.48}]

# memories by name, so that the arrangement is the same in every run
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memories [$inst getName]
  }
}
set memories [lsort -dictionary $memories]
if {[llength $memories] != 12} {
  error "expected twelve memories, found [llength $memories]"
}
set memory_width [ord::dbu_to_microns [[[$block findInst [lindex $memories 0]] getMaster] getWidth]]
set memory_height [ord::dbu_to_microns [[[$block findInst [lindex $memories 0]] getMaster] getHeight]]

# two rows of six
# The south row is mirrored so that its pins face up, the north row keeps R0
# with its pins down, and both face the logic channel between them. Each row is
# split three and three by a 200 um corridor at the centre of the block.
set corridor 200.0
set gap 9.6
set west_edge [expr {$centre - $corridor / 2}]
set east_edge [expr {$centre + $corridor / 2}]
set slots {}
for {set slot 0} {$slot < 3} {incr slot} {
  lappend slots [expr {$west_edge - (3 - $slot) * $memory_width - (2 - $slot) * $gap}]
}
for {set slot 0} {$slot < 3} {incr slot} {
  lappend slots [expr {$east_edge + $slot * ($memory_width + $gap)}]
}
set north_bottom [expr {$core_top - $memory_height}]

foreach name $memories index {0 1 2 3 4 5 6 7 8 9 10 11} {
  set x [lindex $slots [expr {$index % 6}]]
  if {$index < 6} {
    place_macro -macro_name $name -location [list $x $core_bottom] -orientation MX
  } else {
    place_macro -macro_name $name -location [list $x $north_bottom] -orientation R0
  }
}

# keep-outs
# Rows are cut 20 um beside and 10 um in front of each memory, which also
# closes the narrow gaps inside each group of three.
cut_rows -halo_width_x 20 -halo_width_y 10

# corridor mouths
# The corridors carry the pixel pins and the clock root. In B6 the centre
# logic crowded the south mouth and global routing overflowed there, so each
# corridor and 190 um of the channel in front of it are kept at 30 percent
# for global placement, which removes the blockages when it is done.
set mouth 190.0
create_blockage -region [list $west_edge $core_bottom $east_edge [expr {$core_bottom + $memory_height + $mouth}]] -max_density 30
create_blockage -region [list $west_edge [expr {$north_bottom - $mouth}] $east_edge $core_top] -max_density 30

foreach name $memories {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  puts [format "%-60s %-3s %9.2f %9.2f" $name [$inst getOrient] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}

write_db $build/2_2_macros.odb
