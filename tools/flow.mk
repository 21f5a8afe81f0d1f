# =============================================================================
# flow.mk : tool commands of the build
# =============================================================================

# The router's own commands, for the final checks of the layout
LAYOUT_HOOKS := tools/layout_hooks.tcl
export LAYOUT_HOOKS

# Synthesis
$(SYNTH_NETLIST): $(STAMP_DIR)/synth
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" \
	DONT_USE="$(SYNTH_DONT_USE)" SYNTH_SDC=$(SDC_FUNC) SIGNOFF_SDC_DIR=$(SDC_DIR) \
	gatesyn tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	grep -h "FLOW-040" $(SYNTH_DIR)/synth.log || true

# Floorplan, grid and scan swap
$(FLOORPLAN_ODB): $(SYNTH_NETLIST) $(STAMP_DIR)/floorplan
	mkdir -p $(FLOW_DIR)/reports
	laypnr -exit $(FLOORPLAN_TCL) > $(FLOW_DIR)/floorplan.log 2>&1 || (tail -20 $(FLOW_DIR)/floorplan.log; exit 1)
	grep -E "^(Frozen|Floorplan):" $(FLOW_DIR)/floorplan.log

# Global placement
# A constraint that matches nothing only warns in the tool, so its messages
# fail the build here
$(PLACED_ODB) $(PLACED_DEF) &: $(FLOORPLAN_ODB) $(STAMP_DIR)/place
	laypnr -exit flow/place.tcl > $(FLOW_DIR)/place.log 2>&1 || (tail -20 $(FLOW_DIR)/place.log; exit 1)
	! grep -E "STA-036[0-9]|STA-0473" $(FLOW_DIR)/place.log
	cat $(FLOW_DIR)/reports/place_summary.rpt

# Scan chains stitched by location
$(STITCHED_ODB): $(PLACED_ODB) $(STAMP_DIR)/stitch
	laypnr -exit flow/stitch.tcl > $(FLOW_DIR)/stitch.log 2>&1 || (tail -20 $(FLOW_DIR)/stitch.log; exit 1)
	grep -E "^Chain" $(FLOW_DIR)/stitch.log

# Spare groups for metal-only fixes
$(SPARED_ODB) $(SPARED_DEF) &: $(STITCHED_ODB) $(STAMP_DIR)/spares
	laypnr -exit flow/spares.tcl > $(FLOW_DIR)/spares.log 2>&1 || (tail -20 $(FLOW_DIR)/spares.log; exit 1)
	head -10 $(FLOW_DIR)/reports/spares.rpt

# Clock trees, timing repair at both corners and detailed placement
$(CTS_ODB): $(SPARED_ODB) $(STAMP_DIR)/cts
	laypnr -exit flow/cts.tcl > $(FLOW_DIR)/cts.log 2>&1 || (tail -20 $(FLOW_DIR)/cts.log; exit 1)
	cat $(FLOW_DIR)/reports/cts_summary.rpt

# Global route, antennas and detailed route
$(ROUTED_ODB): $(CTS_ODB) $(STAMP_DIR)/route
	laypnr -exit flow/route.tcl > $(FLOW_DIR)/route.log 2>&1 || (tail -20 $(FLOW_DIR)/route.log; exit 1)
	cat $(FLOW_DIR)/reports/route_summary.rpt

# Fill, checks and the final database
$(FINAL_ODB) $(FINAL_DEF) &: $(ROUTED_ODB) $(STAMP_DIR)/finish
	laypnr -exit flow/finish.tcl > $(FLOW_DIR)/finish.log 2>&1 || (tail -20 $(FLOW_DIR)/finish.log; exit 1)
	cat $(FLOW_DIR)/reports/final_summary.rpt

