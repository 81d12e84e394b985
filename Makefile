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
-include flow/clock_report.mk
include flow/handoff.mk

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

# sign-off, outside CI: each level from the committed files to its GDS and views, the sign-off command at each
# level (the engine first, since the top's levels check reads its run) and the project's checks. The top is placed
# on the engine's placed abstract while the engine routes, and its clock tree waits for the engine's views. Every
# step runs whatever the one before it gave; the target fails if any of them failed, and build/signoff-status.txt
# lists each.
SIGNOFF_STATUS := build/signoff-status.txt
signoff:
	mkdir -p build && : > $(SIGNOFF_STATUS)
	$(MAKE) --no-print-directory engine-abstract; echo "engine flow to its placed abstract: exit $$?" >> $(SIGNOFF_STATUS)
	$(MAKE) --no-print-directory engine-views > build/engine-views.log 2>&1 & engine=$$!; \
	  $(MAKE) --no-print-directory top-place; echo "top flow to placement: exit $$?" >> $(SIGNOFF_STATUS); \
	  wait $$engine; echo "engine flow to views: exit $$?" >> $(SIGNOFF_STATUS); cat build/engine-views.log
	$(MAKE) --no-print-directory top-finish > build/top-finish.log 2>&1 & top=$$!; \
	  signoff run signoff/ila_engine.toml -j 6 --record; echo "signoff run ila_engine: exit $$?" >> $(SIGNOFF_STATUS); \
	  wait $$top; echo "top flow to GDS: exit $$?" >> $(SIGNOFF_STATUS); cat build/top-finish.log
	$(MAKE) --no-print-directory engine-picture-routed top-picture-routed; echo "layout pictures: exit $$?" >> $(SIGNOFF_STATUS)
	signoff run signoff/ila_top.toml -j 12 --record; echo "signoff run ila_top: exit $$?" >> $(SIGNOFF_STATUS)
	for check in check-reset-x check-passthrough check-vt check-utilization check-scan-shift check-flat-timing check-ir-map check-wells; do \
	  $(MAKE) --no-print-directory $$check; echo "$$check: exit $$?" >> $(SIGNOFF_STATUS); \
	done
	$(MAKE) --no-print-directory check-ir-map IR_LEVEL=ila_top; echo "check-ir-map IR_LEVEL=ila_top: exit $$?" >> $(SIGNOFF_STATUS)
	@cat $(SIGNOFF_STATUS); ! grep -qv "exit 0$$" $(SIGNOFF_STATUS)

clean:
	rm -rf build/*
