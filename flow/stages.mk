# Dromore settings after floorplan

# parasitics
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/set_rc.tcl

# scan stitching after global placement (flow/place_stitch.tcl)
export DROMORE_SCAN_MAP = $(RESULTS_DIR)/scan_map.json

# clock tree
# The tree step repairs nothing itself. The post-tree script reads the constraints
# again against the built tree, so that the port budgets count from the real mean
# arrival, and repairs setup and hold after that.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export DROMORE_FLOW_SDC = $(PROJECT_DIR)/constraints/flow.sdc
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export MIN_CLK_ROUTING_LAYER = M5

# tree plan
# A group is a band of the core about 54 um wide and 250 um high with about 2,400
# flops, so a leaf cluster of 16 flops covers about 10 um. Clusters of 16 within
# 30 um keep a leaf net near 10 fF of pins and 40 um of wire, which a BUFx4 drives
# at about 20 ps of slew at TT, a third of the 60 ps limit. A buffer every 40 um
# along the trunks keeps their slew at the same level.
export CTS_CLUSTER_SIZE = 16
export CTS_CLUSTER_DIAMETER = 30
export CTS_BUF_DISTANCE = 40

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/place_connect.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 3
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# finishing
# The register files have no layout, so the merge must accept empty masters.
export GDS_ALLOW_EMPTY = fake.*

# The hand-off map is traced again on the final database, because repair clones
# clock gates after stitching.
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/scan_map_final.tcl
export DROMORE_FINAL_SCAN_MAP = $(RESULTS_DIR)/scan_map_final.json

# repair margins after the floorplan
# Run 6 repaired setup with no margin and missed it at sign-off by 4.2 ps on
# extracted wires; run 7's reroute cost about 10 ps. Setup repair from placement on
# keeps 10 ps, and the slew repair 10% below each pin's limit. This setting
# replaces the 0 of config.mk, which synthesis and the floorplan still read
# (neither repairs timing).
export SETUP_SLACK_MARGIN = 10
export SLEW_MARGIN = 10

# no gate cloning in the timing repairs that read it
# Cloned clock gates sit outside the planned tree, and their flat names carry the
# hierarchy separator, so that their parasitics can't be read back. This setting
# reaches the flow's repair_timing_helper (the post-tree and global-route repairs);
# ORFS's repair step after detailed placement (3_6) calls repair_timing directly
# and still clones (run 10), so the final stage renames the clones
# (flow/final_names.tcl). The post-route repair skips cloning itself.
export SKIP_GATE_CLONING = 1
