# Tag ECO stagger groups, clocks and chains

package require json
package require json::write

proc fail {message} {
  puts "eco_tag_scan: FAIL $message"
  exit 1
}

foreach variable {ECO_TAG_ODB_IN ECO_TAG_PLAN ECO_TAG_MAP_IN ECO_TAG_ODB_OUT ECO_TAG_MAP_OUT} {
  if {![info exists ::env($variable)]} { fail "$variable is not set" }
}
set thread_count [expr {[info exists ::env(ECO_TAG_THREADS)] ? $::env(ECO_TAG_THREADS) : 4}]
set_thread_count $thread_count

# read the database, the plan and the release map
puts "eco_tag_scan: reading $::env(ECO_TAG_ODB_IN)"
if {[catch {read_db $::env(ECO_TAG_ODB_IN)} message]} { fail "cannot read $::env(ECO_TAG_ODB_IN): $message" }
set block [ord::get_db_block]
set db [ord::get_db]
foreach {variable key} {ECO_TAG_PLAN plan ECO_TAG_MAP_IN scan_map} {
  puts "eco_tag_scan: reading $::env($variable)"
  if {[catch {
    set file [open $::env($variable)]
    set $key [json::json2dict [read $file]]
    close $file
  } message]} { fail "cannot read $::env($variable): $message" }
}
if {[catch {
  set groups [dict get $scan_map groups]
  set chains [dict get $scan_map chains]
  set plan_cells [dict get $plan cells]
} message]} { fail "the plan or the map lacks a field: $message" }
if {[llength $groups] != 4 || [llength $chains] != 32} {
  fail "the map holds [llength $groups] groups and [llength $chains] chains, 4 and 32 expected"
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

# release group of every flop and clock gate
array set member_group {}
foreach group $groups {
  foreach kind {flops clock_gates} {
    foreach name [dict get $group members $kind] { set member_group($name) [dict get $group group] }
  }
}

# collect the new flops
set clk_net [[$block findBTerm clk] getNet]
set new_flops {}
set gated_by [dict create]
foreach cell $plan_cells {
  if {![dict exists $cell flop] || ![dict get $cell flop]} continue
  set name [dict get $cell name]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { fail "plan flop $name is not in the database" }
  if {![string match SDFH* [[$inst getMaster] getName]]} { fail "plan flop $name is a [[$inst getMaster] getName]" }
  if {[info exists member_group($name)]} { fail "plan flop $name is already in group $member_group($name)" }
  set clock [[$inst findITerm CLK] getNet]
  set source [dict get $cell pins CLK]
  set gate_name ""
  if {[dict exists $source drv]} {
    set gate_name [lindex [dict get $source drv] 0]
    set gate [$block findInst $gate_name]
    if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} { fail "$name: clock gate $gate_name is missing" }
    if {$clock ne [[$gate findITerm GCLK] getNet]} { fail "$name is not on the GCLK net of $gate_name" }
    if {![info exists member_group($gate_name)]} { fail "clock gate $gate_name of $name is in no release group" }
    dict lappend gated_by $gate_name $inst
  } elseif {$clock ne $clk_net} {
    fail "$name is on [expr {$clock eq "NULL" ? "no net" : [$clock getName]}], not on clk"
  }
  lappend new_flops [list $inst [dict get $cell unit] $gate_name]
}
if {![llength $new_flops]} { fail "the plan lists no new flops" }
puts "eco_tag_scan: [llength $new_flops] new flops, [dict size $gated_by] clock gates behind them"

