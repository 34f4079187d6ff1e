# The compact derivative

# The source copy's RTL, synthesized with the frozen synthesis script, on the derivative's own outline. The stages
# are release 1.1's scripts, which read their database folder from BUILD_DIR, apart from the floorplan and the clock
# select stage, which are the derivative's own.
COMPACT := build/compact
COMPACT_STAMPS := $(COMPACT)/stamps
COMPACT_LOGS := $(COMPACT)/logs
COMPACT_ENV := env BUILD_DIR=$(COMPACT)
COMPACT_VIEWS := $(COMPACT)/views

# Run a stage of the derivative when the content of its inputs or settings changed
# $(call compact_stage,NAME,INPUTS,OUTPUT,COMMAND,SETTINGS), as stage does for release 1.1.
define compact_stage
	@mkdir -p $(COMPACT_STAMPS) $(COMPACT_LOGS) $(COMPACT)/reports
	@hash=$$( { cat $(2); echo '$(4) $(5)'; } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(3) ] && [ "$$(cat $(COMPACT_STAMPS)/$(1) 2>/dev/null)" = "$$hash" ]; then \
	    echo "compact-$(1): up to date"; \
	else \
	    echo "compact-$(1): running, log in $(COMPACT_LOGS)/$(1).log"; \
	    rm -f $(COMPACT_STAMPS)/$(1); \
	    start=$$(date +%s); \
	    if ! $(4) > $(COMPACT_LOGS)/$(1).log 2>&1; then \
	        tail -n 20 $(COMPACT_LOGS)/$(1).log; echo "compact-$(1): FAILED"; exit 1; \
	    fi; \
	    echo "$$hash" > $(COMPACT_STAMPS)/$(1); \
	    echo "compact-$(1): done in $$(( $$(date +%s) - start )) s"; \
	fi
endef

COMPACT_SDC := $(SDC)

.PHONY: compact-synth compact-floorplan compact-scan compact-pdn compact-place compact-stitch compact-timing \
    $(addprefix compact-timing-,$(MODES)) compact-cts compact-global-route compact-congestion-map compact-picture \
    compact-corridor-density compact-trial

# Synthesize the source copy with the frozen synthesis script
compact-synth: source
	$(call compact_stage,synth,flow/synth.tcl $(SOURCE)/design.json $(SOURCE_RTL_FILES),$(COMPACT)/gme_synth.v,env BUILD_DIR=$(COMPACT) RTL_FILES="$(SOURCE_RTL_FILES)" yosys -c flow/synth.tcl,$(CLOCK_PERIOD_PS))
	@grep -E "cells$$|Chip area" $(COMPACT)/reports/synth_stat.txt | tail -n 2

compact-floorplan: compact-synth
	$(call compact_stage,floorplan,flow/compact/floorplan.tcl $(KIT) $(COMPACT)/gme_synth.v,$(COMPACT)/gme_floorplan.odb,$(COMPACT_ENV) openroad -exit flow/compact/floorplan.tcl)
	@grep "^floorplan:" $(COMPACT_LOGS)/floorplan.log

compact-scan: compact-floorplan
	$(call compact_stage,scan,flow/scan.tcl $(KIT) $(COMPACT)/gme_floorplan.odb,$(COMPACT)/gme_scan.odb,$(COMPACT_ENV) openroad -exit flow/scan.tcl)
	@grep "^scan:" $(COMPACT_LOGS)/scan.log

compact-pdn: compact-scan
	$(call compact_stage,pdn,flow/pdn.tcl $(KIT) $(COMPACT)/gme_scan.odb,$(COMPACT)/gme_pdn.odb,$(COMPACT_ENV) openroad -exit flow/pdn.tcl)
	@grep "^pdn:" $(COMPACT_LOGS)/pdn.log

# Place at a target density above the padded cells' share of the free rows
# With a site of padding on each side the movable cells take 886,772 um2 of about 1,312,000 um2 of free rows, 0.68,
# so release 1.1's 0.60 is not feasible here. The placer raised it to 0.67 by itself in the first trial, and its
# timing-driven steps to 0.71, so the derivative sets 0.72.
COMPACT_PLACE_DENSITY := 0.72

