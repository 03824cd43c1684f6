# Flow-table tag ECO

ECO_TAG := build/eco/tag
ECO_PATCH := patch -p0 -d $(ECO_TAG) --batch --fuzz=0 --no-backup-if-mismatch --reject-file=-

.PHONY: eco-rtl eco-bench eco-function eco-synth

# copy the release RTL and bench and apply the patches
# rtl/ and tb/ stay as they are, so that make still rebuilds the signed-off database.
# A patch that needs fuzz or leaves a rejected hunk stops the build.
eco-rtl:
	rm -rf $(ECO_TAG)
	mkdir -p $(ECO_TAG)
	cp -r rtl tb $(ECO_TAG)/
	$(ECO_PATCH) < eco/tag_rtl.patch
	$(ECO_PATCH) < eco/tag_tb.patch
	# The bench allows twelve runs, so the tag run takes the second random seed's place.
	sed -e 's#"rtl/#"$(ECO_TAG)/rtl/#' -e 's#"tb/#"$(ECO_TAG)/tb/#' -e 's#"tb"#"$(ECO_TAG)/tb"#' \
	  -e 's#"+test=random +seed=2"#"+test=tag"#' design.json > $(ECO_TAG)/design.json
	grep -q '"+test=tag"' $(ECO_TAG)/design.json
	@echo "eco-rtl: $(ECO_TAG) patched from eco/tag_rtl.patch and eco/tag_tb.patch"

# run the release bench on the patched RTL
ECO_TAG_CONFIG := signoff/dromore_tag.toml

eco-bench: eco-rtl
	signoff run $(ECO_TAG_CONFIG) --only lock,design,bench --out build/signoff/tag-bench -j $(JOBS)

# the function checks of the patched RTL: bench, coverage and mutants
eco-function: eco-rtl
	signoff run $(ECO_TAG_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/tag-function -j $(JOBS)

# synthesis of the patched RTL, with the release's flow settings
ECO_FLOW := $(CURDIR)/build/eco/tag_flow
ECO_FLOW_RESULTS := $(ECO_FLOW)/results/asap7/dromore/base

eco-synth: eco-rtl $(FLOW_WORK)/lib/fakeram7_2048x39_fast.lib $(FLOW_WORK)/lib/fakeregfile_128x64_fast.lib
	rm -rf $(ECO_FLOW)
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ECO_FLOW) \
	  NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE) *_ASAP7_75t_SL' \
	  VERILOG_FILES="$(CURDIR)/$(ECO_TAG)/rtl/dromore_pkg.sv $(filter-out %/dromore_pkg.sv,$(sort $(wildcard $(CURDIR)/$(ECO_TAG)/rtl/*.sv)))" synth
	cp $(ECO_FLOW_RESULTS)/1_2_yosys.v $(ECO_FLOW)/dromore_synth.v
	python3 scripts/cell_counts.py $(ECO_FLOW)/dromore_synth.v dromore | tee $(ECO_FLOW)/cell_counts.txt

# layout ECO on release 1.0's final database
# The patch is found from the two syntheses (scripts/eco_netlist.py), applied to the
# routed database, placed and clocked, repaired on placement estimates and routed
# over the release's wires. The release's post-route repair and final stage then run
# on it, in a work folder of its own.
ECO_LAYOUT := $(CURDIR)/build/eco/tag_layout
ECO_LAYOUT_RESULTS := $(ECO_LAYOUT)/results/asap7/dromore/base
ECO_LAYOUT_LOGS := $(ECO_LAYOUT)/logs/asap7/dromore/base
ECO_LAYOUT_THREADS := 12
ECO_NETLIST_INPUTS := eco/tag_rtl.patch scripts/eco_netlist.py $(FLOW_SYNTH_INPUTS)
ECO_PATCH_INPUTS := flow/eco_tag_apply.py flow/eco_tag_place.tcl flow/eco_tag_scan.tcl
ECO_REPAIR_INPUTS := flow/eco_tag_repair.tcl flow/eco_tag_nets.py flow/eco_sdc.tcl flow/eco_common.tcl
ECO_ROUTE_INPUTS := flow/eco_tag_route.tcl flow/eco_tag_common.tcl flow/pre_global_route.tcl
$(eval $(call flow_stamp,eco_tag_netlist,$$(ECO_NETLIST_INPUTS)))
$(eval $(call flow_stamp,eco_tag_patch,$$(ECO_PATCH_INPUTS)))
$(eval $(call flow_stamp,eco_tag_repair,$$(ECO_REPAIR_INPUTS)))
$(eval $(call flow_stamp,eco_tag_route,$$(ECO_ROUTE_INPUTS)))
ECO_RUN = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ECO_LAYOUT) \
  NUM_CORES=$(ECO_LAYOUT_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)'
