# Bump map

# Write one source file for each rail, as analyze_power_grid reads them, and return
# the number of bumps of each rail. Bumps stand on a 50 um grid centred on the block,
# VDD and VSS in a checkerboard, each with a 16 um pad. Bumps whose centre falls off
# the die are left out.
proc write_bump_maps {block folder supply} {
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [expr {[$die dx] / double($dbu)}]
  set height [expr {[$die dy] / double($dbu)}]
  set first_x [expr {fmod($width / 2, 50)}]
  set first_y [expr {fmod($height / 2, 50)}]
  set counts {}
  foreach net {VDD VSS} parity {0 1} voltage [list $supply 0] {
    set file [open $folder/bumps_$net.csv w]
    set count 0
    for {set column 0} {$first_x + 50 * $column < $width} {incr column} {
      for {set row 0} {$first_y + 50 * $row < $height} {incr row} {
        if {($column + $row) % 2 != $parity} continue
        set x [expr {$first_x + 50 * $column}]
        set y [expr {$first_y + 50 * $row}]
        puts $file [format "%.3f,%.3f,16.0,%s" $x $y $voltage]
        incr count
      }
    }
    close $file
    dict set counts $net $count
  }
  return $counts
}
