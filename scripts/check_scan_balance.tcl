set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/krems_fpf"}]
set chain_file [expr {[info exists ::env(CHAIN_FILE)] ? $::env(CHAIN_FILE) : "$build/scan_chains.txt"}]
set database [expr {[info exists ::env(SCAN_DB)] ? $::env(SCAN_DB) : "$build/final.odb"}]
source flow/synchronizers.tcl
source flow/clock_groups.tcl

set failures 0
proc check {name passed detail} {
  global failures
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc finish {} {
  if {$::failures > 0} {
    puts "scan balance: $::failures failures"
    exit 1
  }
  puts "scan balance: all checks pass"
  exit 0
}

# chain file
set chains {}
set excluded {}
set unparsed {}
set chain ""
if {[catch {open $chain_file} handle]} {
  check chain_file 0 "cannot read $chain_file"
  finish
}
set number 0
foreach line [split [read $handle] "\n"] {
  incr number
  if {[regexp {^\s*(#.*)?$} $line]} {
    continue
  }
  if {[regexp {^exclude (\S+) (\S.*)$} $line -> name reason]} {
    dict set excluded $name $reason
  } elseif {[regexp {^chain (\d+) in (scan_in\[\d+\]) out (scan_out\[\d+\]) group (\d) length (\d+)$} $line -> chain in out group length]} {
    if {[dict exists $chains $chain]} {
      lappend unparsed "line $number: chain $chain defined twice"
    }
    dict set chains $chain [dict create in $in out $out group $group length $length flops {}]
  } elseif {[regexp {^flop (\S+)$} $line -> name] && $chain ne ""} {
    dict with chains $chain {
      lappend flops $name
    }
  } else {
    lappend unparsed "line $number: $line"
  }
}
close $handle
check parse [expr {$unparsed eq {}}] [expr {$unparsed eq {} ? "[dict size $chains] chains, [dict size $excluded] exclusions" : [join [lrange $unparsed 0 4] "; "]}]
check chain_count [expr {[lsort -integer [dict keys $chains]] eq {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}}] \
  "chains [lsort -integer [dict keys $chains]], 0 to 15 wanted"

# database
if {[catch {read_db $database} message]} {
  check database 0 "cannot read $database: $message"
  finish
}
set block [ord::get_db_block]
set groups [clock_groups::flop_groups]
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend scan_flops [$inst getName]
  }
}
set total [llength $scan_flops]
set limit [expr {($total + 3) / 4}]

# group sizes
set sizes [dict create 0 0 1 0 2 0 3 0]
set ungrouped {}
foreach name $scan_flops {
  if {[dict exists $groups $name]} {
    dict incr sizes [dict get $groups $name]
  } else {
    lappend ungrouped $name
  }
}
check grouped [expr {$ungrouped eq {}}] "[llength $ungrouped] scan flops under no group gate [lrange $ungrouped 0 2]"
foreach group {0 1 2 3} {
  set size [dict get $sizes $group]
  check group_size [expr {$size <= $limit}] "group $group holds $size of $total scan flops, at most $limit"
}

# membership
set on_chain {}
set sync_instances [sync_instances]
dict for {index chain} $chains {
  set group [dict get $chain group]
  set flops [dict get $chain flops]
  check chain_port [expr {[dict get $chain in] eq "scan_in\[$index\]" && [dict get $chain out] eq "scan_out\[$index\]"}] \
    "chain $index runs from [dict get $chain in] to [dict get $chain out]"
  check chain_group [expr {$group == $index / 4}] "chain $index is in group $group, [expr {$index / 4}] wanted"
  check length [expr {[dict get $chain length] == [llength $flops]}] \
    "chain $index declares [dict get $chain length] flops and lists [llength $flops]"
  set strays {}
  set missing {}
  foreach name $flops {
    dict lappend on_chain $name $index
    if {![dict exists $groups $name]} {
      lappend missing $name
    } elseif {[dict get $groups $name] != $group} {
      lappend strays "$name (group [dict get $groups $name])"
    }
  }
  check chain_within_group [expr {$strays eq {} && $missing eq {}}] \
    "chain $index: [llength $strays] flops of other groups [lrange $strays 0 2], [llength $missing] not clocked by a group [lrange $missing 0 2]"
  set last [lindex $flops end]
  check sync_end [expr {![is_first_stage $last $sync_instances]}] "chain $index ends on $last"
}

# lengths within each group
foreach group {0 1 2 3} {
  set lengths {}
  dict for {index chain} $chains {
    if {[dict get $chain group] == $group} {
      lappend lengths [llength [dict get $chain flops]]
    }
  }
  if {$lengths eq {}} {
    check balance 0 "group $group has no chain"
  } else {
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    check balance [expr {$spread <= 1}] "group $group chain lengths $lengths"
  }
}

# every scan flop on one chain, no excluded flop on any
set twice {}
dict for {name indices} $on_chain {
  if {[llength $indices] > 1} {
    lappend twice "$name ($indices)"
  }
}
check once [expr {$twice eq {}}] "[llength $twice] flops on more than one chain [lrange $twice 0 2]"
set left {}
foreach name $scan_flops {
  if {![dict exists $on_chain $name]} {
    lappend left $name
  }
}
check covered [expr {$left eq {}}] "[llength $left] of $total scan flops on no chain [lrange $left 0 2]"
set listed {}
dict for {name reason} $excluded {
  if {[dict exists $on_chain $name]} {
    lappend listed $name
  }
}
check excluded [expr {$listed eq {}}] "[llength $listed] excluded flops on a chain [lrange $listed 0 2]"
set unknown {}
foreach name [concat [dict keys $on_chain] [dict keys $excluded]] {
  if {[$block findInst $name] eq "NULL"} {
    lappend unknown $name
  }
}
check known [expr {$unknown eq {}}] "[llength $unknown] listed flops not in the database [lrange $unknown 0 2]"

# connections
# Repair may have put buffers into the scan path, never an inverter.
proc source_of {net} {
  for {set depth 0} {$depth < 20} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "port [$bterm getName]"
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {![regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} {
      return "inst [$driver getName]"
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc port_source {port_name} {
  set net [[$::block findBTerm $port_name] getNet]
  return [source_of $net]
}

set broken {}
set enables {}
dict for {index chain} $chains {
  set expected "port [dict get $chain in]"
  foreach name [dict get $chain flops] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set found [source_of [[$inst findITerm SCD] getNet]]
    if {$found ne $expected} {
      lappend broken "chain $index at $name: scan data from '$found', '$expected' wanted"
    }
    dict set enables [source_of [[$inst findITerm SCE] getNet]] 1
    set expected "inst $name"
  }
  set found [port_source [dict get $chain out]]
  if {$found ne $expected} {
    lappend broken "chain $index at [dict get $chain out]: driven from '$found', '$expected' wanted"
  }
}
check connection [expr {$broken eq {}}] "[llength $broken] breaks [lrange $broken 0 2]"
check scan_enable [expr {[dict size $enables] == 1 && [string match "inst *u_clocking*shift_enable*" [lindex [dict keys $enables] 0]]}] \
  "scan enables come from [dict keys $enables]"

finish
