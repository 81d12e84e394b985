PROJECT_ROOT := $(realpath $(dir $(DESIGN_CONFIG))/../..)
export DESIGN_NAME = ila_top
export DESIGN_NICKNAME = ila_top

include $(PROJECT_ROOT)/flow/common/settings.mk

TOP_RTL ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.v)) $(PROJECT_ROOT)/rtl/lib/clock_gate.v $(PROJECT_ROOT)/rtl/lib/sync_2ff.v
export VERILOG_FILES = $(TOP_RTL)
export SDC_FILE = $(PROJECT_ROOT)/constraints/ila_top.func.sdc

# the engine is a black box here, known to synthesis only by its abstract
export ADDITIONAL_LEFS = $(ENGINE_LEF) $(SRAM_LEFS)
export ADDITIONAL_LIBS = $(ENGINE_LIB) $(SRAM_LIBS)