# assign stagger groups
# Lane heads are the two 99-bit work_t words of lane_work, lane 0 in bits 0 to 98.
# Each takes the group of the other lane's ingress side, as the stagger table sets.
# Gated flops go to group 2 behind clones of their clock gates.
proc tag_group {name unit} {
  switch -glob -- $name {
    {u_ingress/lane_work\\\[*} {
      regexp {\\\[(\d+)\\\]} $name -> bit
      return [expr {$bit < 99 ? 1 : 0}]
    }
    {u_ingress/g_lane\\\[*\\\].entry*} -
    {u_ingress/g_stage\\\[*\\\].entry*} { return 1 }
    {u_flow_table0/buffer_tag*} -
    {u_flow_table0/stage_alias\\\[2\\\]*} { return 0 }
    {u_flow_table0/writeback_tag*} -
    {u_flow_table0/stage_alias*} -
    {u_final_select0/stage_alias*} { return 2 }
    {u_flow_table1/buffer_tag*} -
    {u_flow_table1/writeback_tag*} -
    {u_flow_table1/stage_alias*} -
    {u_final_select1/stage_alias*} { return 3 }
  }
  return -1
}
array set added {0 0 1 0 2 0 3 0}
set flop_group [dict create]
set unlisted {}
foreach entry $new_flops {
  lassign $entry inst unit gate_name
  set group [expr {$gate_name ne "" ? 2 : [tag_group [$inst getName] $unit]}]
  if {$group < 0} {
    lappend unlisted $inst
    continue
  }
  dict set flop_group [$inst getName] $group
  incr added($group)
}

# Registers that the stagger table does not list are ungated, so each goes to the
# group with the fewest new flops, which keeps every chain at 55 or 56 new cells.
foreach inst $unlisted {
  set group 0
  for {set g 1} {$g < 4} {incr g} {
    if {$added($g) < $added($group)} { set group $g }
  }
  dict set flop_group [$inst getName] $group
  incr added($group)
  puts "eco_tag_scan: [$inst getName] is not in the stagger table and goes to group $group"
}

# check the group shares
set total 0
foreach group $groups { incr total [dict get $group flops] }
set release_total $total
incr total [llength $new_flops]
set share_failures {}
foreach group $groups {
  set g [dict get $group group]
  set count($g) [expr {[dict get $group flops] + $added($g)}]
  set share [expr {100.0 * $count($g) / $total}]
  if {abs($share - 25.0) > 2.0} { lappend share_failures [format "group %d %.2f%%" $g $share] }
}
if {[llength $share_failures]} { fail "groups outside 25% +- 2%: [join $share_failures {, }]" }

# find the ungated leaf nets of each group
# A leaf is a net below the group mux that a buffer drives and that clocks a scan
# flop. Nets below a clock gate are skipped, so that no new flop stops with it.
array set leaf_group {}
array set leaf_place {}
array set leaf_fanout {}
foreach group $groups {
  set g [dict get $group group]
  set mux [$block findInst [dict get $group clock_mux]]
  if {$mux eq "NULL"} { fail "clock mux [dict get $group clock_mux] is missing" }
  set pending [list [list [output_net $mux] 0]]
  array unset seen
  set leaves($g) {}
  while {[llength $pending]} {
    lassign [lindex $pending end] net level
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || [info exists seen($net)]} continue
    set seen($net) 1
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        lappend pending [list [output_net [$iterm getInst]] [expr {$level + 1}]]
      } elseif {[string match SDFH* $master]} {
        incr sinks
      }
    }
    set driver [$net getFirstOutput]
    if {!$sinks || $driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} continue
    lappend leaves($g) $net
    set leaf_group($net) $g
    set leaf_place($net) [center [$driver getInst]]
    set leaf_fanout($net) [expr {[llength [$net getITerms]] - 1}]
    set leaf_level($net) $level
    set leaf_parent($net) [[[$driver getInst] findITerm A] getNet]
    if {$leaf_parent($net) eq "NULL"} { fail "leaf driver [[$driver getInst] getName] has no input net" }
  }
  if {![llength $leaves($g)]} { fail "group $g has no ungated leaf net" }
  set fanouts [lsort -integer [lmap net $leaves($g) {set leaf_fanout($net)}]]
  set largest_before($g) [lindex $fanouts end]
  set leaf_size($g) [lindex $fanouts [expr {[llength $fanouts] / 2}]]
  set masters [lsort -unique [lmap net $leaves($g) {[[[$net getFirstOutput] getInst] getMaster] getName}]]
  puts "eco_tag_scan: group $g has [llength $leaves($g)] ungated leaves of [join $masters {, }], median fanout $leaf_size($g)"
}

# A new leaf goes to another parent of its level when its own would exceed the
# largest parent fanout of the release.
set parent_limit 0
foreach net [array names leaf_parent] {
  set parent_limit [expr {max($parent_limit, [llength [$leaf_parent($net) getITerms]] - 1)}]
}
set parent_reach [expr {[$block getDbUnitsPerMicron] * ([info exists ::env(ECO_TAG_PARENT_REACH)] ? $::env(ECO_TAG_PARENT_REACH) : 60)}]
puts "eco_tag_scan: largest parent fanout of the release leaves is $parent_limit"

proc centroid {sites} {
  set x 0
  set y 0
  foreach site $sites {
    incr x [lindex $site 1]
    incr y [lindex $site 2]
  }
  return [list [expr {$x / [llength $sites]}] [expr {$y / [llength $sites]}]]
}

proc farthest {sites} {
  set middle [centroid $sites]
  return [tcl::mathfunc::max {*}[lmap site $sites {distance [lrange $site 1 2] $middle}]]
}

