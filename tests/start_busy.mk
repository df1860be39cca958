# The START placements (test=start_busy) on rtl/ with the start request of release 1.0 must
# fail, naming the START executed in the last busy cycle of each of the six endings, and on
# rtl/ they must pass.
START_BUSY_DIR = build/start-busy
START_BUSY_OLD = $(START_BUSY_DIR)/old
START_BUSY_NEW = $(START_BUSY_DIR)/new
START_BUSY_PATCH = tests/cases/start_busy_started.patch
START_BUSY_FAILURES = 'ERROR START in the last busy cycle of (an adaptation|an? [A-Z_]+ abort) \(cycle [0-9]+\) started an adaptation'

$(START_BUSY_DIR)/files.f: design.json
	mkdir -p $(START_BUSY_DIR)
	echo '`timescale 1ns/1ps' > $(START_BUSY_DIR)/timescale.v
	python3 -c 'import json, sys; design = json.load(open("design.json")); \
	    print("-DFUNCTIONAL\n-DUNIT_DELAY=\n+incdir+" + design["bench"]["inc"][0]); print("\n".join(sys.argv[1:])); \
	    print("\n".join(design["files"])); print("\n".join(design["bench"]["files"]))' \
	    $(START_BUSY_DIR)/timescale.v $(LIB_DIR)/../verilog/primitives.v $(LIB_DIR)/../verilog/sky130_fd_sc_hd.v \
	    $(foreach macro,$(SRAM_MACROS),$(SRAM_KIT)/verilog/$(macro).v) > $@

start-busy-old: $(START_BUSY_DIR)/files.f
	rm -rf $(START_BUSY_OLD)
	mkdir -p $(START_BUSY_OLD)
	cp -r rtl $(START_BUSY_OLD)/
	patch -s -p1 -d $(START_BUSY_OLD) < $(START_BUSY_PATCH)
	sed -e 's|^rtl/|$(START_BUSY_OLD)/rtl/|' $< > $(START_BUSY_OLD)/files.f
	$(SIMULATE) $(START_BUSY_OLD)/files.f dpd_tb +test=start_busy +period_ns=11.111 > $(START_BUSY_OLD)/run.log 2>&1 || true
	grep -E '(\] ERROR |^BENCH)' $(START_BUSY_OLD)/run.log | cut -c1-160
	grep -q '^BENCH FAIL' $(START_BUSY_OLD)/run.log
	test $$(grep -cE $(START_BUSY_FAILURES) $(START_BUSY_OLD)/run.log) -eq 6
	test $$(grep -c '\] ERROR ' $(START_BUSY_OLD)/run.log) -eq 6

start-busy: start-busy-old
	mkdir -p $(START_BUSY_NEW)
	$(SIMULATE) $(START_BUSY_DIR)/files.f dpd_tb +test=start_busy +period_ns=11.111 > $(START_BUSY_NEW)/run.log 2>&1 || true
	grep -E '(\] ERROR |^BENCH)' $(START_BUSY_NEW)/run.log | cut -c1-160
	test "$$(grep '^BENCH ' $(START_BUSY_NEW)/run.log | tail -n 1)" = "BENCH PASS"
	! grep -q '\] ERROR ' $(START_BUSY_NEW)/run.log

.PHONY: start-busy-old start-busy
