# deliberately bad settings, with signal routing allowed up to TopMetal2
read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set top [[ord::get_db_tech] findLayer TopMetal2]
$block setMaxRoutingLayer [$top getRoutingLevel]
puts "signals now up to [$top getName]"
write_db $::env(BAD_DB)
