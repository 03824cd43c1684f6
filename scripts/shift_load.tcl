# Shift load against the peak functional load

proc fail {reason} {
  puts "shift_load: FAIL $reason"
  exit 1
}

# Return an environment setting, or the default when it is unset or empty.
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

package require json
set root [file dirname [file dirname [file normalize [info script]]]]
set work [setting DROMORE_WORK $root/build/checks/shift_load]
file mkdir $work
if {[setting FLOW_HOME] eq ""} { fail "FLOW_HOME is not set" }
set platform $::env(FLOW_HOME)/platforms/asap7

# peak functional power
# The sign-off power check runs the workload's peak window and reports it as power_mw.
set peak_mw [setting DROMORE_PEAK_MW]
if {$peak_mw ne ""} {
  if {![string is double -strict $peak_mw] || $peak_mw <= 0} { fail "DROMORE_PEAK_MW ($peak_mw) is not a positive number" }
  set peak_source "given"
} else {
  set report [setting DROMORE_SIGNOFF_REPORT $root/build/signoff/dromore/report.json]
  if {![file readable $report]} { fail "cannot read $report" }
  set file [open $report]
  set text [read $file]
  close $file
  if {[catch {json::json2dict $text} document]} { fail "cannot parse $report: $document" }
  if {![dict exists $document checks power figures power_mw]} { fail "$report has no power_mw figure from the power check" }
  set peak_mw [dict get $document checks power figures power_mw]
  # A figure is either a number or an object that holds it under 'value'.
  if {[llength $peak_mw] > 1 && [dict exists $peak_mw value]} { set peak_mw [dict get $peak_mw value] }
  if {![string is double -strict $peak_mw] || $peak_mw <= 0} { fail "power_mw in $report is not a positive number ($peak_mw)" }
  set peak_source $report
  set status [expr {[dict exists $document checks power status] ? [dict get $document checks power status] : "unknown"}]
  puts "shift_load: power check in $report: status $status, power_mw $peak_mw"
}
puts [format "shift_load: peak functional power %.3f mW (%s)" $peak_mw $peak_source]

# inputs
set database [setting DROMORE_ODB]
set vcd [setting DROMORE_VCD]
set scope [setting DROMORE_VCD_SCOPE]
set sdc [setting DROMORE_SDC $root/constraints/shift.sdc]
set spef [setting DROMORE_SPEF]
if {$database eq ""} { fail "DROMORE_ODB is not set" }
if {$vcd eq ""} { fail "DROMORE_VCD is not set" }
if {$scope eq ""} { fail "DROMORE_VCD_SCOPE is not set (the testbench path of the block, such as shift_tb/dut)" }
foreach path [list $database $vcd $sdc] {
  if {![file readable $path]} { fail "cannot read $path" }
}
if {$spef ne "" && ![file readable $spef]} { fail "cannot read $spef" }

