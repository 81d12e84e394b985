TOP_BUILD := build/ila_top
TOP_FLOW := flow/ila_top
TOP_THREADS ?= 12
TOP_OPENROAD = THREADS=$(TOP_THREADS) openroad -exit -no_init -no_splash -threads $(TOP_THREADS) -log $(TOP_BUILD)/$(2).log \
  $(TOP_FLOW)/$(1).tcl > /dev/null || { tail -n 30 $(TOP_BUILD)/$(2).log; exit 1; }

# engine views. The top is placed and routed on the engine's placed abstract, whose outline, signal pins and
# blockages (M1 to M5 whole) are those of the routed abstract. The routed abstract goes into the GDS stream and
# sign-off.
# Floorplan, scan, grid, placement and stitching time the engine by the provisional view, written from the
# abstract's pins with the engine's port budgets, so the top can be placed before the engine is routed.
# From the clock tree on, the top reads the engine's own Liberty at each corner once the engine flow has
# written it, else the provisional view. The Liberty views are followed by content alone and never made from
# here, since the engine flow owns them.
ENGINE_LEF ?= build/ila_engine/ila_engine_placed.lef
ENGINE_LEF_ROUTED = build/ila_engine/ila_engine.lef
ENGINE_LIB_PROVISIONAL = $(TOP_BUILD)/provisional/ila_engine.lib
ENGINE_LIB_SLOW ?= $(firstword $(wildcard build/ila_engine/ila_engine_ss.lib) $(ENGINE_LIB_PROVISIONAL))
ENGINE_LIB_FAST ?= $(firstword $(wildcard build/ila_engine/ila_engine_ff.lib) $(ENGINE_LIB_PROVISIONAL))
TOP_RTL ?= $(sort $(wildcard rtl/top/*.v rtl/engine/*.v rtl/lib/*.v))
TOP_SCRIPTS = $(TOP_FLOW)/libraries.tcl $(TOP_FLOW)/grid_plan.tcl flow/common/platform.tcl flow/common/parasitics.tcl
TOP_VIEWS = $(ENGINE_LEF) $(ENGINE_LIB_PROVISIONAL) $(ENGINE_LIB_PROVISIONAL)
TOP_SIGNOFF_VIEWS = $(ENGINE_LIB_SLOW) $(ENGINE_LIB_FAST)

export ENGINE_LEF
# the stages up to stitching read the provisional view at both corners
TOP_PLACE_LIBS = ENGINE_LIB_SLOW=$(ENGINE_LIB_PROVISIONAL) ENGINE_LIB_FAST=$(ENGINE_LIB_PROVISIONAL)
TOP_FINAL_LIBS = ENGINE_LIB_SLOW=$(ENGINE_LIB_SLOW) ENGINE_LIB_FAST=$(ENGINE_LIB_FAST)
export SDC_FUNC := constraints/ila_top.func.sdc
# the flow's own view for electrical and hold repair, with scan_en free, which sign-off never reads
export SDC_REPAIR := $(TOP_FLOW)/repair.sdc
export SDC_SHIFT := constraints/ila_top.shift.sdc

.PHONY: top-synth top-floorplan top-scan top-pdn top-place top-groute top-check top-check-faults
top-synth: $(TOP_BUILD)/1_synth.v
top-floorplan: $(TOP_BUILD)/2_1_floorplan.odb
top-scan: $(TOP_BUILD)/2_2_scan.odb
top-pdn: $(TOP_BUILD)/2_3_pdn.odb
top-place: $(TOP_BUILD)/3_place.odb
top-groute: $(TOP_BUILD)/5_1_groute.odb

# synthesis, up to the netlist alone, since the stock flow's database of it would need the engine's abstract
$(TOP_BUILD)/synth.stamp: FORCE
	@scripts/stamp.sh $@ $(TOP_RTL) $(TOP_FLOW)/config.mk $(TOP_FLOW)/synth_blackbox.tcl flow/common/settings.mk flow/common/synth.tcl $(SDC_FUNC)

$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/synth.stamp
	rm -f $(TOP_BUILD)/orfs/results/asap7/ila_top/base/1_*
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/$(TOP_FLOW)/config.mk \
	  WORK_HOME=$(CURDIR)/$(TOP_BUILD)/orfs NUM_CORES=$(TOP_THREADS) TOP_RTL="$(abspath $(TOP_RTL))" \
	  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*" \
	  $(CURDIR)/$(TOP_BUILD)/orfs/results/asap7/ila_top/base/1_2_yosys.v > $(TOP_BUILD)/1_synth.log 2>&1 \
	  || { tail -n 30 $(TOP_BUILD)/1_synth.log; exit 1; }
	cp $(TOP_BUILD)/orfs/results/asap7/ila_top/base/1_2_yosys.v $@
	cp $(TOP_BUILD)/orfs/reports/asap7/ila_top/base/synth_stat.txt $(TOP_BUILD)/synth_stat.txt
	@grep -m1 "cells$$" $(TOP_BUILD)/synth_stat.txt

# provisional engine timing, from the abstract's pins
$(TOP_BUILD)/provisional.stamp: $(ENGINE_LEF) FORCE
	@scripts/stamp.sh $@ $(ENGINE_LEF) $(TOP_FLOW)/provisional_lib.tcl

$(TOP_BUILD)/provisional/ila_engine.lib: $(TOP_BUILD)/provisional.stamp
	mkdir -p $(@D)
	LEF=$(ENGINE_LEF) OUTPUT=$@ openroad -exit -no_init -no_splash $(TOP_FLOW)/provisional_lib.tcl > $(@D)/provisional_lib.log 2>&1 \
	  || { tail -n 30 $(@D)/provisional_lib.log; exit 1; }

# floorplan, scan flops and power grid
$(TOP_BUILD)/floorplan.stamp: $(TOP_BUILD)/1_synth.v $(ENGINE_LEF) $(filter $(TOP_BUILD)/%,$(TOP_VIEWS)) FORCE
	@scripts/stamp.sh $@ $(TOP_BUILD)/1_synth.v $(TOP_FLOW)/floorplan.tcl $(TOP_SCRIPTS) $(SDC_FUNC) $(TOP_VIEWS)

$(TOP_BUILD)/2_1_floorplan.odb: $(TOP_BUILD)/floorplan.stamp
	$(TOP_PLACE_LIBS) NETLIST=$(TOP_BUILD)/1_synth.v OUTPUT=$@ $(call TOP_OPENROAD,floorplan,2_1_floorplan)

$(TOP_BUILD)/scan.stamp: $(TOP_BUILD)/2_1_floorplan.odb FORCE
	@scripts/stamp.sh $@ $(TOP_BUILD)/2_1_floorplan.odb $(TOP_FLOW)/scan_replace.tcl $(TOP_SCRIPTS)

$(TOP_BUILD)/2_2_scan.odb: $(TOP_BUILD)/scan.stamp
	$(TOP_PLACE_LIBS) INPUT=$(TOP_BUILD)/2_1_floorplan.odb OUTPUT=$@ $(call TOP_OPENROAD,scan_replace,2_2_scan)

# the grid stage also writes the bumps' feed points for sign-off
$(TOP_BUILD)/pdn.stamp: $(TOP_BUILD)/2_2_scan.odb FORCE
	@scripts/stamp.sh $@ $(TOP_BUILD)/2_2_scan.odb $(TOP_FLOW)/pdn.tcl $(TOP_SCRIPTS)

$(TOP_BUILD)/2_3_pdn.odb: $(TOP_BUILD)/pdn.stamp
	$(TOP_PLACE_LIBS) INPUT=$(TOP_BUILD)/2_2_scan.odb OUTPUT=$@ SOURCES=signoff/ila_top.sources.toml $(call TOP_OPENROAD,pdn,2_3_pdn)

# placement
$(TOP_BUILD)/place.stamp: $(TOP_BUILD)/2_3_pdn.odb FORCE
	@scripts/stamp.sh $@ $(TOP_BUILD)/2_3_pdn.odb $(TOP_FLOW)/place.tcl $(TOP_SCRIPTS) $(SDC_FUNC) $(SDC_REPAIR)

$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/place.stamp
	$(TOP_PLACE_LIBS) INPUT=$(TOP_BUILD)/2_3_pdn.odb OUTPUT=$@ $(call TOP_OPENROAD,place,3_place)
	@sed -n '/^report /,$$p' $(TOP_BUILD)/3_place.log | grep -E "^report (cells|cell area|setup|hold)" || true

# global route, with the pictures taken in the routing session, where the congestion map exists
$(TOP_BUILD)/groute.stamp: $(TOP_BUILD)/3_place.odb FORCE
	@scripts/stamp.sh $@ $(TOP_BUILD)/3_place.odb $(TOP_FLOW)/groute.tcl $(TOP_FLOW)/routing_layers.tcl $(TOP_SCRIPTS) $(SDC_FUNC)

$(TOP_BUILD)/5_1_groute.odb: $(TOP_BUILD)/groute.stamp
	mkdir -p runs/pictures
	$(TOP_PLACE_LIBS) INPUT=$(TOP_BUILD)/3_place.odb OUTPUT=$@ PICTURES=runs/pictures THREADS=$(TOP_THREADS) \
	  timeout 3600 xvfb-run -a openroad -gui -no_init -no_splash -threads $(TOP_THREADS) $(TOP_FLOW)/groute.tcl \
	  > $(TOP_BUILD)/5_1_groute.log 2>&1 || { tail -n 30 $(TOP_BUILD)/5_1_groute.log; exit 1; }
	@grep -E "^report " $(TOP_BUILD)/5_1_groute.log || true

# the same pictures and track counts on the global route after the clock tree and its repair
.PHONY: top-congestion-cts
top-congestion-cts: $(TOP_BUILD)/5_1_grt.odb
	mkdir -p runs/pictures
	$(TOP_FINAL_LIBS) INPUT=$< OUTPUT=$(TOP_BUILD)/5_1_grt_pictures.odb PICTURES=runs/pictures PICTURE_TAG=cts THREADS=$(TOP_THREADS) \
	  timeout 3600 xvfb-run -a openroad -gui -no_init -no_splash -threads $(TOP_THREADS) $(TOP_FLOW)/groute.tcl \
	  > $(TOP_BUILD)/5_1_grt_pictures.log 2>&1 || { tail -n 30 $(TOP_BUILD)/5_1_grt_pictures.log; exit 1; }
	@grep -E "^report " $(TOP_BUILD)/5_1_grt_pictures.log || true

top-check: $(TOP_BUILD)/3_place.odb
	$(TOP_PLACE_LIBS) LEVEL=ila_top DB=$(TOP_BUILD)/3_place.odb openroad -no_init -exit scripts/check_floorplan.tcl

# the check must fail on a placed top with known faults
top-check-faults: $(TOP_BUILD)/3_place.odb
	$(TOP_PLACE_LIBS) DB=$(TOP_BUILD)/3_place.odb BAD=$(TOP_BUILD)/faults.odb openroad -no_init -exit tests/cases/floorplan_faults.tcl > $(TOP_BUILD)/faults.log 2>&1
	! $(TOP_PLACE_LIBS) LEVEL=ila_top DB=$(TOP_BUILD)/faults.odb openroad -no_init -exit scripts/check_floorplan.tcl > $(TOP_BUILD)/check_faults.log 2>&1
	grep "^FAIL" $(TOP_BUILD)/check_faults.log
	grep -q "u_eng5 is placed MX, not R0" $(TOP_BUILD)/check_faults.log
	grep -q "pins lie beside the engines, outside the spine (such as pt_out_data\[0\])" $(TOP_BUILD)/check_faults.log
	grep -q "scan_out\[36\] has a pin on M8, above M7" $(TOP_BUILD)/check_faults.log
	grep -q "36 scan_in ports, not 37" $(TOP_BUILD)/check_faults.log
	grep -q "flops have no scan" $(TOP_BUILD)/check_faults.log

.PHONY: FORCE
FORCE:

# back end
.PHONY: top-stitch top-cts top-groute-final top-route top-eco top-finish
top-stitch: $(TOP_BUILD)/3_stitch.odb
top-cts: $(TOP_BUILD)/4_cts.odb
top-groute-final: $(TOP_BUILD)/5_1_grt.odb
top-route: $(TOP_BUILD)/5_route.odb
top-eco: $(TOP_BUILD)/5_3_eco.odb
top-finish: $(TOP_BUILD)/6_final.gds

TOP_PLATFORM = $(FLOW_HOME)/platforms/asap7
TOP_CELL_LEFS = $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TOP_CELL_GDS = $(foreach vt,L R SL,$(TOP_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
# the engine's layout and routed abstract, which the engine flow makes
ENGINE_GDS = build/ila_engine/6_final.gds

$(TOP_BUILD)/stitch.stamp: $(TOP_BUILD)/3_place.odb FORCE
	@scripts/stamp.sh $@ $(TOP_BUILD)/3_place.odb $(TOP_FLOW)/scan_stitch.tcl $(TOP_SCRIPTS)

$(TOP_BUILD)/3_stitch.odb: $(TOP_BUILD)/stitch.stamp
	$(TOP_PLACE_LIBS) INPUT=$(TOP_BUILD)/3_place.odb OUTPUT=$@ $(call TOP_OPENROAD,scan_stitch,3_stitch)
	@grep "^chain" $(TOP_BUILD)/3_stitch.log

$(TOP_BUILD)/cts.stamp: $(TOP_BUILD)/3_stitch.odb $(filter $(TOP_BUILD)/%,$(TOP_SIGNOFF_VIEWS)) FORCE
	@scripts/stamp.sh $@ $(TOP_BUILD)/3_stitch.odb $(TOP_FLOW)/cts.tcl $(TOP_SCRIPTS) $(SDC_FUNC) $(SDC_REPAIR) $(SDC_SHIFT) $(TOP_SIGNOFF_VIEWS)

$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/cts.stamp
	$(TOP_FINAL_LIBS) INPUT=$(TOP_BUILD)/3_stitch.odb OUTPUT=$@ $(call TOP_OPENROAD,cts,4_cts)
	@grep "^report" $(TOP_BUILD)/4_cts.log

$(TOP_BUILD)/route.stamp: $(TOP_BUILD)/4_cts.odb FORCE
	@scripts/stamp.sh $@ $(TOP_BUILD)/4_cts.odb $(TOP_FLOW)/route.tcl $(TOP_FLOW)/routing_layers.tcl $(TOP_SCRIPTS) $(SDC_FUNC) $(SDC_REPAIR)

$(TOP_BUILD)/5_1_grt.odb: $(TOP_BUILD)/route.stamp
	$(TOP_FINAL_LIBS) INPUT=$(TOP_BUILD)/4_cts.odb OUTPUT=$@ $(call TOP_OPENROAD,route,5_1_grt)
	@grep -E "^report" $(TOP_BUILD)/5_1_grt.log

$(TOP_BUILD)/droute.stamp: $(TOP_BUILD)/5_1_grt.odb FORCE
	@scripts/stamp.sh $@ $(TOP_BUILD)/5_1_grt.odb $(TOP_FLOW)/droute.tcl $(TOP_FLOW)/routing_layers.tcl $(TOP_SCRIPTS)

$(TOP_BUILD)/5_route.odb: $(TOP_BUILD)/droute.stamp
	$(TOP_FINAL_LIBS) INPUT=$(TOP_BUILD)/5_1_grt.odb OUTPUT=$@ $(call TOP_OPENROAD,droute,5_route)
	@grep -E "^report|Total wire length =|Number of violations" $(TOP_BUILD)/5_route.log

# extraction and timing on the routed database, and repair with routing of the changed nets where it misses;
# an unchanged database is a copy, which keeps the routed database's date, so the target is touched
$(TOP_BUILD)/eco.stamp: $(TOP_BUILD)/5_route.odb FORCE
	@scripts/stamp.sh $@ $(TOP_BUILD)/5_route.odb $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/eco_round2.tcl $(TOP_FLOW)/routing_layers.tcl $(TOP_SCRIPTS) $(SDC_FUNC) $(TOP_SIGNOFF_VIEWS)

$(TOP_BUILD)/5_3_eco.odb: $(TOP_BUILD)/eco.stamp
	$(TOP_FINAL_LIBS) INPUT=$(TOP_BUILD)/5_route.odb OUTPUT=$@ $(call TOP_OPENROAD,eco,5_3_eco)
	@touch $@
	@grep -E "^report" $(TOP_BUILD)/5_3_eco.log

$(TOP_BUILD)/finish.stamp: $(TOP_BUILD)/5_3_eco.odb $(ENGINE_GDS) $(ENGINE_LEF_ROUTED) FORCE
	@scripts/stamp.sh $@ $(TOP_BUILD)/5_3_eco.odb $(TOP_FLOW)/finish.tcl $(TOP_SCRIPTS) $(SDC_FUNC) $(ENGINE_GDS) $(ENGINE_LEF_ROUTED) scripts/def_join_ends.py

# the .lyt finds its LEFs from the DEF's folder, so the run-time copy is written there with relative paths, in a
# folder of its own, since KLayout also reads every LEF beside the DEF. The SRAMs inside the engines have no
# layout (GDS_ALLOW_EMPTY).
$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/finish.stamp
	$(TOP_FINAL_LIBS) INPUT=$(TOP_BUILD)/5_3_eco.odb OUTPUT=$(TOP_BUILD)/6_final.odb $(call TOP_OPENROAD,finish,6_final)
	mkdir -p $(TOP_BUILD)/stream
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TOP_PLATFORM)/KLayout/asap7.lyt \
	  --output $(TOP_BUILD)/stream/klayout.lyt --lef-files $(TOP_CELL_LEFS) $(ENGINE_LEF_ROUTED) --reference-dir $(TOP_BUILD)/stream
	python3 scripts/def_join_ends.py $(TOP_BUILD)/6_final.def $(TOP_BUILD)/stream/6_final.def
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=ila_top -rd in_def=$(TOP_BUILD)/stream/6_final.def \
	  -rd in_files="$(TOP_CELL_GDS) $(ENGINE_GDS)" -rd seal_file= -rd layer_map= -rd tech_file=$(TOP_BUILD)/stream/klayout.lyt \
	  -rd out_file=$(TOP_BUILD)/6_final.part.gds -r $(FLOW_HOME)/util/def2stream.py > $(TOP_BUILD)/6_gds.log 2>&1 || { tail -n 30 $(TOP_BUILD)/6_gds.log; exit 1; }
	! grep -i "warning\|error" $(TOP_BUILD)/6_gds.log | grep -v "Matches GDS_ALLOW_EMPTY\|DEF UNITS does not match reader DBU"
	mv $(TOP_BUILD)/6_final.part.gds $@
	@grep "^report" $(TOP_BUILD)/6_final.log

# picture of the routed top, from its GDS
.PHONY: top-picture-routed
top-picture-routed: $(TOP_BUILD)/6_final.gds
	mkdir -p runs/pictures
	$(PYTHON_EXE) scripts/layout_picture.py $< runs/pictures/ila_top_routed.png 500 1010
