# a deliberately bad outline, the 3.94:1 die of the first full pass (4,977.60 x 1,262.52 um)
read_db $::env(GOOD_DB)
set block [ord::get_db_block]

set die [$block getDieArea]
set width [ord::microns_to_dbu 4977.60]
set height [ord::microns_to_dbu 1262.52]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMin] + $width}] [expr {[$die yMin] + $height}]]
puts "die now [ord::dbu_to_microns $width] x [ord::dbu_to_microns $height] um"

write_db $::env(BAD_DB)