# Equivalence of the placed netlist, scan flops swapped in, with the RTL
# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real folder behind build/, with its inputs one level down.
# A fix compares its final netlist with the start's placed netlist
# (EQUIV_REFERENCE), which the start's own run proves equal to the RTL, so
# the two proofs together tie the fix to the RTL. The final netlist's
# stitched scan outputs (EQUIV_REMOVE_PORTS) are taken off both sides; the
# scan flush checks them.
EQUIV_NETLIST      ?= $(FLOW_DIR)/placed.v
EQUIV_STAGES       ?= $(SYNTH_DIR)/stages
EQUIV_INPUTS       ?= $(SYNTH_NETLIST) $(PLACED_ODB)
EQUIV_REFERENCE    ?=
EQUIV_BOXES        ?=
EQUIV_REMOVE_PORTS ?=
$(EQUIV_DIR)/equivalent: $(EQUIV_INPUTS)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	if [ -n "$(EQUIV_REFERENCE)" ]; then \
	  cp $(EQUIV_REFERENCE) $(EQUIV_DIR)/in/ref.v && cp $(EQUIV_BOXES) $(EQUIV_DIR)/in/ref.v.boxes || exit 1; \
	else \
	  gatesyn ref --top $(TOP) $(foreach l,$(SLOW_LIBS),--lib $(l)) -o $(EQUIV_DIR)/in/ref.v \
	    $(foreach p,$(EQUIV_REMOVE_PORTS),--remove-port $(p)) \
	    --findings $(EQUIV_DIR)/in/findings.txt $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 || exit 1; \
	fi
	cp $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v
	for port in $(EQUIV_REMOVE_PORTS); do \
	  for netlist in $(if $(EQUIV_REFERENCE),ref.v) net.v; do \
	    perl -0pi -e "s/,\\s*$$port\\)/)/; s/\\boutput (\\[[0-9:]+\\] )?$$port;/wire \$$1$$port;/" $(EQUIV_DIR)/in/$$netlist; \
	  done; \
	done
	$(if $(EQUIV_STAGES),cp -r $(EQUIV_STAGES) $(EQUIV_DIR)/in/stages)
	( echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files:"; \
	  for lib in $(SLOW_LIBS); do echo "  - '$$lib'"; done; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk_core', 'clk_cfg']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  $(if $(EQUIV_STAGES),echo "hints: ['in/stages']";) \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 3600"; \
	  echo "report_json: report.json" ) > $(EQUIV_DIR)/job.yaml
	cd $$(cd $(EQUIV_DIR) && pwd -P) && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -1 eqcheck.log; exit $$status
	touch $@

# Hand-off views, one corner a session
$(VIEW_DIR)/$(TOP).lef: $(FINAL_ODB) $(FINAL_GDS) $(STAMP_DIR)/views
	mkdir -p $(VIEW_DIR)
	for corner in slow typ fast; do \
	  libs="$(VIEW_LIBS_slow)"; \
	  [ $$corner = typ ] && libs="$(VIEW_LIBS_typ)"; \
	  [ $$corner = fast ] && libs="$(VIEW_LIBS_fast)"; \
	  VIEW_CORNER=$$corner VIEW_LIBS="$$libs" VIEW_DIR=$(VIEW_DIR) \
	  laypnr -exit flow/views.tcl > $(VIEW_DIR)/$$corner.log 2>&1 || { tail -20 $(VIEW_DIR)/$$corner.log; exit 1; }; \
	done
	VIEW_CORNER=slow VIEW_MODE=shift VIEW_LIBS="$(VIEW_LIBS_slow)" VIEW_DIR=$(VIEW_DIR) \
	laypnr -exit flow/views.tcl > $(VIEW_DIR)/shift.log 2>&1 || { tail -20 $(VIEW_DIR)/shift.log; exit 1; }
	cp $(FINAL_GDS) $(VIEW_DIR)/$(TOP).gds
	cp $(FLOW_DIR)/reports/spare_map.rpt $(VIEW_DIR)/$(TOP)_spares.rpt
	ls $(VIEW_DIR)

# Worst setup path of each logic group: PATH_STAGE final (extracted), placed
# (estimated wires) or logic (placed netlist without wires)
PATH_STAGE ?= final
path-groups:
	@db=$(FINAL_ODB); wires=extracted; \
	  [ "$(PATH_STAGE)" = placed ] && { db=$(PLACED_ODB); wires=placement; }; \
	  [ "$(PATH_STAGE)" = logic ] && { db=$(PLACED_ODB); wires=none; }; \
	  PATH_DB=$$db PATH_WIRES=$$wires PATH_REPORT=$(FLOW_DIR)/reports/path_groups_$(PATH_STAGE).rpt \
	  laypnr -exit flow/path_groups.tcl > $(FLOW_DIR)/path_groups.log 2>&1 || { tail -5 $(FLOW_DIR)/path_groups.log; exit 1; }
	$(PYTHON_EXE) flow/path_summary.py $(FLOW_DIR)/reports/path_groups_$(PATH_STAGE).rpt | tee $(FLOW_DIR)/reports/path_groups_$(PATH_STAGE)_summary.rpt

# Global route of the clock tree's database, or TRIAL_STAGE=placed, without
# detailed routing
TRIAL_STAGE ?= cts
route-trial:
	TRIAL_DB=$(FLOW_DIR)/$(TRIAL_STAGE).odb laypnr -exit flow/route_trial.tcl > $(FLOW_DIR)/route_trial.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/route_trial.log; exit 1; }
	grep -E "^(Total|Metal[0-9]) |Total overflow|overflow" $(FLOW_DIR)/route_trial.log | tail -12
	cat $(FLOW_DIR)/reports/route_trial_wns.rpt

# Distance of each SRAM's read-data flops from its pins
capture-distance: $(FINAL_ODB)
	DISTANCE_DB=$(FINAL_ODB) DISTANCE_REPORT=$(FLOW_DIR)/reports/capture_distance.rpt \
	  laypnr -exit flow/capture_distance.tcl > $(FLOW_DIR)/capture_distance.log 2>&1 \
	  || { tail -5 $(FLOW_DIR)/capture_distance.log; exit 1; }
	cat $(FLOW_DIR)/reports/capture_distance.rpt
