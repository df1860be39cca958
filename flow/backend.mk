# BACKEND_DIR=build/backend runs these stages on a copy of the placed design
BACKEND_DIR ?= $(BUILD_DIR)
BACKEND_THREADS ?= 4
export BACKEND_DIR
BACKEND_LOGS = $(BACKEND_DIR)/logs
BACKEND_REPORTS = $(BACKEND_DIR)/reports
BACKEND_INPUTS = flow/common.tcl flow/backend.tcl flow/config.mk flow/backend.mk $(FUNC_SDC) $(RC_HOOK)
FINAL = $(BACKEND_DIR)/final
FINAL_DEF = $(FINAL)/$(DESIGN_TOP).def
FINAL_GDS = $(FINAL)/$(DESIGN_TOP).gds
FINAL_NETLIST = $(FINAL)/$(DESIGN_TOP).v

backend_logged = mkdir -p $(BACKEND_LOGS) && { $(2); } > $(BACKEND_LOGS)/$(1).log 2>&1 || { tail -n 40 $(BACKEND_LOGS)/$(1).log; exit 1; }

# clock trees
export PORT_REGISTER_ROWS = 5
export CTS_MAX_SKEW = 0.4
# A slew aim of 0.25 ns at ss and clusters up to 250 um across build the tree in 10 levels
# rather than 13, which brings the mean arrival to about 3.06 ns at ss. The forwarded clock needs
# that: dac_clk_o must rise within 3.5 ns of core_clk at ss, and in shift mode no earlier than the
# mean arrival at ff.
export CTS_MAX_SLEW = 0.25
export CTS_BUFFERS = sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_4
# Every mux2 cell delays its falling output more than its rising one, the mux2_8 by 0.30 ns at ss,
# and the inverter tree behind the core_clk mux carries that gap to dac_clk_o; the mux2_4 parts the
# edges least at this load
export CLOCK_MUX_CELL = sky130_fd_sc_hd__mux2_4
export CLOCK_MUX_PLACE = port
export CTS_EXTRA = -sink_clustering_size 40 -sink_clustering_max_diameter 250 -apply_ndr full
export DAC_LEAF_CELL = sky130_fd_sc_hd__clkinv_16
export DAC_LEAF_PADS = sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s18_1
export DAC_LEAF_ADVANCE = 0.05
export DAC_LEAF_MAX_SLEW = 0.5
export SCAN_CLOCK_CELL = sky130_fd_sc_hd__clkbuf_8
export SCAN_CLOCK_SPACING = 400
export SCAN_BALANCE_CELLS = sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkbuf_2
export SCAN_BALANCE_MAX_CELLS = 12

# port lanes
export LANE_OUTPUT_CELL = sky130_fd_sc_hd__buf_4
export LANE_SIDE_CELL = sky130_fd_sc_hd__buf_2
export DAC_DELAY_CELLS = sky130_fd_sc_hd__dlygate4sd3_1 sky130_fd_sc_hd__dlygate4sd1_1 sky130_fd_sc_hd__buf_2
export FEEDBACK_DELAY_CELLS = sky130_fd_sc_hd__dlygate4sd3_1 sky130_fd_sc_hd__dlygate4sd1_1 sky130_fd_sc_hd__buf_2
export LANE_MAX_DELAYS = 8
export DAC_FAST_TARGET = 0.80
export FEEDBACK_WINDOW = 0.6

# repair
export SLEW_MARGIN = 20
export CAP_MARGIN = 10
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN = 0.1

# routing
export ROUTE_LAYER_ADJUSTMENTS = met1 0.45 met2 0.35 met3 0.1 met4 0.1
export DIODE_CELL = sky130_fd_sc_hd__diode_2
export ANTENNA_RATIO_MARGIN = 30
export ANTENNA_OPTIONS = -diode_only
export ROUTE_ITERATIONS = 64
export ROUTE_SEED = 0
export RCX_RULES_SLOW = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
export RCX_RULES_FAST = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre

# eco and finish
export ECO_HOLD_MARGIN = 0.05
export TIE_CELL = sky130_fd_sc_hd__conb_1
export TIE_MIN_WIRE = 800
export FINISH_FROM = 16_ties
export FILL_CELLS = sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8
export NETLIST_REMOVED_CELLS = $(FILL_CELLS) $(TAP_CELL)
GDS_TECH = $(PLATFORM_DIR)/sky130hd.lyt
CELL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_KIT)/gds/$(macro).gds)

# budgets held by the checks
CORE_TREE = core_clk 3.5 0.7
FEEDBACK_TREE = fb_clk_i 3.0 0.5
DAC_BUDGET = --dac-min 0.65 --dac-max 3.56 --dac-spread 1.0 --pulse
FEEDBACK_BUDGET = --feedback-window 0.6
ROUTED_UTILIZATION_MAX = 68
FLOORPLAN_DEF ?= $(BUILD_DIR)/1_floorplan.def

