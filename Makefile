# =============================================================================
# Makefile : build of the nonlinear-element compensation solver
# =============================================================================

TOP     := nlsolver
BUILD   := build

# Installed kit and platform, where the environment does not name them
PDK_ROOT   ?= /opt/pdk
FLOW_HOME  ?= /opt/orfs/flow
PYTHON_EXE ?= python3
export PDK_ROOT FLOW_HOME
# Threads of simulation, equivalence and the own checks; synthesis and
# layout run at the release's 8 threads, set in their scripts
THREADS ?= 4

# Sources: the frozen revision A here, or revision B's patched copy
RTL_DIR   ?= rtl
TB_DIR    ?= tb
RTL_FILES := $(RTL_DIR)/nlsolver_pkg.sv $(filter-out $(RTL_DIR)/nlsolver_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
TB_FILES  := $(TB_DIR)/nlsolver_tb.sv
TB_RUNS   := $(TB_DIR)/runs.txt

# =============================================================================
# Kit views
# =============================================================================

KIT      := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
MACROS   := RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

# Cells and technology as the sign-off platform has them, SRAMs from the kit
TECH_LEF   := $(PLATFORM)/lef/sg13g2_tech.lef
CELL_LEF   := $(PLATFORM)/lef/sg13g2_stdcell.lef
MACRO_LEFS := $(foreach m,$(MACROS),$(KIT)/sg13g2_sram/lef/$(m).lef)
SLOW_LIBS  := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
              $(foreach m,$(MACROS),$(KIT)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)
FAST_LIBS  := $(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
              $(foreach m,$(MACROS),$(KIT)/sg13g2_sram/lib/$(m)_fast_1p32V_m55C.lib)
RC_TCL     := $(PLATFORM)/setRC.tcl
RCX_RULES  := $(PLATFORM)/rcx_patterns.rules
CELL_GDS   := $(PLATFORM)/gds/sg13g2_stdcell.gds
MACRO_GDS  := $(foreach m,$(MACROS),$(KIT)/sg13g2_sram/gds/$(m).gds)
LAYER_MAP  := $(PLATFORM)/sg13g2.map

# Cells that the platform bars; clock gates come only from the icg wrapper,
# and scan flops only from the swap after the floorplan
DONT_USE       := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
SYNTH_DONT_USE := $(DONT_USE) sg13g2_sdf*

# =============================================================================
# Constraints
# =============================================================================

SDC_FUNC  := constraints/$(TOP)_func.sdc
SDC_SHIFT := constraints/$(TOP)_shift.sdc
SDC_DIR   := /opt/signoff

# =============================================================================
# Results
# =============================================================================

SYNTH_DIR     := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
FLOW_DIR      := $(BUILD)/flow
FLOORPLAN_ODB := $(FLOW_DIR)/floorplan.odb
PLACED_ODB    := $(FLOW_DIR)/placed.odb
PLACED_DEF    := $(FLOW_DIR)/placed.def
STITCHED_ODB  := $(FLOW_DIR)/stitched.odb
SPARED_ODB    := $(FLOW_DIR)/spared.odb
SPARED_DEF    := $(FLOW_DIR)/spared.def
CTS_ODB       := $(FLOW_DIR)/cts.odb
ROUTED_ODB    := $(FLOW_DIR)/routed.odb
FINAL_ODB     := $(FLOW_DIR)/final.odb
FINAL_DEF     := $(FLOW_DIR)/final.def
FINAL_GDS     := $(FLOW_DIR)/$(TOP).gds
EQUIV_DIR     := $(BUILD)/equivalence
EARLY_DIR     := $(BUILD)/signoff/$(TOP).early
BENCH_DIR     := $(BUILD)/tb

# Revision A places its released outline and pins; revision B takes them
# from revision A's final layout
FLOORPLAN_TCL ?= flow/floorplan.tcl
PIN_SCRIPT    ?= flow/released_pins.tcl
FROZEN_DEF    ?=
FLOORPLAN_SOURCES ?=
FLOW_SCRIPTS  := flow/setup.tcl $(FLOORPLAN_TCL) flow/macros.tcl $(PIN_SCRIPT) flow/regions.tcl flow/pdn.tcl flow/scan.tcl
# Edits of one level to the placed spares, the built clock tree and the route
SPARES_HOOK   ?=
SPARES_SOURCES ?=
CTS_HOOK      ?=
CTS_SETTINGS  ?=
ROUTE_SETTINGS ?=
SIGNOFF_CONFIG ?= signoff/$(TOP).toml

# =============================================================================
# Content stamps
# =============================================================================

# A stage is redone when the content of its inputs changes, not their dates,
# since a new checkout gives every file a new date. Each stamp holds the
# checksums of a stage's inputs and takes a new date only when they change.
STAMP_DIR := $(BUILD)/stamps

# The stamps are checked on every run, so that a stage whose list of inputs
# changes, as between levels, is redone too.
define stamp
	@mkdir -p $(STAMP_DIR)
	@new=$@.$$$$; sha256sum $(filter-out FORCE,$^) > $$new; if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

.PHONY: FORCE
FORCE:

$(STAMP_DIR)/synth: $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl FORCE
	$(stamp)

$(STAMP_DIR)/floorplan: $(FLOW_SCRIPTS) $(FLOORPLAN_SOURCES) $(SDC_FUNC) $(FROZEN_DEF) FORCE
	$(stamp)

$(STAMP_DIR)/place: flow/place.tcl FORCE
	$(stamp)

$(STAMP_DIR)/stitch: flow/stitch.tcl FORCE
	$(stamp)

$(STAMP_DIR)/spares: flow/spares.tcl $(SPARES_HOOK) $(SPARES_SOURCES) FORCE
	$(stamp)

$(STAMP_DIR)/cts: flow/cts.tcl flow/port_clock.tcl $(SDC_SHIFT) $(CTS_HOOK) $(CTS_SETTINGS) FORCE
	$(stamp)

$(STAMP_DIR)/route: flow/route.tcl $(ROUTE_SETTINGS) FORCE
	$(stamp)

$(STAMP_DIR)/finish: flow/finish.tcl tools/layout_hooks.tcl FORCE
	$(stamp)

$(STAMP_DIR)/gds: flow/stream.py FORCE
	$(stamp)

$(STAMP_DIR)/views: flow/views.tcl $(SDC_FUNC) $(SDC_SHIFT) FORCE
	$(stamp)

export TOP THREADS RTL_FILES TECH_LEF CELL_LEF MACRO_LEFS SLOW_LIBS FAST_LIBS RC_TCL RCX_RULES DONT_USE SYNTH_DONT_USE
export SDC_FUNC SDC_SHIFT SDC_DIR SYNTH_DIR SYNTH_NETLIST FLOW_DIR FLOORPLAN_TCL FROZEN_DEF SPARES_HOOK CTS_HOOK CTS_SETTINGS ROUTE_SETTINGS

.PHONY: all synth floorplan place stitch spares cts route finish gds equivalence early clean cases model-test \
        check-floorplan check-spares signoff-ci signoff-lock ci picture picture-final picture-congestion picture-units signoff signoff-one views \
        revb-sources revb-model-test revb150-sources revb150-model-test revb4l-sources revb4l-model-test \
        revb4l-base revb4l-feed-points path-groups route-trial capture-distance power-breakdown read-nets \
        clock-trace move-estimate

all: place

synth: $(SYNTH_NETLIST)

floorplan: $(FLOORPLAN_ODB)

place: $(PLACED_ODB)

stitch: $(STITCHED_ODB)

spares: $(SPARED_ODB)

cts: $(CTS_ODB)

route: $(ROUTED_ODB)

finish: $(FINAL_DEF)

gds: $(FINAL_GDS)

equivalence: $(EQUIV_DIR)/equivalent

# Constraints and taps of the placed design
early: $(PLACED_DEF) $(SDC_FUNC) $(SDC_SHIFT)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(EARLY_DIR)

# =============================================================================
# Reference model and vectors
# =============================================================================

cases:
	python3 model/gen_cases.py --out tests/cases

model-test:
	python3 -m pytest -q model/test_model.py

# =============================================================================
# Own checks
# =============================================================================

# Placed design against the floorplan and scan targets, and with the spare
# groups in, their contents and spread as well
CHECK_UTIL_MIN ?= 49
CHECK_UTIL_MAX ?= 55
REVB_UTIL_MAX  ?= 58
SPARE_DISTANCE ?= 115
# A layout after placement is checked with the utilization of the placed
# layout that it grew from (CHECK_PLACED_DEF)
CHECK_FLOORPLAN_DEF ?= $(PLACED_DEF)
CHECK_SPARES_DEF    ?= $(SPARED_DEF)
CHECK_PLACED_DEF    ?=
check-floorplan: $(CHECK_FLOORPLAN_DEF)
	CHECK_DEF=$(CHECK_FLOORPLAN_DEF) CHECK_FLOW="$(FLOW_SCRIPTS) flow/place.tcl" CHECK_PLACED_DEF=$(CHECK_PLACED_DEF) \
	CHECK_UTIL_MIN=$(CHECK_UTIL_MIN) CHECK_UTIL_MAX=$(CHECK_UTIL_MAX) \
	$(LAYOUT_CHECK) checks/floorplan_targets.tcl > $(FLOW_DIR)/check_floorplan.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|FLOORPLAN)" $(FLOW_DIR)/check_floorplan.log; \
	  [ $$status -eq 0 ] && grep -q "^FLOORPLAN TARGETS PASS" $(FLOW_DIR)/check_floorplan.log

check-spares: $(CHECK_SPARES_DEF)
	CHECK_DEF=$(CHECK_SPARES_DEF) CHECK_FLOW="$(FLOW_SCRIPTS) flow/place.tcl" CHECK_PLACED_DEF=$(CHECK_PLACED_DEF) \
	CHECK_UTIL_MIN=$(CHECK_UTIL_MIN) CHECK_UTIL_MAX=$(CHECK_UTIL_MAX) \
	CHECK_SPARES=1 CHECK_SPARE_DISTANCE=$(SPARE_DISTANCE) \
	$(LAYOUT_CHECK) checks/floorplan_targets.tcl > $(FLOW_DIR)/check_spares.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|FLOORPLAN)" $(FLOW_DIR)/check_spares.log; \
	  [ $$status -eq 0 ] && grep -q "^FLOORPLAN TARGETS PASS" $(FLOW_DIR)/check_spares.log

