# The release sweep (test=fb_release) on rtl/fb_fifo.sv before its valid flag must fail, with Y_BANK
# word 0 holding the input register's reset value, and on rtl/ it must pass.
FB_RELEASE_DIR = build/fb-release
FB_RELEASE_OLD = $(FB_RELEASE_DIR)/old
FB_RELEASE_NEW = $(FB_RELEASE_DIR)/new
FB_RELEASE_PATCH = tests/cases/fb_fifo_unsampled_word.patch
FB_RELEASE_FAILURE = '\] ERROR Y_BANK word 0 reads 00000000, expected fb_data_i sample [0-9a-f]{6} of feedback edge [0-9]+, in the run of words 16 on; fb_data_i carried no such word'
FB_RELEASE_FAILURES = 1
FB_RELEASE_SECONDS = 900

# file list of the bench on rtl/, as the bench section of design.json gives it
$(FB_RELEASE_DIR)/files.f: design.json
	mkdir -p $(FB_RELEASE_DIR)
	echo '`timescale 1ns/1ps' > $(FB_RELEASE_DIR)/timescale.v
	python3 -c 'import json, sys; design = json.load(open("design.json")); \
	    print("-DFUNCTIONAL\n-DUNIT_DELAY=\n+incdir+" + design["bench"]["inc"][0]); print("\n".join(sys.argv[1:])); \
	    print("\n".join(design["files"])); print("\n".join(design["bench"]["files"]))' \
	    $(FB_RELEASE_DIR)/timescale.v $(LIB_DIR)/../verilog/primitives.v $(LIB_DIR)/../verilog/sky130_fd_sc_hd.v \
	    $(foreach macro,$(SRAM_MACROS),$(SRAM_KIT)/verilog/$(macro).v) > $@

fb-release-old: $(FB_RELEASE_DIR)/files.f
	rm -rf $(FB_RELEASE_OLD)
	mkdir -p $(FB_RELEASE_OLD)
	cp -r rtl $(FB_RELEASE_OLD)/
	patch -s -p1 -d $(FB_RELEASE_OLD) < $(FB_RELEASE_PATCH)
	! cmp -s rtl/fb_fifo.sv $(FB_RELEASE_OLD)/rtl/fb_fifo.sv
	sed -e 's|^rtl/|$(FB_RELEASE_OLD)/rtl/|' $< > $(FB_RELEASE_OLD)/files.f
	timeout $(FB_RELEASE_SECONDS) $(SIMULATE) $(FB_RELEASE_OLD)/files.f dpd_tb +test=fb_release +period_ns=11.111 \
	    > $(FB_RELEASE_OLD)/run.log 2>&1 || true
	grep -E '(\] ERROR |^BENCH)' $(FB_RELEASE_OLD)/run.log | cut -c1-200
	grep -q '^BENCH FAIL' $(FB_RELEASE_OLD)/run.log
	test $$(grep -cE $(FB_RELEASE_FAILURE) $(FB_RELEASE_OLD)/run.log) -eq $(FB_RELEASE_FAILURES)
	test $$(grep -c '\] ERROR ' $(FB_RELEASE_OLD)/run.log) -eq $(FB_RELEASE_FAILURES)

fb-release: fb-release-old
	mkdir -p $(FB_RELEASE_NEW)
	timeout $(FB_RELEASE_SECONDS) $(SIMULATE) $(FB_RELEASE_DIR)/files.f dpd_tb +test=fb_release +period_ns=11.111 \
	    > $(FB_RELEASE_NEW)/run.log 2>&1 || true
	grep -E '(\] ERROR |^BENCH)' $(FB_RELEASE_NEW)/run.log | cut -c1-200
	test "$$(grep '^BENCH ' $(FB_RELEASE_NEW)/run.log | tail -n 1)" = "BENCH PASS"
	! grep -q '\] ERROR ' $(FB_RELEASE_NEW)/run.log

.PHONY: fb-release-old fb-release
