# Static IR drop per rail at the scan shift load
#
# openroad -exit -no_init -threads 2 scripts/shift_ir.tcl, with
#   DROMORE_ODB          the final database
#   DROMORE_WORK         folder for the voltage files and the summary
#   DROMORE_SOURCES      feed points (default signoff/power_sources.toml, written by
#                        scripts/power_sources.tcl from the bump map of flow/bumps.tcl)
# and the load, one of:
#   shift load: DROMORE_VCD, DROMORE_VCD_SCOPE, DROMORE_VCD_FROM_NS, DROMORE_VCD_TO_NS,
#     DROMORE_SPEF, DROMORE_SDC (default constraints/shift.sdc): the activity of a shift
#     simulation over its window, as scripts/shift_load.tcl reads it, with the typical
#     libraries; each cell's power is OpenSTA's from that activity.
#   given load: DROMORE_INSTANCE_POWER, a table with a header and the columns
#     instance and total_w (sign-off's power/instances.tsv), plus DROMORE_MACRO_MW
#     ("master mW ..." added to each instance of a macro, as sign-off's power.macro_mw).
#     This repeats sign-off's own functional analysis, to check this script against it.
#
# The network is set up as sign-off's ir check sets it up ('signoff help layout'):
# the kit's sheet resistances on every layer (the ASAP7 platform leaves M8 and M9 at
# zero, which stops the solver with PSM-0021; sign-off gives them M7's 0.401 ohm per
# square), and each rail fed only at its feed points, 2 um squares on M9, with the
# block's own supply pins turned into plain wires. DROMORE_IR_RESISTANCE=flow keeps the
# database's resistances instead and gives M8 and M9 the flow's set_layer_rc values
# (flow/set_rc.tcl, flow/drop_estimate.tcl).
#
# Static drop is linear in the load, so 3% per rail at 1.25 times the load is 2.4% at
# the load: each rail is judged against 2.4%. The last line is "shift_ir: PASS ..." or
# "shift_ir: FAIL ...". Nothing is written to the database.