# Layout picture of the placed design
PICTURE_WIDTH ?= 900
LAYER_PROPS   ?= $(PLATFORM)/sg13g2.lyp
picture: $(PLACED_DEF)
	PICTURE_WIDTH=$(PICTURE_WIDTH) LAYER_PROPS=$(LAYER_PROPS) \
	$(PYTHON_EXE) flow/picture.py $(PLACED_DEF) $(FLOW_DIR)/placed.png

# Routing density of the final layout with its grid, macros and the worst
# setup path of the functional mode at the slow corner. PICTURE_LEVEL names
# the level in the caption.
PICTURE_LEVEL ?= revision A
picture-final: $(FINAL_DEF)
	PICTURE_WIDTH=1600 PICTURE_LEVEL="$(PICTURE_LEVEL)" \
	$(PYTHON_EXE) flow/final_picture.py $(FINAL_DEF) $(FLOW_DIR)/reports/final_setup_func_slow.rpt $(FLOW_DIR)/final.png

# Cells of each unit in a colour of their own, on the legal placement after
# the clock tree
picture-units: $(CTS_ODB)
	PICTURE_WIDTH=1200 $(PYTHON_EXE) flow/unit_picture.py $(FLOW_DIR)/cts.def $(FLOW_DIR)/units.png

# Global-route congestion marked on the placed layout
picture-congestion: $(ROUTED_ODB)
	PICTURE_WIDTH=$(PICTURE_WIDTH) LAYER_PROPS=$(LAYER_PROPS) \
	$(PYTHON_EXE) flow/congestion_picture.py $(PLACED_DEF) $(FLOW_DIR)/reports/congestion.rpt $(FLOW_DIR)/congestion.png

