ENGINE_DIR ?= build/ila_engine
REQ_DEPTH ?= 12
ENGINE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
ENGINE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/ila_engine/config.mk \
  WORK_HOME=$(abspath $(ENGINE_DIR))/orfs FLOW_VARIANT=depth$(REQ_DEPTH) REQ_DEPTH=$(REQ_DEPTH) \
  DONT_USE_CELLS='$(ENGINE_DONT_USE)' NUM_CORES=$(THREADS) $(if $(ENGINE_RTL),ENGINE_RTL='$(ENGINE_RTL)')
ENGINE_ORFS_RESULTS = $(ENGINE_DIR)/orfs/results/asap7/ila_engine/depth$(REQ_DEPTH)
ENGINE_OPENROAD = ENGINE_DIR=$(ENGINE_DIR) THREADS=$(THREADS) openroad -no_init -exit
ENGINE_TIME = TIMEFORMAT='$(@F): %R s'; time

.PHONY: engine-synth engine-floorplan engine-place engine-abstract engine-picture engine-check engine-check-faults engine-clean FORCE

engine-synth: $(ENGINE_DIR)/1_synth.v
engine-floorplan: $(ENGINE_DIR)/2_3_pdn.odb
engine-place: $(ENGINE_DIR)/3_place.odb
engine-abstract: $(ENGINE_DIR)/ila_engine_placed.lef

