# Tag ECO: routing of the whole block, with a retry on pins without access points

set ::eco_tag_flow_dir [file dirname [info script]]

# Detailed routing that stops on a pin without an access point (DRT-1231) runs again
# with that pin's net unrouted too. The caller sets ::block. The post-route repair
# (flow/eco.tcl) has its own copy of this loop, which stays as release 1.0 built it.
proc tag_detailed_route {route_args} {
  for {set attempt 0} {$attempt < 6} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set text [utl::teeStringEnd]
    if {!$failed} { return }
    if {$message ne "DRT-1231" || ![regexp {Pin (\S+) does not have access point} $text -> pin_name]} {
      error $message
    }
    set slash [string last / $pin_name]
    set inst [$::block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} { error "eco_tag: no instance for pin $pin_name after: $message" }
    set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} { error "eco_tag: $pin_name has no access point: $message" }
    odb::dbWire_destroy [$net getWire]
    puts "eco_tag: $pin_name had no access point; the wire of [$net getName] is removed and routing runs again"
  }
  error "eco_tag: detailed routing stopped on pins without access points six times"
}

# Detailed routing with its report under REPORTS_DIR/STEM_drc.rpt, up to three
# rounds of antenna repair, then fill and supplies; writes RESULTS_DIR/5_route.odb
# and stops if any violation is left.
proc tag_route_and_fill {stem label} {
  set route_args [list -output_drc $::env(REPORTS_DIR)/${stem}_drc.rpt -output_maze $::env(RESULTS_DIR)/${stem}_maze.log -verbose 1]
  if {[env_var_exists_and_non_empty dbProcessNode]} { lappend route_args -db_process_node $::env(dbProcessNode) }
  if {[env_var_exists_and_non_empty VIA_IN_PIN_MIN_LAYER]} { lappend route_args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER) }
  if {[env_var_exists_and_non_empty VIA_IN_PIN_MAX_LAYER]} { lappend route_args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER) }
  tag_detailed_route $route_args
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    tag_detailed_route $route_args
  }
  check_antennas -report_file $::env(REPORTS_DIR)/${stem}_antennas.log
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  if {![design_is_routed]} { error "$label: the design has unrouted nets" }
  write_db $::env(RESULTS_DIR)/5_route.odb
  set file [open $::env(REPORTS_DIR)/${stem}_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $file]]
  close $file
  if {$violations > 0} { error "$label: detailed routing left $violations violations" }
  puts "$label: routed, no violations"
}

# Every signal wire removed and the block routed again as the route stage does,
# with the ECO's capacities, then tag_route_and_fill. The patch touches about a
# fifth of the nets, spread over the whole block. Routed over the kept wires of the
# others, detailed routing left 73,000 violations after its first pass and about
# 59,000 in the second (run A of eco-tag-02), because the kept nets have no guides
# to reroute in.
proc tag_route_all {stem label} {
  set destroyed 0
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire]; incr destroyed }
  }
  puts "$label: wires of $destroyed signal nets removed"
  global_connect

  # routing layers and capacities of the route stage
  source [file join $::eco_tag_flow_dir pre_global_route.tcl]

  # The ECO adds a fifth to the block's wiring, most of it where the release's nets
  # already ran, so global routing is given back part of the capacity that the route
  # stage holds back. On run E's placement (eco-tag-03), the first pass of global
  # routing left 9,522 overflows with the route stage's values, against 1,068 on the
  # release's placement, and 1,261 with these values (the release's placement: 741).
  set_global_routing_layer_adjustment M2 0.50
  set_global_routing_layer_adjustment M3 0.30
  set_global_routing_layer_adjustment M4 0.10
  set_global_routing_layer_adjustment M5-M7 0.05
  set access_args {}
  if {[env_var_exists_and_non_empty dbProcessNode]} { lappend access_args -db_process_node $::env(dbProcessNode) }
  if {[env_var_exists_and_non_empty VIA_IN_PIN_MIN_LAYER]} { lappend access_args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER) }
  if {[env_var_exists_and_non_empty VIA_IN_PIN_MAX_LAYER]} { lappend access_args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER) }
  pin_access {*}$access_args
  global_route -congestion_report_file $::env(REPORTS_DIR)/${stem}_congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

  # detailed routing, antennas, fill and supplies
  tag_route_and_fill $stem $label
}