# Sign-off's workload power of the last whole run, summed by unit and kind.
# The clock pins' share of each register's internal power is taken from a
# second power analysis with every other register pin held still.
POWER_RUN ?= $(BUILD)/signoff/full
power-breakdown:
	mkdir -p $(FLOW_DIR)/reports
	POWER_DIR=$$(realpath $(POWER_RUN)/power) POWER_OUTPUT=$$(realpath $(FLOW_DIR)/reports)/power_clock_pins.tsv \
	  openroad -exit -no_init flow/power_clock_pins.tcl > $(FLOW_DIR)/power_clock_pins.log 2>&1 \
	  || { tail -5 $(FLOW_DIR)/power_clock_pins.log; exit 1; }
	$(PYTHON_EXE) flow/power_breakdown.py $(POWER_RUN) $(FLOW_DIR)/reports/power_clock_pins.tsv \
	  --lef $(CELL_LEF) $(MACRO_LEFS) --period $(BENCH_PERIOD) > $(FLOW_DIR)/reports/power_breakdown.rpt
	head -3 $(FLOW_DIR)/reports/power_breakdown.rpt

# Capacitance of each SRAM's read nets against the macro's output limit, on
# the routed layout at the slow corner
read-nets: $(ROUTED_ODB)
	mkdir -p $(FLOW_DIR)/read_nets
	READ_NETS_DEF=$(FLOW_DIR)/routed.def READ_NETS_DIR=$(FLOW_DIR)/read_nets \
	  openroad -exit -no_init flow/read_nets.tcl > $(FLOW_DIR)/reports/read_nets.rpt 2>&1 \
	  || { tail -5 $(FLOW_DIR)/reports/read_nets.rpt; exit 1; }
	sed -n '/^macro/,$$p' $(FLOW_DIR)/reports/read_nets.rpt