# stamps follow the content of each stage's inputs and settings
ENGINE_SYNTH_INPUTS = $(or $(ENGINE_RTL),$(wildcard rtl/engine/*.v rtl/engine/*.sv)) rtl/lib/clock_gate.v rtl/lib/ctx_ram.v rtl/lib/rob_ram.v \
  flow/common/settings.mk flow/common/synth.tcl flow/ila_engine/config.mk constraints/ila_engine.func.sdc
$(ENGINE_DIR)/synth.stamp: FORCE
	@scripts/stamp.sh $@ $(ENGINE_SYNTH_INPUTS) <(echo '$(REQ_DEPTH) $(ENGINE_DONT_USE)')
$(ENGINE_DIR)/floorplan.stamp: FORCE
	@scripts/stamp.sh $@ flow/common/platform.tcl flow/ila_engine/floorplan.tcl constraints/ila_engine.func.sdc
$(ENGINE_DIR)/scan.stamp: FORCE
	@scripts/stamp.sh $@ flow/common/platform.tcl flow/ila_engine/scan_replace.tcl
$(ENGINE_DIR)/pdn.stamp: FORCE
	@scripts/stamp.sh $@ flow/common/platform.tcl flow/ila_engine/pdn.tcl
$(ENGINE_DIR)/place.stamp: FORCE
	@scripts/stamp.sh $@ flow/common/platform.tcl flow/ila_engine/place.tcl constraints/ila_engine.func.sdc
$(ENGINE_DIR)/abstract.stamp: FORCE
	@scripts/stamp.sh $@ flow/common/platform.tcl flow/ila_engine/abstract.tcl

$(ENGINE_DIR)/1_synth.v: $(ENGINE_DIR)/synth.stamp
	rm -f $(ENGINE_ORFS_RESULTS)/1_*
	$(ENGINE_TIME) $(ENGINE_ORFS) synth > $(ENGINE_DIR)/1_synth.log 2>&1 || { tail -n 30 $(ENGINE_DIR)/1_synth.log; exit 1; }
	cp $(ENGINE_ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ENGINE_DIR)/orfs/reports/asap7/ila_engine/depth$(REQ_DEPTH)/synth_stat.txt $(ENGINE_DIR)/synth_stat.txt
	@grep -m1 "cells$$" $(ENGINE_DIR)/synth_stat.txt

$(ENGINE_DIR)/2_1_floorplan.odb: $(ENGINE_DIR)/1_synth.v $(ENGINE_DIR)/floorplan.stamp
	$(ENGINE_TIME) $(ENGINE_OPENROAD) flow/ila_engine/floorplan.tcl > $(ENGINE_DIR)/2_1_floorplan.log 2>&1 || { tail -n 30 $(ENGINE_DIR)/2_1_floorplan.log; exit 1; }

$(ENGINE_DIR)/2_2_scan.odb: $(ENGINE_DIR)/2_1_floorplan.odb $(ENGINE_DIR)/scan.stamp
	$(ENGINE_TIME) $(ENGINE_OPENROAD) flow/ila_engine/scan_replace.tcl > $(ENGINE_DIR)/2_2_scan.log 2>&1 || { tail -n 30 $(ENGINE_DIR)/2_2_scan.log; exit 1; }

$(ENGINE_DIR)/2_3_pdn.odb: $(ENGINE_DIR)/2_2_scan.odb $(ENGINE_DIR)/pdn.stamp
	$(ENGINE_TIME) $(ENGINE_OPENROAD) flow/ila_engine/pdn.tcl > $(ENGINE_DIR)/2_3_pdn.log 2>&1 || { tail -n 30 $(ENGINE_DIR)/2_3_pdn.log; exit 1; }

$(ENGINE_DIR)/3_place.odb: $(ENGINE_DIR)/2_3_pdn.odb $(ENGINE_DIR)/place.stamp
	$(ENGINE_TIME) $(ENGINE_OPENROAD) flow/ila_engine/place.tcl > $(ENGINE_DIR)/3_place.log 2>&1 || { tail -n 30 $(ENGINE_DIR)/3_place.log; exit 1; }
	@sed -n '/^report /,$$p' $(ENGINE_DIR)/3_place.log | grep -E "^(report|worst|tns|slvt|cells|utilization)" || true

$(ENGINE_DIR)/ila_engine_placed.lef: $(ENGINE_DIR)/3_place.odb $(ENGINE_DIR)/abstract.stamp
	$(ENGINE_TIME) $(ENGINE_OPENROAD) flow/ila_engine/abstract.tcl > $(ENGINE_DIR)/abstract.log 2>&1 || { tail -n 30 $(ENGINE_DIR)/abstract.log; exit 1; }

engine-picture: $(ENGINE_DIR)/ila_engine_placed.lef
	mkdir -p runs/pictures
	$(PYTHON_EXE) flow/ila_engine/picture.py $(ENGINE_DIR)/3_place.def runs/pictures/ila_engine_placed.png

engine-check: $(ENGINE_DIR)/3_place.odb
	LEVEL=ila_engine DB=$(ENGINE_DIR)/3_place.odb openroad -no_init -exit scripts/check_floorplan.tcl

engine-clean:
	rm -rf $(ENGINE_DIR)

# the check must fail on a placed engine with known faults
engine-check-faults: $(ENGINE_DIR)/3_place.odb
	DB=$(ENGINE_DIR)/3_place.odb BAD=$(ENGINE_DIR)/faults.odb openroad -no_init -exit tests/cases/floorplan_faults.tcl > $(ENGINE_DIR)/faults.log 2>&1
	! LEVEL=ila_engine DB=$(ENGINE_DIR)/faults.odb openroad -no_init -exit scripts/check_floorplan.tcl > $(ENGINE_DIR)/check_faults.log 2>&1
	grep "^FAIL" $(ENGINE_DIR)/check_faults.log
	grep -q "(R0) has its pins away from the logic" $(ENGINE_DIR)/check_faults.log
	grep -q "clu_req_valid is on edge 'N', not S" $(ENGINE_DIR)/check_faults.log
	grep -q "inside the keep-out" $(ENGINE_DIR)/check_faults.log
	grep -q "clu_rsp_ready touches a supply wire on M5" $(ENGINE_DIR)/check_faults.log
	grep -q "flops have no scan" $(ENGINE_DIR)/check_faults.log
