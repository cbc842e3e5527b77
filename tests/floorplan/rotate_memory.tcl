# a deliberately bad floorplan, with the first memory of the south row turned by 180 degrees
read_db $::env(GOOD_DB)
set block [ord::get_db_block]

set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memories [$inst getName]
  }
}
set memory [$block findInst [lindex [lsort -dictionary $memories] 0]]

set box [$memory getBBox]
set left [$box xMin]
set bottom [$box yMin]
$memory setPlacementStatus PLACED
$memory setOrient R180
$memory setLocation $left $bottom
$memory setPlacementStatus FIRM
puts "[$memory getName] now [$memory getOrient]"

write_db $::env(BAD_DB)