ECO_RUN_CORNERS = CORNERS='WC BC TC' \
  TC_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(ECO_LAYOUT)/lib/fakeram7_2048x39_typ.lib $(ECO_LAYOUT)/lib/fakeregfile_128x64_typ.lib'

.PHONY: eco-netlist eco-patch eco-route eco-layout eco-signoff eco-own-checks

$(ECO_FLOW)/dromore_synth.v: $(FLOW_WORK)/eco_tag_netlist.sha
	$(MAKE) --no-print-directory eco-synth

# the patch: new cells, moved inputs, and the ECO's synthesised netlist
eco-netlist: $(ECO_LAYOUT)/plan.json

$(ECO_LAYOUT)/plan.json: $(ECO_FLOW)/dromore_synth.v $(FLOW_WORK)/dromore_final.odb $(FLOW_WORK)/eco_tag_netlist.sha
	@mkdir -p $(ECO_LAYOUT)
	openroad -python -exit flow/eco_tag_cells.py $(FLOW_RESULTS)/6_final.odb $(ECO_LAYOUT)/release_cells.json
	set -o pipefail; python3 scripts/eco_netlist.py $(FLOW_RESULTS)/1_2_yosys.v $(ECO_FLOW)/dromore_synth.v \
	  $(FLOW_HOME)/platforms/asap7/lib/NLDM $(ECO_LAYOUT)/release_cells.json \
	  --patched flow_table.sv,final_select.sv,dromore.sv --hybrid $(ECO_LAYOUT)/dromore_eco_synth.v --plan $@.new \
	  | tee $(ECO_LAYOUT)/netlist.log
	mv $@.new $@

# the patch in the release's final database, placed, clocked and chained
eco-patch: $(ECO_LAYOUT)/tag_patched.odb

