HANDOFF = handoff/$(RELEASE)
HANDOFF_BUILD = $(BUILD_DIR)/handoff
HANDOFF_WORK = $(BACKEND_REPORTS)/handoff
VIEW_CORNERS = ss_100C_1v60 ff_n40C_1v95
TIMING_SHEET = $(HANDOFF)/timing_sheet.rst

# SRAM Liberty that the views and the model check read at ss and ff; the typical view at both
# unless a release names its own
export SRAM_LIBS_SLOW = $(SRAM_LIBS)
export SRAM_LIBS_FAST = $(SRAM_LIBS)

# modes with timing models; the functional models keep names without the mode
VIEW_MODES = func shift
mode_models = $(foreach corner,$(VIEW_CORNERS),$(DESIGN_TOP).$(if $(filter func,$(1)),,$(1).)$(corner).lib)
MODE_MODELS = $(foreach mode,$(filter-out func,$(VIEW_MODES)),$(call mode_models,$(mode)))

# committed views, held equal to the build by sign-off
HANDOFF_VIEWS = $(DESIGN_TOP).lef $(call mode_models,func) $(MODE_MODELS)
CHIP_SDC = $(DESIGN_TOP).func.sdc $(DESIGN_TOP).shift.sdc

# views that stay in the build
HANDOFF_LARGE = $(DESIGN_TOP).pg.v $(foreach corner,$(VIEW_CORNERS),$(DESIGN_TOP).$(corner).spef)

$(FINAL)/$(DESIGN_TOP).lef $(HANDOFF_BUILD)/timing_sheet.rst $(addprefix $(HANDOFF_BUILD)/,$(CHIP_SDC)): FLOW_THREADS = $(BACKEND_THREADS)
$(FINAL)/$(DESIGN_TOP).%.lib: FLOW_THREADS = $(BACKEND_THREADS)
handoff-bad: FLOW_THREADS = $(BACKEND_THREADS)

# abstract, netlist with supplies, SPEF and Liberty, one session a corner
$(FINAL)/$(DESIGN_TOP).lef: $(FINAL_DEF) $(call sums,flow/views.tcl $(BACKEND_INPUTS) $(SRAM_LIBS_SLOW) $(SRAM_LIBS_FAST))
	$(call backend_logged,views_slow,VIEW_CORNER=slow VIEW_MODE=func VIEW_SDC=$(FUNC_SDC) $(PLACE_ROUTE) flow/views.tcl)
	$(call backend_logged,views_fast,VIEW_CORNER=fast VIEW_MODE=func VIEW_SDC=$(FUNC_SDC) $(PLACE_ROUTE) flow/views.tcl)

# models of the shift mode, on the SPEF of the functional sessions
$(FINAL)/$(DESIGN_TOP).%.ss_100C_1v60.lib $(FINAL)/$(DESIGN_TOP).%.ff_n40C_1v95.lib: $(FINAL)/$(DESIGN_TOP).lef \
        $(call sums,flow/views.tcl $(BACKEND_INPUTS) $(SHIFT_SDC) $(SRAM_LIBS_SLOW) $(SRAM_LIBS_FAST))
	$(call backend_logged,views_$*_slow,VIEW_CORNER=slow VIEW_MODE=$* VIEW_SDC=$(SHIFT_SDC) $(PLACE_ROUTE) flow/views.tcl)
	$(call backend_logged,views_$*_fast,VIEW_CORNER=fast VIEW_MODE=$* VIEW_SDC=$(SHIFT_SDC) $(PLACE_ROUTE) flow/views.tcl)

# supply pins of the abstract against the met5 straps of the DEF
$(HANDOFF_WORK)/supply_pins.txt: $(FINAL)/$(DESIGN_TOP).lef $(call sums,scripts/lef_supply.py)
	mkdir -p $(HANDOFF_WORK)
	python3 scripts/lef_supply.py --lef $< --def $(FINAL_DEF) --macro $(DESIGN_TOP) --layer met5 \
	    --power $(POWER_NET) --ground $(GROUND_NET) > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@

