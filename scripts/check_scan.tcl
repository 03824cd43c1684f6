# Scan chain and stagger group check

package require json

set failures {}
set chain_count 32
set group_count 4
set group_share 0.25
set group_tolerance 0.02
set chain_spread_limit 0.02

proc fail {message} {
  puts "scan_balance: FAIL $message"
  exit 1
}

proc problem {message} {
  puts "  problem: $message"
  lappend ::failures $message
}

# read the database and the map
foreach variable {DROMORE_ODB DROMORE_SCAN_MAP} {
  if {![info exists ::env($variable)]} {
    fail "$variable is not set"
  }
}
puts "scan_balance: reading $::env(DROMORE_ODB)"
if {[catch {read_db $::env(DROMORE_ODB)} message]} {
  fail "cannot read $::env(DROMORE_ODB): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$::env(DROMORE_ODB) holds no block"
}
puts "scan_balance: reading $::env(DROMORE_SCAN_MAP)"
if {[catch {
  set file [open $::env(DROMORE_SCAN_MAP)]
  set scan_map [json::json2dict [read $file]]
  close $file
  set groups [dict get $scan_map groups]
  set chains [dict get $scan_map chains]
} message]} {
  fail "cannot read $::env(DROMORE_SCAN_MAP): $message"
}
if {[llength $groups] != $group_count || [llength $chains] != $chain_count} {
  fail "the map holds [llength $groups] groups and [llength $chains] chains, $group_count and $chain_count expected"
}

# classify cells by master
proc is_buffer {master} { regexp {^(BUF|HB)} $master }
proc is_inverter {master} { regexp {^(INV|CKINV)} $master }
proc is_clock_gate {master} { string match ICG* $master }
proc clock_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK clk rclk wclk}} { lappend pins $iterm }
  }
  return $pins
}

proc net_name {net} {
  if {$net eq "NULL"} { return "(none)" }
  return [$net getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

# Follow a net back through buffers to the port or cell output that drives it.
proc source_of {net} {
  for {set step 0} {$net ne "NULL" && $step < 100} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return "port [$bterm getName]" }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "undriven net [$net getName]" }
    set inst [$driver getInst]
    if {![is_buffer [[$inst getMaster] getName]]} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet] }
    }
  }
  return "unknown"
}

# Follow a net through buffers, inverters and the test_mode gate at scan_out to the SI
# pins and scan_out ports that it reaches, each with the number of inverters passed.
proc scan_loads {net} {
  set found {}
  set pending [list [list $net 0]]
  array set seen {}
  while {[llength $pending]} {
    lassign [lindex $pending end] net inverters
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || [info exists seen($net)]} continue
    set seen($net) 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found [list "port [$bterm getName]" $inverters] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list [$inst getName] $inverters]
      } elseif {[is_buffer $master]} {
        lappend pending [list [output_net $inst] $inverters]
      } elseif {[is_inverter $master]} {
        lappend pending [list [output_net $inst] [expr {$inverters + 1}]]
      } elseif {[is_test_gate $inst $iterm]} {
        lappend pending [list [output_net $inst] $inverters]
      }
    }
  }
  return $found
}

# Return whether a cell is the AND gate in front of a scan_out port, which passes its
# other input only while test_mode is high.
proc is_test_gate {inst iterm} {
  if {![regexp {^AND2} [[$inst getMaster] getName]]} { return 0 }
  foreach other [$inst getITerms] {
    if {$other eq $iterm || ![$other isInputSignal]} continue
    if {[source_of [$other getNet]] eq "port test_mode"} { return 1 }
  }
  return 0
}

set scan_enable_source "port scan_en"

# trace each group's clock tree
# The tree passes buffers, inverters and clock gates (CLK to GCLK). Every other pin that it
# reaches is a sink of that group, recorded with the number of inverters above it.
puts "scan_balance: tracing the group clocks"
array set sink_group {}
array set sink_inverters {}
foreach group $groups {
  set g [dict get $group group]
  set mux_name [dict get $group clock_mux]
  set mux [$block findInst $mux_name]
  if {$mux eq "NULL"} {
    problem "group $g: clock mux $mux_name is not in the database"
    continue
  }
  set mux_output [output_net $mux]
  if {[net_name $mux_output] ne [dict get $group clock_net]} {
    problem "group $g: $mux_name drives [net_name $mux_output], the map says [dict get $group clock_net]"
  }
  foreach {pin expected} [list A1 "port clk" B1 "port [dict get $group shift_clock]"] {
    set iterm [$mux findITerm $pin]
    set source [expr {$iterm eq "NULL" ? "nothing" : [source_of [$iterm getNet]]}]
    if {$source ne $expected} {
      problem "group $g: $mux_name/$pin comes from $source, not $expected"
    }
  }
  set pending [list [list $mux_output 0]]
  array unset seen
  while {[llength $pending]} {
    lassign [lindex $pending end] net inverters
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || [info exists seen($net)]} continue
    set seen($net) 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[is_buffer $master]} {
        lappend pending [list [output_net $inst] $inverters]
        continue
      }
      if {[is_inverter $master]} {
        lappend pending [list [output_net $inst] [expr {$inverters + 1}]]
        continue
      }
      if {[is_clock_gate $master] && $pin eq "CLK"} {
        lappend pending [list [[$inst findITerm GCLK] getNet] $inverters]
      }
      set sink "[$inst getName]/$pin"
      lappend sink_group($sink) $g
      set sink_inverters($sink) $inverters
    }
  }
}

