SRAM_BUILD = build/sram
SRAM_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
SRAM_VIEW_NAMES = $(foreach macro,$(SRAM_MACROS),$(foreach corner,$(SRAM_CORNERS),$(macro)_$(corner)))
SRAM_LIB_FILES = $(patsubst %,$(SRAM_BUILD)/lib/%.lib,$(SRAM_VIEW_NAMES))
SRAM_TOOL_FILES = sram/liberty.py sram/spice.py sram/benches.py

# liberty views from the committed results of the characterization
$(SRAM_BUILD)/lib/%.lib: $(call sums,sram/results/%.json $(SRAM_TOOL_FILES))
	python3 sram/liberty.py sram/results/$*.json --out $@

sram-views: $(SRAM_LIB_FILES)

# reduced netlists of the kit's macros
$(SRAM_BUILD)/reduced/%.sp: $(call sums,sram/reduce.py)
	python3 sram/reduce.py $* --out $@

sram-reduced: $(patsubst %,$(SRAM_BUILD)/reduced/%.sp,$(SRAM_MACROS))

# one macro at one corner, one to three hours on six cores: make sram-char SRAM_MACRO=... SRAM_CORNER=...
# At ff (each bench about 3.5 minutes) the searches start round the edges found at tt.
SRAM_JOBS ?= 6
SRAM_NEAR_ff_n40C_1v95 = tt_025C_1v80
sram-char:
	python3 sram/characterize.py $(SRAM_MACRO) $(SRAM_CORNER) --work $(SRAM_BUILD)/char/$(SRAM_MACRO)/$(SRAM_CORNER) \
	    --out sram/results/$(SRAM_MACRO)_$(SRAM_CORNER).json --jobs $(SRAM_JOBS) \
	    $(if $(SRAM_NEAR_$(SRAM_CORNER)),--near sram/results/$(SRAM_MACRO)_$(SRAM_NEAR_$(SRAM_CORNER)).json)
	python3 sram/liberty.py sram/results/$(SRAM_MACRO)_$(SRAM_CORNER).json --out sram/lib/$(SRAM_MACRO)_$(SRAM_CORNER).lib

# every macro at every corner, one after the other (hours)
sram-characterize:
	for macro in $(SRAM_MACROS); do for corner in $(SRAM_CORNERS); do \
	    $(MAKE) --no-print-directory sram-char SRAM_MACRO=$$macro SRAM_CORNER=$$corner || exit 1; \
	done; done

# each view parses in the timer without a warning and in synthesis, and holds its port 0 arcs
sram_check = mkdir -p $(SRAM_BUILD)/check && log=$(SRAM_BUILD)/check/$$(basename $(1)).log \
	    && LIB_FILE=$(1) LIB_MACRO=$(2) LIB_CORNER=$(3) sta -no_splash -exit sram/check_lib.tcl > $$log 2>&1; \
	    status=$$?; cat $$log; test $$status -eq 0 && ! grep -qE '^(Warning|Error)' $$log \
	    && yosys -q -p "read_liberty -lib $(1)" && echo "PASS  $(1) in synthesis"

sram-check: sram-views
	@status=0; \
	for macro in $(SRAM_MACROS); do for corner in $(SRAM_CORNERS); do \
	    lib=$(SRAM_BUILD)/lib/$${macro}_$${corner}.lib; \
	    { $(call sram_check,$$lib,$$macro,$$corner); } || { echo "FAIL  $$lib"; status=1; }; \
	    cmp -s $$lib sram/lib/$${macro}_$${corner}.lib || { echo "FAIL  $$lib differs from sram/lib"; status=1; }; \
	done; done; \
	exit $$status

