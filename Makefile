# every level is built under build/, which is a plain folder on a fresh checkout
SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8

.PHONY: all ci ci-function ci-flow ci-early signoff clean
all: engine-place top-groute

include tb/bench.mk
include model/model.mk
include flow/ila_engine.mk
include flow/ila_top.mk
-include flow/ila_engine_backend.mk
-include flow/checks.mk

# continuous integration: function checks beside the engine flow through placement, then the early checks
CI_OUT := build/ci
ci:
	mkdir -p $(CI_OUT)
	$(MAKE) --no-print-directory ci-function > $(CI_OUT)/function.log 2>&1 & function=$$!; \
	$(MAKE) --no-print-directory ci-flow THREADS=8; flow=$$?; \
	wait $$function; status=$$?; \
	cat $(CI_OUT)/function.log; \
	test $$flow = 0 && test $$status = 0
	$(MAKE) --no-print-directory ci-early
	@python3 scripts/ci_summary.py $(CI_OUT)

ci-function:
	signoff run signoff/ila_top.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/top-function -j 4
	signoff run signoff/ila_engine.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/engine-function -j 3

ci-flow: engine-place engine-check check-placed top-synth

ci-early:
	signoff run signoff/ila_engine.toml --early build/ila_engine/3_place.odb --out $(CI_OUT)/engine-early
	signoff run signoff/ila_top.toml --early build/ila_top/1_synth.v --out $(CI_OUT)/top-early

clean:
	rm -rf build/*
