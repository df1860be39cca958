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

# The layout of release 1.1 stands as that of 1.2 until an ECO is added. Its files are copied,
# not linked, because the later steps write their views beside them.
# A make of the later steps sets BACKEND_DIR to this layout, so the rule stands only outside it.
REL12_FINAL = $(REL12_DIR)/final/$(DESIGN_TOP)
ifneq ($(abspath $(FINAL_DEF)),$(abspath $(REL12_FINAL).def))
$(REL12_FINAL).def: $(ECO_FINAL).def $(ECO_FINAL).gds
	rm -rf $(REL12_DIR)/final $(REL12_DIR)/handoff $(REL12_DIR)/reports/handoff
	mkdir -p $(dir $@)
	cp $(ECO_FINAL).odb $(ECO_FINAL).v $(ECO_FINAL).gds $(dir $@)
	cp $(ECO_FINAL).def $@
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
