# testbench on the RTL with Verilator, built and run the way the sign-off bench check does it

BENCH_DIR := build/bench
BENCH_JOBS ?= $(THREADS)
BENCH_PERIOD := 0.8888
BENCH_JSON := design.json

BENCH_FILES = $(shell python3 -c 'import json; d = json.load(open("$(BENCH_JSON)")); print(" ".join(d["files"] + d["bench"]["files"]))')
BENCH_RUNS = $(shell python3 -c 'import json; d = json.load(open("$(BENCH_JSON)")); print(" ".join(p.replace(" ", ",") for p in d["bench"]["plusargs"]))')
BENCH_MODELS := sim/ICGx1_ASAP7_75t_R.v sim/fakeram_256x64.v sim/fakeram_256x128.v
BENCH_BINARY := $(BENCH_DIR)/obj/Vila_tb

.PHONY: bench bench-build bench-one

bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(BENCH_JSON) $(BENCH_MODELS) $(wildcard rtl/*/*.v) $(wildcard tb/*.sv)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module ila_tb -Mdir $(BENCH_DIR)/obj -j $(BENCH_JOBS) \
	  $(BENCH_MODELS) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 || (tail -40 $(BENCH_DIR)/build.log; exit 1)

# a run passes when its last line is BENCH PASS and nothing failed on the way; the lines that Verilator
# prints itself after $finish begin with a dash and are left out
BENCH_RUN_SCRIPT = \
	failed=0; \
	for run in $(1); do \
	  args=$$(echo $$run | tr ',' ' '); \
	  log=$(BENCH_DIR)/$$(echo $$run | tr -d '+' | tr '=,' '-_').log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_BINARY) $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  code=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ $$code -eq 0 ] && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] \
	     && ! grep -q -e "BENCH FAIL" -e "%Error" -e "Assertion failed" -e "%Fatal" $$log; then \
	    echo "PASS $$run $$seconds s"; \
	  else \
	    echo "FAIL $$run $$seconds s (exit $$code)"; \
	    grep -m 5 -e "BENCH FAIL" -e "%Error" -e "Assertion" -e "%Fatal" $$log; \
	    failed=1; \
	  fi; \
	  grep -h "^FIGURE" $$log; \
	done; \
	test $$failed -eq 0

bench: $(BENCH_BINARY)
	@$(call BENCH_RUN_SCRIPT,$(BENCH_RUNS))

bench-one: $(BENCH_BINARY)
	@$(call BENCH_RUN_SCRIPT,+test=$(TEST))
