# Buffers for clock pins far from their leaf buffer
#
# Clock-pin slew on a long leaf wire is nearly all wire, so it hardly changes with
# the corner. buffer_slow_clock_sinks finds the register and clock-gate clock pins
# whose slew at the slow corner is over limit_ps with the parasitics loaded now,
# groups the pins
# of each clock net that lie within radius_um of the leftmost one left, and puts a
# BUFx8 at each group's centre, driven from the same net. The new nets are marked
# as clock nets. It returns the number of buffers and, through the variables that
# nets_var and pins_var name, the clock nets that it split and the slow pin count.

# The clock pins of the registers and of the clock gates. Run 8 left four clock
# gates of one flow-table bank at 465 ps of slew on the extracted wires, on a
# branch of the group tree 100 um from its buffer, since the search took only
# the registers' pins.
proc clock_sink_pins {} {
  set pins [all_registers -clock_pins]
  foreach cell [get_cells -hierarchical -filter {ref_name =~ ICG*}] {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] eq "CLK"} { lappend pins $pin }
    }
  }
  return $pins
}

proc buffer_slow_clock_sinks {limit_ps radius_um prefix nets_var pins_var} {
  upvar 1 $nets_var split_nets $pins_var slow_pins
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set radius [expr {$radius_um * $dbu}]
  set buffer_cell [lindex [get_lib_cells */BUFx8_ASAP7_75t_L] 0]
  set slow_sinks {}
  set slow_pins 0
  foreach pin [clock_sink_pins] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit_ps} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    regexp {/([^/]+)$} [get_full_name $pin] -> pin_name
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} { error "$prefix: no pin $pin_name on [$inst getName]" }
    set box [$inst getBBox]
    dict lappend slow_sinks [[$iterm getNet] getName] \
      [list $pin $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    incr slow_pins
  }
  set split_nets {}
  set count 0
  dict for {net_name sinks} $slow_sinks {
    set left [lsort -integer -index 2 $sinks]
    while {[llength $left]} {
      lassign [lindex $left 0] _ _ x0 y0
      set cluster {}
      set rest {}
      foreach sink $left {
        lassign $sink _ _ x y
        if {hypot($x - $x0, $y - $y0) <= $radius} { lappend cluster $sink } else { lappend rest $sink }
      }
      set left $rest
      set sum_x 0.0
      set sum_y 0.0
      foreach sink $cluster {
        set sum_x [expr {$sum_x + [lindex $sink 2]}]
        set sum_y [expr {$sum_y + [lindex $sink 3]}]
      }
      set n [llength $cluster]
      set location [list [expr {$sum_x / $n / $dbu}] [expr {$sum_y / $n / $dbu}]]
      set net [get_nets -of_objects [lindex $cluster 0 0]]
      insert_buffer -net $net -load_pins [lmap sink $cluster { lindex $sink 0 }] -buffer_cell $buffer_cell \
        -location $location -buffer_name ${prefix}_clock_buffer_$count -net_name ${prefix}_clock_net_$count
      # insert_buffer may add a number to the net name, so the new net is read from a sink
      set new_net [[lindex $cluster 0 1] getNet]
      if {[$new_net getName] eq $net_name} { error "$prefix: insert_buffer left $net_name unchanged" }
      $new_net setSigType CLOCK
      lappend split_nets $new_net [$block findNet $net_name]
      puts "$prefix: clock buffer $count on $net_name for $n sinks at $location um"
      incr count
    }
  }
  puts "$prefix: $count clock buffers for [llength [dict keys $slow_sinks]] clock nets with $slow_pins sinks over $limit_ps ps"
  return $count
}
