# Roanoke-GME build

# Pin the thread count: the placer, resizer and router give the same result only at the same count.
override THREADS := 8
BUILD := build/flow
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
TOP := gme
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CLOCK_PERIOD_PS ?= 8470
PLACE_DENSITY ?= 0.60
MODES := func mbist shift

export BUILD_DIR := $(BUILD)
export THREADS TOP RTL_FILES CLOCK_PERIOD_PS PLACE_DENSITY

KIT := flow/kit.tcl
KIT_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
MACRO_LEFS := $(foreach size,512x32 256x48 256x32 256x64,$(KIT_LEF)/sg13g2_sram/lef/RM_IHPSG13_1P_$(size)_c2_bm_bist.lef)
empty :=
comma := ,
LEFS := $(subst $(empty) $(empty),$(comma),$(KIT_LEF)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT_LEF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(MACRO_LEFS))
GDS_FILES := $(subst $(empty) $(empty),$(comma),$(KIT_LEF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach size,512x32 256x48 256x32 256x64,$(KIT_LEF)/sg13g2_sram/gds/RM_IHPSG13_1P_$(size)_c2_bm_bist.gds))
VIEWS := build/views
SDC := $(wildcard constraints/*.sdc)

# Run a stage when the content of its inputs or settings changed
# $(call stage,NAME,INPUTS,OUTPUT,COMMAND,SETTINGS). Stamps hold content hashes, so a fresh checkout with new file
# dates does not redo a stage whose inputs are unchanged.
define stage
	@mkdir -p $(STAMPS) $(LOGS) $(BUILD)/reports
	@hash=$$( { cat $(2); echo '$(4) $(5)'; } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(3) ] && [ "$$(cat $(STAMPS)/$(1) 2>/dev/null)" = "$$hash" ]; then \
	    echo "$(1): up to date"; \
	else \
	    echo "$(1): running, log in $(LOGS)/$(1).log"; \
	    rm -f $(STAMPS)/$(1); \
	    start=$$(date +%s); \
	    if ! $(4) > $(LOGS)/$(1).log 2>&1; then \
	        tail -n 20 $(LOGS)/$(1).log; echo "$(1): FAILED"; exit 1; \
	    fi; \
	    echo "$$hash" > $(STAMPS)/$(1); \
	    echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	fi
endef

.PHONY: ci bench early model-test synth synth-units floorplan scan pdn place stitch congestion picture timing $(addprefix timing-,$(MODES)) check-floorplan check-floorplan-fails ci-flow clean cts global-route route eco final final-picture timing-cts timing-route timing-eco timing-final views signoff eco-fix chain-definition overview-picture

synth:
	$(call stage,synth,flow/synth.tcl $(RTL_FILES),$(BUILD)/gme_synth.v,yosys -c flow/synth.tcl,$(CLOCK_PERIOD_PS))
	@grep -E "cells$$|Chip area" $(BUILD)/reports/synth_stat.txt | tail -n 2

synth-units:
	$(call stage,synth-units,flow/synth_units.tcl $(RTL_FILES),$(BUILD)/reports/synth_units.txt,yosys -c flow/synth_units.tcl)

floorplan: synth
	$(call stage,floorplan,flow/floorplan.tcl $(KIT) $(BUILD)/gme_synth.v,$(BUILD)/gme_floorplan.odb,openroad -exit flow/floorplan.tcl)
	@grep "^floorplan:" $(LOGS)/floorplan.log

scan: floorplan
	$(call stage,scan,flow/scan.tcl $(KIT) $(BUILD)/gme_floorplan.odb,$(BUILD)/gme_scan.odb,openroad -exit flow/scan.tcl)
	@grep "^scan:" $(LOGS)/scan.log

pdn: scan
	$(call stage,pdn,flow/pdn.tcl $(KIT) $(BUILD)/gme_scan.odb,$(BUILD)/gme_pdn.odb,openroad -exit flow/pdn.tcl)
	@grep "^pdn:" $(LOGS)/pdn.log

place: pdn
	$(call stage,place,flow/place.tcl $(KIT) $(SDC) $(BUILD)/gme_pdn.odb,$(BUILD)/gme_place.odb,openroad -exit flow/place.tcl,$(PLACE_DENSITY))
	@grep -E "^place:|^(worst slack|tns|Design area)" $(LOGS)/place.log

stitch: place
	$(call stage,stitch,flow/stitch.tcl $(KIT) $(SDC) $(BUILD)/gme_place.odb,$(BUILD)/gme_stitch.odb,openroad -exit flow/stitch.tcl)
	@grep -E "^stitch:" $(LOGS)/stitch.log | grep -v "chain [0-9]* has"

timing: $(addprefix timing-,$(MODES))

$(addprefix timing-,$(MODES)): timing-%: stitch
	$(call stage,timing-$*,flow/timing.tcl $(KIT) $(SDC) $(BUILD)/gme_stitch.odb,$(BUILD)/reports/timing_$*_stitch.txt,env MODE=$* STAGE=stitch openroad -exit flow/timing.tcl)
	@grep "^timing:" $(LOGS)/timing-$*.log

cts: stitch
	$(call stage,cts,flow/cts.tcl flow/cts_shift.tcl $(KIT) $(SDC) $(BUILD)/gme_stitch.odb,$(BUILD)/gme_cts.odb,sh -c "openroad -exit flow/cts.tcl && openroad -exit flow/cts_shift.tcl")
	@grep -E "^(cts|scan clock):|^(worst slack|tns|Design area)" $(LOGS)/cts.log

global-route: cts
	$(call stage,global-route,flow/global_route.tcl $(KIT) $(SDC) $(BUILD)/gme_cts.odb,$(BUILD)/gme_grt.odb,openroad -exit flow/global_route.tcl)
	@grep -E "GRT-0096|Total overflow|^(worst slack|tns|Design area)|ANT-" $(LOGS)/global-route.log

route: global-route
	$(call stage,route,flow/route.tcl $(KIT) $(BUILD)/gme_grt.odb,$(BUILD)/gme_route.odb,openroad -exit flow/route.tcl)
	@grep -E "DRT-0199|Number of violations|ANT-|^route:" $(LOGS)/route.log | tail -n 6

# Repair the last timing and electrical misses on the routed database
eco: route
	$(call stage,eco,flow/eco.tcl $(KIT) $(SDC) $(BUILD)/gme_route.odb,$(BUILD)/gme_eco.odb,openroad -exit flow/eco.tcl)
	@grep -E "^eco:|^worst slack|Number of violations" $(LOGS)/eco.log | tail -n 6

# Repair what the ECO leaves on its extraction and reroute only the nets that changed
eco-fix: eco
	$(call stage,eco-fix,flow/eco_fix.tcl $(KIT) $(SDC) $(BUILD)/gme_eco.odb $(BUILD)/gme_eco_end_slow.spef $(BUILD)/gme_eco_end_fast.spef,$(BUILD)/gme_fix1.odb,env FIX_INPUT=gme_eco FIX_OUTPUT=gme_fix1 FIX_LAST=0 openroad -exit flow/eco_fix.tcl)
	@grep -E "^eco_fix:|^worst slack" $(LOGS)/eco-fix.log | tail -n 10
	$(call stage,eco-fix-last,flow/eco_fix.tcl flow/eco_fix_rounds.sh $(KIT) $(SDC) $(BUILD)/gme_fix1.odb $(BUILD)/gme_fix1_end_slow.spef $(BUILD)/gme_fix1_end_fast.spef,$(BUILD)/gme_fix.odb,sh flow/eco_fix_rounds.sh)
	@grep -E "^eco_fix_rounds:|^eco_fix: [0-9]|^eco_fix: setup" $(LOGS)/eco-fix-last.log | tail -n 12

# Time a routed or clocked stage in every mode: make timing-route, timing-cts
timing-cts timing-route timing-eco timing-final: timing-%: %
	@for mode in $(MODES); do \
	    env MODE=$$mode STAGE=$* openroad -exit flow/timing.tcl > $(LOGS)/timing-$$mode-$*.log 2>&1 || { tail -n 20 $(LOGS)/timing-$$mode-$*.log; exit 1; }; \
	    grep "^timing:" $(LOGS)/timing-$$mode-$*.log; \
	done

final: eco-fix
	$(call stage,final,flow/final.tcl flow/stream.py $(BUILD)/gme_fix.odb,$(BUILD)/gme_final.gds,sh -c "openroad -exit flow/final.tcl && klayout -zz -r flow/stream.py -rd def_path=$(BUILD)/gme_final.def -rd gds_path=$(BUILD)/gme_final.gds -rd lyt=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt -rd layer_map=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map -rd lefs=$(LEFS) -rd gds_files=$(GDS_FILES)")
	@grep -E "^(final|stream):" $(LOGS)/final.log

final-picture: final
	$(call stage,final-picture,flow/picture.py $(BUILD)/gme_final.def,$(BUILD)/gme_final.png,klayout -zz -r flow/picture.py -rd def_path=$(BUILD)/gme_final.def -rd png_path=$(BUILD)/gme_final.png -rd lefs=$(LEFS) -rd routed=1)
	@grep "^picture:" $(LOGS)/final-picture.log

# Floorplan overview of the final DEF: outline, macros, placed cells and pin groups
overview-picture: final
	$(call stage,overview-picture,flow/overview.py $(BUILD)/gme_final.def,$(BUILD)/gme_overview.png,klayout -zz -r flow/overview.py -rd def_path=$(BUILD)/gme_final.def -rd png_path=$(BUILD)/gme_overview.png -rd lefs=$(LEFS))
	@grep "^overview:" $(LOGS)/overview-picture.log

congestion: stitch
	$(call stage,congestion,flow/congestion.tcl $(KIT) $(BUILD)/gme_stitch.odb,$(BUILD)/reports/congestion.txt,openroad -exit flow/congestion.tcl)
	@grep -A12 "Final congestion report" $(BUILD)/reports/congestion.txt

picture: stitch
	$(call stage,picture,flow/picture.tcl flow/picture.py $(BUILD)/gme_stitch.odb,$(BUILD)/gme_stitch.png,sh -c "openroad -exit flow/picture.tcl && klayout -zz -r flow/picture.py -rd def_path=$(BUILD)/gme_stitch.def -rd png_path=$(BUILD)/gme_stitch.png -rd lefs=$(LEFS)")
	@grep "^picture:" $(LOGS)/picture.log

# Hand-off views: GDS, abstract LEF, netlist, chain definition, SPEF per corner, Liberty per mode and corner, SDC
# per mode
# Each Liberty view is written in a session that loads its corner alone. The LEF is checked against the floorplan
# and each Liberty view in OpenSTA against the netlist and its mode's SDC, and a failed check fails the target.
# $(call view_step,NAME,COMMAND) runs one step with its own log and prints its time
define view_step
	start=$$(date +%s); \
	if ! $(2) > $(LOGS)/views-$(1).log 2>&1; then \
	    grep -E "FAIL|Error" $(LOGS)/views-$(1).log || tail -n 20 $(LOGS)/views-$(1).log; \
	    echo "views: $(1) FAILED, log in $(LOGS)/views-$(1).log"; exit 1; \
	fi; \
	grep "^views: wrote" $(LOGS)/views-$(1).log; \
	tail -n 1 $(LOGS)/views-$(1).log | grep -E "^(check_lef|views_check): PASS" ; \
	echo "views: $(1) done in $$(( $$(date +%s) - start )) s"
endef

views: final chain-definition
	@mkdir -p $(VIEWS) $(LOGS)
	cp $(BUILD)/gme_final.gds $(VIEWS)/gme.gds
	cp $(BUILD)/gme_final.v $(VIEWS)/gme.v
	@$(call view_step,lef,env VIEWS_DIR=$(VIEWS) openroad -threads $(THREADS) -exit flow/views_lef.tcl)
	@$(call view_step,check-lef,python3 scripts/check_lef.py $(VIEWS)/gme.lef --netlist $(VIEWS)/gme.v)
	@$(call view_step,spef,env VIEWS_DIR=$(VIEWS) openroad -threads $(THREADS) -exit flow/views_spef.tcl)
	@for mode in $(MODES); do \
	    for corner in slow fast; do \
	        $(call view_step,$$mode-$$corner,env MODE=$$mode CORNER=$$corner VIEWS_DIR=$(VIEWS) \
	            openroad -threads $(THREADS) -exit flow/views.tcl); \
	    done; \
	done
	@for mode in $(MODES); do \
	    for corner in slow fast; do \
	        $(call view_step,check-$$mode-$$corner,env MODE=$$mode CORNER=$$corner VIEWS_DIR=$(VIEWS) \
	            sta -no_splash -exit flow/views_check.tcl); \
	    done; \
	done

# Scan chain definition for the tester, traced from the final database
# A chain with problems leaves no definition, and the log keeps what the script found.
chain-definition: final
	@mkdir -p $(VIEWS) $(LOGS)
	@if env DATABASE=$(BUILD)/gme_final.odb DEFINITION=$(VIEWS)/gme_scan_chains.txt openroad -threads 1 -exit \
	        scripts/chain_definition.tcl > $(LOGS)/chain-definition.log 2>&1; then \
	    grep "^chain_definition:" $(LOGS)/chain-definition.log | grep -v reading; \
	else \
	    grep "^chain_definition:" $(LOGS)/chain-definition.log || tail -n 20 $(LOGS)/chain-definition.log; exit 1; \
	fi

# Rebuild from a clean tree to GDS, release 1.1 and then the ECO of release 1.2, and run the sign-off and the
# project's own checks on both
# Release 1.1's sign-off and own checks run beside the ECO's build, and the ECO's sign-off and own checks start as
# soon as the ECO is built, without waiting for release 1.1's. Each runs whatever the others' verdicts, and the
# target fails if any failed. Their logs are in build/signoff/*.log.
SIGNOFF_LOGS := build/signoff
signoff:
	$(MAKE) clean
	$(MAKE) ci-flow timing-route final final-picture overview-picture views THREADS=$(THREADS)
	@$(MAKE) -n own-checks > /dev/null 2>&1 || { echo "signoff: no own-checks target, scripts/checks.mk must define it"; exit 1; }
	@mkdir -p $(SIGNOFF_LOGS); rm -f $(SIGNOFF_LOGS)/*.status; status=0; \
	echo "signoff: release 1.1 sign-off and own checks, and the build of release 1.2"; \
	( signoff run signoff/gme.toml -j $(THREADS) --record > $(SIGNOFF_LOGS)/signoff_1_1.log 2>&1; \
	    echo $$? > $(SIGNOFF_LOGS)/signoff_1_1.status ) & \
	( $(MAKE) own-checks THREADS=$(THREADS) > $(SIGNOFF_LOGS)/own_checks_1_1.log 2>&1; \
	    echo $$? > $(SIGNOFF_LOGS)/own_checks_1_1.status ) & \
	$(MAKE) eco-final eco-rerouted eco-views THREADS=$(THREADS) > $(SIGNOFF_LOGS)/build_1_2.log 2>&1; \
	echo $$? > $(SIGNOFF_LOGS)/build_1_2.status; \
	if [ "$$(cat $(SIGNOFF_LOGS)/build_1_2.status)" = 0 ]; then \
	    echo "signoff: release 1.2 sign-off and own checks"; \
	    ( signoff run signoff/gme_eco.toml -j $(THREADS) --record > $(SIGNOFF_LOGS)/signoff_1_2.log 2>&1; \
	        echo $$? > $(SIGNOFF_LOGS)/signoff_1_2.status ) & \
	    ( $(MAKE) eco-own-checks THREADS=$(THREADS) > $(SIGNOFF_LOGS)/own_checks_1_2.log 2>&1; \
	        echo $$? > $(SIGNOFF_LOGS)/own_checks_1_2.status ) & \
	fi; \
	wait; \
	for part in signoff_1_1 own_checks_1_1 build_1_2 signoff_1_2 own_checks_1_2; do \
	    if [ "$$(cat $(SIGNOFF_LOGS)/$$part.status 2>/dev/null)" = 0 ]; then result=passed; else result=FAILED; status=1; fi; \
	    echo "signoff: $$part $$result, last lines of $(SIGNOFF_LOGS)/$$part.log:"; \
	    tail -n 3 $(SIGNOFF_LOGS)/$$part.log 2>/dev/null; \
	done; \
	if [ $$status -ne 0 ]; then echo "signoff: the sign-off or an own check did not pass"; fi; \
	exit $$status

check-floorplan: stitch
	$(call stage,check-floorplan,scripts/check_floorplan.tcl $(BUILD)/gme_stitch.odb $(wildcard flow/*.tcl),$(BUILD)/reports/check_floorplan.txt,env DATABASE=$(BUILD)/gme_stitch.odb openroad -exit scripts/check_floorplan.tcl)
	@cat $(BUILD)/reports/check_floorplan.txt

check-floorplan-fails: stitch
	@mkdir -p $(BUILD)/check
	openroad -exit scripts/rotate_macro.tcl > $(LOGS)/rotate_macro.log 2>&1
	@if env DATABASE=$(BUILD)/check/rotated.odb REPORT=$(BUILD)/check/rotated.txt openroad -exit scripts/check_floorplan.tcl \
	        > $(LOGS)/check_floorplan_rotated.log 2>&1; then \
	    echo "check-floorplan-fails: the check passed a rotated macro"; exit 1; \
	else \
	    grep -E "FAIL" $(BUILD)/check/rotated.txt; echo "check-floorplan-fails: the check failed the rotated macro, as it must"; \
	fi
	openroad -exit scripts/shift_macro.tcl > $(LOGS)/shift_macro.log 2>&1
	@if env DATABASE=$(BUILD)/check/shifted.odb REPORT=$(BUILD)/check/shifted.txt openroad -exit scripts/check_floorplan.tcl \
	        > $(LOGS)/check_floorplan_shifted.log 2>&1; then \
	    echo "check-floorplan-fails: the check passed a macro outside the die"; exit 1; \
	elif ! grep -E "FAIL containment" $(BUILD)/check/shifted.txt; then \
	    echo "check-floorplan-fails: the check failed the shifted macro, but not on containment"; exit 1; \
	else \
	    echo "check-floorplan-fails: the check failed the macro outside the die, as it must"; \
	fi

ci-flow: synth floorplan scan pdn place stitch timing check-floorplan

# Test command of the README
# The benches of both releases and the derivative's flow run beside release 1.1's flow on the cores that it leaves
# free, and each log is printed whole once all four have ended.
CI_LOGS := build/signoff/ci

ci: model-test eco-model-test
	@mkdir -p $(CI_LOGS)
	@$(MAKE) --no-print-directory bench BENCH_THREADS=3 > $(CI_LOGS)/bench.log 2>&1 & bench=$$!; \
	$(MAKE) --no-print-directory eco-bench BENCH_THREADS=4 > $(CI_LOGS)/eco_bench.log 2>&1 & eco_bench=$$!; \
	$(MAKE) --no-print-directory compact-ci THREADS=$(THREADS) > $(CI_LOGS)/compact.log 2>&1 & compact=$$!; \
	status=0; \
	$(MAKE) --no-print-directory ci-flow check-floorplan-fails early THREADS=$(THREADS) || status=1; \
	wait $$bench || status=1; \
	wait $$eco_bench || status=1; \
	wait $$compact || status=1; \
	for log in bench eco_bench compact; do echo "ci: $$log"; cat $(CI_LOGS)/$$log.log; done; \
	if [ $$status -ne 0 ]; then echo "ci: FAIL"; fi; \
	exit $$status

model-test:
	python3 model/test_model.py

# The benches are simulations, which give the same result at any thread count, so CI may run them on fewer.
BENCH_THREADS ?= $(THREADS)

bench:
	signoff run signoff/gme.toml --only lock,design,bench,coverage,mutants -j $(BENCH_THREADS) --out build/signoff/bench

early: stitch
	signoff run signoff/gme.toml --early $(BUILD)/gme_stitch.odb -j $(THREADS) --out build/signoff/early

clean:
	rm -rf $(STAMPS) $(LOGS) $(BUILD)/reports $(BUILD)/check $(BUILD)/*.odb $(BUILD)/*.def $(BUILD)/*.v $(BUILD)/*.png $(BUILD)/abc.constr \
	    $(BUILD)/*.gds $(BUILD)/*.lef $(BUILD)/*.spef $(VIEWS) build/eco

# Own sign-off scripts
-include scripts/checks.mk

# Source copy with the bench patch
include flow/source.mk

# Hand-off view steps, first written for release 1.2
include flow/eco/views.mk

# Release 2.0
include flow/compact/compact.mk
