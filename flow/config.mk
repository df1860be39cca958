# design
export DESIGN_TOP = dpd_top
export NUM_TERMS = 4
export BUILD_DIR = build/dpd
export FUNC_SDC = constraints/func.sdc
export SHIFT_SDC = constraints/shift.sdc

# kit
export PLATFORM_DIR = $(FLOW_HOME)/platforms/sky130hd
export TECH_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
export SC_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
export LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export LIB_SLOW = $(LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
export LIB_FAST = $(LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
export SRAM_KIT = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
export SRAM_VIEWS = $(BUILD_DIR)/views
export SRAM_MACROS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
export SRAM_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/$(macro).lef)
export SRAM_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/$(macro)_TT_1p8V_25C.lib)

# synthesis
# plain flops only, so that each one has a scan twin; the scan cells come in after the floorplan.
# and2_0 next to some cells breaks the npc spacing rule (npc.2) in the GDS.
export DONT_USE_CELLS = *lpflow* *probe* sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf* sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr* sky130_fd_sc_hd__dlclkp* sky130_fd_sc_hd__and2_0
export SYNTH_THREADS = 8

# floorplan
export CORE_UTILIZATION = 46
export CORE_ASPECT = 1.5
export CORE_MARGIN = 10
# The core of the first synthesis at CORE_UTILIZATION and CORE_ASPECT, which RTL freeze fixed as
# the die area goal (a die of 3,109.14 x 2,080.80 um); later RTL keeps this outline.
export CORE_SIZE = 3088.90 2059.04
export SITE = unithd
export ROW_HEIGHT = 2.72
export SITE_WIDTH = 0.46

# macros
export SRAM_DATA_CHANNEL = 120
export SRAM_PORT1_CHANNEL = 20
export WEIGHT_SRAM_GAP = 60
export MACRO_HALO = 2

# pins
export PIN_HOR_LAYER = met3
export PIN_VER_LAYER = met2
export PIN_PITCH = 4.6

# grid
export TAP_CELL = sky130_fd_sc_hd__tapvpwrvgnd_1
export TAP_DISTANCE = 14
export POWER_NET = VPWR
export GROUND_NET = VGND

# placement
export PLACE_DENSITY = 0.22
export PLACE_OPTIONS = -timing_driven
export SIGNAL_LAYERS = met1-met4
export CLOCK_LAYERS = met3-met4
export FLOW_THREADS = 8

# scan
export SCAN_CHAINS = 8
export SCAN_LOCKUP_CELL = sky130_fd_sc_hd__dlxtn_1
export SCAN_BUFFER_CELL = sky130_fd_sc_hd__buf_4
export SCAN_OUT_CELL = sky130_fd_sc_hd__and2_4

# equivalence
export CLOCK_PORTS = core_clk fb_clk_i apb_clk scan_clk
export RESET_PORTS = core_rst_n fb_rst_n apb_rst_n
export EQUIV_THREADS = 8
export EQUIV_WALL_S = 600
