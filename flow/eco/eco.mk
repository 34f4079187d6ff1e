# Release 1.2: functional ECO on the final database of release 1.1

# The Makefile of commit 1f82155 includes this file, with release 1.1's sources in rtl/ and model/. Later commits
# hold the current release's sources there, with release 1.2's patches folded in, so no make file includes it.

ECO := build/eco
ECO_SOURCE := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco-source

# Patched copy of the RTL, bench, model and cases
# The frozen sources stay as they are. Each patch in eco/ applies to the copy in name order, and the copy's
# design.json names the copied files.
eco-source: $(ECO_SOURCE)/design.json

$(ECO_SOURCE)/design.json: design.json flow/eco/design_copy.py $(ECO_PATCHES) $(RTL_FILES) $(wildcard tb/* model/*.py) \
        $(shell find tests/cases -type f)
	@rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	@cp -r rtl tb model tests design.json $(ECO_SOURCE)/
	@for patch in $(ECO_PATCHES); do \
	    echo "eco-source: applying $$patch"; \
	    patch -p1 -s --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch || { echo "eco-source: FAIL $$patch"; exit 1; }; \
	done
	@python3 flow/eco/design_copy.py $(ECO_SOURCE)

ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SOURCE)/design.json"))["files"]))')
ECO_ENV := env BUILD_DIR=$(BUILD) ECO_DIR=$(ECO) ECO_START=$(BUILD)/gme_final.odb ECO_SPEF=$(BUILD)/gme_fix_end \
    ECO_CHAINS=$(VIEWS)/gme_scan_chains.txt

.PHONY: eco-synth eco-cones eco-patch eco-route eco-final eco-rerouted eco-chain-definition

# Synthesize the patched copy with the frozen synthesis script
eco-synth: eco-source
	@mkdir -p $(ECO)/synth/reports
	$(call stage,eco-synth,flow/synth.tcl $(ECO_SOURCE)/design.json $(ECO_RTL_FILES),$(ECO)/synth/gme_synth.v,env BUILD_DIR=$(ECO)/synth RTL_FILES="$(ECO_RTL_FILES)" yosys -c flow/synth.tcl,$(CLOCK_PERIOD_PS))
	@grep -E "cells$$" $(ECO)/synth/reports/synth_stat.txt | tail -n 1

# Fan-in cones of the changed registers and outputs in the new netlist
eco-cones: eco-synth
	$(call stage,eco-cones,flow/eco/cones.py flow/eco/changes.txt $(ECO)/synth/gme_synth.v,$(ECO)/cones.tcl,python3 flow/eco/cones.py $(ECO)/synth/gme_synth.v flow/eco/changes.txt $(ECO)/cones.tcl)
	@grep "^cones:" $(LOGS)/eco-cones.log

# Copy the cones into release 1.1's final database, place, stitch and repair the new cells
eco-patch: eco-cones final chain-definition
	$(call stage,eco-patch,flow/eco/patch.tcl flow/eco/repair.tcl $(KIT) $(SDC) $(ECO)/cones.tcl $(BUILD)/gme_final.odb $(BUILD)/gme_fix_end_slow.spef $(BUILD)/gme_fix_end_fast.spef $(VIEWS)/gme_scan_chains.txt,$(ECO)/gme_eco_placed.odb,sh -c "$(ECO_ENV) openroad -exit flow/eco/patch.tcl && $(ECO_ENV) openroad -exit flow/eco/repair.tcl")
	@grep -E "^eco_(patch|repair):" $(LOGS)/eco-patch.log | grep -v "cells removed:"

# Route the changed nets, keeping every other net's wires
eco-route: eco-patch
	$(call stage,eco-route,flow/eco/route.tcl $(KIT) $(ECO)/gme_eco_placed.odb $(ECO)/eco_changes.txt,$(ECO)/gme_eco_routed.odb,$(ECO_ENV) openroad -exit flow/eco/route.tcl)
	@grep -E "^eco_route:|DRT-0199|ANT-" $(LOGS)/eco-route.log | tail -n 6

# Final database, netlist and GDS of release 1.2
eco-final: eco-route
	$(call stage,eco-final,flow/eco/final.tcl flow/stream.py $(ECO)/gme_eco_routed.odb,$(ECO)/gme_eco_final.gds,sh -c "$(ECO_ENV) openroad -exit flow/eco/final.tcl && klayout -zz -r flow/stream.py -rd def_path=$(ECO)/gme_eco_final.def -rd gds_path=$(ECO)/gme_eco_final.gds -rd lyt=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt -rd layer_map=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map -rd lefs=$(LEFS) -rd gds_files=$(GDS_FILES)")
	@grep -E "^(eco_final|stream):" $(LOGS)/eco-final.log

# Routes of the unchanged nets against release 1.1
# Fails when an unchanged net came out more than 10% and 2 um longer than it was.
eco-rerouted: eco-final
	@python3 flow/eco/rerouted.py $(BUILD)/gme_final.def $(ECO)/gme_eco_final.def $(ECO)/eco_changes.txt $(ECO)/reports/rerouted.txt

# Scan chain definition of release 1.2
eco-chain-definition: eco-final
	@mkdir -p $(ECO)/views
	@if env DATABASE=$(ECO)/gme_eco_final.odb DEFINITION=$(ECO)/views/gme_scan_chains.txt SOURCE=$(ECO_SOURCE) \
	        openroad -threads 1 -exit \
	        scripts/chain_definition.tcl > $(LOGS)/eco-chain-definition.log 2>&1; then \
	    grep "^chain_definition:" $(LOGS)/eco-chain-definition.log | grep -v reading; \
	else \
	    grep "^chain_definition:" $(LOGS)/eco-chain-definition.log || tail -n 20 $(LOGS)/eco-chain-definition.log; exit 1; \
	fi

.PHONY: eco-bench eco-model-test eco-own-checks eco-own-checks-fails

# Bench, coverage and mutants of the patched copy, and the patched model's self-test
eco-bench: eco-source
	signoff run signoff/gme_eco.toml --only lock,design,bench,coverage,mutants -j $(BENCH_THREADS) \
	    --out build/signoff/eco_bench

eco-model-test: eco-source
	python3 $(ECO_SOURCE)/model/test_model.py

# Own checks of release 1.2
# The benches expect release 1.2's identifiers, and the floorplan check reads release 1.1's placed database, which
# the ECO keeps, with the ECO's scripts beside the flow's.
ECO_CHECK_SETTINGS := CHECK_DB=$(ECO)/gme_eco_final.odb CHECK_AHB_ID=474D4502 CHECK_IDCODE=20C4E001 \
    CHECK_OTHER_AHB_ID=474D4501 CHECK_OTHER_IDCODE=10C4E001 CHECK_SOURCE=$(ECO_SOURCE) \
    CHECK_CONFIG=signoff/gme_eco.toml CHECK_DEFINITION=$(ECO)/views/gme_scan_chains.txt \
    CHECK_FLOW_SCRIPTS="flow/*.tcl flow/eco/*.tcl"

eco-own-checks: eco-final eco-chain-definition
	$(MAKE) --no-print-directory own-checks $(ECO_CHECK_SETTINGS) THREADS=$(THREADS)

eco-own-checks-fails: eco-final eco-chain-definition
	$(MAKE) --no-print-directory own-checks-fails $(ECO_CHECK_SETTINGS) THREADS=$(THREADS)

# Setup and hold slack of hreadyout and hresp on a sign-off run's extraction of the ECO database
ECO_PORTS_SIGNOFF ?= build/signoff/gme_eco
.PHONY: eco-ports
eco-ports: eco-final
	@for mode in func mbist; do \
	    for corner in slow:slow_1p08V_125C fast:fast_1p32V_m40C; do \
	        $(ECO_ENV) MODE=$$mode CORNER=$${corner%%:*} SPEF=$(ECO_PORTS_SIGNOFF)/parasitics/$${corner#*:}.spef \
	            openroad -threads 2 -exit flow/eco/ports.tcl > $(LOGS)/eco-ports-$$mode-$${corner%%:*}.log 2>&1 \
	            || { tail -n 5 $(LOGS)/eco-ports-$$mode-$${corner%%:*}.log; exit 1; }; \
	        grep "^eco_ports:" $(LOGS)/eco-ports-$$mode-$${corner%%:*}.log; \
	    done; \
	done

# The route comparison must fail when it is not told which nets the ECO changed
.PHONY: eco-rerouted-fails
eco-rerouted-fails: eco-final
	@printf "# no changed nets\n" > $(ECO)/reports/no_changes.txt
	@if python3 flow/eco/rerouted.py $(BUILD)/gme_final.def $(ECO)/gme_eco_final.def $(ECO)/reports/no_changes.txt \
	        $(ECO)/reports/rerouted_no_changes.txt; then \
	    echo "eco-rerouted-fails: the comparison passed without the list of changed nets"; exit 1; \
	else \
	    echo "eco-rerouted-fails: the comparison failed without the list of changed nets, as it must"; \
	fi

# Hand-off views of release 1.2
include flow/eco/views.mk
eco-views-files: eco-final
eco-views: eco-chain-definition
