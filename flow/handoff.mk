# hand-off views of each level, under build/handoff/LEVEL/ with build/handoff/manifest.json
HANDOFF_DIR ?= build/handoff
HANDOFF_LEVELS ?= ila_engine ila_top
HANDOFF_ENGINE ?= $(ENGINE_DIR)
HANDOFF_TOP ?= $(TOP_BUILD)
HANDOFF_SIGNOFF ?= build/signoff
HANDOFF_THREADS ?= 2
HANDOFF_OPENROAD = openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS)
HANDOFF_CORNERS = ss tt ff

.PHONY: handoff top-views check-handoff check-handoff-case grid-summary handoff-pins

# The top's abstract and timing models, from its final database, each corner in a session of its own as for
# the engine. Its inputs are checked by name, so a missing one stops here instead of starting the top flow.
TOP_VIEW_INPUTS = $(HANDOFF_TOP)/6_final.odb $(HANDOFF_TOP)/6_final.spef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_ENGINE)/ila_engine_$(corner).lib)
TOP_VIEW_FILES = $(HANDOFF_TOP)/ila_top.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/ila_top_$(corner).lib)

top-views:
	@missing="$(filter-out $(wildcard $(TOP_VIEW_INPUTS)),$(TOP_VIEW_INPUTS))"; \
	  if [ -n "$$missing" ]; then echo "top-views: FAIL missing $$missing (make top-finish and engine-views)"; exit 1; fi
	@$(MAKE) --no-print-directory $(HANDOFF_TOP)/ila_top.lef

$(HANDOFF_TOP)/views.stamp: FORCE
	@scripts/stamp.sh $@ flow/ila_top/views.tcl constraints/ila_top.func.sdc $(TOP_VIEW_INPUTS)

$(TOP_VIEW_FILES) &: $(HANDOFF_TOP)/views.stamp
	TOP_DIR=$(HANDOFF_TOP) ENGINE_DIR=$(HANDOFF_ENGINE) THREADS=$(HANDOFF_THREADS) \
	  $(HANDOFF_OPENROAD) flow/ila_top/views.tcl > $(HANDOFF_TOP)/views_lef.log 2>&1 || { tail -n 30 $(HANDOFF_TOP)/views_lef.log; exit 1; }
	for corner in $(HANDOFF_CORNERS); do \
	  VIEW_CORNER=$$corner TOP_DIR=$(HANDOFF_TOP) ENGINE_DIR=$(HANDOFF_ENGINE) THREADS=$(HANDOFF_THREADS) \
	    $(HANDOFF_OPENROAD) flow/ila_top/views.tcl > $(HANDOFF_TOP)/views_$$corner.log 2>&1 || { tail -n 30 $(HANDOFF_TOP)/views_$$corner.log; exit 1; }; \
	done
	@grep -h "^report" $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/views_$(corner).log)

# The spef of each corner is the sign-off run's, on which timing, power and IR were judged, and the manifest
# fails unless that run read exactly the database, GDS and views handed off. Nothing is built here but the
# top's own views. Every step runs whatever the one before gave, so a level whose files are missing fails by
# name while the other is still collected and read back.
handoff:
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)
	$(if $(filter ila_top,$(HANDOFF_LEVELS)),$(MAKE) --no-print-directory top-views || touch $(HANDOFF_DIR)/failed)
	python3 scripts/handoff_collect.py --levels "$(HANDOFF_LEVELS)" --engine $(HANDOFF_ENGINE) --top $(HANDOFF_TOP) \
	  --signoff $(HANDOFF_SIGNOFF) --out $(HANDOFF_DIR) || touch $(HANDOFF_DIR)/failed
	CHECK_OUT=$(HANDOFF_DIR)/readback scripts/handoff_readback.sh $(HANDOFF_DIR) $(HANDOFF_LEVELS) || touch $(HANDOFF_DIR)/failed
	@! test -f $(HANDOFF_DIR)/failed

check-handoff:
	CHECK_OUT=$(HANDOFF_DIR)/readback scripts/handoff_readback.sh $(HANDOFF_DIR) $(HANDOFF_LEVELS)

