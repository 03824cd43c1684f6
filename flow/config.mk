# Dromore flow settings

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_SCRIPTS := $(PROJECT_DIR)/flow

export DESIGN_NAME = dromore
export DESIGN_NICKNAME = dromore
export PLATFORM = asap7

# synthesis
export VERILOG_FILES ?= $(PROJECT_DIR)/rtl/dromore_pkg.sv \
  $(filter-out %/dromore_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/constraints/flow.sdc
export DROMORE_CONSTRAINTS = $(PROJECT_DIR)/constraints
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef \
  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# corners for repair
# OpenSTA skips a library that it has read once, so the fast corner reads renamed
# copies of the macro views that the Makefile writes under build/flow/lib.
export CORNERS = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export DROMORE_FAST_LIBS ?= $(PROJECT_DIR)/build/flow/lib
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) \
  $(DROMORE_FAST_LIBS)/fakeram7_2048x39_fast.lib \
  $(DROMORE_FAST_LIBS)/fakeregfile_128x64_fast.lib
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# floorplan
export DIE_AREA = 0 0 220.32 260.82
export CORE_AREA = 2.16 2.16 218.16 258.66
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/post_floorplan.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/pdn_check.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Remove the synthesis buffers instead of the slow floorplan timing repair. Timing
# driven placement and the resizer buffer the nets again where they need it.
export REMOVE_ABC_BUFFERS = 1

# pins
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/pins.tcl
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks

# placement
# Run 5 placed at a target density of 0.60 while the cells fill about 37% of the
# area that the macros leave free: they packed to 0.60 in the middle and north of
# the core, and detailed routing left thousands of M2 end-of-line and short
# violations there. A target near the real fill, and one site of padding each side
# of every cell, spread the pins that M2 reaches.
export PLACE_DENSITY = 0.50
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/place_stitch.tcl
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/place_connect.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_connect.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_SCRIPTS)/place_connect.tcl
export SKIP_REPORT_METRICS = 1
export TNS_END_PERCENT = 20

# stages after the floorplan
include $(FLOW_SCRIPTS)/stages.mk
