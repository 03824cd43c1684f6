# Chain and group map of the final database

package require json
package require json::write

set block [ord::get_db_block]

# first, legal flat names for the repairs' clones, so that the final SPEF reads back
source [file join [file dirname [info script]] final_names.tcl]
fix_final_names $block

set file [open $::env(DROMORE_SCAN_MAP)]
set map [json::json2dict [read $file]]
close $file

proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

# Follow a net through buffers, inverters and clock gates, and return the flops,
# clock gates and macros that it clocks.
proc clocked_by {net} {
  set flops {}
  set gates {}
  set macros {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK clk rclk wclk}} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getName]
      } elseif {[is_clock_gate $inst] && $pin eq "CLK"} {
        lappend gates [$inst getName]
        lappend pending [[$inst findITerm GCLK] getNet]
      } elseif {[is_buffer $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
        }
      } elseif {$pin eq "CLK"} {
        lappend flops [$inst getName]
      }
    }
  }
  return [list [lsort -unique $flops] [lsort -unique $gates] [lsort -unique $macros]]
}

# Return the scan flop whose SI a net reaches through buffers.
proc next_in_chain {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [$inst getName]
      } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# trace each group's clock
set failures {}
set groups {}
foreach group [dict get $map groups] {
  set index [dict get $group group]
  set mux [$block findInst [dict get $group clock_mux]]
  if {$mux eq "NULL"} { error "clock mux [dict get $group clock_mux] is missing" }
  lassign [clocked_by [[$mux findITerm Y] getNet]] flops gates macros
  set members [dict get $group members]
  if {$flops ne [lsort [dict get $members flops]]} {
    lappend failures "group $index: the database clocks [llength $flops] flops, the map lists [llength [dict get $members flops]]"
  }
  if {$macros ne [lsort [dict get $members macros]]} {
    lappend failures "group $index: the database clocks macros {$macros}, the map lists {[dict get $members macros]}"
  }
  set added [llength $gates]
  set listed [llength [dict get $members clock_gates]]
  puts "scan map: group $index clocks [llength $flops] flops, $added clock gates ($listed at stitching), [llength $macros] macros"
  lappend groups [json::write object group $index \
    shift_clock [json::write string [dict get $group shift_clock]] \
    clock_mux [json::write string [dict get $group clock_mux]] \
    clock_net [json::write string [[[$mux findITerm Y] getNet] getName]] \
    flops [llength $flops] \
    members [json::write object \
      flops [json::write array {*}[lmap name $flops {json::write string $name}]] \
      clock_gates [json::write array {*}[lmap name $gates {json::write string $name}]] \
      macros [json::write array {*}[lmap name $macros {json::write string $name}]] \
      other [json::write array]]]
}

# trace each chain
set chains {}
foreach chain [dict get $map chains] {
  set index [dict get $chain chain]
  set net [[$block findBTerm [dict get $chain scan_in]] getNet]
  set cells {}
  while 1 {
    set next [next_in_chain $net]
    if {[llength $next] == 0} break
    if {[llength $next] > 1} {
      lappend failures "chain $index forks after [llength $cells] cells"
      break
    }
    lappend cells [lindex $next 0]
    set net [[[$block findInst [lindex $next 0]] findITerm QN] getNet]
    if {[llength $cells] > 10000} {
      lappend failures "chain $index does not end"
      break
    }
  }
  if {$cells ne [dict get $chain cells]} {
    lappend failures "chain $index: the database passes [llength $cells] cells, not the [llength [dict get $chain cells]] of the map"
  }
  lappend chains [json::write object chain $index group [dict get $chain group] \
    scan_in [json::write string [dict get $chain scan_in]] scan_out [json::write string [dict get $chain scan_out]] \
    cells [json::write array {*}[lmap name $cells {json::write string $name}]]]
}

set anchors {}
dict for {macro anchor} [dict get $map macro_clock_anchors] {
  lappend anchors $macro [json::write string $anchor]
}

# write the hand-off map
if {[llength $failures]} {
  foreach failure $failures { puts "scan map: FAIL $failure" }
  error "the final database does not match the stitched map"
}
json::write indented false
set out [open $::env(DROMORE_FINAL_SCAN_MAP) w]
puts $out [json::write object design [json::write string [dict get $map design]] \
  generator [json::write string flow/scan_map_final.tcl] \
  groups [json::write array {*}$groups] \
  macro_clock_anchors [json::write object {*}$anchors] \
  chains [json::write array {*}$chains]]
close $out
puts "scan map: written to $::env(DROMORE_FINAL_SCAN_MAP)"
