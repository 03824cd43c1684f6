# Hold buffer area

proc fail {reason} {
  puts "hold_buffer_area: FAIL $reason"
  exit 1
}

# read the database
if {![info exists ::env(DROMORE_ODB)]} { fail "DROMORE_ODB is not set" }
set database $::env(DROMORE_ODB)
if {![file readable $database]} { fail "cannot read $database" }
puts "hold_buffer_area: reading $database"
if {[catch {read_db $database} message]} { fail "read_db $database: $message" }
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "$database holds no block" }
set dbu [$block getDbUnitsPerMicron]

# The hold repair of repair_timing (OpenROAD 26Q2) names its buffers hold1, hold2 and so
# on. Delay cells (HB*) count under any name, and so do buffers with an ECO prefix.
set limit_pct 10.0
set prefixes {}
if {[info exists ::env(DROMORE_HOLD_PREFIXES)]} { set prefixes $::env(DROMORE_HOLD_PREFIXES) }
set require_routed 1
if {[info exists ::env(DROMORE_REQUIRE_ROUTED)]} { set require_routed $::env(DROMORE_REQUIRE_ROUTED) }
if {![string is boolean -strict $require_routed]} { fail "DROMORE_REQUIRE_ROUTED ($require_routed) is not 0 or 1" }
puts "hold_buffer_area: repair names hold<N>, delay cells HB*, ECO prefixes [expr {[llength $prefixes] ? $prefixes : {none}}]"

# sort the instances
set cell_area 0.0
set cell_count 0
set skipped(macro) 0
set skipped(fill) 0
set skipped(tap) 0
set prefix_other 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set type [$master getType]
  if {[$master isBlock]} {
    incr skipped(macro)
    continue
  }
  if {$type eq "CORE_SPACER" || [string match FILLER* $master_name] || [string match DECAP* $master_name]} {
    incr skipped(fill)
    continue
  }
  if {$type eq "CORE_WELLTAP" || [string match TAPCELL* $master_name]} {
    incr skipped(tap)
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  incr cell_count

  set name [$inst getName]
  set leaf [lindex [split $name /] end]
  set kind ""
  if {[regexp {^hold[0-9]+$} $leaf]} {
    set kind repair
  } elseif {[string match HB* $master_name]} {
    set kind delay
  } else {
    foreach prefix $prefixes {
      if {[string match $prefix* $name] || [string match $prefix* $leaf]} {
        if {[regexp {^(BUF|HB)} $master_name]} {
          set kind eco
        } else {
          incr prefix_other
        }
        break
      }
    }
  }
  if {$kind eq ""} continue
  if {![info exists count($kind)]} {
    set count($kind) 0
    set kind_area($kind) 0.0
  }
  incr count($kind)
  set kind_area($kind) [expr {$kind_area($kind) + $area}]
  if {![info exists master_count($master_name)]} {
    set master_count($master_name) 0
    set master_area($master_name) 0.0
  }
  incr master_count($master_name)
  set master_area($master_name) [expr {$master_area($master_name) + $area}]
}
if {$cell_count == 0} { fail "no standard cells in $database" }
puts [format "hold_buffer_area: %d standard cells, %.2f um2 (left out: %d macros, %d fill and decap cells, %d tap cells)" \
  $cell_count $cell_area $skipped(macro) $skipped(fill) $skipped(tap)]
if {$prefix_other} {
  puts "hold_buffer_area: $prefix_other instances with an ECO prefix are not buffers and are not counted"
}

# check that the database is routed
set routed_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} { incr routed_nets }
}
if {$routed_nets == 0} {
  if {$require_routed} { fail "$database has no routed signal nets" }
  puts "hold_buffer_area: $database is not routed, so the figure is a trial figure"
}

# report by origin and by master
puts "hold_buffer_area: by origin"
set total_count 0
set total_area 0.0
foreach {kind label} {repair "hold repair (hold<N>)" delay "delay cells (HB*)" eco "ECO buffers by prefix"} {
  if {![info exists count($kind)]} {
    set count($kind) 0
    set kind_area($kind) 0.0
  }
  puts [format "  %-26s %7d  %10.2f um2" $label $count($kind) $kind_area($kind)]
  incr total_count $count($kind)
  set total_area [expr {$total_area + $kind_area($kind)}]
}
puts "hold_buffer_area: by master"
foreach master_name [lsort [array names master_count]] {
  puts [format "  %-26s %7d  %10.2f um2" $master_name $master_count($master_name) $master_area($master_name)]
}

# judge the share
set share [expr {100.0 * $total_area / $cell_area}]
set summary [format "%d hold buffers (%d repair, %d delay cells, %d ECO), %.2f um2 of %.2f um2 standard-cell area, %.2f%% (limit %.0f%%)" \
  $total_count $count(repair) $count(delay) $count(eco) $total_area $cell_area $share $limit_pct]
if {$routed_nets == 0} { append summary ", unrouted database" }
if {$share >= $limit_pct} { fail $summary }
puts "hold_buffer_area: PASS $summary"
