CHECKS_DIR := build/checks
CHECK_OPENROAD = openroad -no_init -no_splash -exit -threads 2

.PHONY: checks check-reset-x check-reset-x-case

# every check; make -k shows them all
checks: check-reset-x check-passthrough check-vt check-utilization check-scan-shift check-flat-timing check-ir-map check-wells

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
PASSTHROUGH_INPUT ?= $(firstword $(wildcard build/ila_top/6_final.odb) build/ila_top/1_synth.v)
.PHONY: check-passthrough check-passthrough-case
check-passthrough:
	mkdir -p $(CHECKS_DIR)
	$(if $(filter %.odb,$(PASSTHROUGH_INPUT)),DB,NETLIST)=$(PASSTHROUGH_INPUT) $(CHECK_OPENROAD) scripts/check_passthrough.tcl > $(CHECKS_DIR)/passthrough.log 2>&1; \
	  status=$$?; grep -E "^(FAIL|check-)" $(CHECKS_DIR)/passthrough.log || echo "check-passthrough: FAIL no verdict"; \
	  grep -q "^check-passthrough: PASS" $(CHECKS_DIR)/passthrough.log && [ $$status = 0 ]

check-passthrough-case:
	mkdir -p $(CHECKS_DIR)
	! NETLIST=tests/cases/passthrough/bad_top.v $(CHECK_OPENROAD) scripts/check_passthrough.tcl > $(CHECKS_DIR)/passthrough_case.log 2>&1
	grep "^check-passthrough: FAIL" $(CHECKS_DIR)/passthrough_case.log
	grep -q "pt_out_data\[1\] has 3 flops" $(CHECKS_DIR)/passthrough_case.log
	grep -q "traces back to cell clear2" $(CHECKS_DIR)/passthrough_case.log
	grep -q "passes gate3 .*gated" $(CHECKS_DIR)/passthrough_case.log

# scan shift through every chain of the final netlists (ENGINE_NETLIST and TOP_NETLIST override them)
.PHONY: check-scan-shift check-scan-shift-case
check-scan-shift:
	scripts/check_scan_shift.sh

# the case has a flop with SE tied low on chain 1 and a shut clock gate on chain 2
check-scan-shift-case:
	! ENGINE_NETLIST=tests/cases/scan_shift/bad_engine.v CHECK_OUT=$(CHECKS_DIR)/scan_shift_case \
	  scripts/check_scan_shift.sh ila_engine > $(CHECKS_DIR)/scan_shift_case.log 2>&1
	grep "^check-scan-shift: FAIL" $(CHECKS_DIR)/scan_shift_case.log
	grep -q "^FAIL cycle [0-9]*: scan_out\[1\]" $(CHECKS_DIR)/scan_shift_case.log
	grep -q "^FAIL cycle [0-9]*: scan_out\[2\]" $(CHECKS_DIR)/scan_shift_case.log
	! grep -q "scan_out\[[03]\]" $(CHECKS_DIR)/scan_shift_case.log

# vt mix and utilization, on each level's final database, else its placed one
.PHONY: check-vt check-vt-case check-utilization check-utilization-case check-utilization-spine-case
check-vt:
	mkdir -p $(CHECKS_DIR)
	$(CHECK_OPENROAD) scripts/check_vt.tcl > $(CHECKS_DIR)/vt.log 2>&1; status=$$?; \
	  grep -v "^\[" $(CHECKS_DIR)/vt.log; grep -q "^check-vt: PASS" $(CHECKS_DIR)/vt.log && [ $$status = 0 ]

# the case swaps every engine cell with an SLVT twin
check-vt-case: build/ila_engine/3_place.odb
	mkdir -p $(CHECKS_DIR)/vt_case
	DB=build/ila_engine/3_place.odb BAD=$(CHECKS_DIR)/vt_case/engine.odb $(CHECK_OPENROAD) tests/cases/vt/swap_to_slvt.tcl > $(CHECKS_DIR)/vt_case/swap.log 2>&1
	! ENGINE_DB=$(CHECKS_DIR)/vt_case/engine.odb $(CHECK_OPENROAD) scripts/check_vt.tcl > $(CHECKS_DIR)/vt_case/check.log 2>&1
	grep -E "^check-vt: FAIL SLVT above 35.0% of cells.* ila_engine [0-9.]+%" $(CHECKS_DIR)/vt_case/check.log

