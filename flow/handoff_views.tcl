# Hand-off views from the final database
#
# openroad -exit -no_init -threads 2 flow/handoff_views.tcl, with
#   HANDOFF_STEP   physical | liberty | sdc
#   HANDOFF_ODB    the final database (6_final.odb)
#   HANDOFF_SPEF   its parasitics (6_final.spef), for the liberty and sdc steps
#   HANDOFF_OUT    the hand-off folder
#   HANDOFF_WORK   a folder for the patched library copies and the raw timing model
#   HANDOFF_CORNER SS | TT | FF (liberty step; the sdc step times at SS)
#   HANDOFF_MODE   func | shift | capture (sdc step)
#   FLOW_HOME      OpenROAD-flow-scripts, for the ASAP7 platform
#
# physical: the netlist without and with supply pins, and the abstract LEF.
# liberty: one corner's raw timing model of the block in functional mode, from the
#   sign-off constraints (constraints/func.sdc, as sign-off reads it) on the extracted
#   parasitics, with propagated clocks, and beside it, as JSON, what
#   scripts/liberty_view.py needs to make the setup and hold views from it: the
#   block's own check values of every input, the arrivals at the ports and at the
#   clk net, and the spread of each output's clock-to-output delay. Each corner runs
#   in a session of its own, because with several corners loaded the fast view took
#   the slow clock to output. set_driving_cell is ignored while the model is
#   written: write_timing_model would count the clock port's driving cell into every
#   arc, and the chip's own drivers replace it. The repair margins of the flow
#   settings are not in the sign-off constraints, so they are not in the views.
#   The extra hold margin of flow/macro_hold_margin.tcl is 0, so the macro clock
#   pins keep the clock's own 8 ps of hold uncertainty in the flow as here.
# sdc: one mode's constraints as sign-off reads them (constraints/MODE.sdc with the
#   files it sources), written out again with write_sdc, so that every value that
#   the sign-off command's SDC procedure computes on this layout (the port budgets' reference pins) is
#   resolved and the file needs no sign-off procedure. That procedure picks, as the reference of the
#   port budgets, the register whose clock arrives at the tree's mean, so the pin
#   can differ by corner; these files take the slow corner's, as sign-off's setup
#   timing does.
#
# Libraries: the corner's standard-cell views of the three threshold voltages, as
# sign-off reads them: in the sequential views the clock-gate cells' clock-to-output
# arcs lose their 'when' condition, which sign-off's copies leave out too. The SRAMs
# have typical views only, at every corner.

proc fail {reason} {
  puts "handoff_views: FAIL $reason"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default eq ""} { fail "$name is not set" }
  return $default
}

set root [file dirname [file dirname [file normalize [info script]]]]
# the sign-off constraints; the tag ECO's shift mode reads a copy with its own port groups
set constraints [expr {[info exists ::env(HANDOFF_CONSTRAINTS)] ? $::env(HANDOFF_CONSTRAINTS) : "$root/constraints"}]
set step [setting HANDOFF_STEP]
set database [setting HANDOFF_ODB]
set out [setting HANDOFF_OUT]
set platform [setting FLOW_HOME]/platforms/asap7
file mkdir $out

# the corner's libraries, with the sequential views patched in HANDOFF_WORK
proc corner_libraries {corner} {
  set work [setting HANDOFF_WORK]
  file mkdir $work
  set libraries {}
  # the releases that the platform and sign-off read (a newer SIMPLE RVT FF view stands beside its own)
  set releases {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
  foreach vt {R L SL} {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
      set found [glob -nocomplain $::platform/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_${corner}_nldm_[dict get $releases $family].lib*]
      if {[llength $found] != 1} { fail "[llength $found] $family ${vt}VT $corner libraries under $::platform/lib/NLDM" }
      set library [lindex $found 0]
      if {$family eq "SEQ"} {
        set copy $work/[file tail $library]
        # Only a condition right after a combinational timing type goes; those of the
        # power groups and the pulse-width checks stay.
        set source [open $library]
        set target [open $copy w]
        set count 0
        set previous ""
        while {[gets $source line] >= 0} {
          if {[string match {*when : "(ENA) + (!ENA \* SE)";*} $line] && [string match {*timing_type : combinational*} $previous]} {
            incr count
            puts $target ""
          } else {
            puts $target $line
          }
          if {[string trim $line] ne ""} { set previous $line }
        }
        close $source
        close $target
        puts "handoff_views: [file tail $library]: $count clock-gate arc conditions left out"
        set library $copy
      }
      lappend libraries $library
    }
  }
  lappend libraries $::platform/lib/NLDM/fakeram7_2048x39.lib $::platform/lib/NLDM/fakeregfile_128x64.lib
  return $libraries
}

