read_db $::env(BUILD)/final.odb
set block [ord::get_db_block]
set source $::env(BUILD)/scan_chains.txt

# The database escapes the brackets in flattened names; the netlist and the
# hand-off give the name itself.
proc netlist_name {name} {
  return [regsub -all {\\(.)} $name {\1}]
}

proc quoted {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc require_instance {name} {
  if {[$::block findInst $name] eq "NULL"} {
    error "$::source names $name, which is not in the final database"
  }
}

proc require_port {name} {
  if {[$::block findBTerm $name] eq "NULL"} {
    error "$::source names port $name, which the block does not have"
  }
}

# hand-off file of scan insertion
set chains {}
set excluded {}
set handle [open $source]
set number 0
while {[gets $handle line] >= 0} {
  incr number
  if {[regexp {^#|^\s*$} $line]} {
    continue
  } elseif {[regexp {^exclude (\S+) (.+)$} $line -> name reason]} {
    require_instance $name
    lappend excluded [list [netlist_name $name] $reason]
  } elseif {[regexp {^chain (\d+) in (\S+) out (\S+) group (\d+) length (\d+)$} $line -> index in out group length]} {
    require_port $in
    require_port $out
    lappend chains [dict create index $index in $in out $out group $group length $length flops {}]
  } elseif {[regexp {^flop (\S+)$} $line -> name] && [llength $chains]} {
    require_instance $name
    set chain [lindex $chains end]
    dict lappend chain flops [netlist_name $name]
    lset chains end $chain
  } else {
    error "$source line $number is not understood: $line"
  }
}
close $handle

if {![llength $chains]} {
  error "$source holds no chain"
}
foreach chain $chains {
  if {[llength [dict get $chain flops]] != [dict get $chain length]} {
    error "chain [dict get $chain index] lists [llength [dict get $chain flops]] flops for length [dict get $chain length]"
  }
}

# json
set lines {}
lappend lines "\{" \
  "  \"design\": \"krems_fpf\"," \
  "  \"scan_enable\": \"scan_en\"," \
  "  \"test_mode\": \"TAP instruction SCAN_MODE\"," \
  "  \"order\": \"scan_in to scan_out\"," \
  "  \"chains\": \["
set entries {}
foreach chain $chains {
  set flops [join [lmap flop [dict get $chain flops] {quoted $flop}] ",\n        "]
  lappend entries [join [list "    \{" \
    "      \"chain\": [dict get $chain index]," \
    "      \"group\": [dict get $chain group]," \
    "      \"shift_clock\": \"shift_clk[dict get $chain group]\"," \
    "      \"scan_in\": [quoted [dict get $chain in]]," \
    "      \"scan_out\": [quoted [dict get $chain out]]," \
    "      \"length\": [dict get $chain length]," \
    "      \"flops\": \[\n        $flops\n      \]" \
    "    \}"] "\n"]
}
lappend lines [join $entries ",\n"] "  \],"
set entries [lmap entry $excluded {
  format "    \{\"instance\": %s, \"reason\": %s\}" [quoted [lindex $entry 0]] [quoted [lindex $entry 1]]
}]
lappend lines "  \"excluded\": \[\n[join $entries ",\n"]\n  \]" "\}"

set handle [open $::env(VIEWS_DIR)/krems_fpf_scan.json w]
puts $handle [join $lines "\n"]
close $handle
puts "scan view: [llength $chains] chains, [llength $excluded] flops excluded"