# Clock paths of the port registers beyond TRACE_LIMIT_NS from the clock's
# mean and of the spare groups named, stage by stage, with the free tree nets
# within reach, on the final layout at both corners
TRACE_DIR          = $(FLOW_DIR)/trace
TRACE_LIMIT_NS     ?= 0.20
TRACE_REACH_UM     ?= 400
TRACE_SPARE_GROUPS ?= 04 18 78
clock-trace: $(FINAL_DEF)
	mkdir -p $(TRACE_DIR)
	for corner in slow fast; do \
	  if [ $$corner = slow ]; then libs="$(SLOW_LIBS)"; else libs="$(FAST_LIBS)"; fi; \
	  TRACE_DEF=$(FINAL_DEF) TRACE_CORNER=$$corner TRACE_LIBS="$$libs" TRACE_DIR=$(TRACE_DIR) \
	  TRACE_LIMIT_NS=$(TRACE_LIMIT_NS) TRACE_REACH_UM=$(TRACE_REACH_UM) TRACE_SPARE_GROUPS="$(TRACE_SPARE_GROUPS)" \
	  openroad -threads $(THREADS) -exit -no_init flow/clock_trace.tcl > $(TRACE_DIR)/$$corner.log 2>&1 \
	    || { tail -5 $(TRACE_DIR)/$$corner.log; exit 1; }; \
	done
	head -2 $(TRACE_DIR)/trace_slow.rpt $(TRACE_DIR)/trace_fast.rpt

