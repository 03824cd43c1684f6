# Dromore scan shift mode

# staggered shift clocks
set shift_period 10000
foreach group {0 1 2 3} {
  set rise [expr {$group * $shift_period / 4}]
  create_clock -name shift_clk$group -period $shift_period -waveform [list $rise [expr {$rise + $shift_period / 2}]] [get_ports shift_clk$group]
}
set_clock_uncertainty -setup 33 [get_clocks shift_clk*]
set_clock_uncertainty -hold 8 [get_clocks shift_clk*]

# Select shift through the stagger clock muxes and the scan muxes.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] electrical.sdc]
source /opt/signoff/sdc.tcl

# tester ports, 40% of the shift period
# Each functional port is driven or strobed against the shift clock of one stagger
# group, chosen from the groups of the registers that it reaches, because a port
# timed against the group before a register's own sees only a quarter period. The
# generated file lists the ports of each group. scan_en and test_mode have no paths
# under the case analysis above and take group 0.
set tester_budget [expr {0.4 * $shift_period}]
source [file join [file dirname [info script]] shift_port_groups.tcl]
set held_ports [get_ports {scan_en test_mode}]
foreach group {0 1 2 3} {
  set outside [at_mean_arrival shift_clk$group]
  set inputs [get_ports [dict get $shift_input_groups $group]]
  if {$group == 0} { set inputs [concat $inputs $held_ports] }
  set_input_delay {*}$outside -max $tester_budget $inputs
  set_input_delay {*}$outside -min 0 $inputs
  set outputs [get_ports [dict get $shift_output_groups $group]]
  set_output_delay {*}$outside -max $tester_budget $outputs
  set_output_delay {*}$outside -min 0 $outputs
}

# In test mode the synchronizer bypass passes rst_n straight on, and the tester
# changes it only while the clocks are stopped, as in capture mode. It gets a
# one-period bound from the pin instead of a hold check.
set_max_delay $shift_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# scan data, chains 8g to 8g+7 in stagger group g
foreach group {0 1 2 3} {
  set outside [at_mean_arrival shift_clk$group]
  set first [expr {8 * $group}]
  set chain_inputs {}
  set chain_outputs {}
  for {set chain $first} {$chain < $first + 8} {incr chain} {
    lappend chain_inputs [get_ports "scan_in\[$chain\]"]
    lappend chain_outputs [get_ports "scan_out\[$chain\]"]
  }
  set_input_delay {*}$outside -max $tester_budget $chain_inputs
  set_input_delay {*}$outside -min 0 $chain_inputs
  set_output_delay {*}$outside -max $tester_budget $chain_outputs
  set_output_delay {*}$outside -min 0 $chain_outputs
}
