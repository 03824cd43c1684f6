# Placement report

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(DROMORE_STAGE_DB)
read_sdc $::env(DROMORE_SDC)
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stage [file rootname $::env(DROMORE_STAGE_DB)]
set mode [file rootname [file tail $::env(DROMORE_SDC)]]
set summary_path $::env(WORK_HOME)/${stage}_summary.txt
set summary [open $summary_path w]

# utilization over the core, counting cells and macros
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match FILLER* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
puts $summary [format "stage %s, %s mode at the slow corner (WC)" $stage $mode]
puts $summary [format "core %.2f x %.2f um, %.0f um2" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $core_area]
puts $summary [format "cells %d, %.0f um2 (taps included); macros %.0f um2" $cells $cell_area $macro_area]
puts $summary [format "utilization %.1f%% (cells and macros over the core)" [expr {100 * ($cell_area + $macro_area) / $core_area}]]

# timing at the slow corner
if {[regexp {^[4-6]_} $stage]} { set_propagated_clock [all_clocks] }
estimate_parasitics -placement
set wns [worst_slack -corner WC -max]
set tns [total_negative_slack -corner WC -max]
puts $summary [format "setup WNS %.1f ps, TNS %.1f ps" $wns $tns]
if {[regexp {^[4-6]_} $stage]} {
  puts $summary [format "hold WNS %.1f ps, TNS %.1f ps at the fast corner (BC)" \
    [worst_slack -corner BC -min] [total_negative_slack -corner BC -min]]
}
close $summary
report_checks -path_delay max -corner WC -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/${stage}_${mode}_worst_paths.rpt
report_checks -path_delay max -corner WC -group_path_count 200 -endpoint_path_count 1 \
  -format end > $::env(REPORTS_DIR)/${stage}_${mode}_endpoints.rpt

# layout picture
# The display controls need the GUI, so the grid is deleted from this session (the
# database is not written) to leave macros, cells and pins in the picture.
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] { odb::dbSWire_destroy $swire }
}
save_image -width 1200 $::env(WORK_HOME)/${stage}.png

set file [open $summary_path]
puts [read $file]
close $file
