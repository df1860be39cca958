SRAM_KIT_VERILOG = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog

# Icarus, which sign-off's liberty and logic checks compile with, rejects the kit's models
# because mem is read before it is declared. These run-time copies declare it first, and take
# a specify block of delays and limits from the views of each corner (sram/specify.py).
build/sram/verilog/%.v: $(SRAM_KIT_VERILOG)/%.v $(call sums,sram/specify.py $(foreach corner,$(SRAM_CORNERS),sram/lib/%_$(corner).lib))
	mkdir -p $(dir $@)
	awk '/^reg .* mem *\[/ { next } { print } /^ *reg .* dout0;/ { print "  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];" }' $< \
	    | python3 sram/specify.py $* --views sram/lib > $@.new
	grep -c 'mem \[0:RAM_DEPTH-1\]' $@.new | grep -qx 1
	iverilog -o /dev/null $@.new
	mv $@.new $@

sram-verilog: $(SRAM_MACROS:%=build/sram/verilog/%.v)

# ngspice against the committed views, a corner at a time with the two macros side by side
RECHECK_CORNERS = $(SRAM_CORNERS)
RECHECK_DIR = build/sram/recheck
RECHECK_FLAGS =

sram-recheck: sram-flat
	@mkdir -p $(RECHECK_DIR); status=0; \
	for corner in $(RECHECK_CORNERS); do \
	    python3 sram/recheck.py --corner $$corner --netlists $(SRAM_BUILD)/flat/$$corner --jobs 2 --out $(RECHECK_DIR) $(RECHECK_FLAGS) \
	        > $(RECHECK_DIR)/$$corner.txt 2>&1 || status=1; \
	    cat $(RECHECK_DIR)/$$corner.txt; \
	done; \
	exit $$status

# a copy of one view whose first read delay is 20% slower must be missed, with every run done
RECHECK_BAD_CELL = sky130_sram_1kbyte_1rw1r_32x256_8
RECHECK_BAD_CORNER = tt_025C_1v80
RECHECK_BAD_VIEW = $(RECHECK_BAD_CELL)_$(RECHECK_BAD_CORNER).lib
RECHECK_BAD_DIR = build/sram/recheck_bad

sram-recheck-bad: sram-flat
	rm -rf $(RECHECK_BAD_DIR) && mkdir -p $(RECHECK_BAD_DIR)/lib
	awk -f tests/cases/sram_arc_bad.awk sram/lib/$(RECHECK_BAD_VIEW) > $(RECHECK_BAD_DIR)/lib/$(RECHECK_BAD_VIEW)
	! cmp -s sram/lib/$(RECHECK_BAD_VIEW) $(RECHECK_BAD_DIR)/lib/$(RECHECK_BAD_VIEW)
	! python3 sram/recheck.py --corner $(RECHECK_BAD_CORNER) --netlists $(SRAM_BUILD)/flat/$(RECHECK_BAD_CORNER) --views $(RECHECK_BAD_DIR)/lib --cell $(RECHECK_BAD_CELL) \
	    --only delays --jobs 1 --out $(RECHECK_BAD_DIR) > $(RECHECK_BAD_DIR)/result.txt 2>&1
	cat $(RECHECK_BAD_DIR)/result.txt
	grep -q 'cell_rise .* MISS ' $(RECHECK_BAD_DIR)/result.txt
	! grep -q ' FAIL ' $(RECHECK_BAD_DIR)/result.txt

.PHONY: sram-verilog sram-recheck sram-recheck-bad
