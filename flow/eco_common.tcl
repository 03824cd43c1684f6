# Shared set-up of the post-route repair sessions (flow/eco_extract.tcl, flow/eco.tcl)

set_propagated_clock [all_clocks]
# The flow's extra hold margin at the macros is taken off, so that these sessions
# read the timing that sign-off reads; the repair keeps margins of its own.
set ::macro_hold_extra 0
source [file join [file dirname [info script]] macro_hold_margin.tcl]

proc eco_report {label} {
  puts "eco: $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators -format end -digits 1
}
