# Stagger groups and scan chains

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set group_count 4
set chains_per_group 8

proc is_flop {inst} {
  return [regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]
}

proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc is_macro {inst} {
  return [[$inst getMaster] isBlock]
}

proc clock_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK clk rclk wclk}} { lappend pins $iterm }
  }
  return $pins
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# collect the sequential elements
set clk_net [[$block findBTerm clk] getNet]
set flops {}
set gates {}
set macros {}
foreach inst [$block getInsts] {
  if {[is_flop $inst]} {
    lappend flops $inst
  } elseif {[is_clock_gate $inst]} {
    lappend gates $inst
  } elseif {[is_macro $inst]} {
    lappend macros $inst
  }
}
puts "scan stitch: [llength $flops] flops, [llength $gates] clock gates, [llength $macros] macros"

# check that every clock pin is on clk or on a clock gate output
foreach inst [concat $flops $gates $macros] {
  foreach pin [clock_pins $inst] {
    set net [$pin getNet]
    if {$net eq "NULL"} { error "[$inst getName] has an unconnected clock pin" }
    if {$net eq $clk_net} continue
    set driver [driver_of $net]
    if {$driver eq "" || ![is_clock_gate $driver]} {
      error "[$inst getName] is clocked by [$net getName], which is neither clk nor a clock gate"
    }
  }
}

# union-find over instance names
array set ::parent {}
proc cluster_root {name} {
  while {$::parent($name) ne $name} {
    set ::parent($name) $::parent($::parent($name))
    set name $::parent($name)
  }
  return $name
}
proc join_sets {a b} {
  set root_a [cluster_root $a]
  set root_b [cluster_root $b]
  if {$root_a ne $root_b} { set ::parent($root_b) $root_a }
}
foreach inst [concat $flops $gates $macros] {
  set ::parent([$inst getName]) [$inst getName]
}

# join each clock gate with its registers
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} {
      set load [$iterm getInst]
      if {$load ne $gate} { join_sets [$gate getName] [$load getName] }
    }
  }
}

# keep the reset synchronizer stages together
set synchronizer {}
foreach inst $flops {
  if {[string match DFF* [[$inst getMaster] getName]]} { lappend synchronizer [$inst getName] }
}
foreach name [lrange $synchronizer 1 end] { join_sets [lindex $synchronizer 0] $name }

