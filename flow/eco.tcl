# Post-route repair on the routed database
#
# Runs after detailed routing and fill, on a copy of the router's database, and
# writes 5_route.odb again for the final stage. Timing is read with parasitics that
# OpenRCX extracted from the routed wires in flow/eco_extract.tcl, at the slow and
# the fast corner. The steps:
#   1. constant nets that an inverter or buffer drives from a tie cell get tie cells
#      of their own at each load, since such a net can't be buffered
#   2. clock pins whose slew is over the limit get a buffer near them
#   3. repair_design for slew, capacitance and fanout
#   4. repair_timing for setup, then hold, with margins (ECO_SETUP_MARGIN and
#      ECO_HOLD_MARGIN, in ps) for the parasitics of new wires, which are estimated
#   5. only new and resized cells are legalized; then the nets whose pins changed
#      or moved lose their wires and are routed again over the kept wires
#      (ECO_REROUTE=changed, the default), or every signal net is routed again as
#      in the route stage (ECO_REROUTE=all)
#   6. fill and supply connections as before
# Before step 1, the repairs' clone names are made legal (flow/final_names.tcl),
# clock nets lose their non-default rule for this session's routing, and the port
# delays are set against the register that sign-off would choose (flow/eco_sdc.tcl).
# Output ports that logic drives without a buffer, and input ports that reach logic
# without one, are found in step 1b and buffered after the repair (step 4b).
# Steps 2 to 5 run only where sign-off would fail the routed block; otherwise the
# routed wires stand. The stage stops if routing leaves violations or unrouted nets.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_sdc.tcl]
load_design 5_route.odb [eco_write_load_sdc]
set ::block [ord::get_db_block]
set ::db [ord::get_db]
set dbu [$::block getDbUnitsPerMicron]
source [file join [file dirname [info script]] eco_common.tcl]
source [file join [file dirname [info script]] port_buffers.tcl]
source [file join [file dirname [info script]] final_names.tcl]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} { set_dont_use $::env(DONT_USE_CELLS) }

# The clone cells and nets of the placement repair get the same legal flat names as
# in flow/eco_extract.tcl, so that the SPEF that it wrote reads back whole.
fix_final_names $::block

# Clock nets lose their non-default rule in this session; their routed wires keep
# the width and spacing that the rule gave them, and only wires routed here follow
# the default rule. The rule that CTS gives the upper tree levels doubles spacing,
# and the route stage narrows those wires to the default rule at each pin. In run
# 10's repair the router held those nets to the doubled spacing at their pins as
# well and could not clear it against the M1 and M2 supply rails: it stopped at 292
# violations, nearly all between the rails and clock nets that the repair had not
# changed.
set ndr_nets 0
foreach net [$::block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL; incr ndr_nets }
}
puts "eco: $ndr_nets nets routed with the default rule from here on"

set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 10}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 10}]
# ECO_REROUTE: "changed" routes only the nets whose pins changed or moved, over the
# kept wires; "all" removes every signal wire and routes the block again.
set reroute [expr {[info exists ::env(ECO_REROUTE)] ? $::env(ECO_REROUTE) : "changed"}]
if {$reroute ni {changed all}} { error "eco: ECO_REROUTE is $reroute, not changed or all" }

# parasitics from the routed wires, extracted by flow/eco_extract.tcl in a session of
# its own, since extract_parasitics drops the router's patch shapes from the wires.
# The placement estimate comes first so that the resizer estimates the nets that it
# changes from placement; left to choose, it took the global router's routes, which
# this session has not built, and crashed on a test block.
# Filler cells come out before the parasitics are read: removed after it, on the
# first round's own result, they left the resizer's parasitics inconsistent
# (EST-0104 at repair_design in run 11's second round; a session that removed
# them first passed).
remove_fillers
estimate_parasitics -placement
# ECO_SPEF names the extraction to read: before (the first round) or after (the
# second round, on the first round's result)
set spef_in [expr {[info exists ::env(ECO_SPEF)] ? $::env(ECO_SPEF) : "before"}]
foreach corner $::env(CORNERS) { read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_$spef_in.spef }
# port delays against the register that sign-off would choose (flow/eco_sdc.tcl)
eco_port_constraints
eco_report "before repair, extracted parasitics"