# chip constraints of each mode, read back against the block's at ss and ff
chip_sdc = python3 scripts/chip_sdc.py --router "$(PLACE_ROUTE)" --stage final/$(DESIGN_TOP) \
    --sdc $(1) --out $@ --work $(HANDOFF_WORK)/$(2)
$(HANDOFF_BUILD)/$(DESIGN_TOP).func.sdc: $(FINAL_DEF) $(call sums,scripts/chip_sdc.py scripts/chip_sdc.tcl $(BACKEND_INPUTS))
	mkdir -p $(HANDOFF_BUILD)
	$(call chip_sdc,$(FUNC_SDC),func)
$(HANDOFF_BUILD)/$(DESIGN_TOP).shift.sdc: $(FINAL_DEF) $(call sums,scripts/chip_sdc.py scripts/chip_sdc.tcl $(BACKEND_INPUTS) $(SHIFT_SDC))
	mkdir -p $(HANDOFF_BUILD)
	$(call chip_sdc,$(SHIFT_SDC),shift)

# Per-lane sheet for the pad ring. The port sheet exits 1 on a missed budget, which the sheet
# itself states; the miss is kept beside the sheet, so that the sign-off still runs and
# handoff-release refuses to renew the committed sheet unless RELEASE:port-sheet is pending.
RELEASE = 1.3
$(HANDOFF_BUILD)/timing_sheet.rst: $(FINAL_DEF) $(call sums,scripts/port_sheet.py scripts/port_sheet.tcl $(BACKEND_INPUTS))
	mkdir -p $(HANDOFF_BUILD) $(HANDOFF_WORK)
	rm -f $@ $(HANDOFF_WORK)/port_sheet.missed
	python3 scripts/port_sheet.py --router "$(PLACE_ROUTE)" --stage final/$(DESIGN_TOP) \
	    --out $(HANDOFF_WORK)/port_sheet.txt $(DAC_BUDGET) $(FEEDBACK_BUDGET) --rst $@ \
	    || touch $(HANDOFF_WORK)/port_sheet.missed
	test -s $@

# hand-off folder, with the generator named in the first line of each committed view
$(HANDOFF_BUILD)/.made: $(FINAL)/$(DESIGN_TOP).lef $(addprefix $(FINAL)/,$(MODE_MODELS)) $(HANDOFF_WORK)/supply_pins.txt \
        $(FINAL_GDS) $(addprefix $(HANDOFF_BUILD)/,$(CHIP_SDC)) $(HANDOFF_BUILD)/timing_sheet.rst
	mkdir -p $(HANDOFF_BUILD)
	for view in $(HANDOFF_VIEWS); do \
	    sed -e '1s|^# generated-by: .*|# written by make handoff from flow/views.tcl|' \
	        -e '1s|^/\* generated-by: .*|/* written by make handoff from flow/views.tcl */|' \
	        $(FINAL)/$$view > $(HANDOFF_BUILD)/$$view; \
	done
	for view in $(FINAL_GDS) $(FINAL_NETLIST) $(addprefix $(FINAL)/,$(HANDOFF_LARGE)); do \
	    ln -f $$view $(HANDOFF_BUILD)/ 2>/dev/null || cp $$view $(HANDOFF_BUILD)/; \
	done
	touch $@

# Every model of func and shift against flat timing of the netlist and SPEF, under the chip
# SDC of its mode; the report keeps going past a failing model.
MODEL_CHECK_MODES = func shift
MODEL_CHECK_REPORT = $(HANDOFF_WORK)/model_check.txt
MODEL_CHECK_MODELS = $(addprefix $(FINAL)/,$(foreach mode,$(filter-out func,$(MODEL_CHECK_MODES)),$(call mode_models,$(mode))))