# layout stages
BACKEND_STAGES = 8_cts 9_dac_lanes 10_feedback_lanes 11_repaired 12_shift_hold 13_routed 14_eco 15_shift_eco 16_ties
$(foreach stage,$(BACKEND_STAGES),$(BACKEND_DIR)/$(stage).odb) $(FINAL_DEF): FLOW_THREADS = $(BACKEND_THREADS)
clock-report port-sheet clock-report-bad port-sheet-bad: FLOW_THREADS = $(BACKEND_THREADS)

ifneq ($(BACKEND_DIR),$(BUILD_DIR))
$(BACKEND_DIR)/7_placed.odb: $(BUILD_DIR)/7_placed.odb
	mkdir -p $(BACKEND_DIR)
	cp $(BUILD_DIR)/7_placed.odb $(BUILD_DIR)/7_placed.def $(BACKEND_DIR)/
endif

$(BACKEND_DIR)/8_cts.odb: $(BACKEND_DIR)/7_placed.odb $(call sums,flow/cts.tcl $(BACKEND_INPUTS))
	$(call backend_logged,8_cts,$(PLACE_ROUTE) flow/cts.tcl)
$(BACKEND_DIR)/9_dac_lanes.odb: $(BACKEND_DIR)/8_cts.odb $(call sums,flow/dac_lanes.tcl $(BACKEND_INPUTS))
	$(call backend_logged,9_dac_lanes,$(PLACE_ROUTE) flow/dac_lanes.tcl)
$(BACKEND_DIR)/10_feedback_lanes.odb: $(BACKEND_DIR)/9_dac_lanes.odb $(call sums,flow/feedback_lanes.tcl $(BACKEND_INPUTS))
	$(call backend_logged,10_feedback_lanes,$(PLACE_ROUTE) flow/feedback_lanes.tcl)
$(BACKEND_DIR)/11_repaired.odb: $(BACKEND_DIR)/10_feedback_lanes.odb $(call sums,flow/repair.tcl $(BACKEND_INPUTS))
	$(call backend_logged,11_repaired,$(PLACE_ROUTE) flow/repair.tcl)
$(BACKEND_DIR)/12_shift_hold.odb: $(BACKEND_DIR)/11_repaired.odb $(call sums,flow/shift_hold.tcl $(BACKEND_INPUTS) $(SHIFT_SDC))
	$(call backend_logged,12_shift_hold,$(PLACE_ROUTE) flow/shift_hold.tcl)
$(BACKEND_DIR)/13_routed.odb: $(BACKEND_DIR)/12_shift_hold.odb $(call sums,flow/route.tcl $(BACKEND_INPUTS))
	$(call backend_logged,13_routed,$(PLACE_ROUTE) flow/route.tcl)
$(BACKEND_DIR)/14_eco.odb: $(BACKEND_DIR)/13_routed.odb $(call sums,flow/eco.tcl $(BACKEND_INPUTS))
	$(call backend_logged,14_eco,ECO_MODE=func ECO_FROM=13_routed ECO_TO=14_eco $(PLACE_ROUTE) flow/eco.tcl)
$(BACKEND_DIR)/15_shift_eco.odb: $(BACKEND_DIR)/14_eco.odb $(call sums,flow/eco.tcl $(BACKEND_INPUTS) $(SHIFT_SDC))
	$(call backend_logged,15_shift_eco,ECO_MODE=shift ECO_FROM=14_eco ECO_TO=15_shift_eco $(PLACE_ROUTE) flow/eco.tcl)
$(BACKEND_DIR)/16_ties.odb: $(BACKEND_DIR)/15_shift_eco.odb $(call sums,flow/eco_ties.tcl $(BACKEND_INPUTS))
	$(call backend_logged,16_ties,ECO_FROM=15_shift_eco ECO_TO=16_ties $(PLACE_ROUTE) flow/eco_ties.tcl)
$(FINAL_DEF): $(BACKEND_DIR)/$(FINISH_FROM).odb $(call sums,flow/finish.tcl $(BACKEND_INPUTS))
	$(call backend_logged,17_final,$(PLACE_ROUTE) flow/finish.tcl)

# gds from the routed design, with the kit's cell and sram layouts
$(FINAL_GDS): $(FINAL_DEF) $(call sums,scripts/stream_gds.py)
	$(call backend_logged,gds,$(PYTHON_EXE) scripts/stream_gds.py --def $(FINAL_DEF) --tech $(GDS_TECH) \
	    --lef $(TECH_LEF) $(SC_LEF) $(SRAM_LEFS) --gds $(CELL_GDS) $(SRAM_GDS) --top $(DESIGN_TOP) --out $@)

