# synthesis settings shared by ila_engine and ila_top, read by each level's ORFS config.mk
export PLATFORM = asap7
export CORNER = WC

# flops and clock buffers come from the first vt named
export ASAP7_USE_VT = LVT RVT SLVT

export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(PROJECT_ROOT)/flow/common/synth.tcl
export SYNTH_HIERARCHICAL = 0

# the stock adder map (FAx1, HAxp5) and abc's first pass give slow arithmetic at this clock
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

export SRAM_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