# check the groups' members
array set member_group {}
array set member_kind {}
set group_flops {}
foreach group $groups {
  set g [dict get $group group]
  set members [dict get $group members]
  foreach kind {flops clock_gates macros other} {
    if {![dict exists $members $kind]} {
      problem "group $g: the map has no $kind list"
      continue
    }
    foreach name [dict get $members $kind] {
      if {[info exists member_group($name)]} {
        problem "$name is a member of groups $member_group($name) and $g"
        continue
      }
      set member_group($name) $g
      set member_kind($name) $kind
    }
  }
  set flops [llength [dict get $members flops]]
  dict set group_flops $g $flops
  if {[dict get $group flops] != $flops} {
    problem "group $g: the map gives [dict get $group flops] flops and lists $flops"
  }
}
foreach sink [array names sink_group] {
  set name [join [lrange [split $sink /] 0 end-1] /]
  set reaching [lsort -unique $sink_group($sink)]
  if {[llength $reaching] > 1} {
    problem "the clocks of groups [join $reaching {, }] both reach $sink"
  } elseif {![info exists member_group($name)]} {
    problem "the group [lindex $reaching 0] clock reaches $sink, which is in no group"
  } elseif {$member_group($name) != [lindex $reaching 0]} {
    problem "the group [lindex $reaching 0] clock reaches $sink, a member of group $member_group($name)"
  } elseif {[lindex [split $sink /] end] ni {CLK clk rclk wclk} && $member_kind($name) ne "other"} {
    problem "the group [lindex $reaching 0] clock reaches the data pin $sink"
  }
}

# check every sequential cell of the design
puts "scan_balance: checking the flops, clock gates and macros"
array set in_database {}
set design_flops 0
set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set pins [clock_pins $inst]
  if {[$master isBlock]} {
    set kind macros
  } elseif {[is_clock_gate $master_name]} {
    set kind clock_gates
  } elseif {[llength $pins]} {
    set kind flops
    incr design_flops
    if {[string match SDFH* $master_name]} {
      lappend scan_flops [$inst getName]
    } else {
      lappend plain_flops [$inst getName]
    }
  } else {
    continue
  }
  set name [$inst getName]
  if {![info exists member_group($name)]} {
    problem "$name ($master_name) is in no group"
    continue
  }
  if {$member_kind($name) ne $kind} {
    problem "$name ($master_name) is listed under $member_kind($name), not $kind"
  }
  set g $member_group($name)
  set in_database($name) 1
  if {$kind eq "clock_gates" && [source_of [[$inst findITerm SE] getNet]] ne $scan_enable_source} {
    problem "SE of clock gate $name does not come from scan_en"
  }
  foreach iterm $pins {
    set sink "$name/[[$iterm getMTerm] getName]"
    if {![info exists sink_group($sink)]} {
      problem "$sink ($master_name) is not reached by the group $g clock, it is on [net_name [$iterm getNet]]"
    } elseif {$sink_inverters($sink) % 2} {
      problem "$sink sees the group $g clock through $sink_inverters($sink) inverters"
    }
  }
}
foreach name [array names member_group] {
  if {![info exists in_database($name)] && $member_kind($name) ne "other"} {
    problem "$name, a member of group $member_group($name), is not a $member_kind($name) cell of the database"
  }
}
if {[llength $plain_flops] != 2} {
  problem "[llength $plain_flops] flops are not SDFH, only the two reset synchronizer stages may be: [lrange $plain_flops 0 9]"
}

