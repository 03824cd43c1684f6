# Floorplan drop estimate

source $::env(SCRIPTS_DIR)/load.tcl
load_design 2_floorplan.odb 2_floorplan.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set supply $::env(VOLTAGE)
set reports $::env(REPORTS_DIR)

# Give M8 and M9 the extraction rules' sheet resistance, which the platform leaves at zero.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

# Detach every standard cell but the taps from the supplies, in this session only.
# The cells are not on their rows yet (tie cells stand where the floorplan step left
# them), and floating pins would make the network singular. The database is not written.
set detached 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      $iterm disconnect
      incr detached
    }
  }
}
puts "drop estimate: detached $detached supply pins of standard cells"

# bump map
source [file join [file dirname [info script]] bumps.tcl]
dict for {net count} [write_bump_maps $block $::env(OBJECTS_DIR) $supply] {
  puts "drop estimate: $count $net bumps"
}

# load
# The macros take their planned 6 and 2 mW. The 20 mW planned for the standard cells
# is spread evenly over the tap cells, the only cells in the rows at this stage.
set macro_power 0.0
set taps {}
foreach inst [$block getInsts] {
  switch -glob [[$inst getMaster] getName] {
    fakeram7_2048x39 { set power 6e-3 }
    fakeregfile_128x64 { set power 2e-3 }
    TAPCELL* { lappend taps $inst; continue }
    default { continue }
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $power
  set macro_power [expr {$macro_power + $power}]
}
set cell_power 20e-3
foreach inst $taps {
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$cell_power / [llength $taps]}]
}
puts [format "drop estimate: %.1f mW of macros and %.1f mW over %d taps" \
  [expr {$macro_power * 1e3}] [expr {$cell_power * 1e3}] [llength $taps]]

# solve each rail
set summary [open $reports/2_drop_estimate.rpt w]
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner WC -vsrc $::env(OBJECTS_DIR)/bumps_$net.csv \
    -voltage_file $reports/2_drop_$net.csv
  set worst 0.0
  set file [open $reports/2_drop_$net.csv]
  gets $file
  while {[gets $file line] >= 0} {
    set volts [lindex [split $line ,] end]
    set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
    set worst [expr {max($worst, $drop)}]
  }
  close $file
  set line [format "%s worst drop %.2f mV, %.2f%% of %.2f V" $net [expr {$worst * 1e3}] [expr {100 * $worst / $supply}] $supply]
  puts "drop estimate: $line"
  puts $summary $line
}
close $summary
