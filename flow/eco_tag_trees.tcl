# Tag ECO: clock tree and high-fanout nets on the routed database
#
# Runs on the database of the second post-route round (make eco-second), with
# parasitics that flow/eco_extract.tcl extracted from it (ECO_SPEF=trees), and
# writes 5_route.odb for another round of the release's post-route repair. Sign-off
# of eco-tag-04 E failed setup, port skew and slew for three causes that neither
# repair round touches:
#   1. The ECO routes every signal net again, clock nets too, and release 1.0's
#      final database no longer carries the non-default rule (double spacing) that
#      clock tree synthesis gave the trees' upper nets: its post-route repair takes
#      the rule off for its own session. Routed at default spacing, the clock reached
#      the group roots 11 to 34 ps later than in release 1.0, a different amount in
#      each stagger group; the worst setup path (group 2 to group 3) lost 36 ps.
#      Here those nets get their release rule again (ECO_TAG_CLOCK_RULES, written
#      by flow/eco_tag_clock_rules.py) and are routed again.
#   2. New leaves whose clock arrives late: parents that drive up to 38 loads over
#      330 um, and leaves behind the wire buffers that the pre-route repair put on
#      long clock wires. The clock-sink buffers of the post-route repair
#      (eco_clock_buffer_*) that hang, through buffers alone, below a stagger
#      group's tree count as leaves too (run A left a release register 66 ps late
#      behind one). Each such leaf whose output switches later than the release
#      leaves of its group (ECO_TAG_LEAF_LATE_PS over their median) moves to a new
#      parent, a copy of the nearest parent of that group (a BUFx12 where its wire
#      is longer than ECO_TAG_LONG_WIRE um), driven from a net of the group's tree
#      above the parents and below the upper nets that carry the release's rule:
#      the one whose driver's output arrival plus ECO_TAG_WIRE_PS ps for each um to
#      the leaves is least. Clusters hold at most ECO_TAG_PARENT_FANOUT leaves
#      within ECO_TAG_PARENT_SPAN um. The new parent stands within
#      ECO_TAG_PARENT_REACH um of that driver, on the way to its leaves, so that the
#      long wire hangs on the new parent and not on the net above, with a BUFx12
#      repeater for each ECO_TAG_REPEATER_SPAN um of the way. Buffers left driving
#      nothing are removed. Trials and runs of eco-tag-05 (placement estimates
#      unless said): new parents among their leaves, fed over up to 207 um, made
#      the release leaves of group 2 21 ps later at their 90th percentile; choosing
#      the net above at 0.3 ps/um up to the group roots brought the new leaves'
#      median up to 83 ps early and made group 0's release leaves 27 ps later;
#      letting the upper nets feed late clusters made the release leaves 12 ps later
#      and setup 43 ps worse; in run A, three of group 2's upper nets fed far
#      clusters and its release sinks arrived 26 ps later than in release 1.0 on
#      sign-off's extraction (setup -18.0 ps from group 2 to group 3), and one new
#      parent drove 170 um unrepeated to a leaf input at 0.3214 ns of slew.
#   3. Signal nets whose sinks switch slower than ECO_TAG_SLEW_PS at the slow corner
#      (one net of 82 sinks in eco-tag-04 E, where repair_design counted the
#      violation and inserted nothing) get a buffer for each cluster of at most
#      ECO_TAG_SLEW_FANOUT sinks, driven from the net.
# New cells are legalized with every other cell locked; the nets that changed and
# the rule's nets lose their wires and are routed again over the kept wires, with
# the clock layers and the ECO's capacities. The stage stops on routing violations.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_sdc.tcl]
load_design 5_route.odb [eco_write_load_sdc]
set ::block [ord::get_db_block]
set ::db [ord::get_db]
set dbu [$::block getDbUnitsPerMicron]
source [file join [file dirname [info script]] eco_common.tcl]
source [file join [file dirname [info script]] final_names.tcl]
source [file join [file dirname [info script]] eco_tag_common.tcl]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} { set_dont_use $::env(DONT_USE_CELLS) }
fix_final_names $::block

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}
set late_ps [setting ECO_TAG_LEAF_LATE_PS 10]
set parent_fanout [setting ECO_TAG_PARENT_FANOUT 10]
set parent_span [expr {[setting ECO_TAG_PARENT_SPAN 60] * $dbu}]
set parent_reach [expr {[setting ECO_TAG_PARENT_REACH 15] * $dbu}]
set wire_ps [setting ECO_TAG_WIRE_PS 0.6]
set long_wire [expr {[setting ECO_TAG_LONG_WIRE 60] * $dbu}]
set repeater_span [expr {[setting ECO_TAG_REPEATER_SPAN 80] * $dbu}]
set slew_ps [setting ECO_TAG_SLEW_PS 300]
set slew_fanout [setting ECO_TAG_SLEW_FANOUT 24]