# remember every cell's master and place, so that changes can be found later
array set before_master {}
array set before_place {}
foreach inst [$::block getInsts] {
  set before_master([$inst getName]) [[$inst getMaster] getName]
  set before_place([$inst getName]) [concat [$inst getLocation] [$inst getOrient]]
}
set rerouted_nets {}

# The global router loads its routes from the database and from here on keeps track
# of the nets that the edits touch. The resizer removes the wires of each net that
# it changes; the other wires stay.
if {$reroute eq "changed"} { global_route -start_incremental }

# 1. constant nets driven through an inverter or buffer from a tie cell
# Liberty gives these drivers a slew, and two of them drive 256 loads each.
set tie_high [lindex $::env(TIEHI_CELL_AND_PORT) 0]
set tie_low [lindex $::env(TIELO_CELL_AND_PORT) 0]
set ties_made {}
set old_ties {}
foreach inst [$::block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(INV|BUF)} $master]} continue
  set input [$inst findITerm A]
  set output [$inst findITerm Y]
  if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} continue
  set source_net [$input getNet]
  set tie ""
  foreach iterm [$source_net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} { set tie [$iterm getInst] }
  }
  if {$tie eq ""} continue
  set high [string match TIEHI* [[$tie getMaster] getName]]
  if {[string match INV* $master]} { set high [expr {!$high}] }
  set constant_net [$output getNet]
  set new_master [$::db findMaster [expr {$high ? $tie_high : $tie_low}]]
  set new_tie [odb::dbInst_create $::block $new_master [$inst getName]_tie]
  $new_tie setLocation {*}[$inst getLocation]
  $new_tie setOrient [$inst getOrient]
  $new_tie setPlacementStatus PLACED
  set loads [expr {[llength [$constant_net getITerms]] - 1}]
  $output disconnect
  $input disconnect
  [$new_tie findITerm [expr {$high ? [lindex $::env(TIEHI_CELL_AND_PORT) 1] : [lindex $::env(TIELO_CELL_AND_PORT) 1]}]] connect $constant_net
  puts "eco: [$inst getName] ($master of [$tie getName]) replaced by tie [expr {$high ? "high" : "low"}] on [$constant_net getName], $loads loads"
  lappend rerouted_nets $constant_net $source_net
  odb::dbInst_destroy $inst
  lappend ties_made [expr {$high ? "high" : "low"}]
  lappend old_ties [$tie getName]
}
foreach kind [lsort -unique $ties_made] {
  set cell [expr {$kind eq "high" ? $tie_high : $tie_low}]
  set port [expr {$kind eq "high" ? [lindex $::env(TIEHI_CELL_AND_PORT) 1] : [lindex $::env(TIELO_CELL_AND_PORT) 1]}]
  set library [get_name [get_property [lindex [get_lib_cell $cell] 0] library]]
  repair_tie_fanout -separation $::env(TIE_SEPARATION) $library/$cell/$port
}
# the old tie cells, once they drive nothing
foreach name [lsort -unique $old_ties] {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} continue
  set used 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} { set used 1 }
  }
  if {!$used} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        $iterm disconnect
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
      }
    }
    puts "eco: removed unused tie [$inst getName]"
    odb::dbInst_destroy $inst
  }
}

# 1b. output ports driven straight from logic
# Sign-off wants a buffer between every port and the logic. Scan stitching runs
# after the placer's port buffering, so the AND gates that drive scan_out reach
# their ports directly. Such ports are found here and get their buffers after the
# timing repair (step 4b), because a net made directly in the database leaves the
# extracted parasitics inconsistent for the resizer (EST-0104 in run 9).
# Input ports that reach logic directly (scan_in after stitching) are found here
# too, and again after the repair, whose hold buffers may have buffered some.
set unbuffered_ports [find_unbuffered_output_ports $::block]
set unbuffered_inputs [find_unbuffered_input_ports $::block {scan_in\[*\]}]
set port_buffers [expr {[llength $unbuffered_ports] + [llength $unbuffered_inputs]}]
puts "eco: [llength $unbuffered_ports] output ports driven by logic without a buffer"
puts "eco: [llength $unbuffered_inputs] input ports that reach logic without a buffer"

