# Moves 400 flops of group 0 onto the group-1 clock, as a unit placed on one
# group by the rtl would be, and writes the copy to BAD_DB.
read_db $::env(GOOD_DB)
set block [ord::get_db_block]
proc group_net {group} {
  set gate [$::block findInst "u_clocking.gen_group\\\[$group\\\].u_gate.u_gate"]
  return [[$gate findITerm GCLK] getNet]
}
set from [group_net 0]
set to [group_net 1]
set moved 0
foreach iterm [$from getITerms] {
  if {$moved < 400 && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
    $iterm disconnect
    $iterm connect $to
    incr moved
  }
}
puts "moved $moved flops from group 0 to group 1"
write_db $::env(BAD_DB)
