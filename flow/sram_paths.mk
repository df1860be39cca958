# SRAM paths of the 1.1 layout against two sets of views: the kit's typical view under the
# derate of the 1.1 constraints, and the views of each corner under the 1.2 constraints
SRAM_PATHS_DIR = build/sram_paths
SRAM_PATHS_TIMER = sta -no_init -no_splash -threads 1 -exit
SRAM_PATHS_JOBS = 3
# the corners whose views exist; all three by default
SRAM_PATHS_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

# sign-off's extraction of the 1.1 layout, made again only when the DEF's content changes
SRAM_PATHS_SIGNOFF = build/signoff/sram-paths
SRAM_PATHS_PARASITICS = $(SRAM_PATHS_SIGNOFF)/parasitics
$(call sums,$(ECO_FINAL).def): $(ECO_FINAL).def
$(SRAM_PATHS_PARASITICS)/.made: $(call sums,$(ECO_FINAL).def)
	signoff run $(ECO_SIGNOFF_CONFIG) --only parasitics --out $(SRAM_PATHS_SIGNOFF)
	touch $@

KIT_SRAM_LIBERTY = $(SRAM_KIT)/lib/{macro}_TT_1p8V_25C.lib
CORNER_SRAM_LIBERTY = $(SRAM_CORNER_VIEWS)/{macro}_{corner}.lib
sram_paths_on = python3 scripts/sram_paths.py --timer "$(SRAM_PATHS_TIMER)" --netlist $(1) \
    --parasitics $(2) --cell-libs $(LIB_DIR) --macros $(SRAM_MACROS) --jobs $(SRAM_PATHS_JOBS)
sram_paths = $(call sram_paths_on,$(ECO_FINAL).v,$(SRAM_PATHS_PARASITICS))

sram-paths: $(SRAM_PATHS_PARASITICS)/.made $(REL12_SRC)/.made
	mkdir -p $(SRAM_PATHS_DIR)
	$(sram_paths) --work $(SRAM_PATHS_DIR) --rst $(SRAM_PATHS_DIR)/sram_paths.rst --corners $(SRAM_PATHS_CORNERS) \
	    --views 1.1 $(ECO_FUNC_SDC) $(ECO_SHIFT_SDC) "$(KIT_SRAM_LIBERTY)" \
	    --views 1.2 $(REL12_FUNC_SDC) $(REL12_SHIFT_SDC) "$(CORNER_SRAM_LIBERTY)" > $(SRAM_PATHS_DIR)/result.txt; \
	    status=$$?; cat $(SRAM_PATHS_DIR)/result.txt; exit $$status

# After the ECO of release 1.2: its layout, extracted by sign-off, against the views of each corner
SRAM_PATHS_12_DIR = build/sram_paths_12
SRAM_PATHS_12_SIGNOFF = build/signoff/sram-paths-12
SRAM_PATHS_12_PARASITICS = $(SRAM_PATHS_12_SIGNOFF)/parasitics
ifneq ($(abspath $(FINAL_DEF)),$(abspath $(REL12_FINAL).def))
$(call sums,$(REL12_FINAL).def): $(REL12_FINAL).def
endif
$(SRAM_PATHS_12_PARASITICS)/.made: $(call sums,$(REL12_FINAL).def)
	signoff run $(REL12_SIGNOFF_CONFIG) --only parasitics --out $(SRAM_PATHS_12_SIGNOFF)
	touch $@

sram-paths-1.2: $(SRAM_PATHS_12_PARASITICS)/.made $(REL12_SRC)/.made
	mkdir -p $(SRAM_PATHS_12_DIR)
	$(call sram_paths_on,$(REL12_FINAL).v,$(SRAM_PATHS_12_PARASITICS)) --work $(SRAM_PATHS_12_DIR) \
	    --rst $(SRAM_PATHS_12_DIR)/sram_paths.rst --corners $(SRAM_PATHS_CORNERS) \
	    --views 1.2 $(REL12_FUNC_SDC) $(REL12_SHIFT_SDC) "$(CORNER_SRAM_LIBERTY)" > $(SRAM_PATHS_12_DIR)/result.txt; \
	    status=$$?; cat $(SRAM_PATHS_12_DIR)/result.txt; exit $$status

# The views of each corner at ss with clk0 to dout0 6.0 ns later, more than the half period
# that a read has from the falling edge of clk0, must fail the read class.
SRAM_PATHS_BAD = $(SRAM_PATHS_DIR)/bad
sram-paths-bad: $(SRAM_PATHS_PARASITICS)/.made $(REL12_SRC)/.made
	mkdir -p $(SRAM_PATHS_BAD)/lib
	for macro in $(SRAM_MACROS); do \
	    awk -v added=6.0 -f tests/cases/sram_read_bad.awk $(SRAM_CORNER_VIEWS)/$${macro}_ss_100C_1v60.lib \
	        > $(SRAM_PATHS_BAD)/lib/$${macro}_ss_100C_1v60.lib || exit 1; \
	done
	! $(sram_paths) --work $(SRAM_PATHS_BAD) --corners ss_100C_1v60 --modes func \
	    --views 1.2 $(REL12_FUNC_SDC) $(REL12_SHIFT_SDC) "$(SRAM_PATHS_BAD)/lib/{macro}_{corner}.lib" > $(SRAM_PATHS_BAD)/result.txt
	grep -E '^(FAIL|PASS)' $(SRAM_PATHS_BAD)/result.txt
	grep -q '^FAIL  read func ss_100C_1v60 1.2: slack -' $(SRAM_PATHS_BAD)/result.txt

.PHONY: sram-paths sram-paths-1.2 sram-paths-bad