# A model holds each arc as a table on a few slews and loads, which the timer interpolates
# where flat timing computes every stage, so a sound model still differs by some picoseconds.
# A wrong arc (a lost derate, clock or corner) differs by a tenth of a nanosecond or more.
MODEL_TOLERANCE = 0.02
model_check = python3 scripts/model_check.py --router "$(PLACE_ROUTE)" --model $(1) --corner $(2) \
    --netlist $(FINAL_NETLIST) --spef $(FINAL)/$(DESIGN_TOP).$(2).spef --sdc $(3) --tolerance $(MODEL_TOLERANCE)

model-check: $(FINAL)/$(DESIGN_TOP).lef $(MODEL_CHECK_MODELS) $(addprefix $(HANDOFF_BUILD)/,$(CHIP_SDC))
	mkdir -p $(HANDOFF_WORK)/model_check
	rm -f $(MODEL_CHECK_REPORT)
	failed=0; \
	for mode in $(MODEL_CHECK_MODES); do \
	    for corner in $(VIEW_CORNERS); do \
	        model=$(FINAL)/$(DESIGN_TOP).$$mode.$$corner.lib; \
	        test $$mode != func || model=$(FINAL)/$(DESIGN_TOP).$$corner.lib; \
	        $(call model_check,$$model,$$corner,$(HANDOFF_BUILD)/$(DESIGN_TOP).$$mode.sdc) \
	            --work $(HANDOFF_WORK)/model_check/$$mode.$$corner >> $(MODEL_CHECK_REPORT) || failed=1; \
	    done; \
	done; \
	grep -E '^(FAIL|model)' $(MODEL_CHECK_REPORT); \
	test $$failed -eq 0

# The same check on a copy of the ss model whose setup of modem_data_i[5] is 0.2 ns longer
# must fail on that port alone.
MODEL_BAD = $(HANDOFF_WORK)/model_check_bad/$(DESIGN_TOP).ss_100C_1v60.lib
model-check-bad: $(FINAL)/$(DESIGN_TOP).lef $(HANDOFF_BUILD)/$(DESIGN_TOP).func.sdc
	mkdir -p $(dir $(MODEL_BAD))
	awk -v pin='modem_data_i[5]' -v check=setup_rising -v added=0.2 -f tests/cases/model_bad.awk \
	    $(FINAL)/$(DESIGN_TOP).ss_100C_1v60.lib > $(MODEL_BAD)
	! $(call model_check,$(MODEL_BAD),ss_100C_1v60,$(HANDOFF_BUILD)/$(DESIGN_TOP).func.sdc) \
	    --work $(HANDOFF_WORK)/model_check_bad > $(HANDOFF_WORK)/model_check_bad/result.txt
	grep '^FAIL  modem_data_i\[5\] setup' $(HANDOFF_WORK)/model_check_bad/result.txt
	test -z "$$(grep '^FAIL' $(HANDOFF_WORK)/model_check_bad/result.txt | grep -v '^FAIL  modem_data_i\[5\] setup')"

model-check model-check-bad: FLOW_THREADS = $(BACKEND_THREADS)

# views and their model check, and the renewal of the committed copies
handoff-build: $(HANDOFF_BUILD)/.made model-check

handoff: handoff-build
	$(MAKE) --no-print-directory handoff-release

handoff-release: $(HANDOFF_BUILD)/.made
	if test -e $(HANDOFF_WORK)/port_sheet.missed && ! grep -q '^$(RELEASE):port-sheet[[:space:]]' signoff/pending; then \
	    echo "FAIL  own check $(RELEASE):port-sheet: the timing sheet misses a budget"; exit 1; fi
	mkdir -p $(HANDOFF)
	cp $(addprefix $(HANDOFF_BUILD)/,$(HANDOFF_VIEWS) $(CHIP_SDC)) $(HANDOFF)/
	cp $(HANDOFF_BUILD)/timing_sheet.rst $(TIMING_SHEET)