# Halve a set of sites along the longer side of its bounding box until every
# part fits one leaf and lies within reach of its centroid. A part that is too
# large is cut by count and one that is too wide at its largest gap.
proc bisect {sites capacity reach} {
  if {[llength $sites] <= $capacity && [farthest $sites] <= $reach} { return [list $sites] }
  set xs [lmap site $sites {lindex $site 1}]
  set ys [lmap site $sites {lindex $site 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sites [lsort -integer -index $axis $sites]
  if {[llength $sites] > $capacity} {
    set parts [expr {([llength $sites] + $capacity - 1) / $capacity}]
    set cut [expr {[llength $sites] * ($parts / 2) / $parts}]
  } else {
    set cut 1
    set widest -1
    for {set i 1} {$i < [llength $sites]} {incr i} {
      set gap [expr {[lindex $sites $i $axis] - [lindex $sites $i-1 $axis]}]
      if {$gap > $widest} {
        set cut $i
        set widest $gap
      }
    }
  }
  return [concat [bisect [lrange $sites 0 [expr {$cut - 1}]] $capacity $reach] \
    [bisect [lrange $sites $cut end] $capacity $reach]]
}

proc cluster_cost {clusters} {
  set cost 0
  foreach cluster $clusters {
    set middle [centroid $cluster]
    foreach site $cluster { incr cost [distance [lrange $site 1 2] $middle] }
  }
  return $cost
}

# Start from the bisection, then hand each site to the nearest centroid with
# room, shortest pairs first, for as long as the total distance falls and no
# site ends up beyond reach.
proc cluster_sites {sites capacity reach} {
  set best [bisect $sites $capacity $reach]
  set best_cost [cluster_cost $best]
  for {set round 0} {$round < 20} {incr round} {
    set centers [lmap cluster $best {centroid $cluster}]
    set pairs {}
    for {set i 0} {$i < [llength $sites]} {incr i} {
      set place [lrange [lindex $sites $i] 1 2]
      for {set k 0} {$k < [llength $centers]} {incr k} {
        lappend pairs [list $i $k [distance $place [lindex $centers $k]]]
      }
    }
    array unset taken
    array unset members
    foreach pair [lsort -integer -index 2 $pairs] {
      lassign $pair i k
      if {[info exists taken($i)] || ([info exists members($k)] && [llength $members($k)] >= $capacity)} continue
      set taken($i) 1
      lappend members($k) [lindex $sites $i]
    }
    set clusters [lmap k [lsort -integer [array names members]] {set members($k)}]
    set cost [cluster_cost $clusters]
    if {$cost >= $best_cost || [tcl::mathfunc::max {*}[lmap cluster $clusters {farthest $cluster}]] > $reach} break
    set best $clusters
    set best_cost $cost
  }
  foreach cluster $best {
    if {[llength $cluster] > $capacity} { fail "a clock cluster of [llength $cluster] sinks exceeds $capacity" }
  }
  return $best
}

proc connect_supplies {inst} {
  global block
  foreach iterm [$inst getITerms] {
    switch -- [$iterm getSigType] {
      POWER { $iterm connect [$block findNet VDD] }
      GROUND { $iterm connect [$block findNet VSS] }
    }
  }
}

# Copy a release leaf with its master and orientation onto parent at place.
proc copy_leaf {sibling parent name net_name place} {
  global block parent_before
  if {![info exists parent_before($parent)]} { set parent_before($parent) [expr {[llength [$parent getITerms]] - 1}] }
  set buffer [odb::dbInst_create $block [$sibling getMaster] $name]
  if {$buffer eq "NULL"} { fail "cannot create $name" }
  set net [odb::dbNet_create $block $net_name]
  if {$net eq "NULL"} { fail "cannot create $net_name" }
  $net setSigType CLOCK
  $buffer setSourceType TIMING
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  connect_supplies $buffer

  set box [$sibling getBBox]
  lassign $place x y
  $buffer setOrient [$sibling getOrient]
  $buffer setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Copy the group's release leaf nearest to place, so that the new leaf has its
# master and parent net and sits at the same depth of the tree. When that parent
# is full, the next nearest leaf of the same level is copied instead if its
# parent has room and drives from within parent_reach.
array set new_leaf_count {0 0 1 0 2 0 3 0}
set new_leaves {}
set moved_leaves 0
proc add_leaf {group place} {
  global leaves leaf_place leaf_parent leaf_level new_leaf_count new_leaves parent_limit parent_reach moved_leaves
  set ranked [lsort -integer -index 1 [lmap net $leaves($group) {list $net [distance $place $leaf_place($net)]}]]
  set nearest [lindex $ranked 0 0]
  set chosen $nearest
  if {[llength [$leaf_parent($nearest) getITerms]] - 1 >= $parent_limit} {
    foreach item [lrange $ranked 1 end] {
      set net [lindex $item 0]
      set parent $leaf_parent($net)
      if {$leaf_level($net) != $leaf_level($nearest) || [llength [$parent getITerms]] - 1 >= $parent_limit} continue
      set driver [$parent getFirstOutput]
      if {$driver eq "NULL" || [distance $place [center [$driver getInst]]] > $parent_reach} continue
      set chosen $net
      incr moved_leaves
      break
    }
  }

  set number [incr new_leaf_count($group)]
  set sibling [[$chosen getFirstOutput] getInst]
  set buffer [copy_leaf $sibling $leaf_parent($chosen) eco_tag_clock_leaf_${group}_$number eco_tag_clknet_${group}_$number $place]
  set net [output_net $buffer]
  lappend new_leaves [list $group $buffer $net $leaf_parent($chosen)]
  return $net
}

# A new leaf serves sinks within leaf_reach of its centroid, about the largest
# spread of a release leaf.
set leaf_reach [expr {[$block getDbUnitsPerMicron] * ([info exists ::env(ECO_TAG_LEAF_REACH)] ? $::env(ECO_TAG_LEAF_REACH) : 20)}]

# find the group 2 nets that clock the clones
# A clone hangs clone_level levels above the group 2 leaves. With a root and a leaf
# buffer below it, its flops then see one stage more than the group's own flops.
# Each such net takes clone_load clones, so that the release tree keeps its load.
set clone_level [expr {[info exists ::env(ECO_TAG_CLONE_LEVEL)] ? $::env(ECO_TAG_CLONE_LEVEL) : 2}]
set clone_load [expr {[info exists ::env(ECO_TAG_CLONE_LOAD)] ? $::env(ECO_TAG_CLONE_LOAD) : 1}]

# Only leaves at the usual depth count, because the few deeper ones would offer
# nets a level lower.
set levels [lmap net $leaves(2) {set leaf_level($net)}]
set usual_level [lindex [lsort -integer $levels] [expr {[llength $levels] / 2}]]
array set source_place {}
foreach net $leaves(2) {
  if {$leaf_level($net) != $usual_level} continue
  set source $leaf_parent($net)
  for {set step 1} {$step < $clone_level} {incr step} {
    set driver [$source getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      fail "[$source getName] is not driven by a buffer $clone_level levels above [$net getName]"
    }
    set source [[[$driver getInst] findITerm A] getNet]
    if {$source eq "NULL"} { fail "[[$driver getInst] getName] has no input net" }
  }
  if {[info exists source_place($source)]} continue
  set driver [$source getFirstOutput]
  if {$driver eq "NULL"} { fail "[$source getName] has no driver" }
  set source_place($source) [center [$driver getInst]]
  set source_added($source) 0
}
puts "eco_tag_scan: [array size source_place] group 2 nets $clone_level levels above the leaves"

# collect the branch taps above the sources, up to the group clock mux
set tap_levels {}
set level_nets [array names source_place]
for {set level [expr {$clone_level + 1}]} {1} {incr level} {
  set above {}
  foreach net $level_nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} continue
    set input [[[$driver getInst] findITerm A] getNet]
    if {$input ne "NULL"} { dict set above $input 1 }
  }
  set level_nets {}
  foreach net [dict keys $above] {
    lappend level_nets $net
    set tap_place($net) [center [[$net getFirstOutput] getInst]]
  }
  if {![llength $level_nets]} break
  dict set tap_levels $level $level_nets
}
if {![dict size $tap_levels]} { fail "group 2 has no buffered net above its clone sources" }
puts "eco_tag_scan: branch taps at levels [join [dict keys $tap_levels] {, }] above the group 2 leaves"

# clone the pending-queue clock gates into group 2
# Each clone stands at its tags and drives a root buffer beside it, which drives
# one leaf at the tags' centroid, or two when the tags spread beyond gated_reach.
set clone_master [$db findMaster ICGx1_ASAP7_75t_R]
if {$clone_master eq "NULL"} { fail "ICGx1_ASAP7_75t_R is not in the libraries" }
set clone_reach [expr {[$block getDbUnitsPerMicron] * ([info exists ::env(ECO_TAG_CLONE_REACH)] ? $::env(ECO_TAG_CLONE_REACH) : 60)}]
set gated_reach [expr {[$block getDbUnitsPerMicron] * ([info exists ::env(ECO_TAG_GATED_REACH)] ? $::env(ECO_TAG_GATED_REACH) : 25)}]
set clones {}
set clone_roots {}
set gated_leaves {}
set far_clones [dict create]
dict for {gate_name members} $gated_by {
  if {![regexp {u_flow_table(\d+)/g_pending\\\[(\d+)\\\]} $gate_name -> lane slot]} { fail "$gate_name is not a pending-queue clock gate" }
  set gate [$block findInst $gate_name]
  set sites [lmap inst $members {concat [list $inst] [center $inst]}]
  lassign [centroid $sites] x y

  # pick the nearest source net with room
  set ranked [lsort -integer -index 1 [lmap net [array names source_place] {list $net [distance [list $x $y] $source_place($net)]}]]
  set source ""
  foreach item $ranked {
    set net [lindex $item 0]
    if {$source_added($net) < $clone_load && [lindex $item 1] <= $clone_reach} {
      set source $net
      incr source_added($net)
      break
    }
  }

  # create the clone on the entry's enable and scan enable
  set clone_name eco_tag_clone_${lane}_$slot
  set clone [odb::dbInst_create $block $clone_master $clone_name]
  if {$clone eq "NULL"} { fail "cannot create $clone_name" }
  set gated_clock [odb::dbNet_create $block ${clone_name}_gclk]
  if {$gated_clock eq "NULL"} { fail "cannot create ${clone_name}_gclk" }
  $gated_clock setSigType CLOCK
  $clone setSourceType TIMING
  if {$source ne ""} {
    [$clone findITerm CLK] connect $source
  } else {
    dict lappend far_clones $lane $clone
  }
  [$clone findITerm ENA] connect [[$gate findITerm ENA] getNet]
  [$clone findITerm SE] connect [[$gate findITerm SE] getNet]
  [$clone findITerm GCLK] connect $gated_clock
  connect_supplies $clone
  set box [$clone getBBox]
  $clone setOrient [$gate getOrient]
  $clone setLocation [expr {$x - [$box getDX]}] [expr {$y - [$box getDY] / 2}]
  $clone setPlacementStatus PLACED
  lappend clones [list $gate_name $clone]

  # add the root buffer beside the clone
  set nearest [lindex [lsort -integer -index 1 [lmap net $leaves(2) {list $net [distance [list $x $y] $leaf_place($net)]}]] 0 0]
  set sibling [[$nearest getFirstOutput] getInst]
  set root [copy_leaf $sibling $gated_clock ${clone_name}_root ${clone_name}_root_clk \
    [list [expr {$x + [[$sibling getBBox] getDX] / 2}] $y]]
  set root_clock [output_net $root]
  lappend clone_roots [list $gate_name $root $root_clock $source $clone]

  # split the tags when they spread too far
  set clusters [list $sites]
  if {[farthest $sites] > $gated_reach} {
    set clusters [cluster_sites $sites [expr {([llength $sites] + 1) / 2}] [expr {2 * $gated_reach}]]
  }
  set number 0
  foreach cluster $clusters {
    incr number
    set buffer [copy_leaf $sibling $root_clock ${clone_name}_leaf_$number ${clone_name}_leaf_clk_$number [centroid $cluster]]
    set net [output_net $buffer]
    foreach site $cluster {
      set iterm [[lindex $site 0] findITerm CLK]
      $iterm disconnect
      $iterm connect $net
    }
    lappend gated_leaves [list $gate_name $buffer $net $root_clock]
  }
}
puts "eco_tag_scan: [llength $clones] clock gate clones in group 2 with [llength $gated_leaves] leaves"

# give the far clones of each lane a branch of their own
# A tree level above the sources is worth about one repeater and its 40 um of wire
# at the slow corner (40 to 45 ps), so the tap climbs one level for every
# branch_span to the clones. This lands the tags within about 30 ps of the group.
set branch_master [$db findMaster BUFx12_ASAP7_75t_L]
if {$branch_master eq "NULL"} { fail "BUFx12_ASAP7_75t_L is not in the libraries" }
set units [$block getDbUnitsPerMicron]
set branch_step [expr {$units * ([info exists ::env(ECO_TAG_BRANCH_STEP)] ? $::env(ECO_TAG_BRANCH_STEP) : 40)}]
set branch_span [expr {$units * ([info exists ::env(ECO_TAG_BRANCH_SPAN)] ? $::env(ECO_TAG_BRANCH_SPAN) : 40)}]
set branches {}
set repeaters {}
dict for {lane members} $far_clones {
  set target [centroid [lmap clone $members {concat [list $clone] [center $clone]}]]
  lassign $target target_x target_y

  # climb until the tap is high enough for its distance
  set tap ""
  dict for {level nets} $tap_levels {
    set ranked [lsort -real -index 1 [lmap net $nets {
      lassign $tap_place($net) x y
      list $net [expr {hypot($target_x - $x, $target_y - $y)}]
    }]]
    lassign [lindex $ranked 0] tap length
    set tap_level $level
    if {$clone_level + int(ceil($length / $branch_span)) <= $level} break
  }

  # place the repeaters from the tap driver to the clones
  set repeater_count [expr {1 + int(ceil($length / $branch_step))}]
  lassign $tap_place($tap) tap_x tap_y
  set input $tap
  for {set n 1} {$n <= $repeater_count} {incr n} {
    set fraction [expr {$repeater_count > 1 ? double($n - 1) / ($repeater_count - 1) : 1.0}]
    set name eco_tag_branch_${lane}_$n
    set repeater [odb::dbInst_create $block $branch_master $name]
    if {$repeater eq "NULL"} { fail "cannot create $name" }
    set net [odb::dbNet_create $block eco_tag_branch_net_${lane}_$n]
    if {$net eq "NULL"} { fail "cannot create eco_tag_branch_net_${lane}_$n" }
    $net setSigType CLOCK
    $repeater setSourceType TIMING
    [$repeater findITerm A] connect $input
    [$repeater findITerm Y] connect $net
    connect_supplies $repeater
    set box [$repeater getBBox]
    set x [expr {round($tap_x + $fraction * ($target_x - $tap_x)) - [$box getDX] / 2}]
    set y [expr {round($tap_y + $fraction * ($target_y - $tap_y)) - [$box getDY] / 2}]
    $repeater setLocation $x $y
    $repeater setPlacementStatus PLACED
    lappend repeaters $repeater
    set input $net
  }
  foreach clone $members { [$clone findITerm CLK] connect $input }
  lappend branches [list $lane $tap $tap_level $length $repeater_count [llength $members]]
  puts [format "eco_tag_scan: lane %d branch taps %s (level %d), %.1f um, %d repeaters, %d clones" \
    $lane [$tap getName] $tap_level [expr {$length / $units}] $repeater_count [llength $members]]
}

# give the ungated flops new leaves
for {set g 0} {$g < 4} {incr g} { set new_sinks($g) {} }
foreach entry $new_flops {
  lassign $entry inst unit gate_name
  if {$gate_name ne ""} continue
  lappend new_sinks([dict get $flop_group [$inst getName]]) [concat [list $inst] [center $inst]]
}
for {set g 0} {$g < 4} {incr g} {
  if {![llength $new_sinks($g)]} continue
  foreach cluster [cluster_sites $new_sinks($g) $leaf_size($g) $leaf_reach] {
    set net [add_leaf $g [centroid $cluster]]
    foreach site $cluster {
      set iterm [[lindex $site 0] findITerm CLK]
      $iterm disconnect
      $iterm connect $net
    }
  }
  puts "eco_tag_scan: group $g, [llength $new_sinks($g)] flops on $new_leaf_count($g) new leaves"
}
puts "eco_tag_scan: $moved_leaves new leaves moved to another parent to stay within fanout $parent_limit"

# connect scan enable from the nearest release flop of the group
# Release flops are binned on a 20 um grid, and the search widens ring by ring.
set bin [expr {20 * [$block getDbUnitsPerMicron]}]
foreach group $groups {
  foreach name [dict get $group members flops] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { fail "release flop $name is gone" }
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [center $inst] x y
    lappend bins([dict get $group group],[expr {$x / $bin}],[expr {$y / $bin}]) [list $inst $x $y]
  }
}
set scan_enable_nets {}
foreach entry $new_flops {
  lassign $entry inst
  set g [dict get $flop_group [$inst getName]]
  lassign [center $inst] x y
  set best ""
  for {set ring 0} {$best eq "" && $ring < 20} {incr ring} {
    for {set i [expr {-$ring}]} {$i <= $ring} {incr i} {
      for {set j [expr {-$ring}]} {$j <= $ring} {incr j} {
        if {max(abs($i), abs($j)) != $ring} continue
        set key $g,[expr {$x / $bin + $i}],[expr {$y / $bin + $j}]
        if {![info exists bins($key)]} continue
        foreach candidate $bins($key) {
          set gap [expr {abs([lindex $candidate 1] - $x) + abs([lindex $candidate 2] - $y)}]
          if {$best eq "" || $gap < $best_gap} {
            set best [lindex $candidate 0]
            set best_gap $gap
          }
        }
      }
    }
  }
  if {$best eq ""} { fail "no release flop of group $g within 400 um of [$inst getName]" }
  set enable [[$best findITerm SE] getNet]
  if {$enable eq "NULL"} { fail "[$best getName] has no scan enable" }
  [$inst findITerm SE] disconnect
  [$inst findITerm SE] connect $enable
  lappend scan_enable_nets [$enable getName]
}
puts "eco_tag_scan: scan enable taken from [llength [lsort -unique $scan_enable_nets]] release nets"

