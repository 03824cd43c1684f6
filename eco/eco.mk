# Flow-table tag ECO

ECO_TAG := build/eco/tag
ECO_PATCH := patch -p0 -d $(ECO_TAG) --batch --fuzz=0 --no-backup-if-mismatch --reject-file=-

.PHONY: eco-rtl eco-bench eco-function eco-synth

# copy the release RTL and bench and apply the patches
# rtl/ and tb/ stay as release 1.0 has them, so that make still rebuilds its database.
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
