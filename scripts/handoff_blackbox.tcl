# The hand-off views read back as a new user would, in a fresh session
#
# openroad -exit -no_init -threads 2 scripts/handoff_blackbox.tcl, with
#   HANDOFF_DIR     the hand-off folder (build/handoff)
#   HANDOFF_CORNER  SS | TT | FF: which Liberty view
#   HANDOFF_MODE    the mode whose written SDC is read (default func)
#   FLOW_HOME       OpenROAD-flow-scripts, for the kit's technology LEF
#
# It reads the kit's technology LEF and the block's LEF, the block's Liberty view of
# the corner, and a small wrapper netlist that it writes: a top, dromore_top, whose
# ports are the block's, and one instance u_dromore of dromore. Then it reads the
# block's own SDC of the mode (HANDOFF_DIR/sdc/MODE.sdc) one command at a time, so
# that every command that cannot apply to the black box is counted and named, and
# times the wrapper. Lines that begin with 'handoff_blackbox:' are the record;
# warnings of the tools stand in the log between them.

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default eq ""} { puts "handoff_blackbox: FAIL $name is not set"; exit 1 }
  return $default
}
proc note {text} { puts "handoff_blackbox: [setting HANDOFF_CORNER] $text" }

set dir [setting HANDOFF_DIR]
set corner [setting HANDOFF_CORNER]
set mode [setting HANDOFF_MODE func]
set tech_lef [setting FLOW_HOME]/platforms/asap7/lef/asap7_tech_1x_201209.lef
set failures 0

# LEF
note "step lef: $tech_lef and $dir/dromore.lef"
read_lef $tech_lef
read_lef $dir/dromore.lef
set master ""
foreach library [[ord::get_db] getLibs] {
  set found [$library findMaster dromore]
  if {$found ne "NULL"} { set master $found }
}
if {$master eq ""} {
  note "FAIL the LEF holds no macro dromore"
  exit 1
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set lef_pins {}
set supply_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supply_pins [$mterm getName]
  } else {
    dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
  }
}
note [format "lef: macro dromore, class %s, %.2f x %.2f um, %d signal pins, supply pins %s, %d obstruction boxes" \
  [$master getType] [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] \
  [dict size $lef_pins] [join $supply_pins { }] [llength [$master getObstructions]]]