$(ECO_LAYOUT)/tag_patched.odb: $(ECO_LAYOUT)/plan.json $(FLOW_WORK)/eco_tag_patch.sha
	mkdir -p $(ECO_LAYOUT_RESULTS) $(ECO_LAYOUT_LOGS) $(ECO_LAYOUT)/lib
	cp $(FLOW_WORK)/lib/*_typ.lib $(FLOW_WORK)/lib/*_fast.lib $(ECO_LAYOUT)/lib/
	set -o pipefail; openroad -python -exit flow/eco_tag_apply.py $(FLOW_RESULTS)/6_final.odb $(ECO_LAYOUT)/plan.json \
	  $(ECO_LAYOUT)/tag_netlist.odb $(ECO_LAYOUT)/apply_report.json | tee $(ECO_LAYOUT_LOGS)/eco_tag_apply.log
	cp $(ECO_LAYOUT)/tag_netlist.odb $(ECO_LAYOUT_RESULTS)/5_0_eco_tag_netlist.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_LAYOUT_RESULTS)/5_0_eco_tag_netlist.sdc
	ECO_TAG_NEW_CELLS=$(ECO_LAYOUT)/tag_netlist.odb.new_cells ECO_TAG_ODB_OUT=$(ECO_LAYOUT)/tag_placed.odb \
	  $(ECO_RUN) run RUN_SCRIPT=$(CURDIR)/flow/eco_tag_place.tcl RUN_LOG_NAME_STEM=5_0_eco_tag_place > /dev/null
	grep "^eco_tag_place" $(ECO_LAYOUT_LOGS)/5_0_eco_tag_place.log
	ECO_TAG_ODB_IN=$(ECO_LAYOUT)/tag_placed.odb ECO_TAG_PLAN=$(ECO_LAYOUT)/plan.json \
	  ECO_TAG_MAP_IN=$(FLOW_RESULTS)/scan_map_final.json ECO_TAG_ODB_OUT=$@.new ECO_TAG_MAP_OUT=$(ECO_LAYOUT)/scan_map_patched.json \
	  ECO_TAG_THREADS=$(ECO_LAYOUT_THREADS) \
	  openroad -exit -threads $(ECO_LAYOUT_THREADS) flow/eco_tag_scan.tcl > $(ECO_LAYOUT_LOGS)/eco_tag_scan.log 2>&1
	grep "^eco_tag_scan" $(ECO_LAYOUT_LOGS)/eco_tag_scan.log | tail -n 12
	mv $@.new $@

# timing repair of the new logic on placement estimates, then routing
eco-route: $(ECO_LAYOUT)/tag_route.odb

$(ECO_LAYOUT)/tag_repaired.odb: $(ECO_LAYOUT)/tag_patched.odb $(FLOW_WORK)/eco_tag_repair.sha
	cp $(ECO_LAYOUT)/tag_patched.odb $(ECO_LAYOUT_RESULTS)/5_0_eco_tag_placed.odb
	cp $(FLOW_RESULTS)/5_route.sdc $(ECO_LAYOUT_RESULTS)/5_route.sdc
	ECO_TAG_NEW_CELLS=$(ECO_LAYOUT)/tag_netlist.odb.new_cells $(ECO_RUN) $(ECO_RUN_CORNERS) \
	  run RUN_SCRIPT=$(CURDIR)/flow/eco_tag_repair.tcl RUN_LOG_NAME_STEM=5_0_eco_tag_repair
	set -o pipefail; grep -A3 "^eco: tag ECO" $(ECO_LAYOUT_LOGS)/5_0_eco_tag_repair.log | tee $(ECO_LAYOUT)/repair_summary.txt
	cp $(ECO_LAYOUT_RESULTS)/5_0_eco_tag.odb $@

$(ECO_LAYOUT)/tag_route.odb: $(ECO_LAYOUT)/tag_repaired.odb $(FLOW_WORK)/eco_tag_route.sha
	set -o pipefail; openroad -python -exit flow/eco_tag_nets.py $(FLOW_RESULTS)/6_final.odb $(ECO_LAYOUT)/tag_repaired.odb \
	  $(ECO_LAYOUT)/nets.txt | tee $(ECO_LAYOUT_LOGS)/eco_tag_nets.log
	cp $(ECO_LAYOUT)/tag_repaired.odb $(ECO_LAYOUT_RESULTS)/5_0_eco_tag.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_LAYOUT_RESULTS)/5_0_eco_tag.sdc
	$(ECO_RUN) run RUN_SCRIPT=$(CURDIR)/flow/eco_tag_route.tcl RUN_LOG_NAME_STEM=5_0_eco_tag_route
	grep "^eco_tag_route" $(ECO_LAYOUT_LOGS)/5_0_eco_tag_route.log
	cp $(ECO_LAYOUT_RESULTS)/5_route.odb $@

# the release's post-route repair and final stage, in the ECO's work folder
# The routed ECO database stands in for the router's, and make is told not to
# remake it from the earlier stages, which this folder does not hold. Where the
# post-route repair stops with routing violations (its report lists them), make
# eco-drc routes the block again and runs the final stage.
ECO_REPAIR_DRC := $(ECO_LAYOUT)/reports/asap7/dromore/base/5_4_eco_drc.rpt
eco-layout: $(ECO_LAYOUT)/tag_route.odb
	cp $(ECO_LAYOUT)/tag_route.odb $(ECO_LAYOUT)/dromore_route.odb
	cp $(ECO_LAYOUT)/scan_map_patched.json $(ECO_LAYOUT_RESULTS)/scan_map.json
	$(MAKE) --no-print-directory FLOW_WORK=$(ECO_LAYOUT) -o $(ECO_LAYOUT)/dromore_route.odb $(ECO_LAYOUT)/dromore_final.odb || \
	  { grep -q "violation type" $(ECO_REPAIR_DRC) && $(MAKE) --no-print-directory eco-drc; }

# a second round of the release's post-route repair, on the database that make
# eco-drc routed again, and the final stage
# The first round times the cells and wires that it adds on estimates; in
# eco-tag-04 the block routed again after it read -65.5 ps setup at SS and 218
# pins over the slew limit on extracted parasitics. As in the release's stage, the
# second round reads a fresh extraction and leaves the clock sinks alone.
.PHONY: eco-second
ECO_ROUND_OUT := dromore_second.odb
eco-second:
	cp $(ECO_LAYOUT)/dromore_eco.odb $(ECO_LAYOUT_RESULTS)/5_route.odb
	rm -f $(ECO_LAYOUT_RESULTS)/5_4_eco.done $(ECO_LAYOUT_RESULTS)/5_4_eco_after.*
	$(ECO_RUN) $(ECO_RUN_CORNERS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract_after ECO_SPEF=after
	$(ECO_RUN) $(ECO_RUN_CORNERS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_second ECO_SPEF=after ECO_CLOCK_SINKS=0
	test -f $(ECO_LAYOUT_RESULTS)/5_4_eco.done
	cp $(ECO_LAYOUT_RESULTS)/5_route.odb $(ECO_LAYOUT)/dromore_eco.odb
	cp $(ECO_LAYOUT_RESULTS)/5_route.odb $(ECO_LAYOUT)/$(ECO_ROUND_OUT)
	rm -f $(ECO_LAYOUT)/dromore_final.odb
	$(MAKE) --no-print-directory FLOW_WORK=$(ECO_LAYOUT) -o $(ECO_LAYOUT)/dromore_eco.odb $(ECO_LAYOUT)/dromore_final.odb

# the clock trees and high-fanout nets of the second round's database
# (flow/eco_tag_trees.tcl), then a third round of the release's post-route repair
# and the final stage. The clock nets' rules come from release 1.0's
# detailed-routing database (flow/eco_tag_clock_rules.py).
.PHONY: eco-trees
eco-trees:
	test -f $(ECO_LAYOUT)/dromore_second.odb
	openroad -python -exit flow/eco_tag_clock_rules.py $(FLOW_RESULTS)/5_2_route.odb $(ECO_LAYOUT)/clock_rules.tsv
	cp $(ECO_LAYOUT)/dromore_second.odb $(ECO_LAYOUT_RESULTS)/5_route.odb
	$(ECO_RUN) $(ECO_RUN_CORNERS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract_trees ECO_SPEF=trees
	ECO_TAG_CLOCK_RULES=$(ECO_LAYOUT)/clock_rules.tsv \
	  $(ECO_RUN) $(ECO_RUN_CORNERS) run RUN_SCRIPT=$(CURDIR)/flow/eco_tag_trees.tcl RUN_LOG_NAME_STEM=5_4_eco_tag_trees
	grep "^eco_tag_trees" $(ECO_LAYOUT_LOGS)/5_4_eco_tag_trees.log
	cp $(ECO_LAYOUT_RESULTS)/5_route.odb $(ECO_LAYOUT)/dromore_eco.odb
	$(MAKE) --no-print-directory eco-second ECO_ROUND_OUT=dromore_third.odb

# sign-off of the ECO's database, then the project's own scripts on it
ECO_SIGNOFF_CONFIG := signoff/dromore_tag.toml

eco-signoff: eco-layout eco-frozen-check eco-shift-ports-check eco-constraints
	status=0; \
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory eco-own-checks || status=1; \
	exit $$status

# The shift load is weighed against the peak power of the ECO's sign-off report,
# in shift mode with the ECO's port groups, so this runs after the sign-off.
eco-own-checks:
	FLOW_RESULTS=$(ECO_LAYOUT_RESULTS) CHECK_WORK=build/checks/tag SCAN_MAP=$(ECO_LAYOUT)/scan_map.json \
	  DROMORE_SIGNOFF_REPORT=$(CURDIR)/build/signoff/dromore-tag/report.json DROMORE_SDC=$(ECO_CONSTRAINTS)/shift.sdc \
	  scripts/own_checks.sh

# the release cells that the ECO removed or moved, against the committed exceptions
.PHONY: eco-frozen eco-frozen-check
eco-frozen: eco-layout
	openroad -python -exit flow/eco_tag_frozen.py $(FLOW_RESULTS)/6_final.odb $(ECO_LAYOUT_RESULTS)/6_final.odb $(ECO_LAYOUT)/frozen.toml

eco-frozen-check: eco-frozen
	cmp $(ECO_LAYOUT)/frozen.toml signoff/dromore_tag_frozen.toml || \
	  { echo "eco: signoff/dromore_tag_frozen.toml is not the ECO database's; copy $(ECO_LAYOUT)/frozen.toml after review"; exit 1; }

# shift-mode port groups of the ECO's netlist
# The new tag flip-flops of the ingress ports are clocked in group 1, so some ports
# change group in shift mode. Sign-off's shift mode reads a copy of the release's
# constraints with the ECO's port groups (eco/shift_port_groups.tcl), which the
# check below writes again from the ECO's final database.
ECO_CONSTRAINTS := $(ECO_LAYOUT)/constraints
.PHONY: eco-constraints eco-shift-ports eco-shift-ports-check

eco-constraints:
	mkdir -p $(ECO_CONSTRAINTS)
	cp constraints/*.sdc $(ECO_CONSTRAINTS)/
	cp eco/shift_port_groups.tcl $(ECO_CONSTRAINTS)/shift_port_groups.tcl

eco-shift-ports: eco-layout
	DROMORE_ODB=$(ECO_LAYOUT_RESULTS)/6_final.odb DROMORE_OUT=$(ECO_LAYOUT)/final.v \
	  openroad -exit -no_splash scripts/write_netlist.tcl
	python3 scripts/shift_port_groups.py $(ECO_LAYOUT)/final.v $(ECO_LAYOUT)/scan_map.json \
	  $(ECO_LAYOUT)/shift_port_groups.tcl $(SHIFT_PORT_LEFS)

eco-shift-ports-check: eco-shift-ports
	cmp $(ECO_LAYOUT)/shift_port_groups.tcl eco/shift_port_groups.tcl || \
	  { echo "eco: eco/shift_port_groups.tcl is not the ECO database's; copy $(ECO_LAYOUT)/shift_port_groups.tcl"; exit 1; }

# hand-off views of the ECO's database, once make eco-signoff has ended
# make eco-handoff HANDOFF_RUN=eco-tag-NN
.PHONY: eco-handoff
eco-handoff:
	$(MAKE) --no-print-directory handoff-views FLOW_RESULTS=$(ECO_LAYOUT_RESULTS) FLOW_WORK=$(ECO_LAYOUT) \
	  HANDOFF=build/handoff-tag HANDOFF_SIGNOFF=build/signoff/dromore-tag HANDOFF_CHECKS=build/checks/tag \
	  HANDOFF_CONSTRAINTS=build/eco/tag_layout/constraints HANDOFF_RUN=$(HANDOFF_RUN)

# routing violations left by the post-route repair: the block routed again
# (flow/eco_tag_drc.tcl), then the final stage. The post-route repair's routed
# database is kept, with its violations, as 5_4_eco_violations.odb, the input here.
.PHONY: eco-drc
eco-drc:
	if [ ! -f $(ECO_LAYOUT_RESULTS)/5_4_eco_violations.odb ] || \
	    [ $(ECO_REPAIR_DRC) -nt $(ECO_LAYOUT_RESULTS)/5_4_eco_violations.odb ]; then \
	  cp $(ECO_LAYOUT_RESULTS)/5_route.odb $(ECO_LAYOUT_RESULTS)/5_4_eco_violations.odb; fi
	ECO_TAG_DRC_REPORT=$(ECO_REPAIR_DRC) \
	  $(ECO_RUN) run RUN_SCRIPT=$(CURDIR)/flow/eco_tag_drc.tcl RUN_LOG_NAME_STEM=5_4_eco_tag_drc > /dev/null
	grep "^eco_tag_drc" $(ECO_LAYOUT_LOGS)/5_4_eco_tag_drc.log
	cp $(ECO_LAYOUT_RESULTS)/5_route.odb $(ECO_LAYOUT)/dromore_eco.odb
	rm -f $(ECO_LAYOUT)/dromore_final.odb
	$(MAKE) --no-print-directory FLOW_WORK=$(ECO_LAYOUT) -o $(ECO_LAYOUT)/dromore_eco.odb $(ECO_LAYOUT)/dromore_final.odb