# trace every chain
puts "scan_balance: tracing the chains"
set chain_lengths {}
array set on_chain {}
set chain_rows {}
foreach chain $chains {
  set c [dict get $chain chain]
  set g [dict get $chain group]
  set cells [dict get $chain cells]
  set label "chain $c"
  if {$c != [llength $chain_lengths] || $g != $c / 8} {
    problem "$label is numbered or grouped out of order (group $g)"
  }
  set scan_in [$block findBTerm "scan_in\[$c\]"]
  if {$scan_in eq "NULL"} {
    problem "$label: port scan_in\[$c\] is missing"
    lappend chain_lengths [llength $cells]
    continue
  }
  set net [$scan_in getNet]
  set traced {}
  set inverters 0
  set clocks {}
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set names {}
      foreach load $loads { lappend names [lindex $load 0] }
      set position [expr {[llength $traced] ? "after [lindex $traced end]" : "from scan_in\[$c\]"}]
      problem "$label: the scan path $position reaches [llength $loads] scan inputs or ports ([join [lrange $names 0 3] {, }])"
      break
    }
    lassign [lindex $loads 0] next count
    incr inverters $count
    if {$next eq "port scan_out\[$c\]"} break
    if {[string match "port *" $next]} {
      problem "$label ends at [lindex $next 1]"
      break
    }
    if {[info exists on_chain($next)]} {
      problem "$label: $next is already on chain $on_chain($next)"
      break
    }
    set on_chain($next) $c
    lappend traced $next
    set inst [$block findInst $next]
    set master [[$inst getMaster] getName]
    if {![string match SDFH* $master]} {
      problem "$label: $next is a $master, not a scan flop"
    }
    set enable [$inst findITerm SE]
    if {$enable eq "NULL" || [source_of [$enable getNet]] ne $scan_enable_source} {
      problem "$label: SE of $next does not come from scan_en"
    }
    if {[info exists member_group($next)] && $member_group($next) != $g} {
      problem "$label: $next is a member of group $member_group($next), the chain is in group $g"
    }
    set sink "$next/CLK"
    if {[info exists sink_group($sink)]} {
      lappend clocks {*}$sink_group($sink)
    } else {
      lappend clocks none
    }
    if {![info exists sink_group($sink)] || $sink_group($sink) ne $g} {
      problem "$label: $next is not clocked from the group $g clock mux"
    }
    set net [output_net $inst]
  }
  for {set k 0} {$k < max([llength $cells], [llength $traced])} {incr k} {
    if {[lindex $cells $k] ne [lindex $traced $k]} {
      set listed [expr {$k < [llength $cells] ? [lindex $cells $k] : "the chain's end"}]
      set found [expr {$k < [llength $traced] ? [lindex $traced $k] : "the chain's end"}]
      problem "$label, cell $k: the map lists $listed, the database has $found"
      break
    }
  }
  set clocks [lsort -unique $clocks]
  if {[llength $clocks] == 1 && $clocks ne "none"} {
    set clock [dict get [lindex $groups $clocks] shift_clock]
  } else {
    set clock "mixed: $clocks"
  }
  lappend chain_lengths [llength $cells]
  lappend chain_rows [list $c $g [llength $cells] [llength $traced] $inverters $clock]
}
foreach chain $chains {
  set untraced {}
  foreach name [dict get $chain cells] {
    if {![info exists on_chain($name)]} { lappend untraced $name }
  }
  if {[llength $untraced]} {
    problem "chain [dict get $chain chain]: [llength $untraced] listed cells are on no traced chain, first [lindex $untraced 0]"
  }
}
set unchained {}
foreach name $scan_flops {
  if {![info exists on_chain($name)]} { lappend unchained $name }
}
if {[llength $unchained]} {
  problem "[llength $unchained] scan flops are on no chain: [join [lrange $unchained 0 4] {, }]"
}

# print the groups
puts ""
puts [format "%-6s %-11s %-22s %6s %7s %6s %7s %6s" group clock mux flops share gates macros other]
set share_low [expr {$group_share - $group_tolerance}]
set share_high [expr {$group_share + $group_tolerance}]
foreach group $groups {
  set g [dict get $group group]
  set members [dict get $group members]
  set flops [dict get $group_flops $g]
  set share [expr {$design_flops ? double($flops) / $design_flops : 0.0}]
  puts [format "%-6s %-11s %-22s %6d %6.2f%% %6d %7d %6d" $g [dict get $group shift_clock] [dict get $group clock_mux] \
    $flops [expr {100.0 * $share}] [llength [dict get $members clock_gates]] [llength [dict get $members macros]] \
    [llength [dict get $members other]]]
  if {$share < $share_low - 1e-9 || $share > $share_high + 1e-9} {
    problem "group $g holds [format %.2f [expr {100.0 * $share}]]% of the $design_flops flops, outside 25% +/- 2%"
  }
}
puts "all flops: $design_flops"

# print the chains
puts ""
puts [format "%-6s %-6s %7s %7s %9s  %s" chain group length traced inverters clock]
foreach row $chain_rows {
  puts [format "%-6s %-6s %7d %7d %9d  %s" {*}$row]
}
set shortest [tcl::mathfunc::min {*}$chain_lengths]
set longest [tcl::mathfunc::max {*}$chain_lengths]
set spread [expr {$shortest ? double($longest) / $shortest - 1.0 : 1.0}]
puts "chain lengths $shortest to $longest, spread [format %.2f [expr {100.0 * $spread}]]%"
if {$spread > $chain_spread_limit + 1e-9} {
  problem "chain lengths $shortest to $longest differ by [format %.2f [expr {100.0 * $spread}]]%, limit 2%"
}

if {[llength $failures]} {
  set shown [lrange $failures 0 4]
  set more [expr {[llength $failures] > 5 ? " and [expr {[llength $failures] - 5}] more" : ""}]
  set count [llength $failures]
  puts "scan_balance: FAIL $count [expr {$count == 1 ? "problem" : "problems"}]: [join $shown {; }]$more"
  exit 1
}
puts "scan_balance: PASS groups=$group_count chains=$chain_count flops=$design_flops chain_lengths=$shortest..$longest spread=[format %.2f [expr {100.0 * $spread}]]%"