# Return the pin on a chain's last QN net that leads to its scan_out port, through
# buffers, inverters and the test_mode AND gate.
proc scan_out_pin {net port} {
  set found {}
  foreach start [$net getITerms] {
    if {![$start isInputSignal] || [[$start getMTerm] getName] eq "SI"} continue
    set pending [list [$start getInst]]
    set steps 0
    while {[llength $pending] && $steps < 50} {
      set inst [lindex $pending end]
      set pending [lrange $pending 0 end-1]
      incr steps
      if {![regexp {^(BUF|HB|INV|CKINV|AND2)} [[$inst getMaster] getName]]} continue
      set out [output_net $inst]
      if {$out eq "NULL"} continue
      if {[lsearch -exact [lmap bterm [$out getBTerms] {$bterm getName}] $port] >= 0} {
        lappend found $start
        break
      }
      foreach iterm [$out getITerms] {
        if {[$iterm isInputSignal]} { lappend pending [$iterm getInst] }
      }
    }
  }
  return $found
}

# share each group's new flops among its eight chains
# The chains of a group with the fewest cells take one more, and the new flops are
# cut into bands by height that follow the chains' last cells from south to north.
set chain_spans {}
set added_wire 0
foreach chain $chains {
  set c [dict get $chain chain]
  set chain_cells($c) [dict get $chain cells]
  lappend chain_of_group([dict get $chain group]) $c
}
for {set g 0} {$g < 4} {incr g} {
  set members {}
  foreach entry $new_flops {
    lassign $entry inst
    if {[dict get $flop_group [$inst getName]] == $g} { lappend members [concat [list $inst] [center $inst]] }
  }
  set members [lsort -integer -index 2 $members]
  set base [expr {[llength $members] / 8}]
  set extra [expr {[llength $members] % 8}]
  set by_length [lsort -integer -index 1 [lmap c $chain_of_group($g) {list $c [llength $chain_cells($c)]}]]
  foreach item $by_length { set take([lindex $item 0]) [expr {$base + ([incr extra -1] >= 0)}] }
  set by_height {}
  foreach c $chain_of_group($g) {
    set last [$block findInst [lindex $chain_cells($c) end]]
    if {$last eq "NULL"} { fail "the last cell of chain $c is gone" }
    lappend by_height [concat [list $c] [center $last]]
  }
  set first 0
  foreach item [lsort -integer -index 2 $by_height] {
    lassign $item c x y
    set band [lrange $members $first [expr {$first + $take($c) - 1}]]
    incr first $take($c)

    # order the band nearest first from the chain's last cell
    set order {}
    set here [list $x $y]
    while {[llength $band]} {
      set best 0
      set best_gap -1
      for {set k 0} {$k < [llength $band]} {incr k} {
        set gap [distance $here [lrange [lindex $band $k] 1 2]]
        if {$best_gap < 0 || $gap < $best_gap} {
          set best $k
          set best_gap $gap
        }
      }
      lappend order [lindex $band $best 0]
      set here [lrange [lindex $band $best] 1 2]
      incr added_wire $best_gap
      set band [lreplace $band $best $best]
    }

    # thread the band between the last cell and the scan_out path
    set last [$block findInst [lindex $chain_cells($c) end]]
    set previous [[$last findITerm QN] getNet]
    set exit [scan_out_pin $previous "scan_out\[$c\]"]
    if {[llength $exit] != 1} { fail "chain $c: [llength $exit] paths lead from its last cell to scan_out\[$c\]" }
    foreach inst $order {
      [$inst findITerm SI] disconnect
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_QN"]
        [$inst findITerm QN] connect $previous
      }
      lappend chain_cells($c) [$inst getName]
    }
    set exit [lindex $exit 0]
    $exit disconnect
    $exit connect $previous
    lappend chain_spans [llength $chain_cells($c)]
    set chain_added($c) [llength $order]
  }
}

