# every level is built under build/, which is a plain folder on a fresh checkout
SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8

.PHONY: all bench model signoff clean
all: place

include tb/bench.mk
include model/model.mk
include flow/ila_engine.mk
include flow/ila_top.mk

clean:
	rm -rf build/*
