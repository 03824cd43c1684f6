# Hand-off views, included from the Makefile
#
# make handoff builds the final database if it is out of date and then the views in
# build/handoff/ (never committed), with a manifest that names the run and the commit:
#   make handoff HANDOFF_RUN=route-08
# make handoff-views writes the views from the final database as it stands, without
# asking the flow stages; make handoff-trial reads them back in a fresh session and
# fails where the black box reads better than the block timed flat.
#
# What the views carry: the sign-off constraints only. The Liberty views and the
# written SDC come from constraints/MODE.sdc as sign-off reads them, without the
# repair margins of the flow settings. The extra hold margin of
# flow/macro_hold_margin.tcl is 0, so the macro clock pins keep the clock's own
# 8 ps of hold uncertainty in the flow as in those files.

HANDOFF := build/handoff
HANDOFF_WORK := $(HANDOFF)/work
# The run whose database the views come from, as runs/ names it (route-08, ...).
HANDOFF_RUN ?=
HANDOFF_THREADS ?= 2
# sign-off's output, for the functional IR figure, and the own checks' output, for
# the shift simulation's activity; both as make signoff leaves them.
HANDOFF_SIGNOFF ?= build/signoff/dromore
HANDOFF_CHECKS ?= build/checks/final
HANDOFF_ODB = $(FLOW_RESULTS)/6_final.odb
HANDOFF_SPEF = $(FLOW_RESULTS)/6_final.spef
HANDOFF_OPENROAD = openroad -exit -no_init -no_splash -threads $(HANDOFF_THREADS)
HANDOFF_CONSTRAINTS ?= constraints
HANDOFF_ENV = FLOW_HOME=$(FLOW_HOME) HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_SPEF=$(HANDOFF_SPEF) HANDOFF_CONSTRAINTS=$(CURDIR)/$(HANDOFF_CONSTRAINTS) \
  HANDOFF_OUT=$(CURDIR)/$(HANDOFF) HANDOFF_WORK=$(CURDIR)/$(HANDOFF_WORK)/lib
HANDOFF_COMMIT = $(shell git rev-parse --short=12 HEAD)$(shell git diff --quiet HEAD -- 2>/dev/null || echo -dirty)

.PHONY: handoff handoff-views handoff-liberty handoff-ir handoff-trial handoff-manifest

handoff: final
	$(MAKE) --no-print-directory handoff-views

handoff-views:
	@test -n "$(HANDOFF_RUN)" || { echo "handoff: name the run, such as make handoff HANDOFF_RUN=route-08"; exit 1; }
	@test -f $(HANDOFF_ODB) -a -f $(HANDOFF_SPEF) || { echo "handoff: no final database and SPEF in $(FLOW_RESULTS)"; exit 1; }
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF_WORK)/logs $(HANDOFF)/sdc/source $(HANDOFF)/scan $(HANDOFF)/ir
	cp $(HANDOFF_ODB) $(HANDOFF)/dromore.odb
	cp $(FLOW_RESULTS)/6_final.gds $(HANDOFF)/dromore.gds
	for corner in SS TT FF; do cp $(HANDOFF_SPEF) $(HANDOFF)/dromore_$$corner.spef || exit 1; done
	$(HANDOFF_ENV) HANDOFF_STEP=physical $(HANDOFF_OPENROAD) flow/handoff_views.tcl > $(HANDOFF_WORK)/logs/physical.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/logs/physical.log; exit 1; }
	for corner in SS TT FF; do \
	  echo "handoff: Liberty at $$corner"; \
	  $(HANDOFF_ENV) HANDOFF_STEP=liberty HANDOFF_CORNER=$$corner $(HANDOFF_OPENROAD) flow/handoff_views.tcl \
	    > $(HANDOFF_WORK)/logs/liberty_$$corner.log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/logs/liberty_$$corner.log; exit 1; }; \
	  $(MAKE) --no-print-directory handoff-liberty CORNER=$$corner || exit 1; \
	done
	for mode in func shift capture; do \
	  echo "handoff: constraints of $$mode"; \
	  $(HANDOFF_ENV) HANDOFF_STEP=sdc HANDOFF_MODE=$$mode $(HANDOFF_OPENROAD) flow/handoff_views.tcl \
	    > $(HANDOFF_WORK)/logs/sdc_$$mode.log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/logs/sdc_$$mode.log; exit 1; }; \
	  ! grep -E "\[(WARNING|ERROR) STA-[0-9]+\].*(not found|no valid objects)" $(HANDOFF_WORK)/logs/sdc_$$mode.log || exit 1; \
	done
	cp $(addprefix $(HANDOFF_CONSTRAINTS)/,func.sdc shift.sdc capture.sdc core_ports.sdc electrical.sdc shift_port_groups.tcl) \
	  $(HANDOFF)/sdc/source/
	cp $(FLOW_WORK)/scan_map.json $(HANDOFF)/scan/
	python3 scripts/scan_table.py $(HANDOFF)/scan/scan_map.json --run "$(HANDOFF_RUN)" --source scan_map.json \
	  --out $(HANDOFF)/scan/scan_table.rst --csv $(HANDOFF)/scan/scan_chains.csv
	$(MAKE) --no-print-directory handoff-ir
	$(MAKE) --no-print-directory handoff-trial
	$(MAKE) --no-print-directory handoff-manifest

