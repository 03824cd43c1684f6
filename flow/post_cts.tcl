# Clock tree completion

set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# Return the latest and earliest arrival of the rising clk edge at a clock pin, in
# picoseconds. Only the propagated clock paths count, not data paths into the pin.
proc clock_arrival {pin_name} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set found {}
  foreach side {max min} {
    set best ""
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {clk \^ \(clock prop\)} [$path tag]]} continue
      set time [expr {[$path arrival] * 1e12}]
      if {$best eq "" || ($side eq "max" ? $time > $best : $time < $best)} { set best $time }
    }
    $paths finish
    if {$best eq ""} { error "no clock arrival at $pin_name" }
    lappend found $best
  }
  return $found
}

# Return the mean latest clock arrival over a group's registers.
proc group_latency {group} {
  set sum 0.0
  foreach name $::group_flops($group) {
    set sum [expr {$sum + [lindex [clock_arrival $name/CLK] 0]}]
  }
  return [expr {$sum / [llength $::group_flops($group)]}]
}

# hang each macro on a copy of its anchor's leaf buffer
# The copy is driven from the same tree net as the anchor's leaf and placed at the
# macro's clock pin, so that the macro and its drivers see nearly one arrival
# without a long leaf wire to the macro.
set macros {}
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set anchor_name [[odb::dbStringProperty_find $inst dromore_clock_anchor] getValue]
  set anchor [$block findInst $anchor_name]
  if {$anchor eq "NULL"} { error "anchor $anchor_name of [$inst getName] is gone" }
  set leaf [[$anchor findITerm CLK] getNet]
  set leaf_buffer ""
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} { set leaf_buffer [$iterm getInst] }
  }
  if {$leaf_buffer eq "" || ![string match BUF* [[$leaf_buffer getMaster] getName]]} {
    error "the leaf of $anchor_name is not driven by a clock buffer"
  }
  set index [llength $macros]
  set copy [odb::dbInst_create $block [$leaf_buffer getMaster] macro_clock_leaf_$index]
  set macro_clock [odb::dbNet_create $block macro_clock_$index]
  $macro_clock setSigType CLOCK
  [$copy findITerm A] connect [[$leaf_buffer findITerm A] getNet]
  [$copy findITerm Y] connect $macro_clock
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
      $iterm connect $macro_clock
      lappend pins $iterm
    }
  }
  set box [[lindex $pins 0] getBBox]
  set macro_box [$inst getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set x [expr {[$macro_box xMin] - 3 * $dbu}]
  } else {
    set x [expr {[$macro_box xMax] + 3 * $dbu}]
  }
  $copy setLocation $x [expr {([$box yMin] + [$box yMax]) / 2}]
  $copy setPlacementStatus PLACED
  lappend macros [list [$inst getName] $anchor_name]
}
detailed_placement
puts "post-cts: [llength $macros] macros hung on copies of their anchors' leaf buffers"

# clock pins far from their leaf buffer
# The tree builder leaves some leaf nets long, mostly under the flow-table clock
# gates, and their sinks' slew is nearly all wire, so it hardly changes with the
# corner (run 6: 153 ps on 223 pins against the limit of 60 at the typical corner).
# Each group of sinks of one clock net whose slew at the slow corner, with
# estimated wires, is over CLOCK_SINK_SLEW ps within CLOCK_SINK_RADIUS um of each
# other gets a buffer at its centre, driven from the same net. Run 7 did this after
# routing with 50 ps and 15 um, and clock-pin slew then passed sign-off.
source [file join [file dirname [info script]] clock_sinks.tcl]
estimate_parasitics -placement
buffer_slow_clock_sinks [expr {[info exists ::env(CLOCK_SINK_SLEW)] ? $::env(CLOCK_SINK_SLEW) : 50}] \
  [expr {[info exists ::env(CLOCK_SINK_RADIUS)] ? $::env(CLOCK_SINK_RADIUS) : 15}] post_cts split_clock_nets slow_clock_pins
detailed_placement

# collect the registers of each stagger group
for {set group 0} {$group < 4} {incr group} { set ::group_flops($group) {} }
foreach inst [$block getInsts] {
  if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} continue
  set property [odb::dbIntProperty_find $inst dromore_group]
  if {$property eq "NULL"} { error "flop [$inst getName] is in no stagger group" }
  lappend ::group_flops([$property getValue]) [$inst getName]
}

# balance the group trees
# The tree builder balances each group's tree on its own. Delay stages at the roots
# of the early groups bring their mean arrival within half a stage of the latest,
# so that functional paths between groups see no extra skew.
set buffer_cell [lindex [get_lib_cells */BUFx4_ASAP7_75t_L] 0]
estimate_parasitics -placement
report_worst_slack -max
for {set group 0} {$group < 4} {incr group} { set latency($group) [group_latency $group] }
set target [tcl::mathfunc::max $latency(0) $latency(1) $latency(2) $latency(3)]
set step 30.0
for {set round 0} {$round < 12} {incr round} {
  puts [format "post-cts: round %d group latencies %.1f %.1f %.1f %.1f ps, target %.1f ps" $round \
    $latency(0) $latency(1) $latency(2) $latency(3) $target]
  set inserted {}
  for {set group 0} {$group < 4} {incr group} {
    if {$target - $latency($group) < $step / 2} continue
    set mux [$block findInst scan_group${group}_clock_mux]
    set root [[$mux findITerm Y] getNet]
    set location [$mux getLocation]
    insert_buffer -net [get_nets [$root getName]] -buffer_cell $buffer_cell \
      -buffer_name scan_group${group}_clock_delay$round -net_name scan_group${group}_clock_delay$round \
      -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu) + 0.54}]]
    lappend inserted $group
  }
  if {![llength $inserted]} break

  # measure the delay that one stage added
  estimate_parasitics -placement
  report_worst_slack -max
  set added 0.0
  foreach group $inserted {
    set before $latency($group)
    set latency($group) [group_latency $group]
    set added [expr {$added + $latency($group) - $before}]
  }
  for {set group 0} {$group < 4} {incr group} {
    if {$group ni $inserted} { set latency($group) [group_latency $group] }
  }
  set step [expr {max(5.0, $added / [llength $inserted])}]
}
detailed_placement

# report macro and anchor arrivals
estimate_parasitics -placement
report_worst_slack -max
foreach pair $macros {
  lassign $pair macro anchor_name
  set inst [$block findInst $macro]
  set pin [expr {[$inst findITerm clk] ne "NULL" ? "clk" : "wclk"}]
  lassign [clock_arrival $macro/$pin] macro_late macro_early
  lassign [clock_arrival $anchor_name/CLK] anchor_late anchor_early
  puts [format "post-cts: %s clock %.1f ps late, %.1f ps early; anchor %+.1f ps late, %+.1f ps early" \
    $macro $macro_late $macro_early [expr {$anchor_late - $macro_late}] [expr {$anchor_early - $macro_early}]]
}

# reapply the constraints against the built tree
# The port budgets count from the mean register clock arrival, which exists only now.
set ::clock_tree_built 1
source $::env(DROMORE_FLOW_SDC)
set_propagated_clock [all_clocks]

# Leave scan_en and test_mode out of setup repair. They change only between shift
# and capture, with the clocks stopped, and the sign-off modes hold them by case
# analysis. Their hold stays timed. Timed at the core clock, their 10,000-pin trees
# missed the clock gates' enable checks by 350 ps and stalled the repair.
set_false_path -setup -from [get_ports {scan_en test_mode}]
source [file join [file dirname [info script]] macro_hold_margin.tcl]
estimate_parasitics -placement

# repair setup and hold
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
