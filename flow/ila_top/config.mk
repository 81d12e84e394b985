PROJECT_ROOT := $(realpath $(dir $(DESIGN_CONFIG))/../..)
export DESIGN_NAME = ila_top
export DESIGN_NICKNAME = ila_top

include $(PROJECT_ROOT)/flow/common/settings.mk

TOP_RTL ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.v $(PROJECT_ROOT)/rtl/engine/*.v $(PROJECT_ROOT)/rtl/lib/*.v))
export VERILOG_FILES = $(TOP_RTL)
export SDC_FILE = $(PROJECT_ROOT)/constraints/ila_top.func.sdc

# the engine is a black box with the ports of its RTL, so synthesis needs none of its views.
# Its RTL is read whole because the frontend resolves every module below it, the SRAMs by their Liberty.
export SYNTH_BLACKBOXES = ila_engine
export ADDITIONAL_LIBS = $(SRAM_LIBS)
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/ila_top/synth_blackbox.tcl
