# Buffers between output ports and the logic that drives them
#
# Sign-off wants a buffer between every port and the logic. The placer buffers the
# ports before global placement, but scan stitching runs after it and drives each
# scan_out port from its chain's AND gate. find_unbuffered_output_ports lists the
# output ports whose driver is neither a buffer nor a tie cell (the unused dispatch
# bits stay on their ties); buffer_output_ports puts a BUFx2 on a net of its own at
# each, placed at the port just inside the core, as the placer's port buffers are.
# Placed at the driver instead (run 9b), the buffer drove the long wire to the port
# at up to 483 ps of slew.

proc find_unbuffered_output_ports {block} {
  set found {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] in {POWER GROUND}} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "" || [regexp {^(BUF|TIE)} [[[$driver getInst] getMaster] getName]]} continue
    lappend found [list $bterm $driver]
  }
  return $found
}

# ports: a list from find_unbuffered_output_ports; label prefixes the log lines.
# Returns the new port nets.
proc buffer_output_ports {block ports label} {
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set core [$block getCoreArea]
  set new_nets {}
  foreach port $ports {
    lassign $port bterm driver
    set net [$bterm getNet]
    set port_name [$bterm getName]
    set buffer_name [regsub -all {[\[\]]} "${port_name}_port_buffer" _]
    set buffer [odb::dbInst_create $block $master $buffer_name]
    set port_net [odb::dbNet_create $block [regsub -all {[\[\]]} "${port_name}_port_net" _]]
    $port_net setSigType SIGNAL
    $bterm disconnect
    $bterm connect $port_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    set pin_box [$bterm getBBox]
    set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend new_nets $port_net
    puts "$label: buffer $buffer_name between [[$driver getInst] getName] and port $port_name"
  }
  puts "$label: [llength $ports] output ports buffered"
  return $new_nets
}
