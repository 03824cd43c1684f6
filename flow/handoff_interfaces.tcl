# The block's port interfaces and their worst slacks, for the hand-off scripts
#
# interface_slacks: for each interface, the worst setup and hold slack of the paths
# from or to its ports, in the block itself or in a wrapper whose ports have the
# block's names, as {name {setup hold}} in the session's time unit; "none" where no
# path is timed.

set handoff_interfaces {
  "ingress in" from {ing*_valid ing*_data[*]}
  "ingress ready out" to {ing*_ready}
  "completion in" from {cpl*_valid cpl*_data[*]}
  "completion ready out" to {cpl*_ready}
  "dispatch out" to {dsp*_valid dsp*_data[*]}
  "dispatch ready in" from {dsp*_ready}
  "scan_in" from {scan_in[*]}
  "scan_out" to {scan_out[*]}
  "rst_n" from {rst_n}
}

proc interface_slacks {} {
  set found {}
  foreach {interface direction patterns} $::handoff_interfaces {
    set slacks {}
    foreach side {max min} {
      set paths [find_timing_paths -$direction [get_ports $patterns] -path_delay $side -sort_by_slack -group_path_count 1]
      lappend slacks [expr {[llength $paths] ? [format "%.1f" [get_property [lindex $paths 0] slack]] : "none"}]
    }
    dict set found $interface $slacks
  }
  return $found
}
