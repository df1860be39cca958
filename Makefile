.DEFAULT_GOAL := help

include flow/flow.mk
include flow/feed.mk
include flow/backend.mk
include tests/reset_x.mk

SIGNOFF_CONFIG = signoff/dpd.toml
REF_BUILD = build/tb-ref

help:
	@echo "make test        checks that run on every landing (about 6 minutes)"
	@echo "make model-test  reference model tests"
	@echo "make ref-check   reference checker against the model's vectors"
	@echo "make bench       sign-off's lock, design, bench, coverage and mutants checks"
	@echo "make reset-x     four-state check that no control output is unknown after reset"
	@echo "make flow-ci     synthesis and the flow through placement, with its checks"
	@echo "make handoff     hand-off views from the final layout, renewing handoff/ and doc/timing_sheet.rst"
	@echo "make signoff     every stage to GDS and views, the project's checks and the whole sign-off"

# reference model
model-test:
	python3 -m pytest -q model

# reference checker of the testbench against the model's vectors
ref-check:
	mkdir -p $(REF_BUILD)
	verilator --binary --timing -j 4 --top-module ref_check_tb -Mdir $(REF_BUILD)/obj \
	    tb/dpd_ref_pkg.sv tb/ref_check_tb.sv > $(REF_BUILD)/build.log 2>&1 || { tail -n 40 $(REF_BUILD)/build.log; exit 1; }
	$(REF_BUILD)/obj/Vref_check_tb > $(REF_BUILD)/run.log 2>&1 || true
	grep -E '^(total|BENCH)' $(REF_BUILD)/run.log
	! grep -q '^BENCH FAIL' $(REF_BUILD)/run.log
	test "$$(grep '^BENCH ' $(REF_BUILD)/run.log | tail -n 1)" = "BENCH PASS"

# sign-off's function checks on the rtl
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/bench

TEST_TARGETS = model-test ref-check reset-x reset-x-bad bench flow-ci feed-points-check feed-points-check-bad

# each target is run and counted, so that one failure does not hide the others
test:
	@passed=0; failed=0; \
	for target in $(TEST_TARGETS); do \
	    if $(MAKE) --no-print-directory $$target; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "FAILED: make $$target"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# every stage to the GDS and views, the project's own checks, then the whole sign-off;
# the own checks' misses stand in signoff/pending, so they do not stop the sign-off
# (SIGNOFF_FLAGS=--record writes the figures to runs/signoff.csv)
signoff: final views $(BUILD_DIR)/handoff/.made
	-$(MAKE) --no-print-directory -k backend-checks
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/dpd $(SIGNOFF_FLAGS)

.PHONY: help model-test ref-check bench test signoff

# layout picture of a stage, for runs/ and the README
PICTURE_DEF ?= $(BUILD_DIR)/7_placed.def
PICTURE ?= build/pictures/placed.png
PICTURE_WIDTH ?= 1200
picture:
	mkdir -p $(dir $(PICTURE)) build/pictures
	DEF=$(abspath $(PICTURE_DEF)) IMAGE=$(abspath $(PICTURE)) WIDTH=$(PICTURE_WIDTH) QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_splash scripts/layout_picture.tcl > build/pictures/picture.log 2>&1 || { tail -n 20 build/pictures/picture.log; exit 1; }

.PHONY: picture
