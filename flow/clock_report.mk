# clock insertion delay and skew of the top after its tree, at SS and FF; reads ENGINE_LIB_SLOW and
# ENGINE_LIB_FAST of flow/ila_top.mk
CLOCK_REPORT_DB ?= build/ila_top/4_cts.odb
CLOCK_REPORT_OUT ?= build/checks/clock_report
CLOCK_REPORT_OPENROAD = openroad -no_init -no_splash -exit -threads 2

.PHONY: clock-report check-clock-report-case
clock-report: $(CLOCK_REPORT_DB)
	mkdir -p $(CLOCK_REPORT_OUT)
	for corner in ss ff; do \
	  lib=$(ENGINE_LIB_SLOW); [ $$corner = ff ] && lib=$(ENGINE_LIB_FAST); \
	  DB=$(CLOCK_REPORT_DB) CORNER=$$corner ENGINE_LIB=$$lib $(CLOCK_REPORT_OPENROAD) scripts/clock_report.tcl \
	    > $(CLOCK_REPORT_OUT)/$$corner.log 2>&1; status=$$?; \
	  grep "^clock-report" $(CLOCK_REPORT_OUT)/$$corner.log || echo "clock-report: FAIL no verdict at $$corner"; \
	  [ $$status = 0 ] || exit 1; \
	done

# the cases are the database with its clock buffers taken out, the engines on a branch of their own from the
# port, an engine liberty that is missing and one without its clock-tree paths
CLOCK_REPORT_CASE := build/checks/clock_report_case
check-clock-report-case: $(CLOCK_REPORT_DB)
	rm -rf $(CLOCK_REPORT_CASE) && mkdir -p $(CLOCK_REPORT_CASE)
	DB=$(CLOCK_REPORT_DB) BAD=$(CLOCK_REPORT_CASE)/no_tree.odb $(CLOCK_REPORT_OPENROAD) tests/cases/clock_report/strip_tree.tcl \
	  > $(CLOCK_REPORT_CASE)/strip.log 2>&1
	! DB=$(CLOCK_REPORT_CASE)/no_tree.odb CORNER=ss ENGINE_LIB=$(ENGINE_LIB_SLOW) $(CLOCK_REPORT_OPENROAD) scripts/clock_report.tcl \
	  > $(CLOCK_REPORT_CASE)/no_tree.log 2>&1
	grep "^clock-report: FAIL no clock tree" $(CLOCK_REPORT_CASE)/no_tree.log
	DB=$(CLOCK_REPORT_DB) BAD=$(CLOCK_REPORT_CASE)/apart.odb $(CLOCK_REPORT_OPENROAD) tests/cases/clock_report/split_engines.tcl \
	  > $(CLOCK_REPORT_CASE)/split.log 2>&1
	! DB=$(CLOCK_REPORT_CASE)/apart.odb CORNER=ss ENGINE_LIB=$(ENGINE_LIB_SLOW) $(CLOCK_REPORT_OPENROAD) scripts/clock_report.tcl \
	  > $(CLOCK_REPORT_CASE)/apart.log 2>&1
	grep "^clock-report: FAIL u_eng.*/clk shares no clock buffer with the top's registers" $(CLOCK_REPORT_CASE)/apart.log
	! DB=$(CLOCK_REPORT_DB) CORNER=ff ENGINE_LIB=$(CLOCK_REPORT_CASE)/missing.lib $(CLOCK_REPORT_OPENROAD) scripts/clock_report.tcl \
	  > $(CLOCK_REPORT_CASE)/missing.log 2>&1
	grep "^clock-report: FAIL missing file $(CLOCK_REPORT_CASE)/missing.lib" $(CLOCK_REPORT_CASE)/missing.log
	grep -v "clock_tree_path" $(ENGINE_LIB_FAST) > $(CLOCK_REPORT_CASE)/no_latency.lib
	! DB=$(CLOCK_REPORT_DB) CORNER=ff ENGINE_LIB=$(CLOCK_REPORT_CASE)/no_latency.lib $(CLOCK_REPORT_OPENROAD) scripts/clock_report.tcl \
	  > $(CLOCK_REPORT_CASE)/no_latency.log 2>&1
	grep "^clock-report: FAIL .*no_latency.lib gives no min_clock_tree_path" $(CLOCK_REPORT_CASE)/no_latency.log