proc fail {message} { error "eco_tag_trees: $message" }
proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc distance {a b} { expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])} }
proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}
proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend found $iterm }
  }
  return $found
}
proc sta_pin {iterm} {
  set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  if {$pin eq "NULL" || $pin eq ""} { fail "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  return $pin
}
proc arrival {iterm} {
  set value [get_property [sta_pin $iterm] arrival_max_rise]
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} { fail "no arrival at [[$iterm getInst] getName]" }
  return $value
}
proc percentile {values fraction} {
  set sorted [lsort -real $values]
  lindex $sorted [expr {min([llength $sorted] - 1, int(ceil($fraction * [llength $sorted])) - 1)}]
}
proc connect_supplies {inst} {
  foreach iterm [$inst getITerms] {
    switch -- [$iterm getSigType] {
      POWER { $iterm connect [$::block findNet VDD] }
      GROUND { $iterm connect [$::block findNet VSS] }
    }
  }
}
# Sites split in two along the longer side of their box, at the median, until each
# part holds at most capacity items within span; each site is {x y payload}.
proc bisect {sites capacity span} {
  set xs [lmap site $sites { lindex $site 0 }]
  set ys [lmap site $sites { lindex $site 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sites] <= $capacity && $width + $height <= $span} { return [list $sites] }
  if {[llength $sites] == 1} { return [list $sites] }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $sites]
  set half [expr {[llength $sorted] / 2}]
  concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $capacity $span] \
    [bisect [lrange $sorted $half end] $capacity $span]
}
proc centroid {sites} {
  set x 0.0
  set y 0.0
  foreach site $sites {
    set x [expr {$x + [lindex $site 0]}]
    set y [expr {$y + [lindex $site 1]}]
  }
  list [expr {round($x / [llength $sites])}] [expr {round($y / [llength $sites])}]
}
proc place_at {inst place} {
  set master [$inst getMaster]
  $inst setLocation [expr {[lindex $place 0] - [$master getWidth] / 2}] [expr {[lindex $place 1] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# the clock tree's leaves by stagger group: release leaves and the ECO's new leaves
proc leaf_groups {} {
  set release {}
  set new {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[regexp {^clkbuf_leaf_[0-9]+_scan_group([0-9])_clock} $name -> group]} {
      dict lappend release $group $inst
    } elseif {[regexp {^eco_tag_clock_leaf_([0-9])_[0-9]+$} $name -> group]} {
      dict lappend new $group $inst
    } elseif {[regexp {^eco_clock_buffer_[0-9]+$} $name]} {
      # a clock-sink buffer of the post-route repair: its group from the tree above
      set group [tree_group $inst]
      if {$group ne ""} { dict lappend new $group $inst }
    }
  }
  list $release $new
}
# the stagger group of a clock buffer, from the first buffer above it that names one
proc tree_group {inst} {
  for {set depth 0} {$depth < 12} {incr depth} {
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return "" }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {[regexp {scan_group([0-9])_clock} [$inst getName] -> group]} { return $group }
  }
  return ""
}
proc input_net {inst} {
  set net [[$inst findITerm A] getNet]
  if {$net eq "NULL"} { fail "[$inst getName] has no input net" }
  return $net
}
proc driver_inst {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { fail "clock net [$net getName] has no driving cell" }
  return [$driver getInst]
}

# Output arrival of each leaf, by group: release percentiles and new leaves. The
# output counts the input's slew as well: under a parent with 38 loads the new
# leaves took 130 ps from parent to output, against about 40 ps in the release.
proc leaf_arrival {inst} { arrival [output_iterm $inst] }
proc report_leaves {label} {
  lassign [leaf_groups] release new
  puts "eco_tag_trees: leaf output arrival (ps), $label"
  puts [format "eco_tag_trees: %-6s %8s %8s %8s %8s | %5s %8s %8s %8s" group "release" "median" "p90" "max" "new" "median" "p90" "max"]
  foreach group [lsort [dict keys $release]] {
    set r [lmap inst [dict get $release $group] { leaf_arrival $inst }]
    set n {}
    if {[dict exists $new $group]} { set n [lmap inst [dict get $new $group] { leaf_arrival $inst }] }
    set new_figures [expr {[llength $n] ? [format "%8.1f %8.1f %8.1f" [percentile $n 0.5] [percentile $n 0.9] [tcl::mathfunc::max {*}$n]] : [format "%8s %8s %8s" - - -]}]
    puts [format "eco_tag_trees: %-6s %8d %8.1f %8.1f %8.1f | %5d %s" $group [llength $r] \
      [percentile $r 0.5] [percentile $r 0.9] [tcl::mathfunc::max {*}$r] [llength $n] $new_figures]
  }
}

# The routing set-up of the route stage with the ECO's capacities (as in
# tag_route_all), so that the clock nets keep to their layers; the global router
# then loads the routed wires and follows the edits from here on.
source [file join [file dirname [info script]] pre_global_route.tcl]
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5-M7 0.05

remove_fillers
estimate_parasitics -placement
report_leaves "before, placement estimates"
eco_report "before the tree repair, placement estimates"
foreach corner $::env(CORNERS) { read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_trees.spef }
eco_port_constraints
eco_report "before the tree repair, extracted parasitics"
report_leaves "before, extracted parasitics"

# the drivers of the nets that get the release's rule (step 1)
set ruled_drivers {}
set rules_file [open $::env(ECO_TAG_CLOCK_RULES)]
set rule_lines [lmap line [split [read $rules_file] \n] { if {$line eq ""} continue; set line }]
close $rules_file
foreach line $rule_lines {
  lassign [split $line \t] cell pin rule_name
  if {$cell eq "-"} continue
  set inst [$::block findInst $cell]
  if {$inst eq "NULL"} { set inst [$::block findInst [final_names_fixed $cell]] }
  if {$inst eq "NULL"} { fail "no cell $cell, which drove a net with rule $rule_name" }
  dict set ruled_drivers [$inst getName] 1
}

set before {}
foreach inst [$::block getInsts] { dict set before [$inst getName] 1 }
set rerouted {}
global_route -start_incremental

# 3. signal nets over the slew limit (found first, on the extracted parasitics)
set slow_nets {}
foreach net [$::block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
  set sinks [loads $net]
  if {[llength $sinks] < $slew_fanout || [$net getFirstOutput] eq "NULL"} continue
  set worst 0.0
  foreach iterm $sinks {
    set slew [get_property [sta_pin $iterm] slew_max]
    if {$slew ne "" && $slew > $worst} { set worst $slew }
  }
  if {$worst > $slew_ps} { lappend slow_nets [list $net $worst] }
}
set slew_buffer_cell [lindex [get_lib_cells */BUFx6f_ASAP7_75t_L] 0]
set slew_buffers 0
foreach item $slow_nets {
  lassign $item net worst
  set net_name [$net getName]
  set sites [lmap iterm [loads $net] { concat [center [$iterm getInst]] [list $iterm] }]
  set clusters [bisect $sites $slew_fanout [expr {1000 * $dbu}]]
  puts [format "eco_tag_trees: net %s, %d sinks up to %.1f ps, gets %d buffers" $net_name [llength $sites] $worst [llength $clusters]]
  foreach cluster $clusters {
    lassign [centroid $cluster] x y
    set pins [lmap site $cluster { sta_pin [lindex $site 2] }]
    insert_buffer -net [get_nets -quiet $net_name] -load_pins $pins -buffer_cell $slew_buffer_cell \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_tag_fanout_buffer_$slew_buffers -net_name eco_tag_fanout_net_$slew_buffers
    set new_net [[lindex $cluster 0 2] getNet]
    if {[$new_net getName] eq $net_name} { fail "insert_buffer left $net_name unchanged" }
    lappend rerouted $new_net
    incr slew_buffers
  }
  lappend rerouted [$::block findNet $net_name]
}
puts "eco_tag_trees: [llength $slow_nets] signal nets over $slew_ps ps, $slew_buffers buffers"

# 2. late new leaves
lassign [leaf_groups] release new
set parent_count 0
set moved_leaves 0
set emptied {}
foreach group [lsort [dict keys $new]] {
  if {![dict exists $release $group]} { fail "group $group has new leaves and no release leaves" }
  set release_leaves [dict get $release $group]
  set limit [expr {[percentile [lmap inst $release_leaves { leaf_arrival $inst }] 0.5] + $late_ps}]
  # parents of the release leaves that the tree built, and the nets above them
  set parents {}
  foreach inst $release_leaves {
    set parent [driver_inst [input_net $inst]]
    if {[string match clkbuf_* [$parent getName]]} { dict set parents [$parent getName] $parent }
  }
  # the nets above the parents, up to the group's root
  set above {}
  set level [dict values $parents]
  while {[llength $level]} {
    set next {}
    foreach inst $level {
      set net [input_net $inst]
      if {[dict exists $above [$net getName]]} continue
      set driver [driver_inst $net]
      if {![string match clkbuf_* [$driver getName]]} continue
      dict set above [$net getName] $net
      lappend next $driver
    }
    set level $next
  }
  set late {}
  foreach inst [dict get $new $group] {
    if {[leaf_arrival $inst] > $limit} { lappend late [concat [center $inst] [list $inst]] }
  }
  puts [format "eco_tag_trees: group %s: %d of %d new leaves arrive after %.1f ps; %d release parents, %d nets above" \
    $group [llength $late] [llength [dict get $new $group]] $limit [dict size $parents] [dict size $above]]
  if {![llength $late]} continue
  foreach cluster [bisect $late $parent_fanout $parent_span] {
    set place [centroid $cluster]
    # the nearest release parent gives the master; the nearest net above, the input
    set model ""
    dict for {name parent} $parents {
      if {$model eq "" || [distance $place [center $parent]] < [distance $place [center $model]]} { set model $parent }
    }
    # the best of the lower nets (the upper ones, with the release's rule, are left alone)
    set source ""
    set source_distance 0
    set source_score 0
    dict for {name net} $above {
      set driver [driver_inst $net]
      if {[dict exists $ruled_drivers [$driver getName]]} continue
      set gap [distance $place [center $driver]]
      set score [expr {[arrival [output_iterm $driver]] + $wire_ps * $gap / $dbu}]
      if {$source eq "" || $score < $source_score} { set source $net; set source_distance $gap; set source_score $score }
    }
    if {$source eq ""} { fail "no net above the parents of group $group for a cluster of [llength $cluster] leaves" }
    set master [$model getMaster]
    if {$source_distance > $long_wire} { set master [$::db findMaster BUFx12_ASAP7_75t_L] }
    set name eco_tag_clock_parent_${group}_$parent_count
    set buffer [odb::dbInst_create $::block $master $name]
    if {$buffer eq "NULL"} { fail "cannot create $name" }
    set net [odb::dbNet_create $::block eco_tag_clock_pnet_${group}_$parent_count]
    if {$net eq "NULL"} { fail "cannot create the net of $name" }
    $net setSigType CLOCK
    $buffer setSourceType TIMING
    # within parent_reach of the driver above, towards the leaves
    set origin [center [driver_inst $source]]
    set step [expr {$source_distance > $parent_reach ? double($parent_reach) / $source_distance : 1.0}]
    set place [list [expr {round([lindex $origin 0] + $step * ([lindex $place 0] - [lindex $origin 0]))}] \
      [expr {round([lindex $origin 1] + $step * ([lindex $place 1] - [lindex $origin 1]))}]]
    place_at $buffer $place
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    connect_supplies $buffer
    lappend rerouted $net $source
    # repeaters on the way to the leaves, one for each ECO_TAG_REPEATER_SPAN um
    set target [centroid $cluster]
    set span [distance $place $target]
    set repeaters [expr {int($span / $repeater_span)}]
    for {set k 1} {$k <= $repeaters} {incr k} {
      set f [expr {double($k) / ($repeaters + 1)}]
      set spot [list [expr {round([lindex $place 0] + $f * ([lindex $target 0] - [lindex $place 0]))}] \
        [expr {round([lindex $place 1] + $f * ([lindex $target 1] - [lindex $place 1]))}]]
      set repeater [odb::dbInst_create $::block [$::db findMaster BUFx12_ASAP7_75t_L] ${name}_repeater_$k]
      if {$repeater eq "NULL"} { fail "cannot create ${name}_repeater_$k" }
      set next [odb::dbNet_create $::block eco_tag_clock_pnet_${group}_${parent_count}_$k]
      if {$next eq "NULL"} { fail "cannot create the net of ${name}_repeater_$k" }
      $next setSigType CLOCK
      $repeater setSourceType TIMING
      place_at $repeater $spot
      [$repeater findITerm A] connect $net
      [$repeater findITerm Y] connect $next
      connect_supplies $repeater
      lappend rerouted $next
      set net $next
    }
    foreach site $cluster {
      set leaf [lindex $site 2]
      set old [input_net $leaf]
      dict set emptied [$old getName] $old
      lappend rerouted $old
      [$leaf findITerm A] disconnect
      [$leaf findITerm A] connect $net
      incr moved_leaves
    }
    puts [format "eco_tag_trees: %s (%s) at %.1f %.1f um for %d leaves, from %s (driver %.1f um from the leaves' centre, score %.1f ps), %d repeaters" $name \
      [$master getName] [expr {[lindex $place 0] / double($dbu)}] [expr {[lindex $place 1] / double($dbu)}] \
      [llength $cluster] [$source getName] [expr {$source_distance / double($dbu)}] $source_score $repeaters]
    incr parent_count
  }
}
# buffers of the clock tree that drive nothing once the leaves moved
set removed_buffers 0
set pending [dict values $emptied]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[llength [loads $net]] || [llength [$net getBTerms]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  if {[$inst getName] eq "" || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
  set above_net [input_net $inst]
  puts "eco_tag_trees: [$inst getName] drives nothing and is removed"
  foreach iterm [$inst getITerms] { if {[$iterm getNet] ne "NULL"} { $iterm disconnect } }
  odb::dbInst_destroy $inst
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  set rerouted [lmap item $rerouted { if {$item eq $net} continue; set item }]
  odb::dbNet_destroy $net
  lappend rerouted $above_net
  lappend pending $above_net
  incr removed_buffers
}
puts "eco_tag_trees: $moved_leaves leaves moved to $parent_count new parents; $removed_buffers buffers removed"

# 1. the release's non-default rules on the clock nets
set ruled 0
foreach line $rule_lines {
  lassign [split $line \t] cell pin rule_name
  set rule [$::block findNonDefaultRule $rule_name]
  if {$rule eq "NULL"} { fail "no rule $rule_name in the database" }
  if {$cell eq "-"} {
    set bterm [$::block findBTerm $pin]
    if {$bterm eq "NULL"} { fail "no port $pin" }
    set net [$bterm getNet]
  } else {
    set inst [$::block findInst $cell]
    if {$inst eq "NULL"} { set inst [$::block findInst [final_names_fixed $cell]] }
    if {$inst eq "NULL"} { fail "no cell $cell, which drove a net with rule $rule_name" }
    set net [[$inst findITerm $pin] getNet]
  }
  if {$net eq "NULL"} { fail "$cell $pin drives no net" }
  $net setNonDefaultRule $rule
  # The driver is connected again so that the global router counts the net as
  # changed and routes it with the rule.
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    $driver disconnect
    $driver connect $net
  }
  lappend rerouted $net
  incr ruled
}
puts "eco_tag_trees: $ruled clock nets routed again with the release's non-default rule"

# legalize the new cells only
set locked {}
foreach inst [$::block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict exists $before [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
foreach inst [$::block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { lappend rerouted [$iterm getNet] }
    }
  }
}

estimate_parasitics -placement
report_leaves "after, placement estimates"
eco_report "after the tree repair, placement estimates"
report_checks -path_delay min -format end -group_path_count 10 -digits 1
report_checks -path_delay max -format end -group_path_count 10 -digits 1

set rerouted [lsort -unique $rerouted]
set destroyed 0
foreach net $rerouted {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire]; incr destroyed }
}
puts "eco_tag_trees: [llength $rerouted] nets to route again, $destroyed wires removed"
global_connect
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_tag_trees_congestion.rpt
tag_route_and_fill 5_4_eco_tag_trees eco_tag_trees
