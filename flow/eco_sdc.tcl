# Port constraints of the post-route repair sessions (flow/eco_extract.tcl, flow/eco.tcl)
#
# constraints/core_ports.sdc sets each port's delay against the register whose clock
# arrives nearest the mean (at_mean_arrival), chosen when the constraints are read.
# The flow writes its SDC with that register frozen as the -reference_pin, chosen
# after the tree on estimated wires (u_config/dropped[0] in run 10), while sign-off
# chooses it on the extracted layout (u_core_state/depth[147] in run 10b at SS).
# With the flow's choice the repair saw the scan_in hold paths pass, and sign-off
# failed them by up to 6.8 ps (run 10b). So the sessions load the design without
# those port delays and set them again once the extracted parasitics are read.
#
# OpenSTA can't replace or remove an input delay that has a reference pin, so the
# delays are left out of the copy of the SDC that the session loads. scan_en and
# test_mode keep theirs: the flow SDC sets them (constraints/flow.sdc), and the
# sign-off modes hold them constant.

# Writes RESULTS_DIR/5_4_eco_load.sdc, a copy of 5_route.sdc without the port delays
# that name a reference pin, other than those of scan_en and test_mode, and returns
# its name for load_design. Stops if it finds none to leave out, or leaves any in.
proc eco_write_load_sdc {} {
  set source [open $::env(RESULTS_DIR)/5_route.sdc]
  set target [open $::env(RESULTS_DIR)/5_4_eco_load.sdc w]
  set left_out 0
  set kept 0
  while {[gets $source line] >= 0} {
    if {[regexp {^set_(input|output)_delay .*-reference_pin } $line]} {
      if {![regexp {get_ports \{(scan_en|test_mode)\}\]$} $line]} {
        incr left_out
        continue
      }
      incr kept
    }
    puts $target $line
  }
  close $source
  close $target
  if {$left_out == 0} { error "eco: 5_route.sdc has no port delay with a reference pin; the filter is stale" }
  if {$kept != 4} { error "eco: kept $kept port delays with a reference pin, not the 4 of scan_en and test_mode" }
  puts "eco: $left_out port delays with a reference pin left out of the loaded constraints"
  return 5_4_eco_load.sdc
}

# Sets the port delays again from constraints/core_ports.sdc, which chooses the
# reference register on the parasitics that the session has read.
proc eco_port_constraints {} {
  set ::clock_tree_built 1
  uplevel #0 [list source $::env(DROMORE_CONSTRAINTS)/core_ports.sdc]
  set chosen [lsort -unique [lmap name [array names ::clock_arrival::chosen] { lindex [split $name ,] 1 }]]
  if {![llength $chosen]} { error "eco: the port constraints chose no reference register" }
  puts "eco: port delays set again against [join $chosen {, }]"
}
