# Roanoke-GME build

# Pin the thread count: the placer, resizer and router give the same result only at the same count.
override THREADS := 8
TOP := gme
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CLOCK_PERIOD_PS ?= 8470
MODES := func mbist shift

export BUILD_DIR := build/compact
export THREADS TOP RTL_FILES CLOCK_PERIOD_PS

KIT := flow/kit.tcl
KIT_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
MACRO_LEFS := $(foreach size,512x32 256x48 256x32 256x64,$(KIT_LEF)/sg13g2_sram/lef/RM_IHPSG13_1P_$(size)_c2_bm_bist.lef)
empty :=
comma := ,
LEFS := $(subst $(empty) $(empty),$(comma),$(KIT_LEF)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT_LEF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(MACRO_LEFS))
GDS_FILES := $(subst $(empty) $(empty),$(comma),$(KIT_LEF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach size,512x32 256x48 256x32 256x64,$(KIT_LEF)/sg13g2_sram/gds/RM_IHPSG13_1P_$(size)_c2_bm_bist.gds))
SDC := $(wildcard constraints/*.sdc)


SIGNOFF_LOGS := build/signoff

.PHONY: ci model-test bench signoff clean

# Test command of the README
# The bench runs beside the derivative's flow on the cores that the flow leaves free, and both logs are printed
# whole once both have ended.
CI_LOGS := build/signoff/ci

ci: model-test source
	@mkdir -p $(CI_LOGS)
	@$(MAKE) --no-print-directory bench BENCH_THREADS=6 > $(CI_LOGS)/bench.log 2>&1 & bench=$$!; \
	status=0; \
	$(MAKE) --no-print-directory compact-ci THREADS=$(THREADS) > $(CI_LOGS)/compact.log 2>&1 || status=1; \
	wait $$bench || status=1; \
	for log in bench compact; do echo "ci: $$log"; cat $(CI_LOGS)/$$log.log; done; \
	if [ $$status -ne 0 ]; then echo "ci: FAIL"; fi; \
	exit $$status

model-test:
	python3 model/test_model.py

# Bench, coverage and mutants of the source copy
# The bench is a simulation, which gives the same result at any thread count, so CI may run it on fewer.
BENCH_THREADS ?= $(THREADS)

bench: source
	signoff run signoff/gme_compact.toml --only lock,design,bench,coverage,mutants -j $(BENCH_THREADS) \
	    --out build/signoff/bench

# Rebuild the release from a clean build folder and sign it off
signoff: signoff-compact

clean:
	rm -rf build/compact build/source build/checks build/signoff

# Own sign-off scripts
-include scripts/checks.mk

# Source copy with the bench patch
include flow/source.mk

# Hand-off view steps, first written for release 1.2
include flow/eco/views.mk

# Release 2.1, the compact derivative
include flow/compact/compact.mk
