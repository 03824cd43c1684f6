# Extra hold margin at the SRAM macros, for the flow's own repair
#
# Hold at the macro inputs came out worse at sign-off than in the flow's estimate:
# run 6 repaired with the flow's 10 ps hold margin and read -18.5 ps at the fast
# corner on extracted wires, at SRAM address and write-data pins; run 7's
# post-route repair, also at 10 ps, read -16.0 ps once every net was routed again.
# The macro clock pins can therefore carry MACRO_HOLD_MARGIN ps more hold
# uncertainty than the clock, so that hold repair leaves that much more slack at
# the macro inputs. The sign-off constraints don't carry it. With ::macro_hold_extra
# set to 0 beforehand, the pins get the clock's own uncertainty again.
#
# The default is 0. Run 8 used 25 ps; on run 9's tree the repair after the tree
# then stopped at 751 hold buffers with -45.4 ps left at a parking buffer's read
# address and 552 ps of total hold slack, while without the extra margin it
# inserted 3,971 and closed hold and setup (+9.4 and +8.3 ps). Macro-input misses
# that routing leaves go to the post-route repair.
set clock_hold_uncertainty 8
if {[info exists ::macro_hold_extra]} {
  set extra $::macro_hold_extra
} elseif {[info exists ::env(MACRO_HOLD_MARGIN)]} {
  set extra $::env(MACRO_HOLD_MARGIN)
} else {
  set extra 0
}
set macro_clock_pins {}
foreach cell [get_cells -hierarchical -filter {ref_name =~ fakeram* || ref_name =~ fakeregfile*}] {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] in {clk rclk wclk}} { lappend macro_clock_pins $pin }
  }
}
if {[llength $macro_clock_pins] < 14} {
  error "macro hold margin: [llength $macro_clock_pins] macro clock pins found, at least 14 expected"
}
set_clock_uncertainty -hold [expr {$clock_hold_uncertainty + $extra}] $macro_clock_pins
puts "macro hold margin: [llength $macro_clock_pins] macro clock pins carry [expr {$clock_hold_uncertainty + $extra}] ps of hold uncertainty"
