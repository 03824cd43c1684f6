# The block's port interfaces, their worst slacks and arrivals, for the hand-off scripts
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
      lappend slacks [expr {[llength $paths] ? [format "%.2f" [get_property [lindex $paths 0] slack]] : "none"}]
    }
    dict set found $interface $slacks
  }
  return $found
}

# A JSON object of named pin tables, {name {pin {rise t fall t}} ...}, in ps, with
# extra members given as JSON text
proc write_pin_tables {file_name tables {extra {}}} {
  set members [list {  "unit": "ps"}]
  foreach member $extra { lappend members "  $member" }
  dict for {table pins} $tables {
    set items {}
    dict for {name values} $pins {
      set fields [lmap transition [dict keys $values] { format {"%s": %s} $transition [dict get $values $transition] }]
      lappend items [format {    "%s": {%s}} $name [join $fields {, }]]
    }
    lappend members [format "  \"%s\": {\n%s\n  }" $table [join $items ",\n"]]
  }
  set file [open $file_name w]
  puts $file "{\n[join $members ",\n"]\n}"
  close $file
}