# legalize the clones and the new buffers
# Fillers around each new cell make room for it. Every other cell is locked for
# detailed placement, and fillers go back into the gaps afterwards.
set filler_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} { dict set filler_masters [[$inst getMaster] getName] 1 }
}
set moving [concat [lmap clone $clones {lindex $clone 1}] [lmap leaf [concat $clone_roots $gated_leaves $new_leaves] {lindex $leaf 1}] $repeaters]
array set is_moving {}
foreach inst $moving { set is_moving([$inst getName]) 1 }
set window [expr {5 * [$block getDbUnitsPerMicron]}]
set windows [lmap inst $moving {
  set box [$inst getBBox]
  list [expr {[$box xMin] - $window}] [expr {[$box yMin] - $window}] [expr {[$box xMax] + $window}] [expr {[$box yMax] + $window}]
}]
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
  set box [$inst getBBox]
  foreach area $windows {
    lassign $area x0 y0 x1 y1
    if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} continue
    odb::dbInst_destroy $inst
    incr removed
    break
  }
}
set held {}
foreach inst [$block getInsts] {
  if {[info exists is_moving([$inst getName])] || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend held $inst
}
puts "eco_tag_scan: $removed fillers removed near the [llength $moving] new cells, [llength $held] cells held in place"
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
set fill_cells {}
foreach name [lsort [dict keys $filler_masters]] {
  if {[string match FILLER* $name]} { lappend fill_cells $name }
}
if {[llength $fill_cells]} { filler_placement $fill_cells }
if {[catch {check_placement -verbose} message]} { fail "placement is not legal: $message" }

# report the clock sources after legalization
puts ""
puts [format "%-20s %-42s %14s %12s %18s" clone source "source (um)" "root (um)" "leaves, sinks"]
foreach item $clone_roots {
  lassign $item gate_name root root_clock source clone
  set leaf_sinks {}
  foreach leaf $gated_leaves {
    lassign $leaf name buffer net
    if {$name eq $gate_name} { lappend leaf_sinks [expr {[llength [$net getITerms]] - 1}] }
  }
  set clock [[$clone findITerm CLK] getNet]
  set label [expr {$source eq "" ? [$clock getName] : "[$source getName] ($source_added($source))"}]
  puts [format "%-20s %-42s %14.1f %12.1f %18s" [$clone getName] $label \
    [expr {[distance [center $clone] [center [[$clock getFirstOutput] getInst]]] / 1000.0}] \
    [expr {[distance [center $clone] [center $root]] / 1000.0}] "[llength $leaf_sinks], [join $leaf_sinks { + }]"]
}
puts "(source is the group 2 net or branch that clocks the clone, with the net's clone count)"
puts ""
puts [format "%-5s %-42s %6s %12s %10s %7s %22s" lane tap level "length (um)" repeaters clones "largest step (um)"]
foreach branch $branches {
  lassign $branch lane tap tap_level length repeater_count clone_count
  set previous [center [[$tap getFirstOutput] getInst]]
  set largest 0
  for {set n 1} {$n <= $repeater_count} {incr n} {
    set place [center [$block findInst eco_tag_branch_${lane}_$n]]
    set largest [expr {max($largest, [distance $previous $place])}]
    set previous $place
  }
  puts [format "%-5d %-42s %6d %12.1f %10d %7d %22.1f" $lane [$tap getName] $tap_level [expr {$length / 1000.0}] \
    $repeater_count $clone_count [expr {$largest / 1000.0}]]
}
puts "(steps are Manhattan distances after legalization, the first from the tap driver)"
puts ""
puts [format "%-34s %5s %18s %14s" "gated leaf" sinks "sink to leaf (um)" "root (um)"]
foreach leaf $gated_leaves {
  lassign $leaf gate_name buffer net parent
  set place [center $buffer]
  set gaps {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend gaps [distance $place [center [$iterm getInst]]] }
  }
  puts [format "%-34s %5d %9.1f, %6.1f %14.1f" [$buffer getName] [llength $gaps] \
    [expr {[tcl::mathop::+ {*}$gaps] / 1000.0 / [llength $gaps]}] [expr {[tcl::mathfunc::max {*}$gaps] / 1000.0}] \
    [expr {[distance $place [center [[$parent getFirstOutput] getInst]]] / 1000.0}]]
}
puts "(average, largest)"
puts ""
for {set g 0} {$g < 4} {incr g} {
  set leaf_sizes($g) {}
  set sink_gaps($g) {}
  set parent_gaps($g) {}
}
foreach leaf $new_leaves {
  lassign $leaf g buffer net parent
  set place [center $buffer]
  set gaps {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend gaps [distance $place [center [$iterm getInst]]] }
  }
  set parent_gap [distance $place [center [[$parent getFirstOutput] getInst]]]
  lappend leaf_sizes($g) [llength $gaps]
  lappend sink_gaps($g) {*}$gaps
  lappend parent_gaps($g) $parent_gap
  puts [format "eco_tag_scan: %s drives %d sinks, %.1f um on average and %.1f um at most, from %s (fanout %d to %d) %.1f um away" \
    [$buffer getName] [llength $gaps] [expr {[tcl::mathop::+ {*}$gaps] / 1000.0 / [llength $gaps]}] \
    [expr {[tcl::mathfunc::max {*}$gaps] / 1000.0}] [$parent getName] $parent_before($parent) \
    [expr {[llength [$parent getITerms]] - 1}] [expr {$parent_gap / 1000.0}]]
}
puts ""
puts [format "%-6s %10s %12s %18s %18s" group "new leaves" "sinks a leaf" "sink to leaf (um)" "leaf to parent (um)"]
for {set g 0} {$g < 4} {incr g} {
  if {![llength $leaf_sizes($g)]} {
    puts [format "%-6d %10d" $g 0]
    continue
  }
  puts [format "%-6d %10d %5d to %3d %9.1f, %6.1f %9.1f, %6.1f" $g [llength $leaf_sizes($g)] \
    [tcl::mathfunc::min {*}$leaf_sizes($g)] [tcl::mathfunc::max {*}$leaf_sizes($g)] \
    [expr {[tcl::mathop::+ {*}$sink_gaps($g)] / 1000.0 / [llength $sink_gaps($g)]}] \
    [expr {[tcl::mathfunc::max {*}$sink_gaps($g)] / 1000.0}] \
    [expr {[tcl::mathop::+ {*}$parent_gaps($g)] / 1000.0 / [llength $parent_gaps($g)]}] \
    [expr {[tcl::mathfunc::max {*}$parent_gaps($g)] / 1000.0}]]
}
puts "(average, largest; Manhattan distances between cell centres)"
set parent_largest 0
foreach net [array names leaf_parent] {
  set parent_largest [expr {max($parent_largest, [llength [$leaf_parent($net) getITerms]] - 1)}]
}
puts "largest parent fanout of the ungated leaves: $parent_largest (release $parent_limit), $moved_leaves new leaves moved"

