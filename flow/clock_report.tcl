# Clock tree report by stagger group

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(DROMORE_STAGE_DB)
read_sdc $::env(DROMORE_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
if {[info exists ::env(DROMORE_SPEF)]} {
  read_spef $::env(DROMORE_SPEF)
  set wires "extracted wires"
} else {
  estimate_parasitics -placement
  set wires "estimated wires"
}
set block [ord::get_db_block]
set corner [lindex $::env(CORNERS) 0]

# collect the clock pins of each group
# Clock gates join the group of the registers that they gate. Their pins count for
# slew only, since a gate's clock pin sits ahead of its registers by design.
proc group_of {inst} {
  set property [odb::dbIntProperty_find $inst dromore_group]
  if {$property ne "NULL"} { return [$property getValue] }
  # follow the gated clock through the gate's own tree buffers to a register
  set nets [list [[$inst findITerm GCLK] getNet]]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [$net getName] in $seen} continue
    lappend seen [$net getName]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set sink [$iterm getInst]
      set property [odb::dbIntProperty_find $sink dromore_group]
      if {$property ne "NULL"} { return [$property getValue] }
      foreach output [$sink getITerms] {
        if {[$output isOutputSignal]} { lappend nets [$output getNet] }
      }
    }
  }
  return ""
}

for {set group 0} {$group < 4} {incr group} {
  set pins($group) {}
  set gates($group) {}
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(SDFH|DFF)} $master]} {
    set property [odb::dbIntProperty_find $inst dromore_group]
    if {$property eq "NULL"} continue
    lappend pins([$property getValue]) [$inst getName]/CLK
  } elseif {[string match ICG* $master]} {
    set group [group_of $inst]
    if {$group eq ""} { error "clock gate [$inst getName] drives no grouped register" }
    lappend gates($group) [$inst getName]/CLK
  }
}

# report arrival and slew per group
puts [format "clock report %s, %s, %s" $::env(DROMORE_STAGE_DB) $corner $wires]
puts [format "%-6s %6s %6s %9s %9s %9s %9s %9s  %s" group flops gates "min ps" "mean ps" "max ps" "skew ps" "slew ps" "worst slew pin"]
set worst_slew 0.0
for {set group 0} {$group < 4} {incr group} {
  if {![llength $pins($group)]} { error "group $group has no clock pins" }
  set arrivals {}
  set group_slew 0.0
  set slew_pin ""
  foreach name [concat $pins($group) $gates($group)] {
    set pin [get_pins $name]
    set arrival [get_property $pin arrival_max_rise]
    set slew [get_property $pin slew_max]
    if {$arrival eq "" || $slew eq ""} { error "no clock arrival or slew at $name" }
    if {$name in $pins($group)} { lappend arrivals $arrival }
    if {$slew > $group_slew} { set group_slew $slew; set slew_pin $name }
  }
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "%-6d %6d %6d %9.1f %9.1f %9.1f %9.1f %9.1f  %s" $group [llength $arrivals] [llength $gates($group)] \
    $low $mean $high \
    [expr {$high - $low}] $group_slew $slew_pin]
  set worst_slew [expr {max($worst_slew, $group_slew)}]
}
puts [format "clock report: worst clock-pin slew %.1f ps" $worst_slew]
