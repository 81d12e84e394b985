CHECKS_DIR := build/checks
CHECK_OPENROAD = openroad -no_init -no_splash -exit -threads 2

.PHONY: checks check-reset-x check-reset-x-case

checks: check-reset-x check-passthrough check-vt check-utilization check-scan-shift check-flat-timing check-ir-map

# reset
check-reset-x:
	scripts/check_reset_x.sh rtl

# the case drops the reset of the engine's clu_rsp_valid in a copy of the rtl
check-reset-x-case:
	rm -rf $(CHECKS_DIR)/reset_x_case && mkdir -p $(CHECKS_DIR)/reset_x_case
	cp -r rtl $(CHECKS_DIR)/reset_x_case/rtl
	patch -s -d $(CHECKS_DIR)/reset_x_case/rtl -p1 < tests/cases/reset_x/no_rsp_valid_reset.patch
	! CHECK_OUT=$(CHECKS_DIR)/reset_x_case scripts/check_reset_x.sh $(CHECKS_DIR)/reset_x_case/rtl > $(CHECKS_DIR)/reset_x_case/check.log 2>&1
	grep -E "^check-reset-x: FAIL" $(CHECKS_DIR)/reset_x_case/check.log
	grep -q "^FAIL cycle 0: clu_rsp_valid is unknown" $(CHECKS_DIR)/reset_x_case/check.log

# pass-through bus, on the final top netlist once it exists, else the synthesized one
PASSTHROUGH_INPUT ?= $(firstword $(wildcard build/ila_top/6_final.odb) build/ila_top/synth.v)
.PHONY: check-passthrough check-passthrough-case
check-passthrough:
	mkdir -p $(CHECKS_DIR)
	$(if $(filter %.odb,$(PASSTHROUGH_INPUT)),DB,NETLIST)=$(PASSTHROUGH_INPUT) $(CHECK_OPENROAD) scripts/check_passthrough.tcl > $(CHECKS_DIR)/passthrough.log 2>&1; \
	  status=$$?; grep -E "^(FAIL|check-)" $(CHECKS_DIR)/passthrough.log || echo "check-passthrough: FAIL no verdict"; exit $$status

check-passthrough-case:
	mkdir -p $(CHECKS_DIR)
	! NETLIST=tests/cases/passthrough/bad_top.v $(CHECK_OPENROAD) scripts/check_passthrough.tcl > $(CHECKS_DIR)/passthrough_case.log 2>&1
	grep "^check-passthrough: FAIL" $(CHECKS_DIR)/passthrough_case.log
	grep -q "pt_out_data\[1\] has 3 flops" $(CHECKS_DIR)/passthrough_case.log
	grep -q "traces back to cell clear2" $(CHECKS_DIR)/passthrough_case.log
	grep -q "passes gate3 .*gated" $(CHECKS_DIR)/passthrough_case.log
