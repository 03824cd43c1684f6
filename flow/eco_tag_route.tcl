# Tag ECO routing: every signal net of the patched and repaired block routed again
# (tag_route_all in flow/eco_tag_common.tcl)

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_eco_tag.odb 5_0_eco_tag.sdc
set block [ord::get_db_block]
source [file join [file dirname [info script]] eco_tag_common.tcl]
set ::block $block
tag_route_all 5_0_eco_tag eco_tag_route
