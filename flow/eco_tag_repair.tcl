# Tag ECO timing repair before routing

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_sdc.tcl]
load_design 5_0_eco_tag_placed.odb [eco_write_load_sdc]
set block [ord::get_db_block]
source [file join [file dirname [info script]] eco_common.tcl]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} { set_dont_use $::env(DONT_USE_CELLS) }

# Every net is estimated from placement here. The release's wires stand, and the
# post-route repair times the block again on extracted parasitics.
estimate_parasitics -placement
eco_port_constraints
eco_report "tag ECO placed, before repair"

# remember masters and places, so that only new and resized cells are legalised
array set before_master {}
foreach inst [$block getInsts] {
  set before_master([$inst getName]) [[$inst getMaster] getName]
}
set file [open $::env(ECO_TAG_NEW_CELLS)]
foreach name [split [string trim [read $file]] "\n"] { set is_new($name) 1 }
close $file

# Clock wires to the new leaves and clones can run 100 um and more from their
# parent driver, which the repair of signal nets leaves alone.
repair_clock_nets

# slew, capacitance and fanout, then setup and hold with margins for the new wires,
# twice: the first legalisation moves new and resized cells by up to a few microns,
# which cost 50 ps of setup in run A of eco-tag-02
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 20}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 10}]
for {set round 1} {$round <= 2} {incr round} {
  repair_design -verbose
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -verbose
  repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin -skip_pin_swap -skip_gate_cloning -verbose
  eco_report "tag ECO placed, after repair round $round"

  # legalise new, added and resized cells, with the rest held in place
  set locked {}
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists is_new($name)]} { incr changed; continue }
    if {![info exists before_master($name)] || $before_master($name) ne [[$inst getMaster] getName]} { incr changed; continue }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "eco_tag_repair: round $round, $changed new, added or resized cells legalised, [llength $locked] held in place"
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose
  estimate_parasitics -placement
  eco_report "tag ECO placed, after repair round $round and legalisation"
}
write_db $::env(RESULTS_DIR)/5_0_eco_tag.odb