proc load_timing {corner} {
  suppress_message STA 1212
  foreach library [corner_libraries $corner] {
    if {[catch {read_liberty $library} message]} { fail "read_liberty $library: $message" }
  }
  if {[catch {read_db $::database} message]} { fail "read_db $::database: $message" }
  set spef [setting HANDOFF_SPEF]
  if {[catch {read_spef $spef} message]} { fail "read_spef $spef: $message" }
  set ::clock_tree_built 1
}

# The functional constraints for the block as a black box at one corner. The port
# budgets of the sign-off constraints count from the clock's arrival at a register
# inside the block (-reference_pin, the register that sign-off's SDC procedure finds
# nearest the mean arrival), which a black box does not have. Here they count from
# the clock at the block's clk pin, with that register's arrival at this corner added
# to each input delay and taken from each output delay, since the Liberty view
# carries the insertion in its arcs: the late arrival where the register launches or
# captures late (input -max, output -min), the early one elsewhere. The rest is the
# session's write_sdc, with the driving cells that the Liberty step held back set
# again. The block's own worst slack of each interface is printed beside it, for the
# black-box trial to be compared with.
source [file join $root flow handoff_interfaces.tcl]

# {early late}: the clock's rising arrival at a pin, in the session's time unit
proc clock_arrival {name} {
  set pin [get_pins $name]
  if {[llength $pin] != 1} { fail "boundary SDC: the reference pin $name is not found" }
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL" || $path eq ""} { fail "boundary SDC: no $side clock arrival at $name" }
    lappend times [sta::time_sta_ui [$path arrival]]
  }
  return $times
}

