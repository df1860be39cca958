# The bench with dpd_top built at NUM_TERMS 6, and the LMS resolution run at NUM_TERMS 4 and 6.
# Sign-off builds the bench in Verilator at dpd_top's default of four terms, so the fifth and sixth
# terms are simulated only here: tb/dpd_tb_terms6.sv sets the parameter of the instance with a
# defparam, which the simulator takes and Verilator does not. Every run of sign-off's bench list
# (design.json) and test=lms_resolution must give BENCH PASS with no error and must have read
# NUM_TERMS 6 from the ID register. test=lms_resolution must fail at NUM_TERMS 6 on the fault of
# tests/cases/lms_square_round.patch (Re(x^2) one code low), on update word 4 alone.
TERMS6_DIR = build/terms6
TERMS6_BAD = $(TERMS6_DIR)/bad
TERMS6_PATCH = tests/cases/lms_square_round.patch
TERMS6_SECONDS = 300
TERMS6_PERIOD = +period_ns=11.111
TERMS6_UPDATE_ERROR = '\] ERROR update: step [0-9]+ word [0-9]+ reads '
TERMS6_BAD_ERROR = '\] ERROR update: step [0-9]+ word 4 reads '

# file list of the bench on rtl/, as the bench section of design.json gives it, and the top that
# sets NUM_TERMS 6
$(TERMS6_DIR)/files.f: design.json tests/terms6.mk
	mkdir -p $(TERMS6_DIR)
	echo '`timescale 1ns/1ps' > $(TERMS6_DIR)/timescale.v
	python3 -c 'import json, sys; design = json.load(open("design.json")); \
	    print("-DFUNCTIONAL\n-DUNIT_DELAY=\n+incdir+" + design["bench"]["inc"][0]); print("\n".join(sys.argv[1:])); \
	    print("\n".join(design["files"])); print("\n".join(design["bench"]["files"]))' \
	    $(TERMS6_DIR)/timescale.v $(LIB_DIR)/../verilog/primitives.v $(LIB_DIR)/../verilog/sky130_fd_sc_hd.v \
	    $(foreach macro,$(SRAM_MACROS),$(SRAM_KIT)/verilog/$(macro).v) > $@

$(TERMS6_DIR)/files6.f: $(TERMS6_DIR)/files.f
	cp $< $@
	echo tb/dpd_tb_terms6.sv >> $@

# one plusarg set a line: sign-off's runs, then the resolution run
$(TERMS6_DIR)/runs.txt: design.json tests/terms6.mk
	mkdir -p $(TERMS6_DIR)
	python3 -c 'import json; design = json.load(open("design.json")); \
	    print("\n".join(design["bench"]["plusargs"] + ["+test=lms_resolution"]))' > $@
	test $$(grep -c '^+test=' $@) -ge 13

# the fault must fail test=lms_resolution on update word 4, and only there
lms-resolution-bad: $(TERMS6_DIR)/files6.f
	rm -rf $(TERMS6_BAD)
	mkdir -p $(TERMS6_BAD)
	cp -r rtl $(TERMS6_BAD)/
	patch -s -p1 -d $(TERMS6_BAD) < $(TERMS6_PATCH)
	! cmp -s rtl/dpd_lms.sv $(TERMS6_BAD)/rtl/dpd_lms.sv
	sed -e 's|^rtl/|$(TERMS6_BAD)/rtl/|' $< > $(TERMS6_BAD)/files.f
	timeout $(TERMS6_SECONDS) $(SIMULATE) $(TERMS6_BAD)/files.f dpd_tb_terms6 +test=lms_resolution $(TERMS6_PERIOD) \
	    > $(TERMS6_BAD)/run.log 2>&1 || true
	grep -E '(\] ERROR update|\] adaptation [0-9]|\] NUM_TERMS|^BENCH)' $(TERMS6_BAD)/run.log | cut -c1-200
	grep -q '\] NUM_TERMS 6$$' $(TERMS6_BAD)/run.log
	grep -qE '^BENCH FAIL update: step [0-9]+ word 4 reads ' $(TERMS6_BAD)/run.log
	test $$(grep -cE $(TERMS6_BAD_ERROR) $(TERMS6_BAD)/run.log) -ge 1
	test $$(grep -cE $(TERMS6_UPDATE_ERROR) $(TERMS6_BAD)/run.log) -eq $$(grep -cE $(TERMS6_BAD_ERROR) $(TERMS6_BAD)/run.log)

# each run on rtl/ at NUM_TERMS 6, then test=lms_resolution at NUM_TERMS 4 (dpd_tb as sign-off runs it)
bench-terms6: lms-resolution-bad $(TERMS6_DIR)/files.f $(TERMS6_DIR)/files6.f $(TERMS6_DIR)/runs.txt
	@passed=0; failed=0; index=0; \
	while read -r args; do \
	    index=$$((index + 1)); log=$(TERMS6_DIR)/run$$index.log; \
	    timeout $(TERMS6_SECONDS) $(SIMULATE) $(TERMS6_DIR)/files6.f dpd_tb_terms6 $$args $(TERMS6_PERIOD) > $$log 2>&1; \
	    verdict="$$(grep '^BENCH ' $$log | tail -n 1)"; \
	    if [ "$$verdict" = "BENCH PASS" ] && ! grep -q '\] ERROR ' $$log && grep -q '\] NUM_TERMS 6$$' $$log; then \
	        passed=$$((passed + 1)); echo "PASS  NUM_TERMS 6 $$args"; \
	    else \
	        failed=$$((failed + 1)); echo "FAIL  NUM_TERMS 6 $$args: $${verdict:-no BENCH line} ($$log)"; \
	        grep '\] ERROR ' $$log | head -n 3 | cut -c1-200; \
	    fi; \
	done < $(TERMS6_DIR)/runs.txt; \
	log=$(TERMS6_DIR)/terms4_lms_resolution.log; \
	timeout $(TERMS6_SECONDS) $(SIMULATE) $(TERMS6_DIR)/files.f dpd_tb +test=lms_resolution $(TERMS6_PERIOD) > $$log 2>&1; \
	verdict="$$(grep '^BENCH ' $$log | tail -n 1)"; \
	if [ "$$verdict" = "BENCH PASS" ] && ! grep -q '\] ERROR ' $$log && grep -q '\] NUM_TERMS 4$$' $$log; then \
	    passed=$$((passed + 1)); echo "PASS  NUM_TERMS 4 +test=lms_resolution"; \
	else \
	    failed=$$((failed + 1)); echo "FAIL  NUM_TERMS 4 +test=lms_resolution: $${verdict:-no BENCH line} ($$log)"; \
	fi; \
	grep -h '\] adaptation [0-9]: error sum' $(TERMS6_DIR)/run$$index.log $$log | cut -c1-200; \
	echo "bench at NUM_TERMS 6: $$passed passed, $$failed failed"; \
	test $$failed -eq 0 && test $$passed -eq $$((index + 1))

.PHONY: lms-resolution-bad bench-terms6