views: $(FINAL)/$(DESIGN_TOP).lef

# The checks of the hand-off on bad inputs must fail: the abstract loses one VPWR strap, the
# chip constraints lose the modem port's input delays, the block's constraints lose the
# reason of each hold exception, and dac_clk_o is held to a high and low time of 5.5 ns.
handoff-bad: $(FINAL)/$(DESIGN_TOP).lef $(HANDOFF_BUILD)/$(DESIGN_TOP).func.sdc
	mkdir -p $(HANDOFF_WORK)/bad
	awk '/^  PIN $(POWER_NET)$$/ { pin = 1 } pin && /^ *RECT/ && !dropped { dropped = 1; next } { print }' \
	    $(FINAL)/$(DESIGN_TOP).lef > $(HANDOFF_WORK)/bad/$(DESIGN_TOP).lef
	! python3 scripts/lef_supply.py --lef $(HANDOFF_WORK)/bad/$(DESIGN_TOP).lef --def $(FINAL_DEF) --macro $(DESIGN_TOP) \
	    --layer met5 --power $(POWER_NET) --ground $(GROUND_NET) > $(HANDOFF_WORK)/bad/supply_pins.txt
	grep -q '^FAIL  $(POWER_NET): strap .* is no pin shape' $(HANDOFF_WORK)/bad/supply_pins.txt
	grep -v 'modem_data_i' $(HANDOFF_BUILD)/$(DESIGN_TOP).func.sdc > $(HANDOFF_WORK)/bad/$(DESIGN_TOP).func.sdc
	! python3 scripts/chip_sdc.py --router "$(PLACE_ROUTE)" --stage final/$(DESIGN_TOP) --sdc $(FUNC_SDC) \
	    --check $(HANDOFF_WORK)/bad/$(DESIGN_TOP).func.sdc --out $(HANDOFF_WORK)/bad/unused.sdc \
	    --work $(HANDOFF_WORK)/bad/func > $(HANDOFF_WORK)/bad/chip_sdc.txt
	grep -q '^FAIL  modem_data_i\[0\] setup slack none ns read back' $(HANDOFF_WORK)/bad/chip_sdc.txt
	grep -q '^FAIL  modem_data_i\[0\] setup slack none ns read back, .* at ff_n40C_1v95$$' $(HANDOFF_WORK)/bad/chip_sdc.txt
	grep -v '^# hold has no meaning' $(FUNC_SDC) > $(HANDOFF_WORK)/bad/func.sdc
	! python3 scripts/chip_sdc.py --router "$(PLACE_ROUTE)" --stage final/$(DESIGN_TOP) --sdc $(HANDOFF_WORK)/bad/func.sdc \
	    --out $(HANDOFF_WORK)/bad/reasons.sdc --work $(HANDOFF_WORK)/bad/reasons > $(HANDOFF_WORK)/bad/reasons.txt 2>&1
	grep -q 'set_false_path has no reason written above it' $(HANDOFF_WORK)/bad/reasons.txt
	test ! -e $(HANDOFF_WORK)/bad/reasons.sdc
	{ cat $(FUNC_SDC); echo 'set_min_pulse_width 5.5 [get_clocks dac_clk_o]'; } > $(HANDOFF_WORK)/bad/pulse.sdc
	! FUNC_SDC=$(HANDOFF_WORK)/bad/pulse.sdc python3 scripts/port_sheet.py --router "$(PLACE_ROUTE)" --stage final/$(DESIGN_TOP) \
	    --out $(HANDOFF_WORK)/bad/port_sheet.txt $(DAC_BUDGET) $(FEEDBACK_BUDGET) --pulse > $(HANDOFF_WORK)/bad/port_sheet.log
	grep -q '^# FAIL ss_100C_1v60: dac_clk_o low time' $(HANDOFF_WORK)/bad/port_sheet.txt

.PHONY: handoff-build handoff handoff-release views handoff-bad model-check model-check-bad