# Liberty
# The setup view serves late arrivals and setup checks; the hold view, with the
# earliest clock-to-output delays, serves early arrivals and hold checks.
note "step liberty: $dir/dromore_$corner.lib, and $dir/dromore_${corner}_min.lib for early arrivals"
if {[catch {read_liberty $dir/dromore_$corner.lib} message]} {
  note "FAIL read_liberty: $message"
  exit 1
}
if {[catch {read_liberty -min $dir/dromore_${corner}_min.lib} message]} {
  note "FAIL read_liberty -min: $message"
  exit 1
}
foreach library [list dromore_$corner dromore_${corner}_min] {
  set found [get_lib_cells $library/dromore]
  if {[llength $found] != 1} {
    note "FAIL the Liberty library $library holds [llength $found] cells named dromore"
    exit 1
  }
}
set cell [get_lib_cells dromore_$corner/dromore]
set lib_ports [lsort [lmap port [get_lib_pins dromore_$corner/dromore/*] { get_property $port name }]]
note "liberty: cell [get_full_name $cell], [llength $lib_ports] ports and buses"

# wrapper netlist: one port of the top for each pin, buses as vectors
set buses {}
foreach pin [dict keys $lef_pins] {
  if {[regexp {^(.*)\[([0-9]+)\]$} $pin -> base index]} {
    set high [expr {[dict exists $buses $base] ? max([dict get $buses $base], $index) : $index}]
    dict set buses $base $high
    dict set direction $base [dict get $lef_pins $pin]
  } else {
    dict set buses $pin -1
    dict set direction $pin [dict get $lef_pins $pin]
  }
}
set wrapper $dir/trial/dromore_top_$corner.v
set file [open $wrapper w]
puts $file "// Wrapper for the black-box trial: the block's ports, one instance of dromore."
puts $file "module dromore_top ([join [lsort [dict keys $buses]] {, }]);"
foreach base [lsort [dict keys $buses]] {
  set high [dict get $buses $base]
  set range [expr {$high >= 0 ? "\[$high:0\] " : ""}]
  puts $file "  [dict get $direction $base] $range$base;"
}
puts $file "  dromore u_dromore ("
puts $file "    [join [lmap base [lsort [dict keys $buses]] { set base ".$base\($base\)" }] ",\n    "]"
puts $file "  );"
puts $file "endmodule"
close $file
note "step netlist: $wrapper ([dict size $buses] ports and buses)"
if {[catch {read_verilog $wrapper; link_design dromore_top} message]} {
  note "FAIL wrapper: $message"
  exit 1
}
note "netlist: dromore_top linked, [llength [get_cells *]] instance, [llength [get_ports *]] ports"

# pins of the Liberty cell, bit by bit, against the LEF's
set lib_pins {}
foreach pin [get_pins u_dromore/*] {
  dict set lib_pins [string range [get_full_name $pin] [string length u_dromore/] end] [get_property $pin direction]
}
set only_lef [lsort [lmap pin [dict keys $lef_pins] { if {[dict exists $lib_pins $pin]} continue; set pin }]]
set only_lib [lsort [lmap pin [dict keys $lib_pins] { if {[dict exists $lef_pins $pin]} continue; set pin }]]
set turned [lsort [lmap pin [dict keys $lef_pins] {
  if {![dict exists $lib_pins $pin] || [dict get $lib_pins $pin] eq [dict get $lef_pins $pin]} continue
  set pin
}]]
note "pins: [dict size $lib_pins] pins in the Liberty view; in the LEF only: [llength $only_lef] [lrange $only_lef 0 5]; in the Liberty only: [llength $only_lib] [lrange $only_lib 0 5]; directions that differ: [llength $turned] [lrange $turned 0 5]"
set supply_in_lib [lsort [lmap pin $only_lib { if {$pin ni $supply_pins} continue; set pin }]]
set only_lib [lsort [lmap pin $only_lib { if {$pin in $supply_pins} continue; set pin }]]
if {[llength $supply_in_lib]} {
  note "pins: the Liberty view gives the supply pins [join $supply_in_lib { }] as plain input pins, not pg_pin groups; the wrapper leaves them unconnected"
}
if {[llength $only_lef] || [llength $only_lib] || [llength $turned]} { incr failures }

# The SDC's driving cell comes from the kit's library of the corner, which a user
# of the kit has; the block's views do not hold it.
set kit_library [glob -nocomplain [setting FLOW_HOME]/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_*.lib*]
if {[llength $kit_library] == 1} {
  suppress_message STA 1212
  read_liberty [lindex $kit_library 0]
  note "step kit library: [file tail [lindex $kit_library 0]], for the driving cell of the SDC"
}

# the block's SDC, a command at a time
# In functional mode that is the boundary SDC of the corner, whose port budgets count
# from the clock at the clk pin (flow/handoff_views.tcl). In the other modes a port
# delay whose reference pin lies inside the block cannot apply to the black box; it
# is tried again without -reference_pin, that is from the clock at the port.
set sdc [expr {$mode eq "func" ? "$dir/sdc/func_boundary_$corner.sdc" : "$dir/sdc/$mode.sdc"}]
if {![file exists $sdc]} {
  note "FAIL no $sdc"
  exit 1
}
note "step sdc: $sdc"
set source [open $sdc]
set command ""
set read 0
set refused {}
set retried 0
while {[gets $source line] >= 0} {
  append command $line "\n"
  if {![info complete $command]} continue
  if {[regexp {^\s*(#.*)?$} $command] || [regexp {^\s*current_design} $command]} {
    set command ""
    continue
  }
  if {[catch {uplevel #0 $command} message]} {
    regexp {^\s*(\S+)} $command -> verb
    if {[regexp -- {-reference_pin} $command]} { set verb "$verb -reference_pin" }
    dict incr refused "$verb: [string range [regsub -all {\s+} $message { }] 0 120]"
    if {[regsub -- {-reference_pin \[get_pins \{[^\}]*\}\]} $command {} retry] && ![catch {uplevel #0 $retry}]} {
      incr retried
    }
  } else {
    incr read
  }
  set command ""
}
close $source
set refused_count 0
dict for {kind count} $refused { incr refused_count $count }
note "sdc: $read commands read, $refused_count refused, $retried of those read again without -reference_pin"
dict for {kind count} $refused { note "sdc refused $count: $kind" }

set clocks_in_sdc [lmap clock [all_clocks] { get_name $clock }]

# With HANDOFF_PIN_ARRIVALS, the early and late arrivals at each input pin of the
# view, through the driving cell of the SDC into the view's pin capacitance, and the
# clock's at the clk pin, are written as JSON for the check values of the views
# (scripts/liberty_view.py), and the trial stops here.
if {[info exists ::env(HANDOFF_PIN_ARRIVALS)] && $::env(HANDOFF_PIN_ARRIVALS) ne ""} {
  source [file join [file dirname [file dirname [file normalize [info script]]]] flow handoff_interfaces.tcl]
  find_timing_paths -path_delay min_max -group_path_count 1
  set arrivals {early {} late {}}
  foreach pin [get_pins u_dromore/*] {
    if {[get_property $pin direction] ne "input"} continue
    set name [string range [get_full_name $pin] [string length u_dromore/] end]
    set vertex [lindex [$pin vertices] 0]
    foreach transition {rise fall} {
      foreach side {min max} key {early late} {
        set path [sta::vertex_worst_arrival_path_rf $vertex $transition $side]
        if {$path eq "NULL" || $path eq ""} continue
        set time [format "%.5f" [sta::time_sta_ui [$path arrival]]]
        if {[lsearch -exact $clocks_in_sdc $name] >= 0} {
          if {$transition eq "rise"} { set clock_arrival($key) $time }
        } else {
          dict set arrivals $key $name $transition $time
        }
      }
    }
  }
  if {![info exists clock_arrival(early)] || ![info exists clock_arrival(late)]} {
    note "FAIL pin arrivals: no clock arrival at the clk pin"
    exit 1
  }
  write_pin_tables $::env(HANDOFF_PIN_ARRIVALS) $arrivals \
    [list [format {"clock": {"early": %s, "late": %s}} $clock_arrival(early) $clock_arrival(late)]]
  note "pin arrivals: [dict size [dict get $arrivals early]] input pins written to $::env(HANDOFF_PIN_ARRIVALS)"
  exit 0
}

# timing
note "step timing"
set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
note "timing: clocks [join $clocks { }]"
foreach side {max min} {
  set paths [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1]
  if {[llength $paths]} {
    set path [lindex $paths 0]
    note [format "timing: worst %s slack %.1f ps, %s to %s" $side [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  } else {
    note "timing: no $side path"
  }
}
# worst slack by interface, counted from the clock at the block's pin
source [file join [file dirname [file dirname [file normalize [info script]]]] flow handoff_interfaces.tcl]
dict for {interface slacks} [interface_slacks] {
  note "timing: $interface: setup slack [lindex $slacks 0] ps, hold slack [lindex $slacks 1] ps"
}
report_checks -path_delay max -format full_clock_expanded -fields {slew cap input_pins} -digits 3
report_checks -path_delay min -digits 3
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -loops -generated_clocks
set constrained_inputs 0
set unconstrained_inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {[lsearch -exact $clocks $name] >= 0} continue
  set paths [find_timing_paths -from $port -path_delay max -group_path_count 1]
  if {[llength $paths]} { incr constrained_inputs } else { lappend unconstrained_inputs $name }
}
set constrained_outputs 0
set unconstrained_outputs {}
foreach port [all_outputs] {
  set paths [find_timing_paths -to $port -path_delay max -group_path_count 1]
  if {[llength $paths]} { incr constrained_outputs } else { lappend unconstrained_outputs [get_full_name $port] }
}
note "timing: $constrained_inputs inputs with a timed path, [llength $unconstrained_inputs] without ([lrange [lsort -dictionary $unconstrained_inputs] 0 7] ...)"
note "timing: $constrained_outputs outputs with a timed path, [llength $unconstrained_outputs] without ([lrange [lsort -dictionary $unconstrained_outputs] 0 7] ...)"
note [expr {$failures ? "FAIL the LEF and the Liberty view disagree on pins" : "done"}]
