REDUCTION_DIR = build/sram-reduction
REDUCTION_MACROS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
REDUCTION_FULL = sram/reduction/full_ss.json
REDUCTION_JOBS ?= 3
FULL_TIME_LIMIT ?= 3600
REDUCTION_CHECK = python3 sram/reduction_check.py
REDUCTION_INPUTS = $(call sums,sram/reduction_check.py sram/reduction/bench.sp)

$(REDUCTION_DIR)/reduced/%.sp: $(call sums,sram/reduce.py)
	python3 sram/reduce.py $* --out $@

$(REDUCTION_DIR)/reduced/%.json: $(REDUCTION_DIR)/reduced/%.sp $(REDUCTION_INPUTS)
	$(REDUCTION_CHECK) measure --macro $* --side reduced --netlist $< --run-dir $(REDUCTION_DIR)/runs/reduced/$* \
	    --out $@.new --jobs $(REDUCTION_JOBS) && mv $@.new $@

# the reduced side of both macros against the committed full netlist figures
sram-reduction-check: $(foreach macro,$(REDUCTION_MACROS),$(REDUCTION_DIR)/reduced/$(macro).json)
	$(REDUCTION_CHECK) compare --full $(REDUCTION_FULL) $^

# The full netlists take hours, so their figures are committed. A macro that gives
# no figure within FULL_TIME_LIMIT seconds a run is written down as incomplete.
sram-reduction-full:
	mkdir -p $(REDUCTION_DIR)/full
	for macro in $(REDUCTION_MACROS); do \
	    $(REDUCTION_CHECK) measure --macro $$macro --side full --run-dir $(REDUCTION_DIR)/runs/full/$$macro \
	        --out $(REDUCTION_DIR)/full/$$macro.json --jobs $(REDUCTION_JOBS) --time-limit $(FULL_TIME_LIMIT); \
	done
	$(REDUCTION_CHECK) collect $(foreach macro,$(REDUCTION_MACROS),$(REDUCTION_DIR)/full/$(macro).json) \
	    --generated "made by make sram-reduction-full FULL_TIME_LIMIT=$(FULL_TIME_LIMIT) from sram/reduction_check.py; rebuild it when the bench, the bound's bench settings or the kit's netlists change" \
	    --out $(REDUCTION_FULL)

# Bit line loads of the removed rows are taken out of the reduced 1 kbyte netlist. Against
# the full figures this must fail, and it must also fail against the good reduction's own
# figures, which stand in for the full netlist where its figures are missing.
BAD_MACRO = sky130_sram_1kbyte_1rw1r_32x256_8
sram-reduction-check-bad: $(REDUCTION_DIR)/reduced/$(BAD_MACRO).json
	mkdir -p $(REDUCTION_DIR)/bad
	sed -f sram/reduction/bad_bitlines.sed $(REDUCTION_DIR)/reduced/$(BAD_MACRO).sp > $(REDUCTION_DIR)/bad/$(BAD_MACRO).sp
	! cmp -s $(REDUCTION_DIR)/bad/$(BAD_MACRO).sp $(REDUCTION_DIR)/reduced/$(BAD_MACRO).sp
	$(REDUCTION_CHECK) measure --macro $(BAD_MACRO) --side bad --netlist $(REDUCTION_DIR)/bad/$(BAD_MACRO).sp \
	    --run-dir $(REDUCTION_DIR)/runs/bad --out $(REDUCTION_DIR)/bad/$(BAD_MACRO).json --no-setup
	! $(REDUCTION_CHECK) compare --full $(REDUCTION_FULL) $(REDUCTION_DIR)/bad/$(BAD_MACRO).json
	$(REDUCTION_CHECK) collect $(REDUCTION_DIR)/reduced/$(BAD_MACRO).json --generated "good reduction" \
	    --out $(REDUCTION_DIR)/bad/reference.json
	! $(REDUCTION_CHECK) compare --full $(REDUCTION_DIR)/bad/reference.json --reference "good reduction" \
	    $(REDUCTION_DIR)/bad/$(BAD_MACRO).json > $(REDUCTION_DIR)/bad/result.txt
	cat $(REDUCTION_DIR)/bad/result.txt
	grep -q '^FAIL .* within 2% of the good reduction' $(REDUCTION_DIR)/bad/result.txt

.PHONY: sram-reduction-check sram-reduction-full sram-reduction-check-bad