check-utilization:
	mkdir -p $(CHECKS_DIR)
	$(CHECK_OPENROAD) scripts/check_utilization.tcl > $(CHECKS_DIR)/utilization.log 2>&1; status=$$?; \
	  grep -v "^\[" $(CHECKS_DIR)/utilization.log; grep -q "^check-utilization: PASS" $(CHECKS_DIR)/utilization.log && [ $$status = 0 ]

# the case adds buffers worth a tenth of the core to the engine
check-utilization-case: $(ENGINE_DIR)/3_place.odb
	mkdir -p $(CHECKS_DIR)/utilization_case
	DB=$< BAD=$(CHECKS_DIR)/utilization_case/engine.odb $(CHECK_OPENROAD) tests/cases/utilization/add_cells.tcl > $(CHECKS_DIR)/utilization_case/add.log 2>&1
	! ENGINE_DB=$(CHECKS_DIR)/utilization_case/engine.odb $(CHECK_OPENROAD) scripts/check_utilization.tcl > $(CHECKS_DIR)/utilization_case/check.log 2>&1
	grep -E "^check-utilization: FAIL utilization outside 52.5% to 53.5%.* ila_engine [0-9.]+%" $(CHECKS_DIR)/utilization_case/check.log

# the spine case gives the top back the 181 rows of its first full pass
UTILIZATION_CASE_TOP ?= $(TOP_BUILD)/6_final.odb
check-utilization-spine-case: $(UTILIZATION_CASE_TOP)
	mkdir -p $(CHECKS_DIR)/utilization_case
	DB=$< BAD=$(CHECKS_DIR)/utilization_case/top.odb $(CHECK_OPENROAD) tests/cases/utilization/spine_181_rows.tcl > $(CHECKS_DIR)/utilization_case/spine.log 2>&1
	grep "^spine of 181 rows" $(CHECKS_DIR)/utilization_case/spine.log
	! TOP_DB=$(CHECKS_DIR)/utilization_case/top.odb $(CHECK_OPENROAD) scripts/check_utilization.tcl > $(CHECKS_DIR)/utilization_case/spine_check.log 2>&1
	grep -v "^\[" $(CHECKS_DIR)/utilization_case/spine_check.log
	grep -qE "^check-utilization: FAIL utilization outside 52.5% to 53.5%.* ila_top [0-9.]+%" $(CHECKS_DIR)/utilization_case/spine_check.log

# flat timing over both levels from their sign-off runs
.PHONY: check-flat-timing check-flat-timing-case
check-flat-timing:
	scripts/check_flat_timing.sh