# a view with a broken table and one whose arcs hang on clk1 must both fail
SRAM_BAD_VIEW = sky130_sram_2kbyte_1rw1r_32x512_8_ss_100C_1v60
sram-check-bad: $(SRAM_BUILD)/lib/$(SRAM_BAD_VIEW).lib
	mkdir -p $(SRAM_BUILD)/bad
	sed -f tests/cases/sram_lib_table_bad.sed $< > $(SRAM_BUILD)/bad/table.lib
	sed -f tests/cases/sram_lib_arc_bad.sed $< > $(SRAM_BUILD)/bad/arc.lib
	! { $(call sram_check,$(SRAM_BUILD)/bad/table.lib,sky130_sram_2kbyte_1rw1r_32x512_8,ss_100C_1v60); }
	! { $(call sram_check,$(SRAM_BUILD)/bad/arc.lib,sky130_sram_2kbyte_1rw1r_32x512_8,ss_100C_1v60); }

# tt views against the kit's typical view, for the run record
sram-compare: sram-views
	python3 sram/compare_kit.py $(foreach macro,$(SRAM_MACROS),$(SRAM_BUILD)/lib/$(macro)_tt_025C_1v80.lib)


.PHONY: sram-views sram-reduced sram-char sram-characterize sram-check sram-check-bad sram-compare

# self-contained netlist of a macro at a corner (the kit's device model cards once, then the
# reduced netlist with plain MOSFET cards), which sign-off and the recheck simulate
SRAM_FLAT_CORNER = $(word 1,$(subst _, ,$(1)))
$(SRAM_BUILD)/flat/%.sp: $(call sums,sram/devices.py sram/reduce.py) | sram-reduced
	python3 sram/devices.py $(SRAM_BUILD)/reduced/$(notdir $*).sp $(call SRAM_FLAT_CORNER,$(patsubst %/,%,$(dir $*))) --out $@

sram-flat: $(foreach corner,$(SRAM_CORNERS),$(foreach macro,$(SRAM_MACROS),$(SRAM_BUILD)/flat/$(corner)/$(macro).sp))

# Error of the reduced netlist against the kit's full netlist at ss, bound fixed in
# sram/reduction.py (2% on clk0 to dout0, 10 ps on addr0 setup), for both macros. The full
# netlist takes hours, so its figures are committed in sram/reduction/ and made again by
# sram-reduction-full (one macro a run: REDUCTION_MACRO=...). The reduced side searches
# addr0 setup to 2.5 ps between -0.33 and -0.27 ns, round the edge of the views' search;
# the full side runs the setup trial at 5 ps steps across the reduced edge, which settles
# the 10 ps bound.
REDUCTION_DIR = $(SRAM_BUILD)/reduction
REDUCTION_JOBS ?= 6
REDUCTION_MACROS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
REDUCTION_MACRO = sky130_sram_2kbyte_1rw1r_32x512_8
REDUCTION_FULL = sram/reduction/$(REDUCTION_MACRO)_full_ss.json
KIT_SRAM_SPICE = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/spice
REDUCTION_SETUP_AT_sky130_sram_2kbyte_1rw1r_32x512_8 = -0.29 -0.285 -0.28 -0.275 -0.27 -0.24 -0.20
REDUCTION_SETUP_AT_sky130_sram_1kbyte_1rw1r_32x256_8 = -0.31 -0.30 -0.295 -0.29 -0.285 -0.28 -0.275 -0.27 -0.24

sram-reduction-full:
	python3 sram/reduction.py measure $(REDUCTION_MACRO) --netlist $(KIT_SRAM_SPICE)/$(REDUCTION_MACRO).spice --full \
	    --work $(REDUCTION_DIR)/full/$(REDUCTION_MACRO) --out $(REDUCTION_FULL) --timeout-minutes 240 --keep-read \
	    --setup-at $(REDUCTION_SETUP_AT_$(REDUCTION_MACRO))

$(REDUCTION_DIR)/%_reduced_ss.json: $(call sums,sram/reduction.py sram/characterize.py sram/benches.py sram/spice.py sram/devices.py sram/reduce.py)
	python3 sram/reduce.py $* --out $(REDUCTION_DIR)/reduced/$*.sp
	python3 sram/reduction.py measure $* --netlist $(REDUCTION_DIR)/reduced/$*.sp --setup-bracket -0.33 -0.27 \
	    --work $(REDUCTION_DIR)/reduced/$* --out $@.new --jobs $(REDUCTION_JOBS) && mv $@.new $@

