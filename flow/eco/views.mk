# Release 1.2 hand-off views

ECO_VIEWS_DB ?= build/eco/gme_eco_final.odb
ECO_VIEWS_NETLIST ?= build/eco/gme_eco_final.v
ECO_VIEWS_GDS ?= build/eco/gme_eco_final.gds
ECO_VIEWS_DIR ?= build/eco/views
ECO_VIEWS_REPORTS ?= build/eco/reports/views
ECO_VIEWS_LOGS ?= build/eco/logs
ECO_VIEWS_SDC_DIR ?= constraints
ECO_VIEWS_THREADS ?= $(THREADS)
ECO_VIEWS_MODES ?= func mbist shift
ECO_VIEWS_CORNERS ?= slow typ fast

# Settings that every view script reads
# flow/kit.tcl, which the SPEF step sources, also wants a build folder, although it writes nothing there.
ECO_VIEWS_ENV = env THREADS=$(ECO_VIEWS_THREADS) VIEWS_DB=$(ECO_VIEWS_DB) VIEWS_DIR=$(ECO_VIEWS_DIR) \
    VIEWS_REPORTS=$(ECO_VIEWS_REPORTS) VIEWS_SDC_DIR=$(ECO_VIEWS_SDC_DIR) BUILD_DIR=$(dir $(ECO_VIEWS_DB))

# $(call eco_view_step,NAME,COMMAND) runs one step with its own log and prints its verdict and time
# A step passes when its command ends with status 0. The lines that a step prints about what it wrote or found
# are repeated here, and a failed step prints its FAIL, Error and OVER lines.
define eco_view_step
	start=$$(date +%s); \
	if ! $(2) > $(ECO_VIEWS_LOGS)/views-$(1).log 2>&1; then \
	    grep -E "FAIL|Error|OVER" $(ECO_VIEWS_LOGS)/views-$(1).log || tail -n 20 $(ECO_VIEWS_LOGS)/views-$(1).log; \
	    echo "eco-views: $(1) FAIL in $$(( $$(date +%s) - start )) s, log in $(ECO_VIEWS_LOGS)/views-$(1).log"; \
	    exit 1; \
	fi; \
	grep -E "^(views: wrote|lef_antenna: [0-9]+ inputs|compare_views: [a-z_]+, )" $(ECO_VIEWS_LOGS)/views-$(1).log; \
	tail -n 1 $(ECO_VIEWS_LOGS)/views-$(1).log | grep -E "^(check_lef|views_check|compare_views): PASS"; \
	echo "eco-views: $(1) PASS in $$(( $$(date +%s) - start )) s"
endef

.PHONY: eco-views eco-views-files eco-views-lef eco-views-timing eco-views-compare

eco-views: eco-views-lef eco-views-compare

# Copy the layout and netlist
eco-views-files:
	@for file in $(ECO_VIEWS_DB) $(ECO_VIEWS_NETLIST) $(ECO_VIEWS_GDS); do \
	    test -f $$file || { echo "eco-views: FAIL, $$file is missing"; exit 1; }; \
	done
	@mkdir -p $(ECO_VIEWS_DIR) $(ECO_VIEWS_REPORTS) $(ECO_VIEWS_LOGS)
	cp $(ECO_VIEWS_GDS) $(ECO_VIEWS_DIR)/gme.gds
	cp $(ECO_VIEWS_NETLIST) $(ECO_VIEWS_DIR)/gme.v

# Abstract LEF with antenna figures
eco-views-lef: eco-views-files
	@$(call eco_view_step,lef,$(ECO_VIEWS_ENV) openroad -threads $(ECO_VIEWS_THREADS) -exit flow/eco/views_lef.tcl)
	@$(call eco_view_step,check-lef,python3 scripts/check_lef.py $(ECO_VIEWS_DIR)/gme.lef \
	    --netlist $(ECO_VIEWS_DIR)/gme.v --antenna)

# SPEF per corner and Liberty per mode and corner, each Liberty from a session with its corner alone
eco-views-timing: eco-views-files
	@$(call eco_view_step,spef,$(ECO_VIEWS_ENV) openroad -threads $(ECO_VIEWS_THREADS) -exit flow/eco/views_spef.tcl)
	@for mode in $(ECO_VIEWS_MODES); do \
	    for corner in $(ECO_VIEWS_CORNERS); do \
	        $(call eco_view_step,$$mode-$$corner,$(ECO_VIEWS_ENV) MODE=$$mode CORNER=$$corner \
	            openroad -threads $(ECO_VIEWS_THREADS) -exit flow/eco/views.tcl); \
	    done; \
	done
	@for mode in $(ECO_VIEWS_MODES); do \
	    for corner in $(ECO_VIEWS_CORNERS); do \
	        $(call eco_view_step,check-$$mode-$$corner,$(ECO_VIEWS_ENV) MODE=$$mode CORNER=$$corner \
	            sta -no_splash -exit flow/eco/views_check.tcl); \
	    done; \
	done

# Liberty arcs against flat timing at the timing corners
eco-views-compare: eco-views-timing
	@for mode in $(ECO_VIEWS_MODES); do \
	    for corner in slow fast; do \
	        $(call eco_view_step,compare-$$mode-$$corner,$(ECO_VIEWS_ENV) MODE=$$mode CORNER=$$corner \
	            sta -no_splash -exit flow/eco/compare_views.tcl); \
	    done; \
	done