# Effect of the clock pin moves in ECO_MOVES on the final layout, from the
# traced parasitics and the change that placement estimates give
ECO_MOVES ?=
move-estimate: $(TRACE_DIR)/trace_slow.spef
	for corner in slow fast; do \
	  if [ $$corner = slow ]; then libs="$(SLOW_LIBS)"; else libs="$(FAST_LIBS)"; fi; \
	  ESTIMATE_DEF=$(FINAL_DEF) ESTIMATE_CORNER=$$corner ESTIMATE_LIBS="$$libs" \
	  ESTIMATE_SPEF=$(TRACE_DIR)/trace_$$corner.spef ESTIMATE_MOVES=$(ECO_MOVES) \
	  ESTIMATE_REPORT=$(TRACE_DIR)/estimate_$$corner.rpt \
	  openroad -threads $(THREADS) -exit -no_init flow/clock_move_estimate.tcl > $(TRACE_DIR)/estimate_$$corner.log 2>&1 \
	    || { tail -5 $(TRACE_DIR)/estimate_$$corner.log; exit 1; }; \
	done
	sed -n '/^figure/,/^$$/p' $(TRACE_DIR)/estimate_slow.rpt $(TRACE_DIR)/estimate_fast.rpt

# =============================================================================
# GDS
# =============================================================================

# Cells and macros from their kit layouts, with the platform's layer map
$(FINAL_GDS): $(FINAL_DEF) $(STAMP_DIR)/gds
	LAYER_MAP=$(LAYER_MAP) CELL_GDS="$(CELL_GDS) $(MACRO_GDS)" \
	$(PYTHON_EXE) flow/stream.py $(FINAL_DEF) $@ > $(FLOW_DIR)/stream.log 2>&1 || (tail -20 $(FLOW_DIR)/stream.log; exit 1)
	tail -3 $(FLOW_DIR)/stream.log

# =============================================================================
# Sign-off
# =============================================================================

# Whole sign-off of the final layout, then the project's own checks.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves
# the main figures.
SIGNOFF_JOBS  ?= 8
SIGNOFF_FLAGS ?=
signoff:
	status=0; \
	$(MAKE) signoff-one || status=1; \
	$(MAKE) revb-signoff-one || status=1; \
	$(MAKE) revb150-signoff-one || status=1; \
	$(MAKE) revb4l-signoff-one || status=1; \
	exit $$status

# One revision: whole sign-off of its configuration, own checks and views.
# OWN_CHECKS are those of every level unless a level names its own, and
# LEVEL_CHECKS those of one level only. Every check runs, whichever fails,
# so that a miss of one hides none of the others.
OWN_CHECKS   ?= check-floorplan check-spares check-scan check-xprop check-skew check-base-layers
LEVEL_CHECKS ?=
signoff-one: $(FINAL_DEF) $(FINAL_GDS)
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/full $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k $(OWN_CHECKS) $(LEVEL_CHECKS) views || status=1; \
	exit $$status

# =============================================================================
# Hand-off views
# =============================================================================

VIEW_DIR  := $(BUILD)/views
TYP_LIBS  := $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
             $(foreach m,$(MACROS),$(KIT)/sg13g2_sram/lib/$(m)_typ_1p20V_25C.lib)
VIEW_LIBS_slow := $(SLOW_LIBS)
VIEW_LIBS_typ  := $(TYP_LIBS)
VIEW_LIBS_fast := $(FAST_LIBS)

views: $(VIEW_DIR)/$(TOP).lef

# =============================================================================
# Continuous integration
# =============================================================================

signoff-ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(BUILD)/signoff/ci

signoff-lock:
	signoff run $(SIGNOFF_CONFIG) --only lock -j $(THREADS) --out $(BUILD)/signoff/lock

