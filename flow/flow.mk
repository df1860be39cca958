include flow/config.mk
include tools/tools.mk

RTL_FILES ?= $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
export RTL_FILES
export SYNTH_PARAMETERS = NUM_TERMS $(NUM_TERMS)
export SYNTH_SDC = $(FUNC_SDC)
export SYNTH_OUT = $(BUILD_DIR)/synth
export SIGNOFF_SDC_DIR = /opt/signoff

LOGS = $(BUILD_DIR)/logs
NETLIST = $(SYNTH_OUT)/$(DESIGN_TOP).v
STAGE_INPUTS = flow/common.tcl flow/config.mk $(FUNC_SDC) $(RC_HOOK)
CHECK_LEFS = $(SC_LEF) $(SRAM_LEFS)

# Each source input stands behind a checksum file that is rewritten only when the file's
# content changes, so a stage is redone on new content and never on a new date alone.
SUMS = $(BUILD_DIR)/sums
sums = $(patsubst %,$(SUMS)/%.sum,$(1))
$(SUMS)/%.sum: FORCE
	@mkdir -p $(dir $@)
	@sha256sum $* > $@.$$$$ && { cmp -s $@.$$$$ $@ && rm $@.$$$$ || mv $@.$$$$ $@; }
FORCE:
.PHONY: FORCE

# runs a command with its output in a log; on failure the end of the log is shown.
logged = mkdir -p $(LOGS) && { $(2); } > $(LOGS)/$(1).log 2>&1 || { tail -n 40 $(LOGS)/$(1).log; exit 1; }

# run-time sram views
$(BUILD_DIR)/views/.made: $(call sums,scripts/flow_sram_views.py)
	python3 scripts/flow_sram_views.py --kit $(SRAM_KIT) --out $(SRAM_VIEWS)
	touch $@

# synthesis
$(NETLIST): $(call sums,$(RTL_FILES) $(FUNC_SDC) tools/synth.tcl flow/config.mk) $(BUILD_DIR)/views/.made
	$(call logged,synth,$(SYNTHESIS))
	grep -E '^(cells|registers|area|worst slack)' $(SYNTH_OUT)/synth_results.txt

# floorplan size from the netlist
$(BUILD_DIR)/floorplan_size.tcl: $(NETLIST) $(call sums,scripts/flow_area.py flow/config.mk)
	python3 scripts/flow_area.py --netlist $(NETLIST) --lef $(CHECK_LEFS) --config flow/config.mk --tcl $@

# layout stages
$(BUILD_DIR)/1_floorplan.odb: $(BUILD_DIR)/floorplan_size.tcl $(call sums,flow/floorplan.tcl $(STAGE_INPUTS))
	$(call logged,1_floorplan,$(PLACE_ROUTE) flow/floorplan.tcl)
$(BUILD_DIR)/2_macros.odb: $(BUILD_DIR)/1_floorplan.odb $(call sums,flow/macros.tcl $(STAGE_INPUTS))
	$(call logged,2_macros,$(PLACE_ROUTE) flow/macros.tcl)
$(BUILD_DIR)/3_pins.odb: $(BUILD_DIR)/2_macros.odb $(call sums,flow/pins.tcl $(STAGE_INPUTS))
	$(call logged,3_pins,$(PLACE_ROUTE) flow/pins.tcl)
$(BUILD_DIR)/4_grid.odb: $(BUILD_DIR)/3_pins.odb $(call sums,flow/grid.tcl $(STAGE_INPUTS))
	$(call logged,4_grid,$(PLACE_ROUTE) flow/grid.tcl)
$(BUILD_DIR)/5_scan.odb: $(BUILD_DIR)/4_grid.odb $(call sums,flow/scan_swap.tcl $(STAGE_INPUTS))
	$(call logged,5_scan,$(PLACE_ROUTE) flow/scan_swap.tcl)
$(BUILD_DIR)/6_global_place.odb: $(BUILD_DIR)/5_scan.odb $(call sums,flow/place.tcl flow/scan_stitch.tcl $(STAGE_INPUTS))
	$(call logged,6_global_place,$(PLACE_ROUTE) flow/place.tcl)
$(BUILD_DIR)/7_placed.odb: $(BUILD_DIR)/6_global_place.odb $(call sums,flow/detail_place.tcl $(STAGE_INPUTS))
	$(call logged,7_placed,$(PLACE_ROUTE) flow/detail_place.tcl)

synth: $(NETLIST)
floorplan: $(BUILD_DIR)/4_grid.odb
place: $(BUILD_DIR)/7_placed.odb

# floorplan and scan targets on the placed design
check-floorplan: $(BUILD_DIR)/7_placed.odb
	python3 scripts/check_floorplan.py --def $(BUILD_DIR)/7_placed.def --config flow/config.mk --lef $(CHECK_LEFS) \
	    --netlist $(NETLIST) --floorplan-report $(BUILD_DIR)/reports/floorplan.txt

# the same check on a copy with a turned macro, a pin on met5 and a broken chain must fail on all three
check-floorplan-bad: $(BUILD_DIR)/7_placed.odb
	sed -f tests/cases/floorplan_bad.sed $(BUILD_DIR)/7_placed.def > $(BUILD_DIR)/floorplan_bad.def
	! python3 scripts/check_floorplan.py --def $(BUILD_DIR)/floorplan_bad.def --config flow/config.mk --lef $(CHECK_LEFS) \
	    --netlist $(NETLIST) --floorplan-report $(BUILD_DIR)/reports/floorplan.txt > $(BUILD_DIR)/floorplan_bad.txt
	grep -E '^FAIL  (macros_u|signal_layers|scan_chains):' $(BUILD_DIR)/floorplan_bad.txt
	test $$(grep -c '^FAIL' $(BUILD_DIR)/floorplan_bad.txt) -eq 3

# placed netlist against the rtl
equiv: $(BUILD_DIR)/7_placed.odb
	$(call logged,equiv,$(EQUIVALENCE) $(BUILD_DIR)/equiv $(BUILD_DIR)/7_placed.v $(SYNTH_OUT)/stages $(RTL_FILES))
	tail -n 1 $(LOGS)/equiv.log

# sign-off's constraint and tap checks on the placed design
early: $(BUILD_DIR)/7_placed.odb
	signoff run signoff/dpd.toml --early $(BUILD_DIR)/7_placed.def

flow-ci: place check-floorplan check-floorplan-bad equiv early

.PHONY: synth floorplan place check-floorplan check-floorplan-bad equiv early flow-ci