# the cases are an empty sign-off folder, then the synthesized netlists with no tree and a clock-only spef
FLAT_CASE := $(CHECKS_DIR)/flat_timing_case
check-flat-timing-case: $(ENGINE_DIR)/1_synth.v $(TOP_BUILD)/1_synth.v
	rm -rf $(FLAT_CASE) && mkdir -p $(FLAT_CASE)/empty
	! SIGNOFF_OUT=$(FLAT_CASE)/empty CHECK_OUT=$(FLAT_CASE) scripts/check_flat_timing.sh > $(FLAT_CASE)/empty.log 2>&1
	grep "^check-flat-timing: FAIL missing file $(FLAT_CASE)/empty/ila_engine/layout/final.v" $(FLAT_CASE)/empty.log
	for level in ila_engine ila_top; do \
	  mkdir -p $(FLAT_CASE)/synth/$$level/layout $(FLAT_CASE)/synth/$$level/parasitics; \
	  cp tests/cases/flat_timing/clock_only.spef $(FLAT_CASE)/synth/$$level/parasitics/SS.spef; \
	  cp tests/cases/flat_timing/clock_only.spef $(FLAT_CASE)/synth/$$level/parasitics/FF.spef; \
	  echo '{"figures": {}}' > $(FLAT_CASE)/synth/$$level/report.json; \
	done
	cp $(ENGINE_DIR)/1_synth.v $(FLAT_CASE)/synth/ila_engine/layout/final.v
	cp $(TOP_BUILD)/1_synth.v $(FLAT_CASE)/synth/ila_top/layout/final.v
	! SIGNOFF_OUT=$(FLAT_CASE)/synth CHECK_OUT=$(FLAT_CASE) scripts/check_flat_timing.sh > $(FLAT_CASE)/synth.log 2>&1
	cat $(FLAT_CASE)/synth.log
	grep -q "^func slow: port budgets from u_" $(FLAT_CASE)/synth.log
	grep -q "^check-flat-timing: FAIL flat slack below zero" $(FLAT_CASE)/synth.log

# drop around each sram pin edge, from the engine's sign-off ir run
IR_LEVEL ?= ila_engine
.PHONY: check-ir-map check-ir-map-case check-ir-map-top-case check-ir-map-top-pins-case
# at the top, the drop counts from the kit's 0.7 V, at which the bumps feed the grid
IR_SUPPLY = $(if $(filter ila_top,$(IR_LEVEL)),SUPPLY=0.7)
# At the top, sign-off's IR run puts each engine's current at one node (the 'tool:' row ila_top:ir), so the
# top's drop at each engine comes from grid_ir.tcl's pin model on the routed top instead: each engine's power
# from its sign-off run drawn along its M5 pin straps, and the top's cells at their own power from the top's
# sign-off run, at 1.0 times peak.
IR_TOP_DIR := $(CHECKS_DIR)/ir_top_pins
IR_DIR_OPTION = $(if $(filter ila_top,$(IR_LEVEL)),IR_DIR=$(IR_TOP_DIR))
check-ir-map: $(if $(filter ila_top,$(IR_LEVEL)),check-ir-map-top-grid)
	mkdir -p $(CHECKS_DIR)
	LEVEL=$(IR_LEVEL) $(IR_SUPPLY) $(IR_DIR_OPTION) $(CHECK_OPENROAD) scripts/check_ir_map.tcl > $(CHECKS_DIR)/ir_map.log 2>&1; status=$$?; \
	  grep -v "^\[" $(CHECKS_DIR)/ir_map.log; grep -q "^check-ir-map: PASS" $(CHECKS_DIR)/ir_map.log && [ $$status = 0 ]