# typical libraries
set libraries [lsort [glob -nocomplain $platform/lib/NLDM/*TT*.lib*]]
if {![llength $libraries]} { fail "no typical libraries under $platform/lib/NLDM" }
lappend libraries $platform/lib/NLDM/fakeram7_2048x39.lib $platform/lib/NLDM/fakeregfile_128x64.lib
foreach library $libraries {
  if {[catch {read_liberty $library} message]} { fail "read_liberty $library: $message" }
}
puts "shift_load: read [llength $libraries] typical libraries"

# database and shift constraints
puts "shift_load: reading $database"
if {[catch {read_db $database} message]} { fail "read_db $database: $message" }
set block [ord::get_db_block]
set routed_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} { incr routed_nets }
}

# A routed database has its clock trees, so the clocks are propagated as in the flow.
if {$routed_nets} { set ::clock_tree_built 1 }
if {[catch {read_sdc $sdc} message]} { fail "read_sdc $sdc: $message" }
if {$routed_nets} {
  set_propagated_clock [all_clocks]
  puts "shift_load: routed database, propagated clocks"
} else {
  puts "shift_load: database not routed, ideal clocks"
}

# parasitics
if {$spef ne ""} {
  if {[catch {read_spef $spef} message]} { fail "read_spef $spef: $message" }
  puts "shift_load: parasitics from $spef"
} else {
  set ::env(PLATFORM_DIR) $platform
  source $root/flow/set_rc.tcl
  estimate_parasitics -placement
  puts "shift_load: parasitics estimated from placement"
}

# activity over the window
# The VCD is always cut to its window, or to its dumped span, because a simulator's
# $dumpoff marks every signal unknown and read_vcd would count that as activity.
set from_ns [setting DROMORE_VCD_FROM_NS]
set to_ns [setting DROMORE_VCD_TO_NS]
if {($from_ns eq "") != ($to_ns eq "")} { fail "give both DROMORE_VCD_FROM_NS and DROMORE_VCD_TO_NS, or neither" }
set window [expr {$from_ns eq "" ? {} : [list $from_ns $to_ns]}]
if {[catch {exec python3 $root/scripts/vcd_window.py $vcd $work/window.vcd {*}$window} message]} {
  fail "cannot cut $vcd to its window: $message"
}
puts "shift_load: $message"
if {![regexp {window: (\S+ to \S+ ns)} $message -> span]} { fail "unparsed line from vcd_window.py: $message" }
set vcd $work/window.vcd
if {[catch {read_vcd -scope $scope $vcd} message]} { fail "read_vcd $vcd: $message" }

# check the annotation
# Each unannotated pin would take a guessed activity, so the VCD must cover 95% of the
# pins, as the sign-off power check asks of the workload.
report_activity_annotation > $work/annotation.txt
set file [open $work/annotation.txt]
set total_pins 0
set vcd_pins 0
while {[gets $file line] >= 0} {
  if {[string trim $line] eq ""} continue
  if {![regexp {^\s*(\S+)\s+([0-9]+)\s*$} $line -> origin pins]} {
    close $file
    fail "unparsed line in $work/annotation.txt: $line"
  }
  incr total_pins $pins
  if {$origin eq "vcd"} { set vcd_pins $pins }
}
close $file
if {$total_pins == 0} { fail "report_activity_annotation counted no pins" }
set coverage [expr {100.0 * $vcd_pins / $total_pins}]
puts [format "shift_load: the VCD annotates %d of %d pins (%.1f%%)" $vcd_pins $total_pins $coverage]
if {$coverage < 95.0} { fail [format "the VCD annotates only %.1f%% of the pins under scope %s, at least 95%% needed" $coverage $scope] }

# shift power
report_power > $work/power.txt
report_power -format json > $work/power.json
set file [open $work/power.json]
set text [read $file]
close $file
if {[catch {json::json2dict $text} power]} { fail "cannot parse $work/power.json: $power" }
foreach group {Sequential Combinational Clock Macro Total} {
  if {![dict exists $power $group total]} { fail "no $group total in $work/power.json" }
  set group_mw($group) [expr {1e3 * [dict get $power $group total]}]
  puts [format "  %-14s %9.3f mW" $group $group_mw($group)]
}
set shift_mw $group_mw(Total)
set summary [format "shift %.3f mW over %s, peak functional %.3f mW" $shift_mw $span $peak_mw]
if {$shift_mw <= $peak_mw} {
  puts "shift_load: PASS $summary, so the functional load is the larger and sets the IR limit"
  exit 0
}
puts "shift_load: the shift load is the larger, so its static IR drop is checked"

# supply network
# M8 and M9 get the extraction rules' sheet resistance, which the platform leaves at zero.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
set supply 0.70
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

# bump map
source $root/flow/bumps.tcl
dict for {net count} [write_bump_maps $block $work $supply] {
  if {$count == 0} { fail "no $net bumps fall on the die" }
  puts "shift_load: $count $net bumps"
}

# solve each rail
# Static drop is linear in the load, so 3% at 1.25 times the load is 2.4% at the load.
set limit_pct 2.4
set failed {}
foreach net {VDD VSS} {
  if {[catch {analyze_power_grid -net $net -vsrc $work/bumps_$net.csv -voltage_file $work/drop_$net.csv} message]} {
    fail "analyze_power_grid $net: $message"
  }
  set file [open $work/drop_$net.csv]
  gets $file
  set worst 0.0
  set nodes 0
  while {[gets $file line] >= 0} {
    set volts [lindex [split $line ,] end]
    if {![string is double -strict $volts]} {
      close $file
      fail "unparsed line in $work/drop_$net.csv: $line"
    }
    set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
    set worst [expr {max($worst, $drop)}]
    incr nodes
  }
  close $file
  if {$nodes == 0} { fail "$work/drop_$net.csv holds no voltages" }
  set drop_pct [expr {100.0 * $worst / $supply}]
  puts [format "shift_load: %s worst drop %.2f mV, %.2f%% at the load, %.2f%% at 1.25 times" \
    $net [expr {1e3 * $worst}] $drop_pct [expr {1.25 * $drop_pct}]]
  append summary [format ", %s %.2f%%" $net $drop_pct]
  if {$drop_pct > $limit_pct} { lappend failed $net }
}
append summary " at the load (limit 2.4%, which is 3% at 1.25 times)"
if {[llength $failed]} { fail "$summary, over the limit on $failed" }
puts "shift_load: PASS $summary"
