.DEFAULT_GOAL := help

include flow/flow.mk
include flow/feed.mk
include flow/backend.mk
include tests/reset_x.mk
include tests/start_busy.mk
include tests/fb_release.mk
include tests/terms6.mk
include tests/port_sheet.mk
include sram/sram.mk
include sram/recheck.mk

SIGNOFF_CONFIG = signoff/dpd.toml
SRAM_VIEWS_CONFIG = signoff/sram_views.toml
REF_BUILD = build/tb-ref

help:
	@echo "make test          checks that run on every landing"
	@echo "make model-test    reference model tests"
	@echo "make ref-check     reference checker against the model's vectors"
	@echo "make bench         sign-off's lock, design, bench, coverage and mutants checks"
	@echo "make start-busy    the start-request run, which must fail with the start request of 1.0 and pass on rtl/"
	@echo "make fb-release    the feedback-release run, which must fail without the FIFO's valid flag and pass on rtl/"
	@echo "make bench-terms6  the bench at NUM_TERMS 6 and the LMS resolution run, which must fail on a fault of Re(x^2)"
	@echo "make reset-x       four-state check that no control output is unknown after reset"
	@echo "make flow-ci       synthesis and the flow through placement, with its checks"
	@echo "make final         the layout to GDS in build/dpd/"
	@echo "make handoff       hand-off views of release 1.3 into build/dpd/handoff/, renewing handoff/1.3/"
	@echo "make model-check   timing models of both modes against flat timing of the final netlist"
	@echo "make signoff       release 1.3: layout, views, its own checks and its whole sign-off"
	@echo "make signoff-sram-views  the SRAM views' own sign-off and the ngspice recheck"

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

TEST_TARGETS = model-test ref-check reset-x reset-x-bad bench start-busy fb-release bench-terms6 flow-ci feed-points-check feed-points-check-bad

# each target is run and counted, so that one failure does not hide the others
test:
	@passed=0; failed=0; \
	for target in $(TEST_TARGETS); do \
	    if $(MAKE) --no-print-directory $$target; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "FAILED: make $$target"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The release to its views, its own checks and its whole sign-off. A failed own check does not
# stop the sign-off, but make ends with an error that names it, unless its key (RELEASE:CHECK)
# stands in signoff/pending. SIGNOFF_FLAGS=--record or --release go to the sign-off.
signoff: final handoff-build
	$(MAKE) --no-print-directory signoff-run SIGNOFF_RUNS=$(RELEASE)

# The SRAM views' own sign-off simulates the self-contained netlists and reads the Verilog models
# with their specify blocks; the recheck in ngspice stands in for what it cannot simulate.
signoff-sram-views-inputs: sram-check sram-flat sram-verilog sram-vectors-check

signoff-sram-views: signoff-sram-views-inputs
	status=0; \
	signoff run $(SRAM_VIEWS_CONFIG) --out build/signoff/sram_views $(SIGNOFF_FLAGS) || status=1; \
	echo "own check sram-recheck (ngspice at one grid point of each arc)"; \
	$(MAKE) --no-print-directory sram-recheck || { echo "FAIL  own check sram_views:sram-recheck"; status=1; }; \
	exit $$status

OWN_CHECKS = clock-report port-sheet scan-shift utilization reset-x-netlist
SIGNOFF_RUNS = $(RELEASE)

# layout settings, configuration and output folder of each release
RELEASE_LAYOUT_1.3 =
RELEASE_CONFIG_1.3 = $(SIGNOFF_CONFIG) --out build/signoff/dpd

signoff-run:
	@mkdir -p build/signoff; \
	status=0; missed=""; \
	$(foreach release,$(SIGNOFF_RUNS), \
	    for check in $(OWN_CHECKS); do \
	        echo "own check $$check of release $(release)"; \
	        $(MAKE) --no-print-directory $(RELEASE_LAYOUT_$(release)) $$check || missed="$$missed $(release):$$check"; \
	    done; \
	    signoff run $(RELEASE_CONFIG_$(release)) $(SIGNOFF_FLAGS) $(SIGNOFF_ONLY) || status=1;) \
	for key in $$missed; do \
	    if grep -q "^$$key[[:space:]]" signoff/pending; then echo "own check $$key failed and stands in signoff/pending"; \
	    else echo "FAIL  own check $$key"; status=1; fi; \
	done; \
	exit $$status

# An own check that fails must fail make signoff-run once sign-off has run: chain 3 of the
# final netlist loses its scan output, and the sign-offs run only their lock check.
signoff-run-bad: $(FINAL_DEF)
	mkdir -p $(BACKEND_DIR)/signoff_bad
	sed -f tests/cases/scan_chain_bad.sed $(FINAL_NETLIST) > $(BACKEND_DIR)/signoff_bad/netlist.v
	! $(MAKE) --no-print-directory signoff-run SIGNOFF_RUNS=$(RELEASE) OWN_CHECKS=scan-shift \
	    FINAL_NETLIST=$(BACKEND_DIR)/signoff_bad/netlist.v SIGNOFF_ONLY="--only lock" > $(BACKEND_DIR)/signoff_bad/result.txt 2>&1
	cat $(BACKEND_DIR)/signoff_bad/result.txt | grep -E '^(FAIL|SIGNOFF)'
	grep -q '^SIGNOFF PARTIAL' $(BACKEND_DIR)/signoff_bad/result.txt
	grep -q '^FAIL  own check $(RELEASE):scan-shift$$' $(BACKEND_DIR)/signoff_bad/result.txt

.PHONY: help model-test ref-check bench test signoff signoff-sram-views signoff-sram-views-inputs signoff-run signoff-run-bad

# layout picture of a stage, for runs/ and the README
PICTURE_DEF ?= $(BUILD_DIR)/7_placed.def
PICTURE ?= build/pictures/placed.png
PICTURE_WIDTH ?= 1200
PICTURE_AREA ?=
picture:
	mkdir -p $(dir $(PICTURE)) build/pictures
	DEF=$(abspath $(PICTURE_DEF)) IMAGE=$(abspath $(PICTURE)) WIDTH=$(PICTURE_WIDTH) AREA="$(PICTURE_AREA)" QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_splash scripts/layout_picture.tcl > build/pictures/picture.log 2>&1 || { tail -n 20 build/pictures/picture.log; exit 1; }

.PHONY: picture
