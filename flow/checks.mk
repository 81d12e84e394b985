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
