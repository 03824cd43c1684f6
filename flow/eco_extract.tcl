# Extraction of the routed wires for the post-route repair
#
# Extracts 5_route.odb with OpenRCX, writes RESULTS_DIR/5_4_eco_ECO_SPEF.spef and
# RESULTS_DIR/5_4_eco_ECO_SPEF.slack (worst setup and hold slack), and
# reports the timing with it at the slow and the fast corner. The session writes no
# database: extract_parasitics drops the router's patch shapes from the wires
# (run 7's GDS lost them so), so the repair reads the SPEF in a session of its own.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_sdc.tcl]
load_design 5_route.odb [eco_write_load_sdc]
source [file join [file dirname [info script]] eco_common.tcl]
source [file join [file dirname [info script]] final_names.tcl]
# legal flat names for the clone cells and nets of the placement repair, as in
# flow/eco.tcl: with the raw '/' in their names their wires were lost from the SPEF
# on reading (STA-1648, STA-1650)
fix_final_names [ord::get_db_block]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_4_eco_$::env(ECO_SPEF).spef
write_spef $spef
foreach corner $::env(CORNERS) { read_spef -corner $corner $spef }
# port delays against the register that sign-off would choose (flow/eco_sdc.tcl)
eco_port_constraints
eco_report "[string map {_ { }} $::env(ECO_SPEF)] repair, extracted parasitics"
# the worst setup and hold slack, in seconds, for the stage's decision on a second
# round of repair
set slack [open $::env(RESULTS_DIR)/5_4_eco_$::env(ECO_SPEF).slack w]
puts $slack "[sta::worst_slack_cmd max] [sta::worst_slack_cmd min]"
close $slack