# join each macro with the registers that drive its inputs
# The cone is followed back through at most four gates, which covers the address,
# enable and data muxes in front of every macro without reaching into the lanes.
array set anchor {}
foreach macro $macros {
  set drivers {}
  set frontier {}
  foreach iterm [$macro getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getName] in {clk rclk wclk}} continue
    if {[$iterm getNet] ne "NULL"} { lappend frontier [$iterm getNet] }
  }
  array unset seen
  for {set depth 0} {$depth < 5 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      if {[info exists seen([$net getId])]} continue
      set seen([$net getId]) 1
      set driver [driver_of $net]
      if {$driver eq ""} continue
      if {[is_flop $driver]} {
        lappend drivers $driver
      } elseif {![is_macro $driver] && ![is_clock_gate $driver]} {
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend next [$input getNet] }
        }
      }
    }
    set frontier $next
  }
  if {![llength $drivers]} { error "no driving register found for [$macro getName]" }

  # Pick the nearest ungated driver as the clock anchor, so that the macro never
  # shares a gated clock that can stop while it reads.
  set clock_box [[lindex [clock_pins $macro] 0] getBBox]
  set macro_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]
  set macro_y [expr {([$clock_box yMin] + [$clock_box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach driver [lsort -unique $drivers] {
    join_sets [$macro getName] [$driver getName]
    if {[[$driver findITerm CLK] getNet] ne $clk_net} continue
    lassign [center $driver] x y
    set distance [expr {abs($x - $macro_x) + abs($y - $macro_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "no ungated driving register for [$macro getName]" }
  set anchor([$macro getName]) [$best getName]
  odb::dbStringProperty_create $macro dromore_clock_anchor [$best getName]
  puts [format "scan stitch: %s anchored on %s, %d drivers" [$macro getName] [$best getName] [llength [lsort -unique $drivers]]]
}

# build the clusters
array set ::cluster_members {}
foreach inst [concat $flops $gates $macros] {
  lappend ::cluster_members([cluster_root [$inst getName]]) $inst
}
set clusters {}
foreach root [array names ::cluster_members] {
  set flop_count 0
  set sum_x 0
  set sum_y 0
  foreach inst $::cluster_members($root) {
    lassign [center $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    if {[is_flop $inst]} { incr flop_count }
  }
  set size [llength $::cluster_members($root)]
  lappend clusters [list $root $flop_count [expr {$sum_x / $size}] [expr {$sum_y / $size}]]
}
set total_flops [llength $flops]
set large 0
foreach cluster $clusters { if {[lindex $cluster 1] > 1} { incr large } }
puts "scan stitch: [llength $clusters] clusters, $large with more than one flop"
set largest {}
foreach cluster [lrange [lsort -integer -decreasing -index 1 $clusters] 0 7] { lappend largest [lindex $cluster 1] }
puts "scan stitch: largest clusters [join $largest {, }] flops"

# divide the clusters from west to east into four groups
set clusters [lsort -real -index 2 $clusters]
set group_target {}
for {set group 0} {$group < $group_count} {incr group} {
  lappend group_target [expr {($total_flops * ($group + 1)) / $group_count - ($total_flops * $group) / $group_count}]
}
set group 0
set filled 0
set boundary [lindex $group_target 0]
foreach cluster $clusters {
  lassign $cluster root count
  if {$group < $group_count - 1 && $filled + $count / 2.0 > $boundary} {
    incr group
    set boundary [expr {$boundary + [lindex $group_target $group]}]
  }
  set ::cluster_group($root) $group
  set filled [expr {$filled + $count}]
}

# even out the groups with single ungated flops on each boundary
proc group_flops {group} {
  set count 0
  foreach root [array names ::cluster_group] {
    if {$::cluster_group($root) != $group} continue
    foreach inst $::cluster_members($root) { if {[is_flop $inst]} { incr count } }
  }
  return $count
}
proc singles_of {group} {
  set singles {}
  foreach root [array names ::cluster_group] {
    if {$::cluster_group($root) != $group || [llength $::cluster_members($root)] != 1} continue
    set inst [lindex $::cluster_members($root) 0]
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lappend singles [list $root [lindex [center $inst] 0]]
  }
  return $singles
}
for {set group 0} {$group < $group_count - 1} {incr group} {
  set excess [expr {[group_flops $group] - [lindex $group_target $group]}]
  if {$excess > 0} {
    set movers [lrange [lsort -real -decreasing -index 1 [singles_of $group]] 0 [expr {$excess - 1}]]
    set destination [expr {$group + 1}]
  } else {
    set movers [lrange [lsort -real -increasing -index 1 [singles_of [expr {$group + 1}]]] 0 [expr {-$excess - 1}]]
    set destination $group
  }
  if {[llength $movers] < abs($excess)} { error "too few single flops to balance group $group" }
  foreach mover $movers { set ::cluster_group([lindex $mover 0]) $destination }
}
for {set group 0} {$group < $group_count} {incr group} {
  set group_size($group) [group_flops $group]
  puts [format "scan stitch: group %d holds %d flops (%.2f%%)" $group $group_size($group) \
    [expr {100.0 * $group_size($group) / $total_flops}]]
}

# stagger clock muxes
# Each group clock is clk outside shift and its own shift clock in shift, selected by
# test_mode and scan_en. AO22 forms the mux, because the library has no clock mux.
set test_mode [[$block findBTerm test_mode] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set select [odb::dbNet_create $block scan_shift_select]
set select_n [odb::dbNet_create $block scan_shift_select_n]
set and_cell [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_R] scan_shift_select_gate]
[$and_cell findITerm A] connect $test_mode
[$and_cell findITerm B] connect $scan_enable
[$and_cell findITerm Y] connect $select
set nand_cell [odb::dbInst_create $block [$db findMaster NAND2x1_ASAP7_75t_R] scan_shift_select_n_gate]
[$nand_cell findITerm A] connect $test_mode
[$nand_cell findITerm B] connect $scan_enable
[$nand_cell findITerm Y] connect $select_n

# Place the muxes in the first rows east of the flow-table macros, under the south
# clock pins. FIRM keeps the placers from pulling them into their groups.
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set macro_east [$core xMin]
foreach macro $macros {
  if {[[$macro getMaster] getName] eq "fakeram7_2048x39"} {
    set macro_east [expr {max($macro_east, [[$macro getBBox] xMax])}]
  }
}
set mux_x [expr {(($macro_east + [$core xMax]) / 2 / $site_width) * $site_width}]
set mux_y [expr {[$core yMin] + 2 * $row_height}]
set placed_cells [list $and_cell $nand_cell]
for {set group 0} {$group < $group_count} {incr group} {
  set mux [odb::dbInst_create $block [$db findMaster AO22x2_ASAP7_75t_R] scan_group${group}_clock_mux]
  set group_clock($group) [odb::dbNet_create $block scan_group${group}_clock]
  $group_clock($group) setSigType CLOCK
  [$mux findITerm A1] connect $clk_net
  [$mux findITerm A2] connect $select_n
  [$mux findITerm B1] connect [[$block findBTerm shift_clk$group] getNet]
  [$mux findITerm B2] connect $select
  [$mux findITerm Y] connect $group_clock($group)
  set group_mux($group) $mux
  odb::dbIntProperty_create $mux dromore_group $group
  lappend placed_cells $mux
}
set x $mux_x
foreach cell $placed_cells {
  $cell setOrient R0
  $cell setLocation $x $mux_y
  $cell setPlacementStatus FIRM
  set x [expr {$x + [[$cell getMaster] getWidth] + 4 * $site_width}]
}

# move each group's clock pins onto its mux
foreach root [array names ::cluster_group] {
  set group $::cluster_group($root)
  foreach inst $::cluster_members($root) {
    lappend group_members($group) $inst
    odb::dbIntProperty_create $inst dromore_group $group
    foreach pin [clock_pins $inst] {
      if {[$pin getNet] eq $clk_net} {
        $pin disconnect
        $pin connect $group_clock($group)
      }
    }
  }
}
foreach iterm [$clk_net getITerms] {
  if {![string match scan_group*_clock_mux [[$iterm getInst] getName]]} {
    error "[[$iterm getInst] getName] is still on clk"
  }
}

# stitch eight chains a group by location
# Each group is cut into eight bands by height, and each band is threaded in rows
# of alternating direction, so that a chain stays within its band.
set band_row [expr {4 * $dbu}]
set chain 0
for {set group 0} {$group < $group_count} {incr group} {
  set scan_flops {}
  foreach inst $group_members($group) {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend scan_flops [concat [list $inst] [center $inst]]
    }
  }
  set scan_flops [lsort -integer -index 2 $scan_flops]
  set count [llength $scan_flops]
  for {set band 0} {$band < $chains_per_group} {incr band} {
    set first [expr {($count * $band) / $chains_per_group}]
    set last [expr {($count * ($band + 1)) / $chains_per_group - 1}]
    set members [lrange $scan_flops $first $last]
    set band_bottom [lindex [lindex $members 0] 2]
    set ordered {}
    foreach member $members {
      lassign $member inst x y
      set row [expr {($y - $band_bottom) / $band_row}]
      set key [expr {$row % 2 ? -$x : $x}]
      lappend ordered [list $inst $row $key]
    }
    set ordered [lsort -integer -index 2 $ordered]
    set ordered [lsort -integer -index 1 $ordered]

    # thread the chain
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$previous eq "NULL"} { error "scan_in\[$chain\] has no net" }
    set cells {}
    foreach entry $ordered {
      set inst [lindex $entry 0]
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
      lappend cells [$inst getName]
    }

    # drive scan_out through a gate, in place of the RTL's tie
    # The gate holds scan_out low outside test mode, so that the port never shows the
    # unreset state of the last flop.
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} { $iterm disconnect }
    }
    set buffer [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_R] scan_out_gate_$chain]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm B] connect $test_mode
    [$buffer findITerm Y] connect $out_net
    lassign [center [lindex $ordered end 0]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    set chain_cells($chain) $cells
    set chain_group($chain) $group
    incr chain
  }
}

# remove the ties that drove scan_out
set unused {}
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set loads 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
  }
  if {$loads == 0} { lappend unused $inst }
}
foreach inst $unused { odb::dbInst_destroy $inst }
puts "scan stitch: [llength $unused] unused ties removed"