compact-place: compact-pdn
	$(call compact_stage,place,flow/place.tcl $(KIT) $(COMPACT_SDC) $(COMPACT)/gme_pdn.odb,$(COMPACT)/gme_place.odb,$(COMPACT_ENV) PLACE_DENSITY=$(COMPACT_PLACE_DENSITY) openroad -exit flow/place.tcl,$(COMPACT_PLACE_DENSITY))
	@grep -E "^place:|^(worst slack|tns|Design area)" $(COMPACT_LOGS)/place.log

compact-stitch: compact-place
	$(call compact_stage,stitch,flow/stitch.tcl $(KIT) $(COMPACT_SDC) $(COMPACT)/gme_place.odb,$(COMPACT)/gme_stitch.odb,$(COMPACT_ENV) openroad -exit flow/stitch.tcl)
	@grep -E "^stitch:" $(COMPACT_LOGS)/stitch.log | grep -v "chain [0-9]* has"

compact-timing: $(addprefix compact-timing-,$(MODES))

$(addprefix compact-timing-,$(MODES)): compact-timing-%: compact-stitch
	$(call compact_stage,timing-$*,flow/timing.tcl $(KIT) $(COMPACT_SDC) $(COMPACT)/gme_stitch.odb,$(COMPACT)/reports/timing_$*_stitch.txt,$(COMPACT_ENV) MODE=$* STAGE=stitch openroad -exit flow/timing.tcl)
	@grep "^timing:" $(COMPACT_LOGS)/timing-$*.log

compact-cts: compact-stitch
	$(call compact_stage,cts,flow/cts.tcl flow/cts_shift.tcl $(KIT) $(COMPACT_SDC) $(COMPACT)/gme_stitch.odb,$(COMPACT)/gme_cts.odb,$(COMPACT_ENV) sh -c "openroad -exit flow/cts.tcl && openroad -exit flow/cts_shift.tcl")
	@grep -E "^(cts|scan clock):|^(worst slack|tns|Design area)" $(COMPACT_LOGS)/cts.log

compact-global-route: compact-cts
	$(call compact_stage,global-route,flow/global_route.tcl $(KIT) $(COMPACT_SDC) $(COMPACT)/gme_cts.odb,$(COMPACT)/gme_grt.odb,$(COMPACT_ENV) openroad -exit flow/global_route.tcl)
	@grep -E "GRT-0096|Total overflow|^(worst slack|tns|Design area)|ANT-" $(COMPACT_LOGS)/global-route.log

# Layout picture of the placed design
compact-picture: compact-stitch
	$(call compact_stage,picture,flow/picture.tcl flow/picture.py $(COMPACT)/gme_stitch.odb,$(COMPACT)/gme_stitch.png,sh -c "$(COMPACT_ENV) openroad -exit flow/picture.tcl && klayout -zz -r flow/picture.py -rd def_path=$(COMPACT)/gme_stitch.def -rd png_path=$(COMPACT)/gme_stitch.png -rd lefs=$(LEFS)")
	@grep "^picture:" $(COMPACT_LOGS)/picture.log

# Cell density of the verify corridor and of the rows under the hypothesis memory, at the stitched placement
compact-corridor-density: compact-stitch
	$(call compact_stage,corridor-density,flow/compact/corridor_density.tcl $(COMPACT)/gme_stitch.odb,$(COMPACT)/reports/corridor_density.txt,env DATABASE=$(COMPACT)/gme_stitch.odb REPORT=$(COMPACT)/reports/corridor_density.txt openroad -threads 1 -exit flow/compact/corridor_density.tcl)
	@cat $(COMPACT)/reports/corridor_density.txt

# Congestion map at global route, as a table of gcells and a picture
# The map's session runs the GUI without a display, since OpenROAD fills its heat maps only there. A GUI session
# can end with status 0 after an error, or wait after one, so the stage passes only when the table and the macro
# outlines were written anew, and a session that waits is stopped after 15 minutes. The picture greys the macros
# and colours every other gcell by its usage, blockages included.
COMPACT_MAP := $(COMPACT)/reports/congestion_map
compact-congestion-map: compact-global-route
	$(call compact_stage,congestion-map,flow/compact/congestion_map.tcl flow/compact/congestion_picture.py $(KIT) $(COMPACT)/gme_grt.odb,$(COMPACT_MAP).png,sh -c "rm -f $(COMPACT_MAP).csv $(COMPACT_MAP).macros $(COMPACT_MAP).png; env BUILD_DIR=$(COMPACT) DATABASE=$(COMPACT)/gme_grt.odb MAP_PREFIX=$(COMPACT_MAP) QT_QPA_PLATFORM=offscreen timeout 900 openroad -gui -no_splash flow/compact/congestion_map.tcl && test -s $(COMPACT_MAP).csv && test -s $(COMPACT_MAP).macros && python3 flow/compact/congestion_picture.py $(COMPACT_MAP).csv $(COMPACT_MAP).macros $(COMPACT_MAP).png")
	@grep -E "^congestion_(map|picture):|Total  " $(COMPACT_LOGS)/congestion-map.log