# 2. clock pins far from their leaf buffer
# Clock pin slew is mostly wire, so it hardly changes with the corner. Each group of
# sinks of one clock net that switch slower than ECO_CLOCK_SLEW (ps, at the slow
# corner) within ECO_CLOCK_RADIUS um of each other gets a buffer of its own at their
# centre, driven from the same net.
source [file join [file dirname [info script]] clock_sinks.tcl]

# The stage repairs only a block that sign-off would fail: a setup or hold miss, a
# slew, capacitance or fanout violation, a constant left on an inverter, or a
# clock pin over 60 ps (ECO_CLOCK_FAIL) at the slow corner; the clock pin limit
# at the typical corner is 60 ps, and clock-pin slew is nearly all wire. Any
# repair means routing the block again.
set clock_fail_limit [expr {[info exists ::env(ECO_CLOCK_FAIL)] ? $::env(ECO_CLOCK_FAIL) : 60}]
set clock_fails 0
foreach pin [clock_sink_pins] {
  set slew [get_property $pin slew_max]
  if {$slew ne "" && $slew > $clock_fail_limit} { incr clock_fails }
}
set repair [expr {[sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0 ||
  [sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0 ||
  [sta::max_fanout_violation_count] > 0 || [llength $ties_made] > 0 || $clock_fails > 0 ||
  $port_buffers > 0}]
puts "eco: [expr {$repair ? "repair" : "no repair"}]; $clock_fails clock pins over $clock_fail_limit ps"
# ECO_CLOCK_SINKS=0 leaves this step out: the stage's second round does, since the
# first has buffered the slow pins, and the SRAM clock pins stay over 50 ps even one
# buffer away, so that a second round would stack a second buffer at each.
set clock_sinks [expr {[info exists ::env(ECO_CLOCK_SINKS)] ? $::env(ECO_CLOCK_SINKS) : 1}]
if {$repair && $clock_sinks} {
  buffer_slow_clock_sinks [expr {[info exists ::env(ECO_CLOCK_SLEW)] ? $::env(ECO_CLOCK_SLEW) : 50}] \
    [expr {[info exists ::env(ECO_CLOCK_RADIUS)] ? $::env(ECO_CLOCK_RADIUS) : 15}] eco split_clock_nets slow_clock_pins
  lappend rerouted_nets {*}$split_clock_nets
}

# 3. slew, capacitance and fanout
if {$repair} {
repair_design -verbose

# 4. setup, then hold
# Pin swaps, cloning and buffer removal are left out, so that every change shows as
# a new or resized cell.
set repair_args [list -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose]
# Setup repair only sizes cells and swaps threshold voltages: its buffering move
# builds trees from the global router's routes, which this session has not built,
# and crashed on a test block (in grt::GlobalRouter::getPinGridPositions).
repair_timing -setup -setup_margin $setup_margin -sequence "sizeup,vt_swap" {*}$repair_args
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin {*}$repair_args
}

# 4b. a BUFx2 at each output port found in step 1b, and at each input port that
# still reaches logic without a buffer, on a net of its own
# The buffer stands at the port, just inside the core, as the placer's port
# buffers do. Placed at the driver in run 9b, it drove the long wire to the port
# at up to 483 ps of slew.
lappend rerouted_nets {*}[buffer_output_ports $::block $unbuffered_ports eco]
lappend rerouted_nets {*}[buffer_input_ports $::block [find_unbuffered_input_ports $::block {scan_in\[*\]}] eco]
if {$port_buffers} { global_connect }

# 5. legalize only what changed
set changed {}
foreach inst [$::block getInsts] {
  set name [$inst getName]
  if {![info exists before_master($name)] || $before_master($name) ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
set locked {}
foreach inst [$::block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set name [$inst getName]
  if {[info exists before_master($name)] && $before_master($name) eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: [llength $changed] new or resized cells; [llength $locked] cells held in place"
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# nets whose pins changed or moved
foreach inst [$::block getInsts] {
  set name [$inst getName]
  if {[info exists before_place($name)] && $before_place($name) eq [concat [$inst getLocation] [$inst getOrient]] &&
      $before_master($name) eq [[$inst getMaster] getName]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { lappend rerouted_nets $net }
  }
}
puts "eco: [llength [lsort -unique $rerouted_nets]] nets changed pins or moved"

# Detailed routing that stops on a pin without an access point (DRT-1231) is run
# again with that pin's net unrouted as well. Run 8's repair stopped so after two
# passes, on a scan input whose net the repair had not touched.
proc eco_detailed_route {route_args} {
  for {set attempt 0} {$attempt < 4} {incr attempt} {
    # The error carries only its code; the pin's name is in the router's messages.
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set text [utl::teeStringEnd]
    if {!$failed} { return }
    if {$message ne "DRT-1231" || ![regexp {Pin (\S+) does not have access point} $text -> pin_name]} {
      error $message
    }
    set slash [string last / $pin_name]
    set inst [$::block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} { error "eco: no instance for pin $pin_name after: $message" }
    set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: no net on pin $pin_name after: $message" }
    set net [$iterm getNet]
    if {[$net getWire] eq "NULL"} { error "eco: $pin_name has no access point and its net [$net getName] no wire: $message" }
    odb::dbWire_destroy [$net getWire]
    puts "eco: $pin_name had no access point; the wire of [$net getName] is removed and routing runs again"
  }
  error "eco: detailed routing stopped on pins without access points four times"
}

# Nothing to route again when no cell changed.
set unchanged [expr {![llength $changed] && ![llength $rerouted_nets]}]
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log -verbose 1]
if {[env_var_exists_and_non_empty dbProcessNode]} { lappend route_args -db_process_node $::env(dbProcessNode) }
if {[env_var_exists_and_non_empty VIA_IN_PIN_MIN_LAYER]} { lappend route_args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER) }
if {[env_var_exists_and_non_empty VIA_IN_PIN_MAX_LAYER]} { lappend route_args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER) }
if {$unchanged} {
  puts "eco: no cell changed; the routed wires stand"
  if {$reroute eq "changed"} { global_route -end_incremental }
} elseif {$reroute eq "changed"} {
  # route the changed nets over the kept wires
  set destroyed 0
  foreach net [lsort -unique $rerouted_nets] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire]; incr destroyed }
  }
  puts "eco: wires of $destroyed changed nets removed"
  global_connect
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion.rpt
  eco_detailed_route $route_args
} else {
  # route every signal net again, as the route stage does
  set destroyed 0
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr destroyed }
  }
  puts "eco: wires of $destroyed signal nets removed"
  global_connect
  source [file join [file dirname [info script]] pre_global_route.tcl]
  set access_args {}
  if {[env_var_exists_and_non_empty dbProcessNode]} { lappend access_args -db_process_node $::env(dbProcessNode) }
  if {[env_var_exists_and_non_empty VIA_IN_PIN_MIN_LAYER]} { lappend access_args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER) }
  if {[env_var_exists_and_non_empty VIA_IN_PIN_MAX_LAYER]} { lappend access_args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER) }
  pin_access {*}$access_args
  global_route -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
  detailed_route {*}$route_args
}
if {!$unchanged} {
  for {set round 0} {$round < 2 && [check_antennas]} {incr round} {
    repair_antennas
    eco_detailed_route $route_args
  }
  check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
}

# 6. fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if {![design_is_routed]} { error "eco: the design has unrouted nets" }

write_db $::env(RESULTS_DIR)/5_route.odb

# The router writes its remaining violations to the report; any one fails the stage.
if {!$unchanged} {
  set file [open $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $file]]
  close $file
  if {$violations > 0} { error "eco: detailed routing left $violations violations" }
}
set done [open $::env(RESULTS_DIR)/5_4_eco.done w]
puts $done [expr {$unchanged ? "unchanged" : "repaired"}]
close $done
