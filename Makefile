# Dromore-LBS build

SHELL := /bin/bash
SIGNOFF_CONFIG := signoff/dromore.toml
JOBS ?= 8

.PHONY: help bench mutants ci ci-function ci-flow signoff

help:
	@echo "make bench      testbench runs on the RTL (lock, design, bench)"
	@echo "make mutants    bench runs plus coverage and mutants"
	@echo "make ci         what CI runs"
	@echo "make model      Murphi models of the migration protocol (outside CI)"
	@echo "make reference  reference model throughput and stress runs"
	@echo "make signoff    the flow to GDS, the sign-off run and the own scripts"
	@echo "make handoff    hand-off views, IR results and manifest (HANDOFF_RUN=route-NN)"
	@echo "make pictures   layout and power grid pictures of the final database (PICTURE_DB=...)"

include flow/Makefile.fragment

# tools that the machine image may lack
.PHONY: tools
tools:
	command -v rumur >/dev/null || { apt-get update -q && apt-get install -y -q rumur; }

# protocol models

MODEL_BUILD := build/models
MURPHI_MODELS := messages pipeline

.PHONY: model reference

# The five-minute limit is judged on three threads.
MODEL_THREADS ?= 3

$(MODEL_BUILD)/%.c: model/murphi/%.m
	@command -v rumur >/dev/null || $(MAKE) tools
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# Each verifier must finish inside five minutes, so a run past that counts as a failure.
model: $(MURPHI_MODELS:%=$(MODEL_BUILD)/%.verifier)
	@for name in $(MURPHI_MODELS); do \
	  echo "model $$name: checking"; \
	  timeout 300 $(MODEL_BUILD)/$$name.verifier > $(MODEL_BUILD)/$$name.log 2>&1; status=$$?; \
	  grep -E "states, |error|violated|failed" $(MODEL_BUILD)/$$name.log | tail -n 3; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$$name.log; then \
	    echo "model $$name: FAILED, see $(MODEL_BUILD)/$$name.log"; exit 1; \
	  fi; \
	  echo "model $$name: passed"; \
	done

reference:
	python3 model/run_model.py throughput
	python3 model/run_model.py stress

# function checks
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench -j $(JOBS)

mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/mutants -j $(JOBS)

# CI: the function checks beside the flow through global placement
# The flow holds 12 threads in global placement and one for most of its time, so
# the function checks run at the same time on the cores left over. Each part
# prints its time, and the function checks' log follows the flow's output.
CI_FUNCTION_JOBS ?= $(shell n=$$(nproc); echo $$(( n > 14 ? n - 12 : 2 )))
ci:
	@mkdir -p build
	@start=$$(date +%s); \
	{ $(MAKE) --no-print-directory ci-function JOBS=$(CI_FUNCTION_JOBS) > build/ci-function.log 2>&1; \
	  echo $$? > build/ci-function.status; \
	  echo "ci: function checks took $$(( $$(date +%s) - start )) s" >> build/ci-function.log; } & \
	$(MAKE) --no-print-directory ci-flow; flow=$$?; \
	echo "ci: flow through global placement took $$(( $$(date +%s) - start )) s"; \
	wait; cat build/ci-function.log; function=$$(cat build/ci-function.status); \
	echo "ci: function checks exit $$function, flow exit $$flow"; \
	[ "$$function" = 0 ] && [ "$$flow" = 0 ]

# The bench also runs on copies of the RTL with 48 and 64 tree leaves, where the
# lanes search shared cores and the credit turn is built.
ci-function:
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci-function -j $(JOBS) || status=1; \
	$(MAKE) --no-print-directory bench-leaves || status=1; \
	exit $$status

# testbench runs at 48 and 64 tree leaves
.PHONY: bench-leaves
bench-leaves:
	scripts/bench_leaves.sh build/bench_leaves

# The flow builds the global placement on its own, then runs the checks of the
# placed design side by side. Each check's output is printed whole when it ends.
ci-flow: $(FLOW_WORK)/dromore_global_place.odb
	$(MAKE) --no-print-directory -j 6 --output-sync=target ci-placed

.PHONY: ci-placed floorplan-check-placed early-placed
ci-placed: global_place power-sources-check shift-ports-check-placed floorplan-check-placed scan-check-placed early-placed

floorplan-check-placed: $(FLOW_WORK)/dromore_global_place.odb
	python3 scripts/check_floorplan.py $(FLOW_WORK)/dromore_global_place.odb flow/config.mk flow/pins.tcl

# chains and stagger groups of the stitched placement
.PHONY: scan-check-placed
scan-check-placed: $(FLOW_WORK)/dromore_global_place.odb
	DROMORE_ODB=$(FLOW_WORK)/dromore_global_place.odb DROMORE_SCAN_MAP=$(FLOW_WORK)/scan_map_stitched.json \
	  openroad -exit -no_init -threads 4 scripts/check_scan.tcl

early-placed: $(FLOW_WORK)/dromore_global_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_WORK)/dromore_global_place.odb --out build/signoff/early -j $(JOBS)

# sign-off: the flow to GDS, the sign-off command, then the project's own scripts
# The own scripts read the power figure of the sign-off run, so they come second,
# and both verdicts are printed whichever fails.
.PHONY: own-checks handoff

# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=

signoff: drop-estimate final power-sources-check shift-ports-check
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

own-checks:
	scripts/own_checks.sh

# hand-off views: make handoff HANDOFF_RUN=route-NN (flow/handoff.mk)
include flow/handoff.mk

# flow-table tag ECO (eco/eco.mk)
include eco/eco.mk

# layout pictures
# The pictures are drawn from whatever database PICTURE_DB names, so make does not
# run the flow for them.
PICTURE_DB ?= $(FLOW_RESULTS)/6_final.odb
PICTURE_DIR ?= build/pictures

.PHONY: pictures
pictures:
	klayout -zz -r scripts/layout_picture.py -rd database=$(PICTURE_DB) -rd out=$(PICTURE_DIR)