# write the chain and group map
set lengths {}
for {set c 0} {$c < $chain} {incr c} { lappend lengths [llength $chain_cells($c)] }
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts [format "scan stitch: %d chains of %d to %d cells (%.2f%% apart)" $chain $shortest $longest \
  [expr {100.0 * ($longest - $shortest) / $shortest}]]

proc json_list {names} {
  set quoted {}
  foreach name $names { lappend quoted "\"[string map {\\ \\\\ \" \\\"} $name]\"" }
  return "\[[join $quoted {, }]\]"
}
set map_file $::env(DROMORE_SCAN_MAP)
file mkdir [file dirname $map_file]
set out [open $map_file w]
puts $out "{\"design\": \"$::env(DESIGN_NAME)\","
puts $out " \"generator\": \"flow/scan_stitch.tcl\","
puts $out " \"groups\": \["
for {set group 0} {$group < $group_count} {incr group} {
  set kinds [dict create flops {} clock_gates {} macros {} other {}]
  foreach inst $group_members($group) {
    if {[is_flop $inst]} {
      dict lappend kinds flops [$inst getName]
    } elseif {[is_clock_gate $inst]} {
      dict lappend kinds clock_gates [$inst getName]
    } elseif {[is_macro $inst]} {
      dict lappend kinds macros [$inst getName]
    } else {
      dict lappend kinds other [$inst getName]
    }
  }
  set separator [expr {$group < $group_count - 1 ? "," : ""}]
  puts $out "  {\"group\": $group, \"shift_clock\": \"shift_clk$group\", \"clock_mux\": \"[$group_mux($group) getName]\","
  puts $out "   \"clock_net\": \"[$group_clock($group) getName]\", \"flops\": $group_size($group),"
  puts $out "   \"members\": {\"flops\": [json_list [lsort [dict get $kinds flops]]],"
  puts $out "               \"clock_gates\": [json_list [lsort [dict get $kinds clock_gates]]],"
  puts $out "               \"macros\": [json_list [lsort [dict get $kinds macros]]],"
  puts $out "               \"other\": [json_list [lsort [dict get $kinds other]]]}}$separator"
}
puts $out " \],"
puts $out " \"macro_clock_anchors\": {"
set anchors {}
foreach macro [lsort [array names anchor]] {
  lappend anchors "  \"[string map {\\ \\\\ \" \\\"} $macro]\": \"[string map {\\ \\\\ \" \\\"} $anchor($macro)]\""
}
puts $out "[join $anchors ",\n"]"
puts $out " },"
puts $out " \"chains\": \["
for {set c 0} {$c < $chain} {incr c} {
  set separator [expr {$c < $chain - 1 ? "," : ""}]
  puts $out "  {\"chain\": $c, \"group\": $chain_group($c), \"scan_in\": \"scan_in\[$c\]\", \"scan_out\": \"scan_out\[$c\]\","
  puts $out "   \"cells\": [json_list $chain_cells($c)]}$separator"
}
puts $out " \]"
puts $out "}"
close $out
puts "scan stitch: map written to $map_file"