proc write_boundary_sdc {corner} {
  set out $::out/sdc
  file mkdir $out
  dict for {interface slacks} [interface_slacks] {
    puts "handoff_views: $corner block $interface: setup slack [lindex $slacks 0] ps, hold slack [lindex $slacks 1] ps"
  }
  set body $out/func_boundary_$corner.sdc.body
  write_sdc -no_timestamp $body
  set source [open $body]
  set lines [split [read $source] "\n"]
  close $source
  file delete $body
  set converted {}
  set arrivals {}
  set moved 0
  set dropped_derates 0
  foreach line $lines {
    # the source latency that the model's session set to 0
    if {[regexp {^set_clock_latency -source} $line]} continue
    # The SRAMs are inside the black box, and the check values carry their derate.
    if {[regexp {^set_timing_derate .*get_lib_cells \{fake} $line]} {
      incr dropped_derates
      continue
    }
    if {[regexp {^(set_(input|output)_delay) (-?[0-9.]+) (.*) -reference_pin \[get_pins \{([^\}]*)\}\] (.*)$} $line -> verb kind delay middle reference ports]} {
      if {![dict exists $arrivals $reference]} { dict set arrivals $reference [clock_arrival $reference] }
      lassign [dict get $arrivals $reference] early late
      # a delay without -min or -max stands for both
      set sides [regexp -all -inline -- {-m(?:ax|in)\M} $middle]
      if {[llength $sides] > 1} { fail "boundary SDC: both -min and -max in '$line'" }
      if {![llength $sides]} { set sides {-max -min} }
      set lines_out {}
      foreach side $sides {
        set given [expr {[llength $sides] == 1 ? $middle : "$middle $side"}]
        if {$kind eq "input"} {
          set moved_delay [expr {$delay + ($side eq "-max" ? $late : $early)}]
        } else {
          set moved_delay [expr {$delay - ($side eq "-max" ? $early : $late)}]
        }
        lappend lines_out [format "%s %.4f %s %s" $verb $moved_delay $given $ports]
      }
      set line [join $lines_out "\n"]
      incr moved
    }
    if {[string match {*-reference_pin*} $line]} { fail "boundary SDC at $corner: a reference pin is left in '$line'" }
    lappend converted $line
  }
  if {$moved == 0} { fail "boundary SDC at $corner: no port delay with a reference pin found" }
  if {$dropped_derates != 4} { fail "boundary SDC at $corner: $dropped_derates SRAM derates found, 4 expected" }
  set target [open $out/func_boundary_$corner.sdc w]
  puts $target "# Dromore-LBS, functional mode at $corner, for the block as a black box: the sign-off"
  puts $target "# constraints (constraints/func.sdc) with each port budget counted from the clock at"
  puts $target "# the clk pin instead of from the register clock pin of the budgets. That register's"
  puts $target "# clock arrives at this corner on the final database:"
  dict for {reference times} $arrivals {
    puts $target [format "#   %s early %.1f ps, late %.1f ps" $reference {*}$times]
    puts [format "handoff_views: %s reference %s: clock arrival early %.1f ps, late %.1f ps" $corner $reference {*}$times]
  }
  puts $target "# Input delays carry the late arrival on -max and the early one on -min; output delays"
  puts $target "# lose the early arrival on -max and the late one on -min. Written by flow/handoff_views.tcl"
  puts $target "# with the Liberty views dromore_$corner.lib and dromore_${corner}_min.lib, whose check values"
  puts $target "# carry the derates of the SRAMs inside, so their four derate commands are left out."
  puts $target "# Times in ps, capacitances in fF."
  puts $target [join $converted "\n"]
  close $target
  puts "handoff_views: sdc/func_boundary_$corner.sdc written, $moved port delays counted from the clk pin"
}

