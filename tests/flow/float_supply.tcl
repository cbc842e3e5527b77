read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_buf_1]
set buffer [odb::dbInst_create $block $master deliberate_floating_buffer]
set core [$block getCoreArea]
$buffer setLocation [$core xMin] [$core yMin]
$buffer setPlacementStatus PLACED
write_db $::env(BUILD)/tests/flow/float_supply.odb