# check that no new flop is left on clk
foreach iterm [$clk_net getITerms] {
  if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} { fail "[[$iterm getInst] getName] is still on clk" }
}

# report
puts ""
puts [format "%-6s %8s %6s %7s %8s %13s %12s" group release new total share "leaf fanout" "added a chain"]
foreach group $groups {
  set g [dict get $group group]
  set largest_after [tcl::mathfunc::max {*}[lmap net $leaves($g) {expr {[llength [$net getITerms]] - 1}}]]
  set spans [lmap c $chain_of_group($g) {set chain_added($c)}]
  puts [format "%-6d %8d %6d %7d %7.2f%% %6d to %3d %7d to %2d" $g [dict get $group flops] $added($g) $count($g) \
    [expr {100.0 * $count($g) / $total}] $largest_before($g) $largest_after \
    [tcl::mathfunc::min {*}$spans] [tcl::mathfunc::max {*}$spans]]
}
set lengths [lmap c [lsort -integer [array names chain_cells]] {llength $chain_cells($c)}]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set spread [expr {100.0 * ($longest - $shortest) / $shortest}]
puts "all flops: $total ($release_total in release 1.0)"
puts "chain lengths $shortest to $longest, spread [format %.2f $spread]%"
puts "clock gate clones: [llength $clones], with [llength $gated_leaves] leaves"
puts [format "scan wire added: %.0f um (Manhattan, between chain neighbours)" [expr {$added_wire / 1000.0}]]
if {$spread > 2.0} { fail "chain lengths $shortest to $longest are [format %.2f $spread]% apart, limit 2%" }

