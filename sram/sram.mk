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

# one macro at one corner, about an hour on six cores: make sram-char SRAM_MACRO=... SRAM_CORNER=...
SRAM_JOBS ?= 6
sram-char:
	python3 sram/characterize.py $(SRAM_MACRO) $(SRAM_CORNER) --work $(SRAM_BUILD)/char/$(SRAM_MACRO)/$(SRAM_CORNER) \
	    --out sram/results/$(SRAM_MACRO)_$(SRAM_CORNER).json --jobs $(SRAM_JOBS)
	python3 sram/liberty.py sram/results/$(SRAM_MACRO)_$(SRAM_CORNER).json --out sram/lib/$(SRAM_MACRO)_$(SRAM_CORNER).lib

# each view parses in the timer without a warning and in synthesis, and holds its port 0 arcs
sram_check = mkdir -p $(SRAM_BUILD)/check && log=$(SRAM_BUILD)/check/$(notdir $(1)).log \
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


.PHONY: sram-views sram-reduced sram-char sram-check sram-check-bad sram-compare