# Floorplan trial: placement through global route, with the congestion map and the criterion's figures
compact-trial: compact-global-route compact-picture compact-timing compact-corridor-density compact-congestion-map \
    compact-check-floorplan

# Floorplan targets on the placed database
.PHONY: compact-check-floorplan compact-check-floorplan-fails compact-early

compact-check-floorplan: compact-stitch
	$(call compact_stage,check-floorplan,scripts/compact/check_floorplan.tcl $(COMPACT)/gme_stitch.odb $(wildcard flow/*.tcl flow/compact/*.tcl),$(COMPACT)/reports/check_floorplan.txt,env DATABASE=$(COMPACT)/gme_stitch.odb REPORT=$(COMPACT)/reports/check_floorplan.txt FLOW_SCRIPTS="$(wildcard flow/*.tcl flow/compact/*.tcl)" openroad -exit scripts/compact/check_floorplan.tcl)
	@cat $(COMPACT)/reports/check_floorplan.txt

# The check must fail a turned macro, a macro outside the die and a north pin at the bank corner
compact-check-floorplan-fails: compact-stitch
	@mkdir -p $(COMPACT)/check
	@for fault in rotate shift pin; do \
	    env DATABASE=$(COMPACT)/gme_stitch.odb OUTPUT=$(COMPACT)/check/$$fault.odb FAULT=$$fault \
	        openroad -exit scripts/compact/break_floorplan.tcl > $(COMPACT_LOGS)/break_floorplan_$$fault.log 2>&1 \
	        || { tail -n 20 $(COMPACT_LOGS)/break_floorplan_$$fault.log; exit 1; }; \
	    grep "^break_floorplan:" $(COMPACT_LOGS)/break_floorplan_$$fault.log | grep -v wrote; \
	done
	@for case in rotate:orientation shift:containment pin:pin_corner; do \
	    fault=$${case%%:*}; item=$${case#*:}; \
	    if env DATABASE=$(COMPACT)/check/$$fault.odb REPORT=$(COMPACT)/check/$$fault.txt \
	            openroad -exit scripts/compact/check_floorplan.tcl > $(COMPACT_LOGS)/check_floorplan_$$fault.log 2>&1; then \
	        echo "compact-check-floorplan-fails: the check passed the $$fault fault"; exit 1; \
	    elif ! grep -E "^FAIL $$item" $(COMPACT)/check/$$fault.txt; then \
	        echo "compact-check-floorplan-fails: the check failed the $$fault fault, but not on $$item"; exit 1; \
	    fi; \
	done
	@echo "compact-check-floorplan-fails: the check failed the turned macro, the macro outside the die and the pin at the bank corner, as it must"

# Early sign-off of the placed derivative
compact-early: compact-stitch
	signoff run signoff/gme_compact.toml --early $(COMPACT)/gme_stitch.odb -j $(THREADS) --out build/signoff/compact_early

# Route, repair and stream the derivative
.PHONY: compact-route compact-eco compact-eco-fix compact-clock-select compact-long-nets compact-tap-falling compact-final compact-final-picture compact-overview-picture \
    compact-chain-definition compact-views compact-timing-route compact-timing-final

compact-route: compact-global-route
	$(call compact_stage,route,flow/route.tcl $(KIT) $(COMPACT)/gme_grt.odb,$(COMPACT)/gme_route.odb,$(COMPACT_ENV) openroad -exit flow/route.tcl)
	@grep -E "DRT-0199|Number of violations|ANT-|^route:" $(COMPACT_LOGS)/route.log | tail -n 6

compact-eco: compact-route
	$(call compact_stage,eco,flow/eco.tcl $(KIT) $(COMPACT_SDC) $(COMPACT)/gme_route.odb,$(COMPACT)/gme_eco.odb,$(COMPACT_ENV) openroad -exit flow/eco.tcl)
	@grep -E "^eco:|^worst slack|Number of violations" $(COMPACT_LOGS)/eco.log | tail -n 6

compact-eco-fix: compact-eco
	$(call compact_stage,eco-fix,flow/eco_fix.tcl $(KIT) $(COMPACT_SDC) $(COMPACT)/gme_eco.odb $(COMPACT)/gme_eco_end_slow.spef $(COMPACT)/gme_eco_end_fast.spef,$(COMPACT)/gme_fix1.odb,$(COMPACT_ENV) FIX_INPUT=gme_eco FIX_OUTPUT=gme_fix1 FIX_LAST=0 openroad -exit flow/eco_fix.tcl)
	@grep -E "^eco_fix:|^worst slack" $(COMPACT_LOGS)/eco-fix.log | tail -n 10
	$(call compact_stage,eco-fix-last,flow/eco_fix.tcl flow/eco_fix_rounds.sh $(KIT) $(COMPACT_SDC) $(COMPACT)/gme_fix1.odb $(COMPACT)/gme_fix1_end_slow.spef $(COMPACT)/gme_fix1_end_fast.spef,$(COMPACT)/gme_fix.odb,$(COMPACT_ENV) sh flow/eco_fix_rounds.sh)
	@grep -E "^eco_fix_rounds:|^eco_fix: [0-9]|^eco_fix: setup" $(COMPACT_LOGS)/eco-fix-last.log | tail -n 12

# Buffer the clock muxes' select pins
compact-clock-select: compact-eco-fix
	$(call compact_stage,clock-select,flow/compact/clock_select.tcl $(KIT) $(COMPACT_SDC) $(COMPACT)/gme_fix.odb,$(COMPACT)/gme_select.odb,$(COMPACT_ENV) openroad -exit flow/compact/clock_select.tcl)
	@grep -E "^clock_select:|DRT-0199" $(COMPACT_LOGS)/clock-select.log | tail -n 4

# Buffer the long nets of failing paths at their drivers
compact-long-nets: compact-clock-select
	$(call compact_stage,long-nets,flow/compact/long_nets.tcl $(KIT) $(COMPACT_SDC) $(COMPACT)/gme_select.odb $(COMPACT)/gme_fix_end_slow.spef $(COMPACT)/gme_fix_end_fast.spef,$(COMPACT)/gme_long_nets.odb,$(COMPACT_ENV) openroad -exit flow/compact/long_nets.tcl)
	@grep -E "^long_nets:|^worst slack|DRT-0199" $(COMPACT_LOGS)/long-nets.log | tail -n 14

# Clock and reset the falling-edge TAP registers away from the pin from their own drivers
compact-tap-falling: compact-long-nets
	$(call compact_stage,tap-falling,flow/compact/tap_falling.tcl $(KIT) $(COMPACT_SDC) $(COMPACT)/gme_long_nets.odb,$(COMPACT)/gme_tap_falling.odb,$(COMPACT_ENV) openroad -exit flow/compact/tap_falling.tcl)
	@grep -E "^tap_falling: [^ ]+ drives|^tap_falling: wrote|^worst slack|DRT-0199" $(COMPACT_LOGS)/tap-falling.log | tail -n 6

compact-final: compact-tap-falling
	$(call compact_stage,final,flow/compact/final.tcl flow/stream.py $(COMPACT)/gme_tap_falling.odb,$(COMPACT)/gme_final.gds,sh -c "$(COMPACT_ENV) openroad -exit flow/compact/final.tcl && klayout -zz -r flow/stream.py -rd def_path=$(COMPACT)/gme_final.def -rd gds_path=$(COMPACT)/gme_final.gds -rd lyt=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt -rd layer_map=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map -rd lefs=$(LEFS) -rd gds_files=$(GDS_FILES)")
	@grep -E "^(final|stream):" $(COMPACT_LOGS)/final.log

# Time a routed stage of the derivative in every mode: make compact-timing-route, compact-timing-final
compact-timing-route compact-timing-final: compact-timing-%: compact-%
	@for mode in $(MODES); do \
	    $(COMPACT_ENV) MODE=$$mode STAGE=$* openroad -exit flow/timing.tcl > $(COMPACT_LOGS)/timing-$$mode-$*.log 2>&1 \
	        || { tail -n 20 $(COMPACT_LOGS)/timing-$$mode-$*.log; exit 1; }; \
	    grep "^timing:" $(COMPACT_LOGS)/timing-$$mode-$*.log; \
	done

compact-final-picture: compact-final
	$(call compact_stage,final-picture,flow/picture.py $(COMPACT)/gme_final.def,$(COMPACT)/gme_final.png,klayout -zz -r flow/picture.py -rd def_path=$(COMPACT)/gme_final.def -rd png_path=$(COMPACT)/gme_final.png -rd lefs=$(LEFS) -rd routed=1)
	@grep "^picture:" $(COMPACT_LOGS)/final-picture.log

compact-overview-picture: compact-final
	$(call compact_stage,overview-picture,flow/overview.py $(COMPACT)/gme_final.def,$(COMPACT)/gme_overview.png,klayout -zz -r flow/overview.py -rd def_path=$(COMPACT)/gme_final.def -rd png_path=$(COMPACT)/gme_overview.png -rd lefs=$(LEFS))
	@grep "^overview:" $(COMPACT_LOGS)/overview-picture.log

# Scan chain definition of the derivative
compact-chain-definition: compact-final
	@mkdir -p $(COMPACT_VIEWS)
	@if env DATABASE=$(COMPACT)/gme_final.odb DEFINITION=$(COMPACT_VIEWS)/gme_scan_chains.txt SOURCE=$(SOURCE) \
	        openroad -threads 1 -exit scripts/chain_definition.tcl > $(COMPACT_LOGS)/chain-definition.log 2>&1; then \
	    grep "^chain_definition:" $(COMPACT_LOGS)/chain-definition.log | grep -v reading; \
	else \
	    grep "^chain_definition:" $(COMPACT_LOGS)/chain-definition.log || tail -n 20 $(COMPACT_LOGS)/chain-definition.log; exit 1; \
	fi

# Hand-off views, written and checked by release 1.2's view steps on the derivative's database
COMPACT_VIEW_SETTINGS := ECO_VIEWS_DB=$(COMPACT)/gme_final.odb ECO_VIEWS_NETLIST=$(COMPACT)/gme_final.v \
    ECO_VIEWS_GDS=$(COMPACT)/gme_final.gds ECO_VIEWS_DIR=$(COMPACT_VIEWS) ECO_VIEWS_REPORTS=$(COMPACT)/reports/views \
    ECO_VIEWS_LOGS=$(COMPACT_LOGS)

compact-views: compact-final compact-chain-definition
	$(MAKE) --no-print-directory eco-views-lef eco-views-compare compact-views-compare-typical $(COMPACT_VIEW_SETTINGS) THREADS=$(THREADS)

# Liberty arcs against flat timing at the typical corner too
# Release 1.2's views compare the slow and fast corners only. The derivative's views also compare the typical
# Liberty of each mode, with the typical SPEF, by the same script and the same 5 ps bound, after the other
# comparisons in the same sub-make.
.PHONY: compact-views-compare-typical
compact-views-compare-typical: eco-views-compare
	@for mode in $(ECO_VIEWS_MODES); do \
	    $(call eco_view_step,compare-$$mode-typ,$(ECO_VIEWS_ENV) MODE=$$mode CORNER=typ \
	        sta -no_splash -exit flow/eco/compare_views.tcl); \
	done

# Own checks of the derivative
# They are release 1.2's own checks on the derivative's final database, in a check folder of its own, with the
# derivative's floorplan check, the chain replay and the power and drop by mode added.
.PHONY: compact-placed-floorplan compact-own-checks compact-own-checks-fails signoff-compact

COMPACT_OWN_CHECKS := scan-chains scan-shift reset-x insertion-delay hold-buffers power-runs compact-placed-floorplan \
    mbist-netlist chain-replay power-modes
COMPACT_CHECK_SETTINGS := CHECKS=$(COMPACT)/checks CHECK_DB=$(COMPACT)/gme_final.odb CHECK_AHB_ID=474D4502 \
    CHECK_IDCODE=20C4E001 CHECK_OTHER_AHB_ID=474D4501 CHECK_OTHER_IDCODE=10C4E001 CHECK_SOURCE=$(SOURCE) \
    CHECK_CONFIG=signoff/gme_compact.toml CHECK_DEFINITION=$(COMPACT_VIEWS)/gme_scan_chains.txt \
    CHECK_PLACED=$(COMPACT)/gme_stitch.odb CHECK_FLOW_SCRIPTS="flow/*.tcl flow/compact/*.tcl"

compact-placed-floorplan: $(CHECK_PLACED)
	@mkdir -p $(CHECK_DIR)
	@if env DATABASE=$< REPORT=$(CHECK_DIR)/check_floorplan.txt FLOW_SCRIPTS="$(wildcard $(CHECK_FLOW_SCRIPTS))" \
	        openroad -threads 1 -exit scripts/compact/check_floorplan.tcl > $(CHECK_DIR)/check_floorplan.log 2>&1; then \
	    cat $(CHECK_DIR)/check_floorplan.txt; \
	    echo "compact-placed-floorplan: PASS $<, report in $(CHECK_DIR)/check_floorplan.txt"; \
	else \
	    grep "^FAIL" $(CHECK_DIR)/check_floorplan.log || tail -n 20 $(CHECK_DIR)/check_floorplan.log; \
	    echo "compact-placed-floorplan: FAIL $<, log in $(CHECK_DIR)/check_floorplan.log"; exit 1; \
	fi

compact-own-checks: compact-final compact-chain-definition
	$(MAKE) --no-print-directory own-checks $(COMPACT_CHECK_SETTINGS) OWN_CHECKS="$(COMPACT_OWN_CHECKS)" THREADS=$(THREADS)

compact-own-checks-fails: compact-final compact-chain-definition compact-check-floorplan-fails
	$(MAKE) --no-print-directory own-checks-fails chain-replay-fails $(COMPACT_CHECK_SETTINGS) THREADS=$(THREADS)

# Rebuild the derivative from a clean tree to GDS, and run its views, sign-off and own checks
# The views, the sign-off and the own checks run side by side once the database is built, each whatever the
# others' verdicts, and the target fails if any failed. Their logs are in build/signoff/compact_*.log.
# make compact-layout and make compact-signoff-checks are the two halves, without the clean start.
.PHONY: compact-layout compact-signoff-checks
signoff-compact:
	rm -rf $(COMPACT) build/signoff/gme_compact
	$(MAKE) compact-layout THREADS=$(THREADS)
	$(MAKE) compact-signoff-checks THREADS=$(THREADS)

compact-layout: compact-trial compact-timing-route compact-final compact-final-picture compact-overview-picture \
    compact-chain-definition

compact-signoff-checks: source
	@mkdir -p $(SIGNOFF_LOGS); rm -f $(SIGNOFF_LOGS)/compact_*.status; status=0; \
	echo "compact-signoff-checks: views, sign-off and own checks of the derivative"; \
	( $(MAKE) -o compact-chain-definition compact-views THREADS=$(THREADS) > $(SIGNOFF_LOGS)/compact_views.log 2>&1; \
	    echo $$? > $(SIGNOFF_LOGS)/compact_views.status ) & \
	( signoff run signoff/gme_compact.toml -j $(THREADS) --record > $(SIGNOFF_LOGS)/compact_signoff.log 2>&1; \
	    echo $$? > $(SIGNOFF_LOGS)/compact_signoff.status ) & \
	( $(MAKE) -o compact-chain-definition compact-own-checks THREADS=$(THREADS) > $(SIGNOFF_LOGS)/compact_own_checks.log 2>&1; \
	    echo $$? > $(SIGNOFF_LOGS)/compact_own_checks.status ) & \
	wait; \
	for part in compact_views compact_signoff compact_own_checks; do \
	    if [ "$$(cat $(SIGNOFF_LOGS)/$$part.status 2>/dev/null)" = 0 ]; then result=passed; else result=FAILED; status=1; fi; \
	    echo "compact-signoff-checks: $$part $$result, last lines of $(SIGNOFF_LOGS)/$$part.log:"; \
	    tail -n 3 $(SIGNOFF_LOGS)/$$part.log 2>/dev/null; \
	done; \
	if [ $$status -ne 0 ]; then echo "compact-signoff-checks: the views, the sign-off or an own check did not pass"; fi; \
	exit $$status

# The derivative's part of CI: its flow through placement and stitching, its floorplan check and that check's
# failure test, the early sign-off on the placed database and the lock of its configuration
# The lock check has nothing to compare in a checkout without the lock's source, and a run that judges nothing
# fails, so the design check of the configuration runs beside it.
.PHONY: compact-ci compact-lock
compact-lock:
	signoff run signoff/gme_compact.toml --only lock,design --out build/signoff/compact_lock

compact-ci: compact-stitch compact-timing compact-check-floorplan compact-check-floorplan-fails compact-early compact-lock
