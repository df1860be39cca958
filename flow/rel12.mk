# Release 1.2: the patches of eco/1.2 on a copy of the sources of release 1.1, timed with the
# SRAM views of each corner on the routed layout of release 1.1
REL12_DIR = build/rel12
REL12_SRC = $(REL12_DIR)/src
REL12_PATCHES = $(sort $(wildcard eco/1.2/*.patch))
REL12_FUNC_SDC = $(REL12_SRC)/$(FUNC_SDC)
REL12_SHIFT_SDC = $(REL12_SRC)/$(SHIFT_SDC)
REL12_SIGNOFF_CONFIG = signoff/dpd_12.toml

# patched copies of the 1.1 sources
$(REL12_SRC)/.made: $(ECO_SRC)/.made $(call sums,$(REL12_PATCHES))
	rm -rf $(REL12_SRC)
	mkdir -p $(REL12_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/constraints $(REL12_SRC)/
	for patch in $(REL12_PATCHES); do patch -s -p1 -d $(REL12_SRC) < $$patch || exit 1; done
	touch $@
$(call sums,$(REL12_FUNC_SDC) $(REL12_SHIFT_SDC)): $(REL12_SRC)/.made

rel12-sources: $(REL12_SRC)/.made

# SRAM Liberty of each corner, <macro>_<corner>.lib
SRAM_CORNER_VIEWS = sram/lib
sram_corner_libs = $(foreach macro,$(SRAM_MACROS),$(SRAM_CORNER_VIEWS)/$(macro)_$(1).lib)

# The ECO of release 1.2 on the routed layout of release 1.1, by the stages of the 1.1 ECO: no
# gate of the netlist changes (an empty plan), and the sizes and buffers come from the edits.
# The stages time the SRAMs with their ss views beside the ss cells.
REL12_ECO_DIR = $(REL12_DIR)/eco
REL12_ECO_PLAN = flow/rel12_plan.tcl
REL12_ECO_EDITS = flow/eco_12_read.tcl
REL12_ECO_ENV = BACKEND_DIR=$(REL12_ECO_DIR) FUNC_SDC=$(REL12_FUNC_SDC) SHIFT_SDC=$(REL12_SHIFT_SDC) \
    ECO_START=$(ECO_FINAL).odb ECO_PLAN=$(REL12_ECO_PLAN) ECO_PREFIX=eco12_ ECO_SLEW_TARGET=$(ECO_SLEW_TARGET) \
    ECO_EDITS="$(REL12_ECO_EDITS)" SRAM_LIBS="$(call sram_corner_libs,ss_100C_1v60)"
REL12_ECO_INPUTS = $(filter-out $(ECO_FUNC_SDC) $(ECO_SHIFT_SDC),$(ECO_INPUTS)) $(REL12_FUNC_SDC) $(REL12_SHIFT_SDC) \
    flow/rel12.mk $(call sram_corner_libs,ss_100C_1v60)
REL12_ECO_FINAL = $(REL12_ECO_DIR)/final/$(DESIGN_TOP)
REL12_LOGS = $(REL12_DIR)/logs
rel12_logged = mkdir -p $(REL12_LOGS) && { $(2); } > $(REL12_LOGS)/$(1).log 2>&1 || { tail -n 40 $(REL12_LOGS)/$(1).log; exit 1; }

$(REL12_ECO_DIR)/1_patched.odb $(REL12_ECO_DIR)/eco_route.def $(REL12_ECO_FINAL).def: FLOW_THREADS = $(BACKEND_THREADS)
$(REL12_ECO_DIR)/1_patched.odb: $(ECO_FINAL).def $(REL12_SRC)/.made \
        $(call sums,$(REL12_ECO_PLAN) flow/eco_patch.tcl $(REL12_ECO_EDITS) $(REL12_ECO_INPUTS))
	$(call rel12_logged,eco_patch,$(REL12_ECO_ENV) $(PLACE_ROUTE) flow/eco_patch.tcl)
	sed -n '/^cells added/,$$p' $(REL12_ECO_DIR)/reports/eco_patch.txt
$(REL12_ECO_DIR)/eco_route.def: $(REL12_ECO_DIR)/1_patched.odb $(call sums,flow/eco_route.tcl $(REL12_ECO_INPUTS))
	$(call rel12_logged,eco_route,$(REL12_ECO_ENV) $(PLACE_ROUTE) flow/eco_route.tcl)
$(REL12_ECO_DIR)/2_routed.def: $(REL12_ECO_DIR)/eco_route.def $(call sums,scripts/def_splice.py)
	python3 scripts/def_splice.py --into $(REL12_ECO_DIR)/1_patched.def --wires $< --nets $(REL12_ECO_DIR)/eco_nets.txt --out $@
$(REL12_ECO_FINAL).def: $(REL12_ECO_DIR)/2_routed.def $(call sums,flow/eco_finish.tcl $(REL12_ECO_INPUTS))
	$(call rel12_logged,eco_finish,$(REL12_ECO_ENV) $(PLACE_ROUTE) flow/eco_finish.tcl)
	cat $(REL12_ECO_DIR)/reports/final_checks.txt
$(REL12_ECO_FINAL).gds: $(REL12_ECO_FINAL).def $(call sums,scripts/stream_gds.py)
	$(call rel12_logged,gds,$(PYTHON_EXE) scripts/stream_gds.py --def $(REL12_ECO_FINAL).def --tech $(GDS_TECH) \
	    --lef $(TECH_LEF) $(SC_LEF) $(SRAM_LEFS) --gds $(CELL_GDS) $(SRAM_GDS) --top $(DESIGN_TOP) --out $@)

rel12-eco: $(REL12_ECO_FINAL).def $(REL12_ECO_FINAL).gds

.PHONY: rel12-eco

# The layout of the 1.2 ECO is copied, not linked, to that of release 1.2, because the later
# steps write their views beside it.
# A make of the later steps sets BACKEND_DIR to this layout, so the rule stands only outside it.
REL12_FINAL = $(REL12_DIR)/final/$(DESIGN_TOP)
ifneq ($(abspath $(FINAL_DEF)),$(abspath $(REL12_FINAL).def))
$(REL12_FINAL).def: $(REL12_ECO_FINAL).def $(REL12_ECO_FINAL).gds
	rm -rf $(REL12_DIR)/final $(REL12_DIR)/handoff $(REL12_DIR)/reports/handoff
	mkdir -p $(dir $@)
	cp $(REL12_ECO_FINAL).odb $(REL12_ECO_FINAL).v $(REL12_ECO_FINAL).gds $(dir $@)
	cp $(REL12_ECO_FINAL).def $@
endif

# a missing view stops the steps that read it
REL12_SRAM_LIBS = $(foreach corner,ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95,$(call sram_corner_libs,$(corner)))
$(call sums,$(REL12_SRAM_LIBS)): $(SUMS)/%.sum: %
$(SRAM_CORNER_VIEWS)/%.lib:
	@echo "FAIL  $@: no SRAM view at this corner"; exit 1

# later steps on the layout of 1.2, by the rules of release 1.0, with each corner's SRAM view
REL12_LAYOUT = BACKEND_DIR=$(REL12_DIR) FUNC_SDC=$(REL12_FUNC_SDC) SHIFT_SDC=$(REL12_SHIFT_SDC) \
    RESET_X_DIR=$(REL12_DIR)/reset-x DAC_BUDGET="$(ECO_DAC_BUDGET)" RELEASE=1.2 \
    SRAM_LIBS_SLOW="$(call sram_corner_libs,ss_100C_1v60)" SRAM_LIBS_FAST="$(call sram_corner_libs,ff_n40C_1v95)" \
    -o $(REL12_FINAL).def -o $(REL12_FINAL).gds

rel12-layout: $(REL12_FINAL).def $(REL12_SRC)/.made

.PHONY: rel12-sources rel12-layout

# hand-off views of release 1.2, by the rules of 1.1
REL12_HANDOFF = HANDOFF_BUILD=$(REL12_DIR)/handoff HANDOFF=handoff/1.2 TIMING_SHEET=handoff/1.2/timing_sheet.rst \
    VIEW_MODES="func shift"
rel12-handoff: rel12-layout
	$(MAKE) --no-print-directory $(REL12_LAYOUT) $(REL12_HANDOFF) $(REL12_DIR)/handoff/.made model-check
handoff: rel12-handoff
	$(MAKE) --no-print-directory $(REL12_LAYOUT) $(REL12_HANDOFF) handoff-release

.PHONY: rel12-handoff handoff