sram-reduction-check: $(foreach macro,$(REDUCTION_MACROS),$(REDUCTION_DIR)/$(macro)_reduced_ss.json)
	@status=0; for macro in $(REDUCTION_MACROS); do \
	    python3 sram/reduction.py compare sram/reduction/$${macro}_full_ss.json $(REDUCTION_DIR)/$${macro}_reduced_ss.json || status=1; \
	done; exit $$status

# the reduced netlist without the bit line loads of its removed rows must be outside the bound
sram-reduction-check-bad: $(call sums,sram/reduction.py sram/reduce.py sram/reduction/bad_bitlines.sed)
	mkdir -p $(REDUCTION_DIR)/bad
	python3 sram/reduce.py $(REDUCTION_MACRO) --out $(REDUCTION_DIR)/bad/good.sp
	sed -f sram/reduction/bad_bitlines.sed $(REDUCTION_DIR)/bad/good.sp > $(REDUCTION_DIR)/bad/$(REDUCTION_MACRO).sp
	! cmp -s $(REDUCTION_DIR)/bad/good.sp $(REDUCTION_DIR)/bad/$(REDUCTION_MACRO).sp
	python3 sram/reduction.py measure $(REDUCTION_MACRO) --netlist $(REDUCTION_DIR)/bad/$(REDUCTION_MACRO).sp --no-setup \
	    --work $(REDUCTION_DIR)/bad/run --out $(REDUCTION_DIR)/bad/result.json
	! python3 sram/reduction.py compare $(REDUCTION_FULL) $(REDUCTION_DIR)/bad/result.json \
	    > $(REDUCTION_DIR)/bad/compare.txt
	cat $(REDUCTION_DIR)/bad/compare.txt
	grep -q '^clk0->dout0 rise .* OUT$$' $(REDUCTION_DIR)/bad/compare.txt

.PHONY: sram-flat sram-reduction-full sram-reduction-check sram-reduction-check-bad

# the vectors in signoff/sram_views.toml are those that sram/vectors.py writes
sram-vectors-check:
	mkdir -p $(SRAM_BUILD)
	python3 sram/vectors.py > $(SRAM_BUILD)/vectors.toml
	sed -n '/^# vectors, generated by sram\/vectors.py/,$$p' signoff/sram_views.toml > $(SRAM_BUILD)/vectors.committed.toml
	diff $(SRAM_BUILD)/vectors.toml $(SRAM_BUILD)/vectors.committed.toml && echo "PASS  signoff/sram_views.toml holds the vectors of sram/vectors.py"

.PHONY: sram-vectors-check

# Trials of each view's clock limits above their bisected edges, at row 0 and at the last row
# (sram/clock_scan.py): about 130 trials a macro and corner, two to seven minutes each at ss
# and ff on a loaded machine. At ff only the high time is scanned. The tables in
# sram/results/clock_scan/ are its output; no view reads them.
SRAM_SCAN_JOBS ?= 4
SRAM_SCAN_KINDS = high,low,period
SRAM_SCAN_KINDS_ff_n40C_1v95 = high
sram-clock-scan:
	$(foreach macro,$(SRAM_MACROS),$(foreach corner,$(SRAM_CORNERS), \
	    python3 sram/clock_scan.py $(macro) $(corner) --results sram/results/$(macro)_$(corner).json \
	        --work $(SRAM_BUILD)/scan/$(macro)/$(corner) --jobs $(SRAM_SCAN_JOBS) \
	        --kinds $(or $(SRAM_SCAN_KINDS_$(corner)),$(SRAM_SCAN_KINDS)) \
	        --out sram/results/clock_scan/$(macro)_$(corner).txt || exit 1;))

.PHONY: sram-clock-scan