# The IR results read sign-off's functional drop and the own checks' shift simulation,
# so they want make signoff to have ended.
handoff-ir:
	rm -rf $(HANDOFF)/ir
	mkdir -p $(HANDOFF)/ir
	HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_SPEF=$(HANDOFF_SPEF) HANDOFF_NETLIST=$(FLOW_RESULTS)/6_final.v \
	  HANDOFF_SCAN_MAP=$(FLOW_WORK)/scan_map.json HANDOFF_CHECKS=$(HANDOFF_CHECKS) HANDOFF_SIGNOFF=$(HANDOFF_SIGNOFF) \
	  HANDOFF_THREADS=$(HANDOFF_THREADS) HANDOFF_RUN="$(HANDOFF_RUN)" scripts/handoff_ir.sh $(HANDOFF)/ir \
	  || echo "handoff: the IR results miss the limit or a figure; see $(HANDOFF)/ir/summary.txt"

handoff-manifest:
	python3 scripts/handoff_manifest.py $(HANDOFF) --run "$(HANDOFF_RUN)" --commit "$(HANDOFF_COMMIT)" \
	  --odb $(HANDOFF_ODB) --signoff $(HANDOFF_SIGNOFF)/report.json
	@echo "handoff: views in $(HANDOFF), listed in $(HANDOFF)/MANIFEST.txt"

# One corner's setup and hold views from the raw model of the Liberty step: first
# with the flat check values, then, once a black-box session has timed the driving
# cell of the SDC into the views' pins, with the hold values raised by what that
# lumped load delays the early arrival beyond the block's own port.
HANDOFF_LIB = $(HANDOFF_WORK)/lib/dromore_$(CORNER)
HANDOFF_VIEWS = python3 scripts/liberty_view.py $(HANDOFF_LIB).raw.lib
handoff-liberty:
	mkdir -p $(HANDOFF)/trial
	$(HANDOFF_VIEWS) $(HANDOFF)/dromore_$(CORNER).lib --checks $(HANDOFF_LIB).checks.json
	$(HANDOFF_VIEWS) $(HANDOFF)/dromore_$(CORNER)_min.lib --checks $(HANDOFF_LIB).checks.json \
	  --spread $(HANDOFF_LIB).spread.json --library dromore_$(CORNER)_min
	HANDOFF_DIR=$(CURDIR)/$(HANDOFF) HANDOFF_CORNER=$(CORNER) FLOW_HOME=$(FLOW_HOME) HANDOFF_PIN_ARRIVALS=$(CURDIR)/$(HANDOFF_LIB).pins.json \
	  $(HANDOFF_OPENROAD) scripts/handoff_blackbox.tcl > $(HANDOFF_WORK)/logs/pins_$(CORNER).log 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/logs/pins_$(CORNER).log; exit 1; }
	$(HANDOFF_VIEWS) $(HANDOFF)/dromore_$(CORNER).lib --checks $(HANDOFF_LIB).checks.json \
	  --port-arrivals $(HANDOFF_LIB).ports.json --pin-arrivals $(HANDOFF_LIB).pins.json
	$(HANDOFF_VIEWS) $(HANDOFF)/dromore_$(CORNER)_min.lib --checks $(HANDOFF_LIB).checks.json \
	  --port-arrivals $(HANDOFF_LIB).ports.json --pin-arrivals $(HANDOFF_LIB).pins.json \
	  --spread $(HANDOFF_LIB).spread.json --library dromore_$(CORNER)_min

# Read the views back as a new user would: the LEF, each Liberty view and a wrapper
# netlist in fresh sessions, the block timed as a black box against its own boundary
# SDC of the corner; beside it, the block's own interface slacks from the Liberty step.
handoff-trial:
	rm -rf $(HANDOFF)/trial
	mkdir -p $(HANDOFF)/trial
	for corner in SS TT FF; do \
	  HANDOFF_DIR=$(CURDIR)/$(HANDOFF) HANDOFF_CORNER=$$corner FLOW_HOME=$(FLOW_HOME) \
	    $(HANDOFF_OPENROAD) scripts/handoff_blackbox.tcl > $(HANDOFF)/trial/blackbox_$$corner.log 2>&1; \
	  grep "^handoff_blackbox:" $(HANDOFF)/trial/blackbox_$$corner.log; \
	  echo "handoff_blackbox: $$corner the same interfaces in the block itself, flat, as the Liberty step timed them:"; \
	  grep "^handoff_views: $$corner block " $(HANDOFF_WORK)/logs/liberty_$$corner.log \
	    || echo "handoff_blackbox: $$corner FAIL no flat interface slacks in $(HANDOFF_WORK)/logs/liberty_$$corner.log"; \
	  echo "handoff_blackbox: $$corner messages of the tools, by kind, with the first of each:"; \
	  grep -E "^\[(WARNING|ERROR) [A-Z]+-[0-9]+\]" $(HANDOFF)/trial/blackbox_$$corner.log | grep -v "STA-1212" \
	    | awk '{key = $$1 " " $$2; count[key]++; if (!(key in first)) { first[key] = $$0; order[++n] = key }} \
	      END {for (i = 1; i <= n; i++) printf "  %5d  %s\n", count[order[i]], substr(first[order[i]], 1, 160)}'; \
	done | tee $(HANDOFF)/trial/summary.txt
	python3 scripts/handoff_compare.py --table $(HANDOFF)/trial/compare.txt \
	  $(foreach corner,SS TT FF,--corner $(corner) $(HANDOFF)/trial/blackbox_$(corner).log $(HANDOFF_WORK)/logs/liberty_$(corner).log)
