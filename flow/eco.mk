# Release 1.1: patches of eco/ on copies of the sources, then a functional ECO on the
# routed layout of release 1.0
ECO_DIR = build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_RTL = $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
ECO_SYNTH = $(ECO_DIR)/synth
ECO_NETLIST = $(ECO_SYNTH)/$(DESIGN_TOP).v
ECO_FUNC_SDC = $(ECO_SRC)/$(FUNC_SDC)
ECO_SHIFT_SDC = $(ECO_SRC)/$(SHIFT_SDC)
ECO_LOGS = $(ECO_DIR)/logs

eco_logged = mkdir -p $(ECO_LOGS) && { $(2); } > $(ECO_LOGS)/$(1).log 2>&1 || { tail -n 40 $(ECO_LOGS)/$(1).log; exit 1; }

# patched copies of rtl/, tb/ and constraints/
$(ECO_SRC)/.made: $(call sums,$(ECO_PATCHES) $(wildcard rtl/* tb/* constraints/*))
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb constraints $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

# synthesis of the patched rtl, with the settings of release 1.0
ECO_SRC_RTL = $(addprefix $(ECO_SRC)/,$(ECO_RTL))
$(call sums,$(ECO_SRC_RTL) $(ECO_FUNC_SDC) $(ECO_SHIFT_SDC)): $(ECO_SRC)/.made
$(ECO_NETLIST): $(call sums,$(ECO_SRC_RTL) $(ECO_FUNC_SDC) tools/synth.tcl flow/config.mk) $(BUILD_DIR)/views/.made
	$(call eco_logged,synth,RTL_FILES="$(addprefix $(ECO_SRC)/,$(ECO_RTL))" SYNTH_OUT=$(ECO_SYNTH) \
	    SYNTH_SDC=$(ECO_FUNC_SDC) $(SYNTHESIS))
	grep -E '^(cells|registers|area|worst slack)' $(ECO_SYNTH)/synth_results.txt

eco-sources: $(ECO_SRC)/.made
eco-synth: $(ECO_NETLIST)

.PHONY: eco-sources eco-synth

# differences between the two syntheses, and the plan of the patch
RELEASED = $(BUILD_DIR)/final/$(DESIGN_TOP)
ECO_PREFIX = eco_
ECO_PLAN = $(ECO_DIR)/plan/plan.tcl
$(ECO_DIR)/diff/report.json: $(ECO_NETLIST) $(NETLIST) $(call sums,tools/eco_diff.sh)
	$(call eco_logged,diff,$(ECO_DIFF) $(ECO_DIR)/diff $(NETLIST) $(ECO_NETLIST))
	grep -h '"verdict"' $@ | head -n 1
$(ECO_PLAN): $(ECO_DIR)/diff/report.json $(RELEASED).def $(call sums,scripts/eco_cone.py)
	mkdir -p $(dir $@)
	python3 scripts/eco_cone.py --differences $(ECO_DIR)/diff/report.json --new $(ECO_NETLIST) \
	    --routed $(RELEASED).v --lef $(SC_LEF) $(SRAM_LEFS) --liberty $(LIB_SLOW) --prefix $(ECO_PREFIX) \
	    --tcl $@ --summary $(ECO_DIR)/plan/summary.txt

# layout stages on the released database
ECO_ENV = BACKEND_DIR=$(ECO_DIR) FUNC_SDC=$(ECO_FUNC_SDC) SHIFT_SDC=$(ECO_SHIFT_SDC) ECO_START=$(RELEASED).odb \
    ECO_PLAN=$(ECO_PLAN) ECO_PREFIX=$(ECO_PREFIX) ECO_SLEW_TARGET=$(ECO_SLEW_TARGET) ECO_EDITS="$(ECO_EDITS)"
# sizes and buffers of the ECO beside the patch: the duty cycle of dac_clk_o
ECO_EDITS = flow/eco_dac_clock.tcl
# the constraints' slew limit of 0.75 ns less the flow's SLEW_MARGIN of 20%
ECO_SLEW_TARGET = 0.6
ECO_INPUTS = flow/common.tcl flow/backend.tcl flow/config.mk flow/backend.mk flow/eco.mk $(RC_HOOK) $(ROUTER_CHECKS) \
    $(ECO_FUNC_SDC) $(ECO_SHIFT_SDC)
ECO_FINAL = $(ECO_DIR)/final/$(DESIGN_TOP)
$(ECO_DIR)/1_patched.odb $(ECO_DIR)/eco_route.def $(ECO_FINAL).def: FLOW_THREADS = $(BACKEND_THREADS)
$(ECO_DIR)/1_patched.odb: $(ECO_PLAN) $(RELEASED).def $(call sums,flow/eco_patch.tcl $(ECO_EDITS) $(ECO_INPUTS))
	$(call eco_logged,patch,$(ECO_ENV) $(PLACE_ROUTE) flow/eco_patch.tcl)
	sed -n '/^cells added/,/^cells removed/p' $(ECO_DIR)/reports/eco_patch.txt
$(ECO_DIR)/eco_route.def: $(ECO_DIR)/1_patched.odb $(call sums,flow/eco_route.tcl $(ECO_INPUTS))
	$(call eco_logged,route,$(ECO_ENV) $(PLACE_ROUTE) flow/eco_route.tcl)
$(ECO_DIR)/2_routed.def: $(ECO_DIR)/eco_route.def $(call sums,scripts/def_splice.py)
	python3 scripts/def_splice.py --into $(ECO_DIR)/1_patched.def --wires $< --nets $(ECO_DIR)/eco_nets.txt --out $@
# The later steps on the ECO's layout take its DEF as given (make -o), so what they made from
# an earlier layout goes whenever the layout is made again.
# A make of the later steps on the ECO's layout sets BACKEND_DIR to it, where the rules of
# release 1.0 name the same files, so these rules stand only outside that make.
ifneq ($(abspath $(FINAL_DEF)),$(abspath $(ECO_FINAL).def))
$(ECO_FINAL).def: $(ECO_DIR)/2_routed.def $(call sums,flow/eco_finish.tcl $(ECO_INPUTS))
	rm -rf $(ECO_DIR)/handoff $(ECO_DIR)/reports/handoff $(ECO_DIR)/final/$(DESIGN_TOP).lef \
	    $(ECO_DIR)/final/*.lib $(ECO_DIR)/final/*.spef $(ECO_DIR)/final/$(DESIGN_TOP).pg.v
	$(call eco_logged,finish,$(ECO_ENV) $(PLACE_ROUTE) flow/eco_finish.tcl)
	cat $(ECO_DIR)/reports/final_checks.txt
$(ECO_FINAL).gds: $(ECO_FINAL).def $(call sums,scripts/stream_gds.py)
	$(call eco_logged,gds,$(PYTHON_EXE) scripts/stream_gds.py --def $(ECO_FINAL).def --tech $(GDS_TECH) \
	    --lef $(TECH_LEF) $(SC_LEF) $(SRAM_LEFS) --gds $(CELL_GDS) $(SRAM_GDS) --top $(DESIGN_TOP) --out $@)
endif

# later steps on the ECO's layout, by the rules of release 1.0
# the timing sheet of 1.1 gives the high and low time of dac_clk_o
ECO_DAC_BUDGET = $(DAC_BUDGET) --pulse
ECO_LAYOUT = BACKEND_DIR=$(ECO_DIR) FUNC_SDC=$(ECO_FUNC_SDC) SHIFT_SDC=$(ECO_SHIFT_SDC) RESET_X_DIR=$(ECO_DIR)/reset-x \
    DAC_BUDGET="$(ECO_DAC_BUDGET)" RELEASE=1.1 \
    -o $(ECO_FINAL).def -o $(ECO_FINAL).gds

eco-plan: $(ECO_PLAN)
eco: $(ECO_FINAL).def $(ECO_FINAL).gds

.PHONY: eco-plan eco

# hand-off views of release 1.1, by the rules of the 1.0 hand-off on the ECO's layout, with the
# shift-mode models and every model held against flat timing
ECO_HANDOFF = HANDOFF_BUILD=$(ECO_DIR)/handoff HANDOFF=handoff/1.1 TIMING_SHEET=handoff/1.1/timing_sheet.rst \
    VIEW_MODES="func shift"
eco-handoff: $(ECO_FINAL).def $(ECO_FINAL).gds
	$(MAKE) --no-print-directory $(ECO_LAYOUT) $(ECO_HANDOFF) $(ECO_DIR)/handoff/.made model-check
handoff-1.1: eco-handoff
	$(MAKE) --no-print-directory $(ECO_LAYOUT) $(ECO_HANDOFF) handoff-release
handoff-1.0: $(BUILD_DIR)/handoff/.made
	$(MAKE) --no-print-directory handoff-release

.PHONY: eco-handoff handoff-1.1 handoff-1.0

# The run of the start request on release 1.0's rtl with the patched bench must fail, and
# name the START executed in the last busy cycle of each of the six endings.
START_BUSY_OLD = $(ECO_DIR)/start-busy-1.0
START_BUSY_FAILURES = 'ERROR START in the last busy cycle of (an adaptation|an? [A-Z_]+ abort) \(cycle [0-9]+\) started an adaptation'
start-busy-1.0: $(ECO_SRC)/.made
	mkdir -p $(START_BUSY_OLD)
	echo '`timescale 1ns/1ps' > $(START_BUSY_OLD)/timescale.v
	python3 -c 'import json, sys; design = json.load(open("eco/design.json")); \
	    print("-DFUNCTIONAL\n-DUNIT_DELAY=\n+incdir+" + design["bench"]["inc"][0]); print("\n".join(sys.argv[1:])); \
	    print("\n".join(f.replace("$(ECO_SRC)/", "") for f in design["files"])); print("\n".join(design["bench"]["files"]))' \
	    $(START_BUSY_OLD)/timescale.v $(LIB_DIR)/../verilog/primitives.v $(LIB_DIR)/../verilog/sky130_fd_sc_hd.v $(foreach macro,$(SRAM_MACROS),$(SRAM_KIT)/verilog/$(macro).v) > $(START_BUSY_OLD)/files.f
	$(SIMULATE) $(START_BUSY_OLD)/files.f dpd_tb +test=start_busy +period_ns=11.111 > $(START_BUSY_OLD)/run.log 2>&1 || true
	grep -E '(\] ERROR |^BENCH)' $(START_BUSY_OLD)/run.log | cut -c1-160
	grep -q '^BENCH FAIL' $(START_BUSY_OLD)/run.log
	test $$(grep -cE $(START_BUSY_FAILURES) $(START_BUSY_OLD)/run.log) -eq 6
	test $$(grep -c '\] ERROR ' $(START_BUSY_OLD)/run.log) -eq 6

# the same run on the patched rtl must pass
START_BUSY_NEW = $(ECO_DIR)/start-busy-1.1
start-busy: start-busy-1.0
	mkdir -p $(START_BUSY_NEW)
	sed -e 's|^rtl/|$(ECO_SRC)/rtl/|' $(START_BUSY_OLD)/files.f > $(START_BUSY_NEW)/files.f
	$(SIMULATE) $(START_BUSY_NEW)/files.f dpd_tb +test=start_busy +period_ns=11.111 > $(START_BUSY_NEW)/run.log 2>&1 || true
	grep -E '(\] ERROR |^BENCH)' $(START_BUSY_NEW)/run.log | cut -c1-160
	test "$$(grep '^BENCH ' $(START_BUSY_NEW)/run.log | tail -n 1)" = "BENCH PASS"
	! grep -q '\] ERROR ' $(START_BUSY_NEW)/run.log

# sign-off's bench and coverage checks on the patched rtl and bench; its mutants run in make signoff
bench-1.1: $(ECO_SRC)/.made
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench,coverage --out build/signoff/bench-1.1

.PHONY: start-busy-1.0 start-busy bench-1.1
