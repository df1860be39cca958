SRAM_MACROS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_KIT_VERILOG = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog

# Icarus, which sign-off's liberty and logic checks compile with, rejects the kit's models
# because mem is read before it is declared. These run-time copies declare it first.
build/sram/verilog/%.v: $(SRAM_KIT_VERILOG)/%.v
	mkdir -p $(dir $@)
	awk '/^reg .* mem *\[/ { next } { print } /^ *reg .* dout0;/ { print "  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];" }' $< > $@
	grep -c 'mem \[0:RAM_DEPTH-1\]' $@ | grep -qx 1
	iverilog -o /dev/null $@

sram-verilog: $(SRAM_MACROS:%=build/sram/verilog/%.v)

.PHONY: sram-verilog