cts: $(BACKEND_DIR)/10_feedback_lanes.odb
route: $(BACKEND_DIR)/13_routed.odb
final: $(FINAL_DEF) $(FINAL_GDS)

# checks on the final layout
clock-report: $(FINAL_DEF)
	python3 scripts/clock_report.py --router "$(PLACE_ROUTE)" --stage final/$(DESIGN_TOP) \
	    --out $(BACKEND_REPORTS)/clock_report.txt --tree $(CORE_TREE) --tree $(FEEDBACK_TREE)
port-sheet: $(FINAL_DEF)
	python3 scripts/port_sheet.py --router "$(PLACE_ROUTE)" --stage final/$(DESIGN_TOP) \
	    --out $(BACKEND_REPORTS)/port_sheet.txt $(DAC_BUDGET) $(FEEDBACK_BUDGET)
scan-shift: $(FINAL_DEF)
	python3 scripts/scan_shift.py --simulator "$(SIMULATE)" --netlist $(FINAL_NETLIST) --lib-dir $(LIB_DIR)/.. \
	    --macros $(SRAM_LEFS) --chains $(SCAN_CHAINS) --work $(BACKEND_DIR)/scan_shift
utilization: $(FINAL_DEF)
	python3 scripts/utilization.py --start $(FLOORPLAN_DEF) --final $(FINAL_DEF) \
	    --lef $(SC_LEF) $(SRAM_LEFS) --routed-max $(ROUTED_UTILIZATION_MAX) --out $(BACKEND_REPORTS)/utilization.txt

# The same checks on bad inputs must fail: the placed design has no clock tree, the tree
# alone has no port lanes, chain 3 loses its scan output, and a shrunken core is overfull.
clock-report-bad: $(BACKEND_DIR)/7_placed.odb
	! python3 scripts/clock_report.py --router "$(PLACE_ROUTE)" --stage 7_placed \
	    --out $(BACKEND_REPORTS)/clock_report_bad.txt --tree $(CORE_TREE) --tree $(FEEDBACK_TREE)
	grep -q '^# FAIL .* core_clk: insertion' $(BACKEND_REPORTS)/clock_report_bad.txt
port-sheet-bad: $(BACKEND_DIR)/8_cts.odb
	! python3 scripts/port_sheet.py --router "$(PLACE_ROUTE)" --stage 8_cts \
	    --out $(BACKEND_REPORTS)/port_sheet_bad.txt $(DAC_BUDGET) $(FEEDBACK_BUDGET)
	grep -q '^# FAIL .*fb_clk_i insertion' $(BACKEND_REPORTS)/port_sheet_bad.txt
scan-shift-bad: $(FINAL_DEF)
	mkdir -p $(BACKEND_DIR)/scan_shift_bad
	sed -f tests/cases/scan_chain_bad.sed $(FINAL_NETLIST) > $(BACKEND_DIR)/scan_shift_bad/netlist.v
	! python3 scripts/scan_shift.py --simulator "$(SIMULATE)" --netlist $(BACKEND_DIR)/scan_shift_bad/netlist.v \
	    --lib-dir $(LIB_DIR)/.. --macros $(SRAM_LEFS) --chains $(SCAN_CHAINS) --work $(BACKEND_DIR)/scan_shift_bad \
	    > $(BACKEND_DIR)/scan_shift_bad/result.txt
	grep -q '^FAIL  chain 3' $(BACKEND_DIR)/scan_shift_bad/result.txt
	test $$(grep -c '^FAIL  chain' $(BACKEND_DIR)/scan_shift_bad/result.txt) -eq 1
utilization-bad: $(FINAL_DEF)
	sed -f tests/cases/utilization_bad.sed $(FINAL_DEF) > $(BACKEND_DIR)/utilization_bad.def
	! python3 scripts/utilization.py --start $(FLOORPLAN_DEF) --final $(BACKEND_DIR)/utilization_bad.def \
	    --lef $(SC_LEF) $(SRAM_LEFS) --routed-max $(ROUTED_UTILIZATION_MAX) --out $(BACKEND_REPORTS)/utilization_bad.txt
	grep -q '^FAIL' $(BACKEND_REPORTS)/utilization_bad.txt

backend-checks: clock-report port-sheet scan-shift utilization reset-x-netlist
backend-checks-bad: clock-report-bad port-sheet-bad scan-shift-bad utilization-bad reset-x-netlist-bad

.PHONY: cts route final clock-report port-sheet scan-shift utilization \
    clock-report-bad port-sheet-bad scan-shift-bad utilization-bad backend-checks backend-checks-bad

include flow/handoff.mk
