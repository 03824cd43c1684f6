# Scan stitching after global placement

# Cut the stagger groups on the timing-driven placement. That placement starts
# again from the core centre, so groups cut on the placement without pins ended
# up spread over the whole core width (run 8), and each group's tree with them.
source [file join [file dirname [info script]] scan_stitch.tcl]

# connect the stitching cells to the supplies
global_connect
