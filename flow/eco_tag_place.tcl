# Tag ECO placement of new cells

foreach variable {ECO_TAG_ODB_IN ECO_TAG_NEW_CELLS ECO_TAG_ODB_OUT} {
  if {![info exists ::env($variable)]} { puts "eco_tag_place: FAIL $variable is not set"; exit 1 }
}
set_thread_count [expr {[info exists ::env(ECO_TAG_THREADS)] ? $::env(ECO_TAG_THREADS) : 4}]
read_db $::env(ECO_TAG_ODB_IN)
set block [ord::get_db_block]

# read the names of the new cells
set file [open $::env(ECO_TAG_NEW_CELLS)]
set new_cells {}
foreach name [split [string trim [read $file]] "\n"] {
  set inst [$block findInst $name]
  if {$inst == "NULL"} { puts "eco_tag_place: FAIL new cell $name is not in the database"; exit 1 }
  lappend new_cells $inst
  set is_new($name) 1
}
close $file
puts "eco_tag_place: [llength $new_cells] new cells"

# lock every placed cell of the release, so that only new cells move
set locked {}
foreach inst [$block getInsts] {
  if {[info exists is_new([$inst getName])]} continue
  if {[$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco_tag_place: [llength $locked] release cells locked"

# record where the new cells start
foreach inst $new_cells {
  set start([$inst getName]) [$inst getLocation]
}

detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# report how far legalisation moved the new cells
set moves {}
foreach inst $new_cells {
  lassign $start([$inst getName]) x0 y0
  lassign [$inst getLocation] x1 y1
  lappend moves [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / 1000.0}]
}
set moves [lsort -real $moves]
set count [llength $moves]
puts [format "eco_tag_place: legalisation moved new cells by %.2f um on average, %.2f um at the 90th percentile, %.2f um at most" \
  [expr {[tcl::mathop::+ {*}$moves] / $count}] [lindex $moves [expr {int($count * 0.9)}]] [lindex $moves end]]
write_db $::env(ECO_TAG_ODB_OUT)
puts "eco_tag_place: wrote $::env(ECO_TAG_ODB_OUT)"
