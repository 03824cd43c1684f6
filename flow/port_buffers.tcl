# Buffers between ports and the logic behind them
#
# Sign-off wants a buffer between every port and the logic. The placer buffers the
# ports before global placement, but scan stitching runs after it and drives each
# scan_out port from its chain's AND gate, and connects each scan_in port straight
# to the scan input of its chain's first flop. find_unbuffered_output_ports lists the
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

# A BUFx2 at a port, just inside the core, with the port moved onto a net of its
# own. Returns the buffer and the port's new net; the caller connects the buffer.
proc port_buffer_at {block bterm} {
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set core [$block getCoreArea]
  set port_name [$bterm getName]
  set buffer [odb::dbInst_create $block $master [regsub -all {[\[\]]} "${port_name}_port_buffer" _]]
  set port_net [odb::dbNet_create $block [regsub -all {[\[\]]} "${port_name}_port_net" _]]
  $port_net setSigType SIGNAL
  $bterm disconnect
  $bterm connect $port_net
  set pin_box [$bterm getBBox]
  set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return [list $buffer $port_net]
}

# ports: a list from find_unbuffered_output_ports; label prefixes the log lines.
# Returns the new port nets.
proc buffer_output_ports {block ports label} {
  set new_nets {}
  foreach port $ports {
    lassign $port bterm driver
    set net [$bterm getNet]
    lassign [port_buffer_at $block $bterm] buffer port_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    lappend new_nets $port_net
    puts "$label: buffer [$buffer getName] between [[$driver getInst] getName] and port [$bterm getName]"
  }
  puts "$label: [llength $ports] output ports buffered"
  return $new_nets
}

# Input ports named like pattern that reach a cell other than a buffer: the scan_in
# ports that stitching connected to their chains' first flops, where no repair has
# put a hold buffer since (scan_in[27] in run 10b, which sign-off failed). Only the
# stitched ports are asked for: the clock ports reach their clock muxes and the
# tree on purpose, and scan_en is held constant in every sign-off mode. Returns the
# ports' bterms.
proc find_unbuffered_input_ports {block pattern} {
  set found {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
    if {![string match $pattern [$bterm getName]]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend found $bterm
        break
      }
    }
  }
  return $found
}

# ports: bterms from find_unbuffered_input_ports. A BUFx2 at each port takes the
# port on a net of its own and drives the port's old net.
# Returns the new port nets.
proc buffer_input_ports {block ports label} {
  set new_nets {}
  foreach bterm $ports {
    set net [$bterm getNet]
    lassign [port_buffer_at $block $bterm] buffer port_net
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
    lappend new_nets $port_net
    puts "$label: buffer [$buffer getName] between port [$bterm getName] and net [$net getName]"
  }
  puts "$label: [llength $ports] input ports buffered"
  return $new_nets
}