.PHONY: check-ir-map-top-grid
check-ir-map-top-grid:
	rm -rf $(IR_TOP_DIR) && mkdir -p $(IR_TOP_DIR)
	engine_mw=$$(python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' build/signoff/ila_engine/report.json) && \
	  test -s build/signoff/ila_top/power/instances.tsv && \
	  DB=build/ila_top/6_final.odb SOURCES=signoff/ila_top.sources.toml OUT=$(IR_TOP_DIR) SCALE=1.0 ENGINE_MODEL=pins \
	  ENGINE_MW=$$engine_mw TOP_MW=0 POWER_TSV=build/signoff/ila_top/power/instances.tsv LIMIT_PCT=2.0 \
	  $(CHECK_OPENROAD) scripts/grid_ir.tcl > $(IR_TOP_DIR)/grid_ir.log 2>&1; status=$$?; \
	  grep -E "^(model|power file|report ir|PASS|FAIL)" $(IR_TOP_DIR)/grid_ir.log; test -s $(IR_TOP_DIR)/sink_engines.txt && [ $$status = 0 ]

# the cases are a folder without VSS, then a uniform 5 mV drop over the placed engine
IR_CASE := $(CHECKS_DIR)/ir_map_case
check-ir-map-case: build/ila_engine/3_place.odb
	rm -rf $(IR_CASE) && mkdir -p $(IR_CASE)/uniform $(IR_CASE)/no_vss
	DB=build/ila_engine/3_place.odb OUT=$(IR_CASE)/uniform $(CHECK_OPENROAD) tests/cases/ir_map/uniform_drop.tcl > $(IR_CASE)/write.log 2>&1
	cp $(IR_CASE)/uniform/VDD.voltage.csv $(IR_CASE)/no_vss/
	! ENGINE_DB=build/ila_engine/3_place.odb IR_DIR=$(IR_CASE)/no_vss $(CHECK_OPENROAD) scripts/check_ir_map.tcl > $(IR_CASE)/no_vss.log 2>&1
	grep "^check-ir-map: FAIL missing file $(IR_CASE)/no_vss/VSS.voltage.csv" $(IR_CASE)/no_vss.log
	! ENGINE_DB=build/ila_engine/3_place.odb IR_DIR=$(IR_CASE)/uniform $(CHECK_OPENROAD) scripts/check_ir_map.tcl > $(IR_CASE)/uniform.log 2>&1
	grep -v "^\[" $(IR_CASE)/uniform.log
	grep -q "^check-ir-map: FAIL drop at the sram pin edges above 0.4%" $(IR_CASE)/uniform.log

# the top's case is its sign-off IR run with the engine instances' rows taken out
check-ir-map-top-case: build/ila_top/6_final.odb
	rm -rf $(IR_CASE)/top_no_engines && mkdir -p $(IR_CASE)/top_no_engines
	for net in VDD VSS; do grep -v "^u_eng" build/signoff/ila_top/ir/$$net.voltage.csv > $(IR_CASE)/top_no_engines/$$net.voltage.csv; done
	! LEVEL=ila_top SUPPLY=0.7 IR_DIR=$(IR_CASE)/top_no_engines $(CHECK_OPENROAD) scripts/check_ir_map.tcl > $(IR_CASE)/top_no_engines.log 2>&1
	grep -v "^\[" $(IR_CASE)/top_no_engines.log | tail -3
	grep -q "^check-ir-map: FAIL .*u_eng0/u_ctx.u_ctx_ram.u_ram has no instance pins" $(IR_CASE)/top_no_engines.log

# the pin model's case is the top's grid_ir run with u_eng0's sinks taken out of both rails
check-ir-map-top-pins-case:
	test -s $(IR_TOP_DIR)/sink_engines.txt
	rm -rf $(IR_CASE)/top_pins_no_eng0 && mkdir -p $(IR_CASE)/top_pins_no_eng0
	cp $(IR_TOP_DIR)/sink_engines.txt $(IR_CASE)/top_pins_no_eng0/
	for net in VDD VSS; do \
	  awk 'NR == FNR { if ($$2 == "u_eng0") drop[$$1] = 1; next } { split($$0, f, ","); if (!(f[1] in drop)) print }' \
	    $(IR_TOP_DIR)/sink_engines.txt $(IR_TOP_DIR)/$$net.voltage.csv > $(IR_CASE)/top_pins_no_eng0/$$net.voltage.csv; done
	! LEVEL=ila_top SUPPLY=0.7 IR_DIR=$(IR_CASE)/top_pins_no_eng0 $(CHECK_OPENROAD) scripts/check_ir_map.tcl > $(IR_CASE)/top_pins_no_eng0.log 2>&1
	grep -v "^\[" $(IR_CASE)/top_pins_no_eng0.log | tail -3
	grep -q "^check-ir-map: FAIL .*u_eng0/u_ctx.u_ctx_ram.u_ram has no instance pins" $(IR_CASE)/top_pins_no_eng0.log

# every case must fail its check
.PHONY: check-cases
check-cases: check-reset-x-case check-passthrough-case check-vt-case check-utilization-case check-utilization-spine-case check-scan-shift-case check-flat-timing-case check-ir-map-case check-ir-map-top-case check-ir-map-top-pins-case check-placed-case check-wells-case check-handoff-case

# macros and supplies of the placed engine, as CI holds them
.PHONY: check-placed check-placed-case
check-placed:
	mkdir -p $(CHECKS_DIR)
	DB=build/ila_engine/3_place.odb $(CHECK_OPENROAD) scripts/check_placed.tcl > $(CHECKS_DIR)/placed.log 2>&1; \
	  status=$$?; grep -E "^(FAIL|check-)" $(CHECKS_DIR)/placed.log | tail -20 || echo "check-placed: FAIL no verdict"; exit $$status

check-placed-case:
	mkdir -p $(CHECKS_DIR)
	! DB=build/ila_engine/3_place.odb FAULT=tests/cases/placed/faults.tcl $(CHECK_OPENROAD) scripts/check_placed.tcl > $(CHECKS_DIR)/placed_case.log 2>&1
	grep -q "^FAIL macros .* overlap" $(CHECKS_DIR)/placed_case.log
	grep -q "^FAIL .*/VDD has no supply net" $(CHECKS_DIR)/placed_case.log
	grep "^check-placed: FAIL 2 faults" $(CHECKS_DIR)/placed_case.log

# every n-well reaches a tap, in the layouts flattened (stands in for the top's sign-off wells item)
.PHONY: check-wells check-wells-case
check-wells: build/ila_engine/6_final.gds build/ila_top/6_final.gds
	mkdir -p $(CHECKS_DIR)
	$(PYTHON_EXE) scripts/check_wells.py $^ > $(CHECKS_DIR)/wells.log 2>&1; status=$$?; cat $(CHECKS_DIR)/wells.log; exit $$status

# the case is the engine's layout with its tap cells taken out
WELLS_CASE := $(CHECKS_DIR)/wells_case
check-wells-case: build/ila_engine/6_final.gds
	rm -rf $(WELLS_CASE) && mkdir -p $(WELLS_CASE)
	$(PYTHON_EXE) tests/cases/wells/drop_taps.py $< $(WELLS_CASE)/no_taps.gds
	! $(PYTHON_EXE) scripts/check_wells.py $(WELLS_CASE)/no_taps.gds > $(WELLS_CASE)/check.log 2>&1
	cat $(WELLS_CASE)/check.log
	grep -q "^check-wells: FAIL [0-9]* n-wells of $(WELLS_CASE)/no_taps.gds reach no tap" $(WELLS_CASE)/check.log

# the top's synthesis with its hierarchy kept, for the unit table of the specification
# The flow's own script is used with its two flattening steps taken out, so that the stat gives each unit.
UNITS_DIR := $(CHECKS_DIR)/top_units
.PHONY: top-synth-units
top-synth-units:
	rm -rf $(UNITS_DIR) && mkdir -p $(UNITS_DIR)
	sed -e '/^flatten$$/d' -e 's/synth -flatten -top/synth -top/' flow/common/synth.tcl > $(UNITS_DIR)/synth.tcl
	! grep -n flatten $(UNITS_DIR)/synth.tcl
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/$(TOP_FLOW)/config.mk \
	  WORK_HOME=$(abspath $(UNITS_DIR))/orfs NUM_CORES=1 TOP_RTL="$(abspath $(TOP_RTL))" \
	  SYNTH_SCRIPT=$(abspath $(UNITS_DIR))/synth.tcl DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*" \
	  $(abspath $(UNITS_DIR))/orfs/results/asap7/ila_top/base/1_2_yosys.v > $(UNITS_DIR)/synth.log 2>&1 \
	  || { tail -n 30 $(UNITS_DIR)/synth.log; exit 1; }
	cp $(UNITS_DIR)/orfs/reports/asap7/ila_top/base/synth_stat.txt $(UNITS_DIR)/synth_stat.txt
	awk '/^=== design hierarchy/ { show = 1 } show' $(UNITS_DIR)/synth_stat.txt | head -n 50
