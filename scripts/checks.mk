# Own sign-off checks

# Database and folders
# Every check reads CHECK_DB (make own-checks CHECK_DB=build/compact/gme_cts.odb for an earlier stage) and writes
# into a folder named after it. The fault tests break copies of the same database.
CHECKS := build/checks
CHECK_DB ?= build/compact/gme_final.odb
CHECK_NAME := $(basename $(notdir $(CHECK_DB)))
CHECK_DIR := $(CHECKS)/$(CHECK_NAME)
CHECK_THREADS ?= 3
CHECK_MODES := func shift mbist
OPENROAD_CHECK := openroad -threads $(CHECK_THREADS) -exit

# Release of the database
# The benches read the identifiers, and the power runs and the fault model the sources, of the release that CHECK_DB
# belongs to, and a second run with release 1.1's identifiers must fail. make compact-own-checks sets them all.
CHECK_AHB_ID ?= 474D4502
CHECK_IDCODE ?= 20C4E001
CHECK_OTHER_AHB_ID ?= 474D4501
CHECK_OTHER_IDCODE ?= 10C4E001
CHECK_SOURCE ?= build/source
CHECK_CONFIG ?= signoff/gme_compact.toml

# Simulation models
STDCELL_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
STDCELL_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SRAM_MODELS := $(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(foreach size,512x32 256x48 256x32 256x64,$(SRAM_VERILOG)/RM_IHPSG13_1P_$(size)_c2_bm_bist.v)

.PHONY: own-checks own-checks-fails placed-floorplan scan-chains scan-chains-fails chain-definition-fails power-modes power-modes-fails scan-shift scan-shift-fails reset-x reset-x-fails \
    chain-replay chain-replay-fails \
    insertion-delay insertion-delay-fails hold-buffers hold-buffers-fails power-runs power-runs-fails

# Keep the netlists, definitions and simulations between runs
.PRECIOUS: $(CHECKS)/%/shift_power/Vshift_power_tb $(CHECKS)/%/gme.v $(CHECKS)/%/gme_scan_chains.txt $(CHECKS)/%/scan_shift/Vscan_shift_tb \
    $(CHECKS)/%/reset_x.vvp $(CHECKS)/%/gme.odb

# Fail on a database that is not there
# A check that cannot run fails, so a missing stage is never skipped.
%.odb:
	@echo "checks: FAIL $@ does not exist"; exit 1

$(CHECK_DIR)/gme.odb: $(CHECK_DB)
	@mkdir -p $(@D)
	ln -sfn $(abspath $<) $@

# Faulty copies
$(CHECK_DIR)/fault_chain/gme.odb: $(CHECK_DIR)/gme.odb $(CHECK_DIR)/gme_scan_chains.txt scripts/inject_fault.tcl
$(CHECK_DIR)/fault_reset/gme.odb $(CHECK_DIR)/fault_clock/gme.odb $(CHECK_DIR)/fault_hold/gme.odb: \
    $(CHECK_DIR)/gme.odb scripts/inject_fault.tcl
$(addprefix $(CHECK_DIR)/,$(addsuffix /gme.odb,fault_chain fault_reset fault_clock fault_hold)):
	@mkdir -p $(@D)
	@env DATABASE=$(CHECK_DIR)/gme.odb DEFINITION=$(CHECK_DIR)/gme_scan_chains.txt OUTPUT=$@ \
	    FAULT=$(patsubst fault_%,%,$(notdir $(@D))) openroad -threads 1 -exit scripts/inject_fault.tcl \
	    > $(@D)/inject_fault.log 2>&1 || { tail -n 20 $(@D)/inject_fault.log; rm -f $@; exit 1; }
	@grep "^inject_fault:" $(@D)/inject_fault.log | grep -v "reading\|wrote"

# Netlist without fill
$(CHECKS)/%/gme.v: $(CHECKS)/%/gme.odb scripts/write_netlist.tcl
	@env DATABASE=$< NETLIST=$@ openroad -threads 1 -exit scripts/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 \
	    || { tail -n 20 $(@D)/write_netlist.log; rm -f $@; exit 1; }
	@echo "checks: wrote $@"

# Chain definition
# A definition with problems is kept beside the target for diagnosis, and the target is not written.
$(CHECKS)/%/gme_scan_chains.txt: $(CHECKS)/%/gme.odb scripts/scan_chains.tcl
	@if env DATABASE=$< DEFINITION=$@.new $(OPENROAD_CHECK) scripts/scan_chains.tcl > $(@D)/scan_chains.log 2>&1; then \
	    mv $@.new $@; \
	else \
	    grep "^scan_chains:" $(@D)/scan_chains.log || tail -n 20 $(@D)/scan_chains.log; exit 1; \
	fi

scan-chains: $(CHECK_DIR)/gme_scan_chains.txt
	@grep "^scan_chains:" $(CHECK_DIR)/scan_chains.log | grep -v "reading\|wrote"
	@echo "scan-chains: definition in $<"

scan-chains-fails: $(CHECK_DIR)/fault_chain/gme.odb
	@if env DATABASE=$< DEFINITION=$(CHECK_DIR)/fault_chain/gme_scan_chains.txt $(OPENROAD_CHECK) \
	        scripts/scan_chains.tcl > $(CHECK_DIR)/fault_chain/scan_chains.log 2>&1; then \
	    echo "scan-chains-fails: the definition passed a broken chain"; exit 1; \
	else \
	    grep "^scan_chains: FAIL" $(CHECK_DIR)/fault_chain/scan_chains.log | head -n 3; \
	    echo "scan-chains-fails: the definition failed the broken chain, as it must"; \
	fi

chain-definition-fails: $(CHECK_DIR)/fault_chain/gme.odb
	@rm -f $(CHECK_DIR)/fault_chain/chain_definition.txt
	@if env DATABASE=$< DEFINITION=$(CHECK_DIR)/fault_chain/chain_definition.txt SOURCE=$(CHECK_SOURCE) \
	        openroad -threads 1 -exit scripts/chain_definition.tcl > $(CHECK_DIR)/fault_chain/chain_definition.log 2>&1; then \
	    echo "chain-definition-fails: the script passed a broken chain"; exit 1; \
	elif [ -e $(CHECK_DIR)/fault_chain/chain_definition.txt ]; then \
	    echo "chain-definition-fails: the script failed the broken chain but left a definition"; exit 1; \
	else \
	    grep "^chain_definition: FAIL" $(CHECK_DIR)/fault_chain/chain_definition.log | head -n 3; \
	    echo "chain-definition-fails: the script failed the broken chain, as it must"; \
	fi

# Cell models from Liberty, with the clock gate's own model
$(CHECKS)/models/sg13g2_stdcell.v: $(STDCELL_LIBERTY)
	@mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_dir $<; write_verilog -noattr $@"

# Kit cell models with a clock-to-output delay
# Icarus gives the zero-delay kit models new data behind a clock buffer, so each register's output gets 0.1 ns.
$(CHECKS)/models/sg13g2_stdcell_delayed.v: $(STDCELL_VERILOG)/sg13g2_stdcell.v
	@mkdir -p $(@D)
	awk '/^module /{sequential=0} /ihp_(dff|latch)/{sequential=1} \
	    sequential && /^[ \t]*buf \(Q(_N)?,/{sub(/buf \(/, "buf #(0.1) (")} {print}' $< > $@

# Scan shift simulation
$(CHECKS)/%/scan_shift/Vscan_shift_tb: $(CHECKS)/%/gme.v $(CHECKS)/models/sg13g2_stdcell.v scripts/sim/sg13g2_slgcp_1.v \
    scripts/sim/scan_shift_tb.sv
	@echo "checks: building the scan shift simulation of $<, log in $(@D)/build.log"
	@mkdir -p $(@D)
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
	    -DFUNCTIONAL --top-module scan_shift_tb --build-jobs $(CHECK_THREADS) -Mdir $(@D) \
	    $(CHECKS)/models/sg13g2_stdcell.v scripts/sim/sg13g2_slgcp_1.v $(SRAM_MODELS) $< scripts/sim/scan_shift_tb.sv \
	    > $(@D)/build.log 2>&1 || { tail -n 20 $(@D)/build.log; exit 1; }

# $(call run_scan_shift,SIMULATION,DEFINITION,LOG)
define run_scan_shift
	awk '/^chain/ {printf "%x\n", $$5}' $(2) > $(3:.log=.hex); \
	$(1) +lengths=$(3:.log=.hex) +verilator+rand+reset+2 +verilator+seed+1 > $(3) 2>&1; \
	grep "^scan_shift:" $(3) | grep -v "cycle [0-9]* of"; \
	tail -n 5 $(3) | grep -q "^scan_shift: PASS"
endef

scan-shift: $(CHECK_DIR)/scan_shift/Vscan_shift_tb $(CHECK_DIR)/gme_scan_chains.txt
	@$(call run_scan_shift,$<,$(CHECK_DIR)/gme_scan_chains.txt,$(CHECK_DIR)/scan_shift.log)

scan-shift-fails: $(CHECK_DIR)/fault_chain/scan_shift/Vscan_shift_tb $(CHECK_DIR)/gme_scan_chains.txt
	@if $(call run_scan_shift,$<,$(CHECK_DIR)/gme_scan_chains.txt,$(CHECK_DIR)/fault_chain/scan_shift.log); then \
	    echo "scan-shift-fails: the simulation passed a broken chain"; exit 1; \
	else \
	    echo "scan-shift-fails: the simulation failed the broken chain, as it must"; \
	fi

# Four-state simulation after reset
$(CHECKS)/%/reset_x.vvp: $(CHECKS)/%/gme.v $(CHECKS)/models/sg13g2_stdcell_delayed.v scripts/sim/reset_x_tb.sv
	@iverilog -g2012 -DFUNCTIONAL -s reset_x_tb -o $@ $(STDCELL_VERILOG)/sg13g2_udp.v \
	    $(CHECKS)/models/sg13g2_stdcell_delayed.v $(SRAM_MODELS) $< scripts/sim/reset_x_tb.sv \
	    > $(@D)/reset_x_build.log 2>&1 || { grep -v "sorry: ifnone" $(@D)/reset_x_build.log | tail -n 20; exit 1; }

# $(call run_reset_x,SIMULATION,LOG[,IDCODE,AHB_ID])
define run_reset_x
	timeout 120 vvp -n $(1) +idcode=$(or $(3),$(CHECK_IDCODE)) +ahb_id=$(or $(4),$(CHECK_AHB_ID)) > $(2) 2>&1; \
	grep "^reset_x:" $(2); \
	tail -n 5 $(2) | grep -q "^reset_x: PASS"
endef

reset-x: $(CHECK_DIR)/reset_x.vvp
	@$(call run_reset_x,$<,$(CHECK_DIR)/reset_x.log)

reset-x-fails: $(CHECK_DIR)/fault_reset/reset_x.vvp $(CHECK_DIR)/reset_x.vvp
	@if $(call run_reset_x,$<,$(CHECK_DIR)/fault_reset/reset_x.log); then \
	    echo "reset-x-fails: the simulation passed a register without reset"; exit 1; \
	else \
	    echo "reset-x-fails: the simulation failed the register without reset, as it must"; \
	fi
	@if $(call run_reset_x,$(CHECK_DIR)/reset_x.vvp,$(CHECK_DIR)/reset_x_other_release.log,$(CHECK_OTHER_IDCODE),$(CHECK_OTHER_AHB_ID)); then \
	    echo "reset-x-fails: the simulation passed the other release's identifiers"; exit 1; \
	else \
	    echo "reset-x-fails: the simulation failed the other release's identifiers, as it must"; \
	fi

# Chain definition replay
# The replay reads the hand-off definition, not the one that scan-chains writes, and fails at the generator on a
# line that it cannot read and at the build on an instance that the netlist does not have.
CHECK_DEFINITION ?= build/compact/views/gme_scan_chains.txt
CHAIN_REPLAY_MODELS := $(STDCELL_VERILOG)/sg13g2_udp.v $(CHECKS)/models/sg13g2_stdcell_delayed.v $(SRAM_MODELS)
CHAIN_REPLAY_INPUTS := $(CHECK_DIR)/gme.v $(CHECKS)/models/sg13g2_stdcell_delayed.v scripts/sim/chain_replay.py \
    scripts/sim/chain_replay_tb.sv

# $(call run_chain_replay,DEFINITION,FOLDER)
define run_chain_replay
	mkdir -p $(2); \
	rm -f $(2)/chain_replay.vvp $(2)/chain_replay.log; \
	if ! python3 scripts/sim/chain_replay.py $(1) $(2)/chain_replay_elements.svh > $(2)/generate.log 2>&1; then \
	    grep "^chain_replay:" $(2)/generate.log | grep -v reading || tail -n 20 $(2)/generate.log; \
	    echo "chain_replay: FAIL"; false; \
	elif ! iverilog -g2012 -DFUNCTIONAL -I $(2) -s chain_replay_tb -o $(2)/chain_replay.vvp $(CHAIN_REPLAY_MODELS) \
	        $(CHECK_DIR)/gme.v scripts/sim/chain_replay_tb.sv > $(2)/build.log 2>&1; then \
	    grep -v "sorry: ifnone" $(2)/build.log | tail -n 20; \
	    echo "chain_replay: FAIL the simulation did not build, log in $(2)/build.log"; false; \
	else \
	    grep "^chain_replay:" $(2)/generate.log | grep -v "reading\|wrote"; \
	    timeout 900 vvp -n $(2)/chain_replay.vvp > $(2)/chain_replay.log 2>&1; \
	    grep "^chain_replay:" $(2)/chain_replay.log | grep -v "pass [0-9]* of"; \
	    if tail -n 3 $(2)/chain_replay.log | grep -q "^chain_replay: PASS"; then \
	        true; \
	    else \
	        grep -q "^chain_replay: FAIL" $(2)/chain_replay.log || echo "chain_replay: FAIL the simulation gave no verdict"; \
	        false; \
	    fi; \
	fi
endef

# $(call edit_definition,EDIT,DEFINITION,OUTPUT)
# Swap the instances of flops 100 and 101 of chain 3, drop the cell of flop 100, or rename flop 100.
define edit_definition
	awk -v edit=$(1) -v chain=3 -v first=100 -v second=101 ' \
	    $$1 == "chain" {current = $$2} \
	    {line[NR] = $$0} \
	    current == chain && $$1 == "flop" && $$2 == first {a = NR; name_a = $$3} \
	    current == chain && $$1 == "flop" && $$2 == second {b = NR; name_b = $$3} \
	    END { \
	        if (!a || !b) exit 1; \
	        for (i = 1; i <= NR; i++) { \
	            $$0 = line[i]; \
	            if (edit == "swap" && i == a) $$3 = name_b; \
	            if (edit == "swap" && i == b) $$3 = name_a; \
	            if (edit == "drop" && i == a) $$0 = $$1 " " $$2 " " $$3 " " $$5 " " $$6 " " $$7; \
	            if (edit == "rename" && i == a) $$3 = $$3 "_missing"; \
	            print; \
	        } \
	    }' $(2) > $(3)
endef

chain-replay: $(CHAIN_REPLAY_INPUTS)
	@$(call run_chain_replay,$(CHECK_DEFINITION),$(CHECK_DIR)/chain_replay)

chain-replay-fails: $(CHAIN_REPLAY_INPUTS)
	@mkdir -p $(CHECK_DIR)/chain_replay_fails
	@for edit in swap drop rename; do \
	    $(call edit_definition,$$edit,$(CHECK_DEFINITION),$(CHECK_DIR)/chain_replay_fails/$$edit.txt) \
	        || { echo "chain-replay-fails: cannot write the $$edit copy of $(CHECK_DEFINITION)"; exit 1; }; \
	done
	@folder=$(CHECK_DIR)/chain_replay_fails/swap; \
	if $(call run_chain_replay,$(CHECK_DIR)/chain_replay_fails/swap.txt,$$folder); then \
	    echo "chain-replay-fails: the replay passed two swapped flops"; exit 1; \
	elif [ "$$(grep -c "^chain_replay: chain 3 position 10[01] flop" $$folder/chain_replay.log)" != 2 ]; then \
	    echo "chain-replay-fails: the replay failed, but not on the two swapped flops"; exit 1; \
	fi
	@folder=$(CHECK_DIR)/chain_replay_fails/drop; \
	if $(call run_chain_replay,$(CHECK_DIR)/chain_replay_fails/drop.txt,$$folder); then \
	    echo "chain-replay-fails: the replay passed a flop record without its cell"; exit 1; \
	elif ! grep -q "^chain_replay: FAIL .*flop has 5 fields" $$folder/generate.log; then \
	    echo "chain-replay-fails: the replay failed, but not on the short flop record"; exit 1; \
	fi
	@folder=$(CHECK_DIR)/chain_replay_fails/rename; \
	if $(call run_chain_replay,$(CHECK_DIR)/chain_replay_fails/rename.txt,$$folder); then \
	    echo "chain-replay-fails: the replay passed an instance that the netlist does not have"; exit 1; \
	elif ! grep -q "_missing" $$folder/build.log; then \
	    echo "chain-replay-fails: the replay failed, but not on the missing instance"; exit 1; \
	fi
	@echo "chain-replay-fails: the replay failed the swapped flops, the short record and the missing instance, as it must"

# Clock insertion delay, every mode at the slow corner
# $(call run_insertion_delay,DATABASE,FOLDER,MODES)
define run_insertion_delay
	status=0; \
	for mode in $(3); do \
	    env DATABASE=$(1) MODE=$$mode REPORT=$(2)/insertion_delay_$$mode.txt THREADS=$(CHECK_THREADS) \
	        openroad -exit scripts/insertion_delay.tcl > $(2)/insertion_delay_$$mode.log 2>&1 || status=1; \
	    grep "^insertion_delay:" $(2)/insertion_delay_$$mode.log | grep -v reading || status=1; \
	done; \
	test $$status = 0
endef

insertion-delay: $(CHECK_DIR)/gme.odb
	@if $(call run_insertion_delay,$<,$(CHECK_DIR),$(CHECK_MODES)); then \
	    echo "insertion-delay: PASS"; \
	else \
	    echo "insertion-delay: FAIL"; exit 1; \
	fi

insertion-delay-fails: $(CHECK_DIR)/fault_clock/gme.odb
	@if $(call run_insertion_delay,$<,$(CHECK_DIR)/fault_clock,func); then \
	    echo "insertion-delay-fails: the check passed a delayed tck tree"; exit 1; \
	else \
	    echo "insertion-delay-fails: the check failed the delayed tck tree, as it must"; \
	fi

# Hold-buffer area
hold-buffers: $(CHECK_DIR)/gme.odb
	@env DATABASE=$< openroad -threads 1 -exit scripts/hold_buffers.tcl > $(CHECK_DIR)/hold_buffers.log 2>&1; \
	status=$$?; grep "^hold_buffers:" $(CHECK_DIR)/hold_buffers.log || tail -n 20 $(CHECK_DIR)/hold_buffers.log; \
	exit $$status

hold-buffers-fails: $(CHECK_DIR)/fault_hold/gme.odb
	@if env DATABASE=$< openroad -threads 1 -exit scripts/hold_buffers.tcl > $(CHECK_DIR)/fault_hold/hold_buffers.log 2>&1; \
	then \
	    echo "hold-buffers-fails: the check passed 12% of hold cells"; exit 1; \
	else \
	    grep "^hold_buffers:" $(CHECK_DIR)/fault_hold/hold_buffers.log | tail -n 5; \
	    echo "hold-buffers-fails: the check failed 12% of hold cells, as it must"; \
	fi

# Power of the workload and MBIST runs
# The runs read the configuration's database, which flow and stage point at CHECK_DB where the configuration takes
# them.
power-runs: $(CHECK_DB)
	@mkdir -p $(CHECK_DIR)
	@python3 scripts/power_runs.py --config $(CHECK_CONFIG) --source $(CHECK_SOURCE) --out $(CHECK_DIR) \
	    -j $(CHECK_THREADS) -D flow=$(patsubst %/,%,$(dir $(CHECK_DB))) -D stage=$(CHECK_NAME)

power-runs-fails:
	@if python3 scripts/power_runs.py --config tests/cases/power_lighter_default/gme.toml \
	        --reports tests/cases/power_lighter_default; then \
	    echo "power-runs-fails: the check passed a lighter default run"; exit 1; \
	else \
	    echo "power-runs-fails: the check failed the lighter default run, as it must"; \
	fi

# Scan shift power simulation
# Verilator leaves signals whose names begin with an underscore out of its traces, and most cells here are named
# like _12345_, so the build keeps them.
$(CHECKS)/%/shift_power/Vshift_power_tb: $(CHECKS)/%/gme.v $(CHECKS)/models/sg13g2_stdcell.v \
    scripts/sim/sg13g2_slgcp_1.v scripts/sim/shift_power_tb.sv
	@echo "checks: building the shift power simulation of $<, log in $(@D)/build.log"
	@mkdir -p $(@D)
	@verilator --binary --timing --trace-saif --trace-depth 3 --trace-underscore --timescale 1ns/1ps -Wno-fatal \
	    -Wno-lint -Wno-style -Wno-MULTIDRIVEN -DFUNCTIONAL --top-module shift_power_tb --build-jobs $(CHECK_THREADS) \
	    -Mdir $(@D) $(CHECKS)/models/sg13g2_stdcell.v scripts/sim/sg13g2_slgcp_1.v $(SRAM_MODELS) $< \
	    scripts/sim/shift_power_tb.sv > $(@D)/build.log 2>&1 || { tail -n 20 $(@D)/build.log; exit 1; }

# Power and static drop in every mode
# Not one of the own checks of make signoff: it runs the sign-off power and drop twice more, so it is run on the
# sign-off build for the hand-off record.
power-modes: $(CHECK_DIR)/shift_power/Vshift_power_tb $(CHECK_DIR)/gme_scan_chains.txt $(CHECK_DB)
	@python3 scripts/power_modes.py --config $(CHECK_CONFIG) --flow $(patsubst %/,%,$(dir $(CHECK_DB))) \
	    --stage $(CHECK_NAME) --simulation $< --chains $(CHECK_DIR)/gme_scan_chains.txt \
	    --out $(CHECK_DIR)/power_modes -j $(CHECK_THREADS)

power-modes-fails: $(CHECK_DB)
	@mkdir -p $(CHECK_DIR)/power_modes_fails
	@if env DATABASE=$(CHECK_DB) SPEF=$(CHECK_DIR)/power_modes/signoff_mbist/parasitics/typ_1p20V_25C.spef \
	        ACTIVITY=$(CHECK_DIR)/power_modes_fails/missing.saif SCOPE=shift_power_tb/dut MODE=shift \
	        OUT=$(CHECK_DIR)/power_modes_fails THREADS=1 openroad -no_splash -exit scripts/power_modes.tcl \
	        > $(CHECK_DIR)/power_modes_fails/power_modes.log 2>&1; then \
	    echo "power-modes-fails: the script ran without its activity"; exit 1; \
	else \
	    grep "^power_modes: FAIL .*missing.saif is missing" $(CHECK_DIR)/power_modes_fails/power_modes.log || exit 1; \
	    echo "power-modes-fails: the script failed the missing activity, as it must"; \
	fi

# Hand-off timing, every mode at both sign-off corners
# Each mode and corner is timed in a session of its own on the sign-off extraction of the same build.
HANDOFF_DIR := $(CHECKS)/handoff_timing
SIGNOFF_DIR ?= build/signoff/gme_compact
HANDOFF_BUILD ?= build/compact

.PHONY: handoff-timing
handoff-timing: $(HANDOFF_BUILD)/gme_final.odb
	@mkdir -p $(HANDOFF_DIR)
	@status=0; \
	for mode in $(CHECK_MODES); do for corner in slow fast; do \
	    log=$(HANDOFF_DIR)/handoff_timing_$${mode}_$$corner.log; \
	    env BUILD_DIR=$(HANDOFF_BUILD) SIGNOFF_DIR=$(SIGNOFF_DIR) REPORT_DIR=$(HANDOFF_DIR) MODE=$$mode CORNER=$$corner THREADS=2 \
	        openroad -threads 2 -exit scripts/handoff_timing.tcl > $$log 2>&1 || status=1; \
	    grep "^handoff_timing:" $$log | grep -v "reading\|wrote" || status=1; \
	done; done; \
	test $$status = 0

# Memory BIST on the netlist
# The clean run has the kit's model of every macro. The fault run swaps in the bench's field bank model with one
# inverted bit, and the simulation must report it on both ports. The fails run plants that fault unannounced.
MBIST_FAULT := u_field1_bank2
MBIST_FAULT_ADDRESS := 421
MBIST_PLANT := +sram_fault_instance=$(MBIST_FAULT) +sram_fault_address=$(MBIST_FAULT_ADDRESS) +sram_fault_bit=17
MBIST_MODELS := $(STDCELL_VERILOG)/sg13g2_udp.v $(CHECKS)/models/sg13g2_stdcell_delayed.v \
    $(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(foreach size,256x48 256x32 256x64,$(SRAM_VERILOG)/RM_IHPSG13_1P_$(size)_c2_bm_bist.v)

.PHONY: mbist-netlist mbist-netlist-fails mbist-record
.PRECIOUS: $(CHECKS)/%/mbist_netlist/clean.vvp $(CHECKS)/%/mbist_netlist/fault.vvp

$(CHECKS)/%/mbist_netlist/clean.vvp: $(CHECKS)/%/gme.v $(CHECKS)/models/sg13g2_stdcell_delayed.v scripts/mbist_netlist.sv
	@mkdir -p $(@D)
	@iverilog -g2012 -DFUNCTIONAL -s mbist_netlist_tb -o $@ $(MBIST_MODELS) \
	    $(SRAM_VERILOG)/RM_IHPSG13_1P_512x32_c2_bm_bist.v $< scripts/mbist_netlist.sv > $(@D)/clean_build.log 2>&1 \
	    || { grep -v "sorry: ifnone" $(@D)/clean_build.log | tail -n 20; exit 1; }

$(CHECKS)/%/mbist_netlist/fault.vvp: $(CHECKS)/%/gme.v $(CHECKS)/models/sg13g2_stdcell_delayed.v scripts/mbist_netlist.sv \
    $(CHECK_SOURCE)/tb/gme_sram_fault_model.sv
	@mkdir -p $(@D)
	@iverilog -g2012 -DFUNCTIONAL -s mbist_netlist_tb -o $@ $(MBIST_MODELS) \
	    $(CHECK_SOURCE)/tb/gme_sram_fault_model.sv $< scripts/mbist_netlist.sv > $(@D)/fault_build.log 2>&1 \
	    || { grep -v "sorry: ifnone" $(@D)/fault_build.log | tail -n 20; exit 1; }

# $(call run_mbist_netlist,SIMULATION,NETLIST,LOG,PLUSARGS[,IDCODE])
define run_mbist_netlist
	timeout 900 vvp -n $(1) +netlist=$(2) +idcode=$(or $(5),$(CHECK_IDCODE)) $(4) > $(3) 2>&1; \
	grep "^mbist_netlist:" $(3) | grep -v "macro [0-9]* u_[a-z0-9_]*: fail 0, first failing address 0,"; \
	tail -n 5 $(3) | grep -q "^mbist_netlist: PASS"
endef

mbist-netlist: $(CHECK_DIR)/mbist_netlist/clean.vvp $(CHECK_DIR)/mbist_netlist/fault.vvp
	@status=0; \
	{ $(call run_mbist_netlist,$<,$(CHECK_DIR)/gme.v,$(CHECK_DIR)/mbist_netlist/clean.log,); } || status=1; \
	{ $(call run_mbist_netlist,$(word 2,$^),$(CHECK_DIR)/gme.v,$(CHECK_DIR)/mbist_netlist/fault.log,$(MBIST_PLANT) \
	    +expect_fault=$(MBIST_FAULT) +expect_address=$(MBIST_FAULT_ADDRESS)); } || status=1; \
	if [ $$status -ne 0 ]; then echo "mbist-netlist: FAIL"; exit 1; fi; \
	echo "mbist-netlist: PASS, logs in $(CHECK_DIR)/mbist_netlist"

mbist-netlist-fails: $(CHECK_DIR)/mbist_netlist/fault.vvp $(CHECK_DIR)/mbist_netlist/clean.vvp
	@if $(call run_mbist_netlist,$<,$(CHECK_DIR)/gme.v,$(CHECK_DIR)/mbist_netlist/unexpected.log,$(MBIST_PLANT)); then \
	    echo "mbist-netlist-fails: the simulation passed a fault that it did not expect"; exit 1; \
	else \
	    echo "mbist-netlist-fails: the simulation failed the unexpected fault, as it must"; \
	fi
	@if $(call run_mbist_netlist,$(CHECK_DIR)/mbist_netlist/clean.vvp,$(CHECK_DIR)/gme.v,$(CHECK_DIR)/mbist_netlist/other_release.log,,$(CHECK_OTHER_IDCODE)); then \
	    echo "mbist-netlist-fails: the simulation passed the other release's IDCODE"; exit 1; \
	else \
	    echo "mbist-netlist-fails: the simulation failed the other release's IDCODE, as it must"; \
	fi

# Tables of the memory BIST record
# They read the sign-off's gate simulation logs and the last mbist-netlist run, and fail where either is missing.
SIGNOFF_OUT ?= build/signoff/gme_compact

mbist-record:
	python3 scripts/mbist_record.py $(SIGNOFF_OUT) --netlist-run $(CHECK_DIR)/mbist_netlist

# Floorplan targets on the placed database
# The targets hold at placement, so the check reads the placed stage that CHECK_DB grew from rather than CHECK_DB,
# whose clock tree and repair cells raise the utilization.
CHECK_PLACED ?= build/compact/gme_stitch.odb
CHECK_FLOW_SCRIPTS ?= flow/*.tcl flow/compact/*.tcl

placed-floorplan: $(CHECK_PLACED)
	@mkdir -p $(CHECK_DIR)
	@if env DATABASE=$< REPORT=$(CHECK_DIR)/check_floorplan.txt FLOW_SCRIPTS="$(wildcard $(CHECK_FLOW_SCRIPTS))" \
	        openroad -threads 1 -exit scripts/check_floorplan.tcl > $(CHECK_DIR)/check_floorplan.log 2>&1; then \
	    cat $(CHECK_DIR)/check_floorplan.txt; \
	    echo "placed-floorplan: PASS $<, report in $(CHECK_DIR)/check_floorplan.txt"; \
	else \
	    grep "^FAIL" $(CHECK_DIR)/check_floorplan.log || tail -n 20 $(CHECK_DIR)/check_floorplan.log; \
	    echo "placed-floorplan: FAIL $<, log in $(CHECK_DIR)/check_floorplan.log"; exit 1; \
	fi

# All own checks
# Each check runs even when an earlier one fails, and any failure fails the whole. The settings are handed down
# whole, so that a caller may set them in a makefile as well as on the command line.
OWN_CHECKS := scan-chains scan-shift reset-x insertion-delay hold-buffers power-runs placed-floorplan mbist-netlist
CHECK_SETTINGS = CHECK_DB=$(CHECK_DB) CHECK_AHB_ID=$(CHECK_AHB_ID) CHECK_IDCODE=$(CHECK_IDCODE) \
    CHECK_OTHER_AHB_ID=$(CHECK_OTHER_AHB_ID) CHECK_OTHER_IDCODE=$(CHECK_OTHER_IDCODE) \
    CHECK_SOURCE=$(CHECK_SOURCE) CHECK_CONFIG=$(CHECK_CONFIG) CHECK_DEFINITION=$(CHECK_DEFINITION) \
    CHECK_PLACED=$(CHECK_PLACED) CHECK_FLOW_SCRIPTS="$(CHECK_FLOW_SCRIPTS)" CHECK_THREADS=$(CHECK_THREADS)

own-checks:
	@echo "own-checks: $(CHECK_DB) with AHB ID $(CHECK_AHB_ID), IDCODE $(CHECK_IDCODE), sources in $(CHECK_SOURCE)," \
	    "configuration $(CHECK_CONFIG), placed database $(CHECK_PLACED)"
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	    echo "own-checks: $$check on $(CHECK_DB)"; \
	    $(MAKE) --no-print-directory $$check $(CHECK_SETTINGS) THREADS=$(CHECK_THREADS) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL$$failed"; exit 1; fi; \
	echo "own-checks: PASS"

own-checks-fails:
	@failed=""; \
	for check in $(addsuffix -fails,scan-chains chain-definition scan-shift reset-x insertion-delay hold-buffers power-runs power-modes mbist-netlist); do \
	    $(MAKE) --no-print-directory $$check $(CHECK_SETTINGS) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks-fails: FAIL$$failed"; exit 1; fi; \
	echo "own-checks-fails: PASS, every check failed its bad input"