# write the database and the map
write_db $::env(ECO_TAG_ODB_OUT)
proc json_names {names} {
  return [json::write array {*}[lmap name $names {json::write string $name}]]
}
set group_objects {}
foreach group $groups {
  set g [dict get $group group]
  set flops [dict get $group members flops]
  foreach entry $new_flops {
    set name [[lindex $entry 0] getName]
    if {[dict get $flop_group $name] == $g} { lappend flops $name }
  }
  set gates [dict get $group members clock_gates]
  if {$g == 2} { lappend gates {*}[lmap clone $clones {[lindex $clone 1] getName}] }
  lappend group_objects [json::write object group $g \
    shift_clock [json::write string [dict get $group shift_clock]] \
    clock_mux [json::write string [dict get $group clock_mux]] \
    clock_net [json::write string [dict get $group clock_net]] \
    flops [llength $flops] \
    members [json::write object flops [json_names [lsort $flops]] clock_gates [json_names [lsort $gates]] \
      macros [json_names [dict get $group members macros]] other [json_names [dict get $group members other]]]]
}
set chain_objects {}
foreach chain $chains {
  set c [dict get $chain chain]
  lappend chain_objects [json::write object chain $c group [dict get $chain group] \
    scan_in [json::write string [dict get $chain scan_in]] scan_out [json::write string [dict get $chain scan_out]] \
    cells [json_names $chain_cells($c)]]
}
set anchors {}
dict for {macro anchor} [dict get $scan_map macro_clock_anchors] { lappend anchors $macro [json::write string $anchor] }
json::write indented false
set out [open $::env(ECO_TAG_MAP_OUT) w]
puts $out [json::write object design [json::write string [dict get $scan_map design]] \
  generator [json::write string flow/eco_tag_scan.tcl] \
  groups [json::write array {*}$group_objects] \
  macro_clock_anchors [json::write object {*}$anchors] \
  chains [json::write array {*}$chain_objects]]
close $out
puts "eco_tag_scan: wrote $::env(ECO_TAG_ODB_OUT) and $::env(ECO_TAG_MAP_OUT)"
puts "eco_tag_scan: PASS new=[llength $new_flops] clones=[llength $clones] branches=[llength $branches] repeaters=[llength $repeaters] gated_leaves=[llength $gated_leaves] leaves=[llength $new_leaves] chain_lengths=$shortest..$longest"
