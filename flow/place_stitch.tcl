# Scan stitching after global placement

# Cut the stagger groups on the timing-driven placement. That placement starts
# again from the core centre, so groups cut on the placement without pins ended
# up spread over the whole core width (run 8), and each group's tree with them.
source [file join [file dirname [info script]] scan_stitch.tcl]

# Stitching drives each scan_out port from its chain's AND gate, after the placer
# has buffered the ports. Each such port gets its buffer here, at the port, so that
# the placement's own slew repair and legalization see it (run 9 left them for the
# post-route repair, and sign-off failed them).
source [file join [file dirname [info script]] port_buffers.tcl]
set stitched_ports [find_unbuffered_output_ports [ord::get_db_block]]
set stitched_names [lsort [lmap port $stitched_ports {[lindex $port 0] getName}]]
set scan_out_names [lsort [lmap c [lsearch -all [lrepeat $chain x] x] {format "scan_out\[%d\]" $c}]]
if {$stitched_names ne $scan_out_names} {
  error "place stitch: output ports driven by logic are {$stitched_names}, not the $chain scan_out ports"
}
buffer_output_ports [ord::get_db_block] $stitched_ports "place stitch"

# connect the stitching cells to the supplies
global_connect