# CI runs in branches side by side, each a serial make with its own log in
# build/ci. The tests of models and benches need no layout. Revision B's
# flow reads revision A's final layout, so one branch takes both to their
# final DEF and checks their spares and base layers on the way. The grade's
# and the derivative's flows both read revision B's final layout and then
# run beside each other. Every level is placed and held to its constraints
# by the early sign-off.
CI_DIR        := $(BUILD)/ci
CI_BENCH      := model-test signoff-ci revb-model-test revb-signoff-ci revb150-model-test revb150-signoff-ci \
                 revb4l-model-test revb4l-signoff-ci revb4l-check-lane-gate
CI_LAYOUT     := place check-floorplan equivalence early finish check-spares check-base-layers \
                 revb-place revb-check-floorplan revb-equivalence revb-early revb-finish revb-check-base-layers
CI_GRADE      := revb150-place revb150-check-floorplan revb150-early
CI_DERIVATIVE := revb4l-place revb4l-check-floorplan revb4l-equivalence revb4l-early

# The patched sources are written once, before the branches share them
ci: revb-sources revb150-sources revb4l-sources
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	@status=0; \
	$(MAKE) -j1 $(CI_BENCH) > $(CI_DIR)/bench.log 2>&1 & bench=$$!; \
	$(MAKE) -j1 $(CI_LAYOUT) > $(CI_DIR)/layout.log 2>&1 || status=1; \
	if [ $$status -eq 0 ]; then \
	  $(MAKE) -j1 $(CI_GRADE) > $(CI_DIR)/grade.log 2>&1 & grade=$$!; \
	  $(MAKE) -j1 $(CI_DERIVATIVE) > $(CI_DIR)/derivative.log 2>&1 || status=1; \
	  wait $$grade || status=1; \
	else \
	  echo "revision B's final layout failed, so the grade and the derivative were not placed" > $(CI_DIR)/grade.log; \
	  cp $(CI_DIR)/grade.log $(CI_DIR)/derivative.log; \
	fi; \
	wait $$bench || status=1; \
	for branch in bench layout grade derivative; do \
	  echo "==== CI branch $$branch"; \
	  cat $(CI_DIR)/$$branch.log; \
	done; \
	if [ $$status -eq 0 ]; then echo "CI PASS"; else echo "CI FAIL"; fi; \
	exit $$status

clean:
	rm -rf $(BUILD)/synth $(BUILD)/flow $(EQUIV_DIR) $(EARLY_DIR) $(REVB) $(REVB150) $(REVB4L)

# =============================================================================
# Revision B
# =============================================================================

