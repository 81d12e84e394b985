.PHONY: engine-stitch engine-cts engine-groute engine-route engine-eco engine-finish engine-views engine-backend

engine-stitch: $(ENGINE_DIR)/3_stitch.odb
engine-cts: $(ENGINE_DIR)/4_cts.odb
engine-groute: $(ENGINE_DIR)/5_1_grt.odb
engine-eco: $(ENGINE_DIR)/5_3_eco.odb
engine-route: $(ENGINE_DIR)/5_route.odb
engine-finish: $(ENGINE_DIR)/6_final.gds
engine-views: $(ENGINE_DIR)/ila_engine_ss.lib
engine-backend: engine-views

ENGINE_PLATFORM = $(FLOW_HOME)/platforms/asap7
ENGINE_CELL_LEFS = $(ENGINE_PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(ENGINE_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(ENGINE_PLATFORM)/lef/fakeram_256x64.lef $(ENGINE_PLATFORM)/lef/fakeram_256x128.lef
ENGINE_CELL_GDS = $(foreach vt,L R SL,$(ENGINE_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(ENGINE_DIR)/stitch.stamp: FORCE
	@scripts/stamp.sh $@ flow/common/platform.tcl flow/ila_engine/scan_stitch.tcl
$(ENGINE_DIR)/cts.stamp: FORCE
	@scripts/stamp.sh $@ flow/common/platform.tcl flow/common/parasitics.tcl flow/ila_engine/cts.tcl constraints/ila_engine.func.sdc flow/ila_engine/input_hold.sdc
$(ENGINE_DIR)/groute.stamp: FORCE
	@scripts/stamp.sh $@ flow/common/platform.tcl flow/common/parasitics.tcl flow/ila_engine/global_route.tcl constraints/ila_engine.func.sdc flow/ila_engine/input_hold.sdc
$(ENGINE_DIR)/route.stamp: FORCE
	@scripts/stamp.sh $@ flow/common/platform.tcl flow/ila_engine/route.tcl
$(ENGINE_DIR)/eco.stamp: FORCE
	@scripts/stamp.sh $@ flow/common/platform.tcl flow/common/parasitics.tcl flow/ila_engine/eco.tcl constraints/ila_engine.func.sdc flow/ila_engine/input_hold.sdc
$(ENGINE_DIR)/finish.stamp: FORCE
	@scripts/stamp.sh $@ flow/common/platform.tcl flow/ila_engine/finish.tcl constraints/ila_engine.func.sdc $(ENGINE_PLATFORM)/KLayout/asap7.lyt scripts/def_join_ends.py
$(ENGINE_DIR)/views.stamp: FORCE
	@scripts/stamp.sh $@ flow/ila_engine/views.tcl constraints/ila_engine.func.sdc

$(ENGINE_DIR)/3_stitch.odb: $(ENGINE_DIR)/3_place.odb $(ENGINE_DIR)/stitch.stamp
	$(ENGINE_TIME) $(ENGINE_OPENROAD) flow/ila_engine/scan_stitch.tcl > $(ENGINE_DIR)/3_stitch.log 2>&1 || { tail -n 30 $(ENGINE_DIR)/3_stitch.log; exit 1; }
	@grep "^chain" $(ENGINE_DIR)/3_stitch.log

$(ENGINE_DIR)/4_cts.odb: $(ENGINE_DIR)/3_stitch.odb $(ENGINE_DIR)/cts.stamp
	$(ENGINE_TIME) $(ENGINE_OPENROAD) flow/ila_engine/cts.tcl > $(ENGINE_DIR)/4_cts.log 2>&1 || { tail -n 30 $(ENGINE_DIR)/4_cts.log; exit 1; }
	@grep "^report" $(ENGINE_DIR)/4_cts.log

$(ENGINE_DIR)/5_1_grt.odb: $(ENGINE_DIR)/4_cts.odb $(ENGINE_DIR)/groute.stamp
	$(ENGINE_TIME) $(ENGINE_OPENROAD) flow/ila_engine/global_route.tcl > $(ENGINE_DIR)/5_1_grt.log 2>&1 || { tail -n 30 $(ENGINE_DIR)/5_1_grt.log; exit 1; }
	@grep -E "^report|Total overflow|^\[INFO GRT-0096\]" $(ENGINE_DIR)/5_1_grt.log

# the detailed router runs on 8 threads whatever THREADS says
$(ENGINE_DIR)/5_route.odb: $(ENGINE_DIR)/5_1_grt.odb $(ENGINE_DIR)/route.stamp
	$(ENGINE_TIME) $(ENGINE_OPENROAD) flow/ila_engine/route.tcl > $(ENGINE_DIR)/5_route.log 2>&1 || { tail -n 30 $(ENGINE_DIR)/5_route.log; exit 1; }
	@grep -E "^report|Total wire length =|Number of violations" $(ENGINE_DIR)/5_route.log

# extraction and timing on the routed database, and repair with routing of the changed nets where it misses;
# an unchanged database is a copy, which keeps the routed database's date, so the target is touched
$(ENGINE_DIR)/5_3_eco.odb: $(ENGINE_DIR)/5_route.odb $(ENGINE_DIR)/eco.stamp
	$(ENGINE_TIME) $(ENGINE_OPENROAD) flow/ila_engine/eco.tcl > $(ENGINE_DIR)/5_3_eco.log 2>&1 || { tail -n 30 $(ENGINE_DIR)/5_3_eco.log; exit 1; }
	@touch $@
	@grep -E "^report" $(ENGINE_DIR)/5_3_eco.log

# The .lyt finds its LEFs from the DEF's folder, so the run-time copy is written there with relative paths.
# KLayout also reads every LEF in that folder, so the DEF is streamed from a folder of its own, away from the
# engine's abstracts.
# The DEF's 1,000 units a micron are read exactly into the kit's 4,000, so klayout's warning on them is allowed.
# KLayout drops the end of a wire whose last segment is a few nanometres long, and warns that it joins the
# path, so such points are first removed where the run is straight (scripts/def_join_ends.py).
$(ENGINE_DIR)/6_final.gds: $(ENGINE_DIR)/5_3_eco.odb $(ENGINE_DIR)/finish.stamp
	$(ENGINE_TIME) $(ENGINE_OPENROAD) flow/ila_engine/finish.tcl > $(ENGINE_DIR)/6_final.log 2>&1 || { tail -n 30 $(ENGINE_DIR)/6_final.log; exit 1; }
	mkdir -p $(ENGINE_DIR)/stream
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ENGINE_PLATFORM)/KLayout/asap7.lyt \
	  --output $(ENGINE_DIR)/stream/klayout.lyt --lef-files $(ENGINE_CELL_LEFS) --reference-dir $(ENGINE_DIR)/stream
	python3 scripts/def_join_ends.py $(ENGINE_DIR)/6_final.def $(ENGINE_DIR)/stream/6_final.def
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=ila_engine -rd in_def=$(ENGINE_DIR)/stream/6_final.def \
	  -rd in_files="$(ENGINE_CELL_GDS)" -rd seal_file= -rd layer_map= -rd tech_file=$(ENGINE_DIR)/stream/klayout.lyt \
	  -rd out_file=$(ENGINE_DIR)/6_final.part.gds -r $(FLOW_HOME)/util/def2stream.py > $(ENGINE_DIR)/6_gds.log 2>&1 || { tail -n 30 $(ENGINE_DIR)/6_gds.log; exit 1; }
	! grep -i "warning\|error" $(ENGINE_DIR)/6_gds.log | grep -v "Matches GDS_ALLOW_EMPTY\|DEF UNITS does not match reader DBU"
	mv $(ENGINE_DIR)/6_final.part.gds $@
	@grep "^report" $(ENGINE_DIR)/6_final.log

# each corner's Liberty in a session of its own, so that no corner takes another's delays
$(ENGINE_DIR)/ila_engine.lef $(ENGINE_DIR)/ila_engine_ss.lib $(ENGINE_DIR)/ila_engine_tt.lib $(ENGINE_DIR)/ila_engine_ff.lib &: $(ENGINE_DIR)/6_final.gds $(ENGINE_DIR)/views.stamp
	$(ENGINE_TIME) $(ENGINE_OPENROAD) flow/ila_engine/views.tcl > $(ENGINE_DIR)/views_lef.log 2>&1 || { tail -n 30 $(ENGINE_DIR)/views_lef.log; exit 1; }
	for corner in ff tt ss; do \
	  VIEW_CORNER=$$corner $(ENGINE_OPENROAD) flow/ila_engine/views.tcl > $(ENGINE_DIR)/views_$$corner.log 2>&1 || { tail -n 30 $(ENGINE_DIR)/views_$$corner.log; exit 1; }; \
	done

# picture of the routed engine, from its GDS
.PHONY: engine-picture-routed
engine-picture-routed: $(ENGINE_DIR)/6_final.gds
	mkdir -p runs/pictures
	$(PYTHON_EXE) scripts/layout_picture.py $< runs/pictures/ila_engine_routed.png 300 1120