# The cases are copies of the engine's hand-off views with one fault in each kind. The first copy holds a pin
# without its end in the abstract, the SS model cut off half-way, the TT spef without one driven net and a
# shift SDC that names a port the engine lacks. The second holds a netlist without its endmodule and half a
# GDS, apart from the first, because a bad netlist stops the spef and SDC reads and a bad abstract the layout's.
# The third is a copy of the engine's build folder whose database has one byte more than the one that the
# sign-off run read, which the manifest must refuse.
HANDOFF_CASE ?= build/checks/handoff_case
CASE_LEVEL ?= ila_engine
CASE_PIN ?= clu_req_data[0]
check-handoff-case:
	rm -rf $(HANDOFF_CASE) && mkdir -p $(HANDOFF_CASE)/first $(HANDOFF_CASE)/second
	cp -r $(HANDOFF_DIR)/$(CASE_LEVEL) $(HANDOFF_CASE)/first/
	cp -r $(HANDOFF_DIR)/$(CASE_LEVEL) $(HANDOFF_CASE)/second/
	sed -i '0,/^  END $(subst [,\[,$(subst ],\],$(CASE_PIN)))$$/{//d}' $(HANDOFF_CASE)/first/$(CASE_LEVEL)/$(CASE_LEVEL).lef
	! cmp -s $(HANDOFF_DIR)/$(CASE_LEVEL)/$(CASE_LEVEL).lef $(HANDOFF_CASE)/first/$(CASE_LEVEL)/$(CASE_LEVEL).lef
	head -c $$(( $$(stat -c %s $(HANDOFF_DIR)/$(CASE_LEVEL)/$(CASE_LEVEL)_ss.lib) / 2 )) $(HANDOFF_DIR)/$(CASE_LEVEL)/$(CASE_LEVEL)_ss.lib \
	  > $(HANDOFF_CASE)/first/$(CASE_LEVEL)/$(CASE_LEVEL)_ss.lib
	python3 tests/cases/handoff_readback/drop_net.py $(HANDOFF_DIR)/$(CASE_LEVEL)/$(CASE_LEVEL)_tt.spef $(HANDOFF_CASE)/first/$(CASE_LEVEL)/$(CASE_LEVEL)_tt.spef
	echo 'set_output_delay {*}$$outside -max 4000 [get_ports scan_exit]' >> $(HANDOFF_CASE)/first/$(CASE_LEVEL)/$(CASE_LEVEL).shift.sdc
	grep -v "^endmodule" $(HANDOFF_DIR)/$(CASE_LEVEL)/$(CASE_LEVEL).v > $(HANDOFF_CASE)/second/$(CASE_LEVEL)/$(CASE_LEVEL).v
	head -c $$(( $$(stat -c %s $(HANDOFF_DIR)/$(CASE_LEVEL)/$(CASE_LEVEL).gds) / 2 )) $(HANDOFF_DIR)/$(CASE_LEVEL)/$(CASE_LEVEL).gds \
	  > $(HANDOFF_CASE)/second/$(CASE_LEVEL)/$(CASE_LEVEL).gds
	! CHECK_OUT=$(HANDOFF_CASE)/first/readback scripts/handoff_readback.sh $(HANDOFF_CASE)/first $(CASE_LEVEL) > $(HANDOFF_CASE)/first.log 2>&1
	! CHECK_OUT=$(HANDOFF_CASE)/second/readback scripts/handoff_readback.sh $(HANDOFF_CASE)/second $(CASE_LEVEL) > $(HANDOFF_CASE)/second.log 2>&1
	cat $(HANDOFF_CASE)/first.log $(HANDOFF_CASE)/second.log
	grep -q "^FAIL .*/first/readback/$(CASE_LEVEL)/lef.log" $(HANDOFF_CASE)/first.log
	grep -q "^FAIL .*/first/readback/$(CASE_LEVEL)/lib_ss.log" $(HANDOFF_CASE)/first.log
	grep -q "^FAIL .*/first/readback/$(CASE_LEVEL)/spef_tt.log" $(HANDOFF_CASE)/first.log
	grep -q "readback: FAIL spef tt: 1 loaded nets without parasitics" $(HANDOFF_CASE)/first.log
	grep -q "^FAIL .*/first/readback/$(CASE_LEVEL)/sdc_shift.log" $(HANDOFF_CASE)/first.log
	grep -q "port 'scan_exit' not found" $(HANDOFF_CASE)/first.log
	! grep -q "^FAIL .*/first/readback/$(CASE_LEVEL)/\(lib_tt\|lib_ff\|spef_ss\|spef_ff\|sdc_func\)" $(HANDOFF_CASE)/first.log
	grep -q "^FAIL .*/second/readback/$(CASE_LEVEL)/spef_ss.log" $(HANDOFF_CASE)/second.log
	grep -q "^FAIL .*/second/readback/$(CASE_LEVEL)/sdc_func.log" $(HANDOFF_CASE)/second.log
	grep -q "^FAIL .*/second/readback/$(CASE_LEVEL)/gds.log" $(HANDOFF_CASE)/second.log
	grep -q "cannot be read: Unexpected end-of-file" $(HANDOFF_CASE)/second.log
	! grep -q "^FAIL .*/second/readback/$(CASE_LEVEL)/\(lef\|lib_\)" $(HANDOFF_CASE)/second.log
	mkdir -p $(HANDOFF_CASE)/third/build
	cp $(HANDOFF_ENGINE)/1_synth.v $(HANDOFF_ENGINE)/6_final.* $(HANDOFF_ENGINE)/ila_engine.lef $(HANDOFF_ENGINE)/ila_engine_*.lib \
	  $(HANDOFF_ENGINE)/*.log $(HANDOFF_CASE)/third/build/
	printf 'x' >> $(HANDOFF_CASE)/third/build/6_final.odb
	! python3 scripts/handoff_collect.py --levels ila_engine --engine $(HANDOFF_CASE)/third/build --top $(HANDOFF_TOP) \
	  --signoff $(HANDOFF_SIGNOFF) --out $(HANDOFF_CASE)/third/handoff > $(HANDOFF_CASE)/third.log 2>&1
	cat $(HANDOFF_CASE)/third.log
	grep -q "^handoff: FAIL ila_engine: the sign-off run in .* read another build/ila_engine/6_final.odb than" $(HANDOFF_CASE)/third.log
	! grep -q "read another build/ila_engine/1_synth.v" $(HANDOFF_CASE)/third.log
	@echo "check-handoff-case: PASS every damaged view of $(CASE_LEVEL) failed its read, and no other; the manifest refused a database that the sign-off run did not read"

# grid tables of doc/power_grid.rst, from a level's database (GRID_DB overrides it)
GRID_LEVEL ?= ila_engine
GRID_DB ?= build/$(GRID_LEVEL)/6_final.odb
grid-summary:
	openroad -no_init -no_splash -exit -threads 1 -python scripts/grid_summary.py $(GRID_LEVEL) $(GRID_DB) doc/power_grid.rst

# pin table of doc/integration.rst, from the top's database
PINS_DB ?= $(TOP_BUILD)/6_final.odb
handoff-pins:
	openroad -no_init -no_splash -exit -threads 1 -python scripts/handoff_pins.py $(PINS_DB) doc/integration.rst