proc fail {reason} {
  puts "shift_ir: FAIL $reason"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set root [file dirname [file dirname [file normalize [info script]]]]
set supply 0.70
set limit_pct 2.4
set box_um 2.0

set database [setting DROMORE_ODB]
set work [setting DROMORE_WORK $root/build/checks/shift_ir]
set sources_file [setting DROMORE_SOURCES $root/signoff/power_sources.toml]
set instance_power [setting DROMORE_INSTANCE_POWER]
set resistance_from [setting DROMORE_IR_RESISTANCE signoff]
if {$database eq ""} { fail "DROMORE_ODB is not set" }
foreach path [list $database $sources_file] {
  if {![file readable $path]} { fail "cannot read $path" }
}
if {$resistance_from ni {signoff flow}} { fail "DROMORE_IR_RESISTANCE is $resistance_from, not signoff or flow" }
file mkdir $work

# feed points
# Each rail's list in the TOML file holds ["LAYER", x, y] rows, in um.
proc read_sources {path} {
  set file [open $path]
  set sources {}
  set net ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*sources\.(\w+)\s*=} $line -> net]} continue
    if {[regexp {^\s*\]} $line]} { set net ""; continue }
    if {$net ne "" && [regexp {\[\s*"(\w+)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $line -> layer x y]} {
      dict lappend sources $net [list $layer $x $y]
    }
  }
  close $file
  foreach net {VDD VSS} {
    if {![dict exists $sources $net]} { fail "$path has no points under sources.$net" }
  }
  return $sources
}
set sources [read_sources $sources_file]

# load
if {$instance_power eq ""} {
  set mode shift
  set platform [setting FLOW_HOME]/platforms/asap7
  if {[setting FLOW_HOME] eq ""} { fail "FLOW_HOME is not set" }
  set vcd [setting DROMORE_VCD]
  set scope [setting DROMORE_VCD_SCOPE]
  set sdc [setting DROMORE_SDC $root/constraints/shift.sdc]
  set spef [setting DROMORE_SPEF]
  set from_ns [setting DROMORE_VCD_FROM_NS]
  set to_ns [setting DROMORE_VCD_TO_NS]
  foreach {name value} [list DROMORE_VCD $vcd DROMORE_VCD_SCOPE $scope DROMORE_SPEF $spef \
      DROMORE_VCD_FROM_NS $from_ns DROMORE_VCD_TO_NS $to_ns] {
    if {$value eq ""} { fail "$name is not set" }
  }
  foreach path [list $vcd $sdc $spef] {
    if {![file readable $path]} { fail "cannot read $path" }
  }
  suppress_message STA 1212
  set libraries [lsort [glob -nocomplain $platform/lib/NLDM/*TT*.lib*]]
  lappend libraries $platform/lib/NLDM/fakeram7_2048x39.lib $platform/lib/NLDM/fakeregfile_128x64.lib
  foreach library $libraries {
    if {[catch {read_liberty $library} message]} { fail "read_liberty $library: $message" }
  }
  puts "shift_ir: read [llength $libraries] typical libraries"
  if {[catch {read_db $database} message]} { fail "read_db $database: $message" }
  set ::clock_tree_built 1
  if {[catch {read_sdc $sdc} message]} { fail "read_sdc $sdc: $message" }
  set_propagated_clock [all_clocks]
  if {[catch {read_spef $spef} message]} { fail "read_spef $spef: $message" }

  # activity over the window, cut as scripts/shift_load.tcl cuts it
  if {[catch {exec python3 $root/scripts/vcd_window.py $vcd $work/window.vcd $from_ns $to_ns} message]} {
    fail "cannot cut $vcd to its window: $message"
  }
  puts "shift_ir: $message"
  if {[catch {read_vcd -scope $scope $work/window.vcd} message]} { fail "read_vcd: $message" }
  file delete $work/window.vcd
  report_activity_annotation > $work/annotation.txt
  set file [open $work/annotation.txt]
  set total_pins 0
  set vcd_pins 0
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*(\S+)\s+([0-9]+)\s*$} $line -> origin pins]} {
      incr total_pins $pins
      if {$origin eq "vcd"} { set vcd_pins $pins }
    }
  }
  close $file
  if {$total_pins == 0} { fail "report_activity_annotation counted no pins" }
  set coverage [expr {100.0 * $vcd_pins / $total_pins}]
  puts [format "shift_ir: the VCD annotates %d of %d pins (%.1f%%)" $vcd_pins $total_pins $coverage]
  if {$coverage < 95.0} { fail [format "the VCD annotates only %.1f%% of the pins" $coverage] }
  report_power > $work/power.txt
  set load_mw -1
  set file [open $work/power.txt]
  while {[gets $file line] >= 0} {
    if {[regexp {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> internal switching leakage total]} {
      set load_mw [expr {1e3 * $total}]
    }
  }
  close $file
  if {$load_mw <= 0} { fail "no total in $work/power.txt" }
  set load_text [format "shift load %.3f mW over %s to %s ns of %s" $load_mw $from_ns $to_ns [file tail $vcd]]
  set block [ord::get_db_block]
} else {
  set mode given
  if {![file readable $instance_power]} { fail "cannot read $instance_power" }
  if {[catch {read_db $database} message]} { fail "read_db $database: $message" }
  set block [ord::get_db_block]
  set macro_w {}
  foreach {master mw} [setting DROMORE_MACRO_MW] { dict set macro_w $master [expr {$mw * 1e-3}] }
  set file [open $instance_power]
  set columns [split [gets $file] \t]
  set name_column [lsearch $columns instance]
  set watt_column [lsearch $columns total_w]
  if {$name_column < 0 || $watt_column < 0} { fail "$instance_power has no instance and total_w columns" }
  set watts {}
  while {[gets $file line] >= 0} {
    set fields [split $line \t]
    dict set watts [lindex $fields $name_column] [lindex $fields $watt_column]
  }
  close $file
  set total 0.0
  set given 0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set power 0.0
    if {[dict exists $watts $name]} { set power [dict get $watts $name]; incr given }
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_w $master]} { set power [expr {$power + [dict get $macro_w $master]}] }
    if {$power > 0} { psm::set_inst_power $inst [sta::cmd_scene] $power }
    set total [expr {$total + $power}]
  }
  set load_mw [expr {1e3 * $total}]
  puts [format "shift_ir: %d of %d instances found in %s" $given [dict size $watts] $instance_power]
  set load_text [format "given load %.3f mW from %s" $load_mw $instance_power]
}
puts "shift_ir: $load_text"

# resistances
set tech [ord::get_db_tech]
if {$resistance_from eq "signoff"} {
  # sign-off's ASAP7 sheet resistances (ohm per square) and cut resistances (ohm)
  set ohms {V0 0.0 M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8
    M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401 V9 6.3 Pad 0.401}
  dict for {layer value} $ohms {
    set found [$tech findLayer $layer]
    if {$found ne "NULL"} { $found setResistance $value }
  }
} else {
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  lappend layer_text "$layer [format %.3f [[$tech findLayer $layer] getResistance]]"
}
puts "shift_ir: sheet resistances ($resistance_from): [join $layer_text {, }] ohm per square"

# feed each rail at its points only
set dbu [$block getDbUnitsPerMicron]
set half [expr {round($box_um / 2 * $dbu)}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { fail "the database has no net $net_name" }
  set_pdnsim_net_voltage -net $net_name -voltage [expr {$net_name eq "VDD" ? $supply : 0}]
  set wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$net getBTerms] 0]
  if {$port eq ""} { set port [odb::dbBTerm_create $net shift_ir_source] }
  set pin [odb::dbBPin_create $port]
  foreach point [dict get $sources $net_name] {
    lassign $point layer x y
    set cx [expr {round($x * $dbu)}]
    set cy [expr {round($y * $dbu)}]
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {$cx - $half}] [expr {$cy - $half}] \
      [expr {$cx + $half}] [expr {$cy + $half}]
  }
  $pin setPlacementStatus FIRM
  puts "shift_ir: $net_name fed at [llength [dict get $sources $net_name]] points of [file tail $sources_file]"
}

# solve each rail and find its worst node
set summary [open $work/summary.txt w]
puts $summary "load: $load_text"
puts $summary "resistances: $resistance_from"
set failed {}
set results {}
foreach net_name {VDD VSS} {
  set voltages $work/$net_name.voltage.csv
  if {[catch {analyze_power_grid -net $net_name -voltage_file $voltages} message]} {
    fail "analyze_power_grid $net_name: $message"
  }
  set file [open $voltages]
  gets $file
  set worst -1.0
  set where {}
  while {[gets $file line] >= 0} {
    set fields [split $line ,]
    set volts [lindex $fields end]
    set drop [expr {$net_name eq "VDD" ? $supply - $volts : $volts}]
    if {$drop > $worst} {
      set worst $drop
      set where [lrange $fields 0 4]
    }
  }
  close $file
  if {$worst < 0} { fail "$voltages holds no voltages" }
  lassign $where instance terminal layer x y
  set drop_pct [expr {100.0 * $worst / $supply}]
  set line [format "%s worst drop %.2f mV, %.3f%% at the load (%.3f%% at 1.25 times), at (%.3f, %.3f) on %s, %s/%s" \
    $net_name [expr {1e3 * $worst}] $drop_pct [expr {1.25 * $drop_pct}] $x $y $layer $instance $terminal]
  puts "shift_ir: $line"
  puts $summary $line
  if {$drop_pct > $limit_pct} { lappend failed $net_name }
  lappend results [format "%s %.3f%%" $net_name $drop_pct]
}
close $summary

set verdict [format "%s, %s at the load (limit %.1f%%, which is 3%% at 1.25 times the load)" \
  $load_text [join $results ", "] $limit_pct]
if {[llength $failed]} { fail "$verdict; over the limit on $failed" }
puts "shift_ir: PASS $verdict"