# The check values of the view's input arcs, timed flat with the derates.
# write_timing_model sets the derates of the constraints aside while it writes the
# model, so its setup and hold values of the input pins leave out the 5% OCV on the
# data path and on the capture clock, which the black box then never sees, because
# the derates of the constraints scale delay arcs and not checks. These values are
# the block's own: per input pin and transition the largest of data delay from the
# pin, less the capture clock's arrival, plus the register's setup time (for hold,
# the clock's arrival less the data delay plus the hold time), over the pin's
# endpoints, from the same search that sign-off's timing makes. The driving cells
# of the constraints are in place, so the data delay has the slew that sign-off
# sees; the driving cell's own delay stays outside the value, as the parent adds
# its own driver.
proc write_check_values {corner file_name} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
  }
  # The view's checks count from the clk pin, where the parent's own driver
  # delivers the clock, so the clock's arrival at the loads of the clk net (the
  # sign-off driving cell and the port wire) comes off the clock.
  find_timing_paths -path_delay min_max -group_path_count 1
  set loads [get_pins -of_objects [get_nets clk] -filter "direction == input"]
  if {![llength $loads]} { fail "check values: no load on the clk net" }
  set clock_at_pin(min) ""
  set clock_at_pin(max) ""
  foreach load $loads {
    lassign [clock_arrival [get_full_name $load]] early late
    if {$clock_at_pin(min) eq "" || $early < $clock_at_pin(min)} { set clock_at_pin(min) $early }
    if {$clock_at_pin(max) eq "" || $late > $clock_at_pin(max)} { set clock_at_pin(max) $late }
  }
  puts [format "handoff_views: %s clock arrival at the %d loads of the clk net: early %.2f ps, late %.2f ps" $corner [llength $loads] $clock_at_pin(min) $clock_at_pin(max)]
  set entries {setup_rising {} hold_rising {}}
  set arrivals {early {} late {}}
  set pins 0
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    foreach side {max min} role {setup_rising hold_rising} {
      foreach transition {rise fall} {
        set worst ""
        foreach end [find_timing_paths -${transition}_from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
          set bound [$end is_path_delay]
          if {![$end is_check] && !$bound} continue
          set edge [$end target_clk_edge]
          if {$edge ne "NULL" && [$edge transition] ne "^"} {
            fail "check values: $name reaches a check on a falling edge of [get_name [$edge clock]], which the view's rising arcs cannot hold"
          }
          set start [lindex [get_property $end points] 0]
          if {[get_full_name [get_property $start pin]] ne $name} { fail "check values: the path from $name starts at [get_full_name [get_property $start pin]]" }
          set data [expr {[sta::time_sta_ui [$end data_arrival_time]] - [get_property $start arrival]}]
          # The one bound from a pin (rst_n) ignores the clock latency.
          set clock [expr {$bound ? 0.0 : [sta::time_sta_ui [$end target_clk_delay]] - $clock_at_pin([expr {$side eq "max" ? "min" : "max"}])}]
          set check [sta::time_sta_ui [$end margin]]
          set value [expr {$side eq "max" ? $data - $clock + $check : $clock - $data + $check}]
          if {$worst eq "" || $value > $worst} {
            set worst $value
            set arrival [get_property $start arrival]
          }
        }
        if {$worst ne ""} {
          dict set entries $role $name $transition [format "%.5f" $worst]
          dict set arrivals [expr {$side eq "min" ? "early" : "late"}] $name $transition [format "%.5f" $arrival]
        }
      }
    }
    incr pins
  }
  foreach role {setup_rising hold_rising} {
    puts "handoff_views: $corner check values: [dict size [dict get $entries $role]] pins with $role arcs"
  }
  write_pin_tables $file_name $entries
  puts "handoff_views: $corner check values of $pins input pins written to $file_name"
  set ports [string map {.checks.json .ports.json} $file_name]
  write_pin_tables $ports $arrivals [list [format {"clock": {"early": %.5f, "late": %.5f}} $clock_at_pin(min) $clock_at_pin(max)]]
  puts "handoff_views: $corner arrivals at the ports and the clk net written to $ports"
}

# The early clock-to-output delays, for the hold view.
# write_timing_model gives each output one arc with the late clock-to-output delay,
# which a hold check then takes as the earliest arrival too; an output whose
# shortest path is much shorter than its longest reads far too well in hold. The
# hold view takes each arc lower by the difference between the latest and the
# earliest arrival at the pin, both without the derates, as the view's arcs are.
proc write_output_spread {corner file_name} {
  set_timing_derate -early -cell_delay 1.0
  set_timing_derate -late -cell_delay 1.0
  set_timing_derate -early -net_delay 1.0
  set_timing_derate -late -net_delay 1.0
  set macros [get_lib_cells {*/fakeram7_2048x39 */fakeregfile_128x64}]
  set_timing_derate -early -cell_delay 1.0 $macros
  set_timing_derate -late -cell_delay 1.0 $macros
  set spreads {}
  set largest 0.0
  set largest_pin ""
  foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach transition {rise fall} {
      set arrival {}
      foreach side {max min} {
        set ends [find_timing_paths -${transition}_to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
        if {![llength $ends]} break
        lappend arrival [sta::time_sta_ui [[lindex $ends 0] data_arrival_time]]
      }
      if {[llength $arrival] != 2} continue
      set spread [expr {[lindex $arrival 0] - [lindex $arrival 1]}]
      if {$spread < 0} { fail "output spread: $name $transition arrives earlier late than early" }
      if {$spread > $largest} {
        set largest $spread
        set largest_pin "$name $transition"
      }
      dict set spreads $name $transition [format "%.5f" $spread]
    }
  }
  write_pin_tables $file_name [dict create rising_edge $spreads]
  puts [format "handoff_views: %s output spread of %d pins written to %s, the largest %.2f ps at %s" $corner [dict size $spreads] $file_name $largest $largest_pin]
}

