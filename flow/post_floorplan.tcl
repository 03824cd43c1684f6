# Floorplan clean-up

# Constants through an inverter or buffer
# Synthesis leaves some constants as an inverter or buffer on a tie cell. Liberty
# gives such a driver a real slew, nothing repairs it as a constant, and in run 6
# two of them drove 256 and 259 loads (4.27 ns of slew at the slow corner). Each
# gets a tie cell of the right value in its place, repeated until none is left,
# since one inverter can feed another. The tie repair below then splits the nets.
set block [ord::get_db_block]
set db [ord::get_db]
set replaced 0
for {set round 0} {$round < 8} {incr round} {
  # find them first, then change them, so that no destroyed cell is visited
  set found {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(INV|BUF)} $master]} continue
    set input [$inst findITerm A]
    set output [$inst findITerm Y]
    if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} continue
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        lappend found [list [$inst getName] [[$iterm getInst] getName]]
      }
    }
  }
  if {![llength $found]} break
  set old_ties {}
  foreach pair $found {
    lassign $pair inst_name tie_name
    set inst [$block findInst $inst_name]
    set tie [$block findInst $tie_name]
    set master [[$inst getMaster] getName]
    set high [string match TIEHI* [[$tie getMaster] getName]]
    if {[string match INV* $master]} { set high [expr {!$high}] }
    set output [$inst findITerm Y]
    set constant_net [$output getNet]
    set cell_and_port [expr {$high ? $::env(TIEHI_CELL_AND_PORT) : $::env(TIELO_CELL_AND_PORT)}]
    set new_tie [odb::dbInst_create $block [$db findMaster [lindex $cell_and_port 0]] ${inst_name}_tie]
    set loads [expr {[llength [$constant_net getITerms]] + [llength [$constant_net getBTerms]] - 1}]
    $output disconnect
    [$inst findITerm A] disconnect
    [$new_tie findITerm [lindex $cell_and_port 1]] connect $constant_net
    puts "post-floorplan: $master $inst_name on tie $tie_name replaced by tie [expr {$high ? "high" : "low"}], $loads loads"
    odb::dbInst_destroy $inst
    lappend old_ties $tie_name
    incr replaced
  }
  # the old tie cells go once they drive nothing
  foreach tie_name [lsort -unique $old_ties] {
    set tie [$block findInst $tie_name]
    set used 0
    foreach iterm [$tie getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} { set used 1 }
    }
    if {$used} continue
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        $iterm disconnect
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $tie
  }
}
if {$round == 8} { error "post-floorplan: constants through inverters remain after 8 rounds" }
puts "post-floorplan: $replaced inverters or buffers of constants replaced by tie cells"

# Split the tie nets again. remove_buffers runs after the flow's own tie repair and
# merges the buffered constants back into one net (one TIELO drove 1,386 pins in a
# score lane), whose 9 ns slew then spoils every path that passes a gate on it.
set tielo [lindex $::env(TIELO_CELL_AND_PORT) 0]
set tielo_lib [get_name [get_property [lindex [get_lib_cell $tielo] 0] library]]
repair_tie_fanout -separation $::env(TIE_SEPARATION) $tielo_lib/$tielo/[lindex $::env(TIELO_CELL_AND_PORT) 1]
set tiehi [lindex $::env(TIEHI_CELL_AND_PORT) 0]
set tiehi_lib [get_name [get_property [lindex [get_lib_cell $tiehi] 0] library]]
repair_tie_fanout -separation $::env(TIE_SEPARATION) $tiehi_lib/$tiehi/[lindex $::env(TIEHI_CELL_AND_PORT) 1]

# swap the flops for scan flops
source [file join [file dirname [info script]] scan_swap.tcl]
