# Tag ECO: routing violations that the post-route repair leaves
#
# The post-route repair (flow/eco.tcl, as release 1.0 runs it) routes the nets that
# it changed over the kept wires, with the route stage's capacities. In run E of
# eco-tag-03 its detailed routing stopped at 490 violations that 58 passes did not
# change, around the final selects, where the ECO placed its cells most densely.
# Routing again only the 16,612 nets near those violations, over the kept wires of
# the rest, went to 36,507 violations and then stopped at 6,628 that 58 passes did
# not change (eco-tag-04). Here, as in the route stage, every signal wire is removed
# and the whole block routed again with the ECO's capacities
# (tag_route_all in flow/eco_tag_common.tcl). Nothing is placed or sized.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_violations.odb 5_route.sdc
set block [ord::get_db_block]

# the violations that the post-route repair left
set file [open $::env(ECO_TAG_DRC_REPORT)]
set count [regexp -all -line {^\s*violation type} [read $file]]
close $file
if {$count == 0} { error "eco_tag_drc: no violation in $::env(ECO_TAG_DRC_REPORT)" }
puts "eco_tag_drc: $count violations"

remove_fillers
source [file join [file dirname [info script]] eco_tag_common.tcl]
set ::block $block
tag_route_all 5_4_eco_tag eco_tag_drc