switch -- $step {
  physical {
    if {[catch {read_db $database} message]} { fail "read_db $database: $message" }
    # Cells with supply pins only (fill, taps) are left out of both netlists, as in the
    # flow's 6_final.v; they stay in the database and the GDS.
    set physical_only {}
    foreach library [[ord::get_db] getLibs] {
      foreach master [$library getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] { incr signals [expr {[$mterm getSigType] ni {POWER GROUND}}] }
        if {!$signals} { lappend physical_only [$master getName] }
      }
    }
    puts "handoff_views: left out of the netlists: [lsort $physical_only]"
    write_verilog -remove_cells $physical_only $out/dromore.v
    write_verilog -include_pwr_gnd -remove_cells $physical_only $out/dromore.pg.v
    write_abstract_lef -bloat_occupied_layers $out/dromore.lef
    puts "handoff_views: netlists and abstract LEF written"
  }
  liberty {
    set corner [setting HANDOFF_CORNER]
    if {$corner ni {SS TT FF}} { fail "HANDOFF_CORNER is $corner, not SS, TT or FF" }
    load_timing $corner
    # The chip's drivers replace the port driving cell of the sign-off constraints.
    rename set_driving_cell handoff_set_driving_cell
    proc set_driving_cell {args} {
      incr ::ignored_driving_cells
      lappend ::driving_cells $args
    }
    set ::ignored_driving_cells 0
    set ::driving_cells {}
    if {[catch {read_sdc $constraints/func.sdc} message]} { fail "read_sdc func.sdc: $message" }
    rename set_driving_cell {}
    rename handoff_set_driving_cell set_driving_cell
    if {$::ignored_driving_cells == 0} { fail "the functional constraints set no driving cell, so the filter is stale" }
    puts "handoff_views: $::ignored_driving_cells set_driving_cell commands ignored"
    set_propagated_clock [all_clocks]
    # write_timing_model counts the source latency into the model
    set_clock_latency -source 0 [all_clocks]
    report_tns
    report_wns
    set work [setting HANDOFF_WORK]
    write_timing_model -library_name dromore_$corner -cell_name dromore $work/dromore_$corner.raw.lib
    puts "handoff_views: $work/dromore_$corner.raw.lib written"
    # the boundary constraints keep the driving cells of the sign-off constraints
    foreach arguments $::driving_cells { set_driving_cell {*}$arguments }
    write_check_values $corner $work/dromore_$corner.checks.json
    write_boundary_sdc $corner
    # last, since it sets the derates aside
    write_output_spread $corner $work/dromore_$corner.spread.json
  }
  sdc {
    set mode [setting HANDOFF_MODE]
    if {$mode ni {func shift capture}} { fail "HANDOFF_MODE is $mode, not func, shift or capture" }
    load_timing SS
    if {[catch {read_sdc $constraints/$mode.sdc} message]} { fail "read_sdc $mode.sdc: $message" }
    set_propagated_clock [all_clocks]
    file mkdir $out/sdc
    write_sdc -no_timestamp $out/sdc/$mode.sdc.body
    # The header states ps: a clock period under 100 units would mean other units.
    foreach clock [all_clocks] {
      if {[get_property $clock period] < 100} { fail "clock [get_name $clock] has a period of [get_property $clock period], so the units are not ps" }
    }
    set target [open $out/sdc/$mode.sdc w]
    puts $target "# Dromore-LBS, $mode mode: constraints/$mode.sdc as sign-off reads it, on the final database"
    puts $target "# at the slow corner, written by flow/handoff_views.tcl. Times are in ps and"
    puts $target "# capacitances in fF, the units of the ASAP7 libraries and of the block's Liberty views."
    set source [open $out/sdc/$mode.sdc.body]
    puts -nonewline $target [read $source]
    close $source
    close $target
    file delete $out/sdc/$mode.sdc.body
    puts "handoff_views: sdc/$mode.sdc written"
  }
  default { fail "HANDOFF_STEP is $step, not physical, liberty or sdc" }
}