# Revision B is revision A with the patches of eco/ applied to a copy of its
# RTL, testbench, model and cases. Any target of this file runs on it as
# revb-TARGET, in build/revb, inside revision A's outline and pins.
REVB        := $(BUILD)/revb
REVB_SRC    := $(REVB)/src
ECO_PATCHES := eco/limiter_model.patch eco/limiter_rtl.patch eco/limiter_tb.patch
FROZEN_SOURCES := $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.txt tb/models/*.v model/*.py tests/cases/*))

revb-sources: $(REVB_SRC)/patched

# A copy of some source folders with patches applied: folder, sources, patches
define patched_copy
	rm -rf $(1)
	mkdir -p $(1)
	cp -r $(2) $(1)/
	for patch in $(3); do \
	  patch -d $(1) -p1 --forward --no-backup-if-mismatch --reject-file=- < $$patch || exit 1; \
	done
	touch $(1)/patched
endef

$(REVB_SRC)/patched: $(ECO_PATCHES) $(FROZEN_SOURCES)
	$(call patched_copy,$(REVB_SRC),rtl tb model tests,$(ECO_PATCHES))

revb-model-test: $(REVB_SRC)/patched
	cd $(REVB_SRC) && python3 -m pytest -q model/test_model.py

# Revision B's layout starts from revision A's final layout
REVB_LAYOUT := route-trial capture-distance floorplan place stitch spares cts route finish gds signoff-one check-floorplan check-spares early \
               equivalence picture picture-final picture-congestion picture-units views base-layers-digest \
               check-base-layers path-groups read-nets clock-trace move-estimate layer-digest check-layers
$(addprefix revb-,$(REVB_LAYOUT)): $(FINAL_DEF)

revb-%: $(REVB_SRC)/patched
	$(MAKE) $* BUILD=$(REVB) RTL_DIR=$(REVB_SRC)/rtl TB_DIR=$(REVB_SRC)/tb \
	  FLOORPLAN_TCL=eco/floorplan.tcl FROZEN_DEF=$(FINAL_DEF) SIGNOFF_CONFIG=signoff/$(TOP)_revb.toml \
	  SPARES_HOOK=eco/spares_by_kind.tcl ROUTE_SETTINGS=eco/revb_route.tcl \
	  BASE_LAYERS_DIGEST=checks/base_layers/$(TOP)-revb.txt \
	  CHECK_UTIL_MAX=$(REVB_UTIL_MAX) PICTURE_LEVEL="revision B"

# =============================================================================
# Speed grade of revision B at 150 MHz
# =============================================================================

# The grade is revision B with clk_core at 6.666 ns. Its own patches in eco/
# go onto a copy of revision B's patched sources and of the constraints, and
# any target runs on it as revb150-TARGET, in build/revb150, inside revision
# B's outline and pins.
REVB150         := $(BUILD)/revb150
REVB150_SRC     := $(REVB150)/src
REVB150_PATCHES := eco/revb150_constraints.patch
REVB_FINAL_DEF  := $(REVB)/flow/final.def

revb150-sources: $(REVB150_SRC)/patched

$(REVB150_SRC)/patched: $(REVB_SRC)/patched $(REVB150_PATCHES) constraints/$(TOP)_func.sdc constraints/$(TOP)_shift.sdc
	$(call patched_copy,$(REVB150_SRC),$(addprefix $(REVB_SRC)/,rtl tb model tests) constraints,$(REVB150_PATCHES))

revb150-model-test: $(REVB150_SRC)/patched
	cd $(REVB150_SRC) && python3 -m pytest -q model/test_model.py

# Revision B's final layout, which gives the grade its outline and pins; its
# stages are redone only where their inputs' content changed
$(REVB_FINAL_DEF): $(FINAL_DEF) $(REVB_SRC)/patched
	$(MAKE) revb-finish

$(addprefix revb150-,$(REVB_LAYOUT)): $(REVB_FINAL_DEF)

revb150-%: $(REVB150_SRC)/patched
	$(MAKE) $* BUILD=$(REVB150) RTL_DIR=$(REVB150_SRC)/rtl TB_DIR=$(REVB150_SRC)/tb \
	  SDC_FUNC=$(REVB150_SRC)/constraints/$(TOP)_func.sdc SDC_SHIFT=$(REVB150_SRC)/constraints/$(TOP)_shift.sdc \
	  FLOORPLAN_TCL=eco/floorplan.tcl SPARES_HOOK=eco/spares_by_kind.tcl CTS_HOOK=eco/revb150_sram_clock.tcl \
	  PICTURE_LEVEL="revision B at 150 MHz" \
	  FROZEN_DEF=$(REVB_FINAL_DEF) SIGNOFF_CONFIG=signoff/$(TOP)_revb_150.toml \
	  BASE_LAYERS_DIGEST=checks/base_layers/$(TOP)-revb-150.txt \
	  CHECK_UTIL_MAX=$(REVB_UTIL_MAX) BENCH_PERIOD=6.666

# =============================================================================
# Four-lane derivative of revision B
# =============================================================================

# The derivative is revision B at four lanes. Its patches in eco/ go onto a
# copy of revision B's patched sources, the model's generator then writes the
# vectors at four lanes into that copy, and any target runs on it as
# revb4l-TARGET, in build/revb4l, in an outline of its own with revision B's
# pin edges and order.
REVB4L         := $(BUILD)/revb4l
REVB4L_SRC     := $(REVB4L)/src
REVB4L_PATCHES := eco/revb4l_lanes.patch

# The derivative's own power patches, which the four-lane base build of
# revision A leaves out
REVB4L_POWER_PATCHES := eco/revb4l_lane_gate.patch

revb4l-sources: $(REVB4L_SRC)/patched

$(REVB4L_SRC)/patched: $(REVB_SRC)/patched $(REVB4L_PATCHES) $(REVB4L_POWER_PATCHES)
	$(call patched_copy,$(REVB4L_SRC),$(addprefix $(REVB_SRC)/,rtl tb model tests),$(REVB4L_PATCHES) $(REVB4L_POWER_PATCHES))
	rm -f $(REVB4L_SRC)/tests/cases/*.hex
	cd $(REVB4L_SRC) && python3 model/gen_cases.py --out tests/cases --lanes 4 || { rm -f $@; exit 1; }

revb4l-model-test: $(REVB4L_SRC)/patched
	cd $(REVB4L_SRC) && python3 -m pytest -q model/test_model.py

# Revision A's RTL at four lanes, synthesized once and sized by revision A's
# floorplan, whose outline the derivative takes as fixed numbers
REVB4L_BASE     := $(REVB4L)/base
REVB4L_BASE_SRC := $(REVB4L_BASE)/src

$(REVB4L_BASE_SRC)/patched: $(REVB4L_PATCHES) $(FROZEN_SOURCES)
	$(call patched_copy,$(REVB4L_BASE_SRC),rtl,$(REVB4L_PATCHES))

revb4l-base: $(REVB4L_BASE_SRC)/patched
	$(MAKE) floorplan BUILD=$(REVB4L_BASE) RTL_DIR=$(REVB4L_BASE_SRC)/rtl

# Supply feed points of the derivative's outline, written from its floorplan
revb4l-feed-points: $(REVB_FINAL_DEF)
	$(MAKE) revb4l-floorplan
	$(PYTHON_EXE) flow/feed_points.py $(REVB4L)/flow/floorplan.def signoff/$(TOP)_revb_4l_supply.toml \
	  --level "four-lane derivative"

$(addprefix revb4l-,$(REVB_LAYOUT)): $(REVB_FINAL_DEF)

revb4l-%: $(REVB4L_SRC)/patched
	$(MAKE) $* BUILD=$(REVB4L) RTL_DIR=$(REVB4L_SRC)/rtl TB_DIR=$(REVB4L_SRC)/tb \
	  FLOORPLAN_TCL=eco/revb4l_floorplan.tcl FLOORPLAN_SOURCES=eco/revb4l_read_regions.tcl \
	  PIN_SCRIPT=eco/revb4l_released_pins.tcl \
	  SPARES_HOOK=eco/revb4l_spares.tcl SPARES_SOURCES=eco/spares_by_kind.tcl \
	  CTS_HOOK=eco/revb4l_port_clock.tcl CTS_SETTINGS=eco/revb4l_tree.tcl \
	  PICTURE_LEVEL="four-lane derivative" \
	  FROZEN_DEF=$(REVB_FINAL_DEF) SIGNOFF_CONFIG=signoff/$(TOP)_revb_4l.toml \
	  BASE_LAYERS_DIGEST=checks/base_layers/$(TOP)-revb-4l.txt \
	  CHECK_UTIL_MAX=$(REVB_UTIL_MAX) BENCH_ARGS=+cases=$(REVB4L_SRC)/tests/cases \
	  LEVEL_CHECKS="check-spare-gates check-lane-gate"

include tools/flow.mk
include tools/sim.mk
include checks/checks.mk
