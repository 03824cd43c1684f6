# Macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Snap to the M4 and M5 track pitch so that every macro pin lands on a track.
proc snap_down {value} {
  set pitch 0.048
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

proc snap_up {value} {
  set pitch 0.048
  return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}

# collect macros by master
set flow_table {}
set regfiles {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram7_2048x39 { lappend flow_table [$inst getName] }
    fakeregfile_128x64 { lappend regfiles [$inst getName] }
  }
}
set flow_table [lsort -dictionary $flow_table]
set inflight [lsort -dictionary [lsearch -all -inline -not $regfiles *park*]]
set parking [lsort -dictionary [lsearch -all -inline $regfiles *park*]]
puts "macros: [llength $flow_table] flow-table banks, [llength $inflight] in-flight banks, [llength $parking] parking buffers"
if {[llength $flow_table] != 4 || [llength $inflight] != 8 || [llength $parking] != 2} {
  error "expected 4 fakeram7_2048x39 and 8 + 2 fakeregfile_128x64 instances"
}

proc place_bank {name x y orientation} {
  puts [format "  %-48s %8.3f %8.3f %s" $name $x $y $orientation]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}

# flow table on the south edge
# Lane 0 (FT0, FT1) sits west of lane 1 (FT2, FT3). Each lane is a facing pair with
# its logic in the pin channel, and FT1 and FT2 stand back to back.
set ingress_band 20.0
set flow_channel 15.0
set flow_width 20.33
set x [snap_up [expr {$core_left + $ingress_band}]]
set y [snap_up $core_bottom]
place_bank [lindex $flow_table 0] $x $y MY
set x [snap_up [expr {$x + $flow_width + $flow_channel}]]
place_bank [lindex $flow_table 1] $x $y R0
set x [snap_up [expr {$x + $flow_width}]]
place_bank [lindex $flow_table 2] $x $y MY
set x [snap_up [expr {$x + $flow_width + $flow_channel}]]
place_bank [lindex $flow_table 3] $x $y R0

# register files on the north edge
# Five facing pairs spread from the west core edge to the east one, lane 0 in the
# west half and lane 1 in the east half. Each parking buffer stands in the middle of
# its lane's four in-flight banks, because the parked head's flow index selects the
# bank to read in the same cycle. Run 8 put both parking buffers at the east end,
# and that path missed setup by 5.3 ps over 110 um.
set regfile_width 8.36
set regfile_height 33.6
set regfile_channel 19.0
set pair_width [expr {2 * $regfile_width + $regfile_channel}]
set pair_step [expr {($core_right - $core_left - $pair_width) / 4.0}]
set y [snap_down [expr {$core_top - $regfile_height}]]
set north_row [concat [lrange $inflight 0 1] [lindex $parking 0] [lrange $inflight 2 5] \
  [lindex $parking 1] [lrange $inflight 6 7]]
for {set pair 0} {$pair < 5} {incr pair} {
  set x [snap_down [expr {$core_left + $pair * $pair_step}]]
  place_bank [lindex $north_row [expr {2 * $pair}]] $x $y MY
  set x [snap_down [expr {$x + $regfile_width + $regfile_channel}]]
  place_bank [lindex $north_row [expr {2 * $pair + 1}]] $x $y R0
}

# Fix the macros so that the macro placer and legalizer leave them alone.
foreach name [concat $flow_table $north_row] {
  [$block findInst $name] setPlacementStatus FIRM
}
