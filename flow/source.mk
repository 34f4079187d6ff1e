# Source of the release: the RTL, model and cases as they stand, and the bench with its patch

# The bench in tb/ is locked as release 1.1 wrote it. eco/bench.patch adds the tests of later releases and their
# identifiers, and applies to a copy of the sources, whose design.json names the copied files. Synthesis, the bench,
# the sign-off and the own checks all read that copy.
SOURCE := build/source
BENCH_PATCH := eco/bench.patch

.PHONY: source

source: $(SOURCE)/design.json

$(SOURCE)/design.json: design.json flow/design_copy.py $(BENCH_PATCH) $(RTL_FILES) $(wildcard tb/* model/*.py) \
        $(shell find tests/cases -type f)
	@rm -rf $(SOURCE) && mkdir -p $(SOURCE)
	@cp -r rtl tb model tests design.json $(SOURCE)/
	@echo "source: applying $(BENCH_PATCH)"
	@patch -p1 -s --no-backup-if-mismatch -d $(SOURCE) < $(BENCH_PATCH) || { echo "source: FAIL $(BENCH_PATCH)"; exit 1; }
	@python3 flow/design_copy.py $(SOURCE)

SOURCE_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(SOURCE)/design.json"))["files"]))')
