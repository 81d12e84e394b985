PROJECT_ROOT := $(realpath $(dir $(DESIGN_CONFIG))/../..)
export DESIGN_NAME = ila_engine
export DESIGN_NICKNAME = ila_engine

include $(PROJECT_ROOT)/flow/common/settings.mk

ENGINE_RTL ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/engine/*.v $(PROJECT_ROOT)/rtl/engine/*.sv))
export VERILOG_FILES = $(ENGINE_RTL) $(PROJECT_ROOT)/rtl/lib/clock_gate.v $(PROJECT_ROOT)/rtl/lib/ctx_ram.v $(PROJECT_ROOT)/rtl/lib/rob_ram.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/ila_engine.func.sdc

REQ_DEPTH ?= 12
export VERILOG_TOP_PARAMS = REQ_DEPTH $(REQ_DEPTH)

export ADDITIONAL_LEFS = $(SRAM_LEFS)
export ADDITIONAL_LIBS = $(SRAM_LIBS)
