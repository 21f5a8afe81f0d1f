# =============================================================================
# checks.mk : scan, reset, skew, base-layer and lane-gate checks
# =============================================================================

CHECK_DIR = $(BUILD)/checks

.PHONY: check-scan check-xprop check-skew base-layers-digest check-base-layers check-lane-gate lane-gate-runs

# =============================================================================
# Scan flush
# =============================================================================

# The newest stitched layout is checked: routed, clock tree, spares or placed
SCAN_LAYOUTS ?= $(FLOW_DIR)/routed.def $(FLOW_DIR)/cts.def $(FLOW_DIR)/spared.def $(FLOW_DIR)/stitched.def
SCAN_CHAINS  ?= $(FLOW_DIR)/reports/chains.rpt
SCAN_DIR     = $(CHECK_DIR)/scan
CELL_MODELS  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
                $(filter-out tb/models/%,$(SIM_MODELS))
SCAN_SOURCES = $(SCAN_DIR)/netlist.v $(CELL_MODELS) checks/scan_flush_tb.sv

check-scan:
	@mkdir -p $(SCAN_DIR)
	@layout=$$(ls -t $(SCAN_LAYOUTS) 2>/dev/null | head -1); \
	  if [ -z "$$layout" ]; then echo "FAIL no stitched layout in $(FLOW_DIR)"; exit 1; fi; \
	  if [ ! -f $(SCAN_CHAINS) ]; then echo "FAIL no chain report $(SCAN_CHAINS)"; exit 1; fi; \
	  SCAN_DEF=$$layout SCAN_CHAINS=$(SCAN_CHAINS) SCAN_NETLIST=$(SCAN_DIR)/netlist.v \
	  $(LAYOUT_CHECK) checks/scan_netlist.tcl > $(SCAN_DIR)/netlist.log 2>&1 \
	    || { tail -5 $(SCAN_DIR)/netlist.log; exit 1; }; \
	  grep -E "^(Scan flops|Netlist):" $(SCAN_DIR)/netlist.log
	@awk '$$1 ~ /^[0-9]+$$/ && NF == 6 { print "+length" $$1 "=" $$3 }' $(SCAN_CHAINS) > $(SCAN_DIR)/lengths.f
	$(sim_scan_flush)

# =============================================================================
# Unknown control outputs after each reset
# =============================================================================
XPROP_DIR     = $(CHECK_DIR)/xprop
XPROP_SOURCES = $(RTL_FILES) $(SIM_MODELS) checks/xprop_reset_tb.sv

check-xprop:
	@mkdir -p $(XPROP_DIR)
	$(sim_xprop)

# =============================================================================
# Clock insertion, skew and port-register spread
# =============================================================================

# Routed layout if it is the newest, else the clock tree's. OpenROAD
# extracts and times here, because the layout tool's extraction leaves out
# the via resistance that sign-off counts (Tools of the build, section 3).
SKEW_LAYOUTS ?= $(FLOW_DIR)/routed.def $(FLOW_DIR)/cts.def
SKEW_DIR     = $(CHECK_DIR)/skew
SKEW_LIMIT_NS ?= 0.25

check-skew:
	@mkdir -p $(SKEW_DIR)
	@layout=$$(ls -t $(SKEW_LAYOUTS) 2>/dev/null | head -1); \
	  if [ -z "$$layout" ]; then echo "FAIL no clock tree or routed layout in $(FLOW_DIR)"; exit 1; fi; \
	  case $$layout in *routed*|*final*) stage=routed ;; *) stage=cts ;; esac; \
	  failed=0; \
	  for corner in slow fast; do \
	    if [ $$corner = slow ]; then libs="$(SLOW_LIBS)"; else libs="$(FAST_LIBS)"; fi; \
	    SKEW_DEF=$$layout SKEW_LIMIT_NS=$(SKEW_LIMIT_NS) SKEW_STAGE=$$stage SKEW_CORNER=$$corner SKEW_LIBS="$$libs" SKEW_DIR=$(SKEW_DIR) \
	    openroad -exit -no_init checks/port_skew.tcl > $(SKEW_DIR)/$$corner.log 2>&1 || failed=1; \
	    sed -n '/^Input:/,$$p' $(SKEW_DIR)/$$corner.log; \
	    grep -q "^SKEW CHECK PASS" $(SKEW_DIR)/$$corner.log || failed=1; \
	    echo; \
	  done; \
	  exit $$failed

# =============================================================================
# Spare flops behind opened spare clock gates
# =============================================================================

# The spare gates' enables are tied low, so no timing report sees the spare
# flops. Each corner opens the gates by case analysis and holds every spare
# flop to the tree's skew target against its neighbours, with hold margin.
SPARE_LAYOUTS ?= $(FLOW_DIR)/routed.def $(FLOW_DIR)/cts.def
SPARE_DIR      = $(CHECK_DIR)/spare_gates
SPARE_SKEW_NS ?= 0.15

.PHONY: check-spare-gates

check-spare-gates:
	@mkdir -p $(SPARE_DIR)
	@layout=$$(ls -t $(SPARE_LAYOUTS) 2>/dev/null | head -1); \
	  if [ -z "$$layout" ]; then echo "FAIL no clock tree or routed layout in $(FLOW_DIR)"; echo "SPARE GATE CHECK FAIL"; exit 1; fi; \
	  case $$layout in *routed*|*final*) stage=routed ;; *) stage=cts ;; esac; \
	  failed=0; \
	  for corner in slow fast; do \
	    if [ $$corner = slow ]; then libs="$(SLOW_LIBS)"; else libs="$(FAST_LIBS)"; fi; \
	    SPARE_DEF=$$layout SPARE_STAGE=$$stage SPARE_CORNER=$$corner SPARE_LIBS="$$libs" \
	    SPARE_SKEW_NS=$(SPARE_SKEW_NS) SPARE_DIR=$(SPARE_DIR) \
	    timeout 1200 openroad -threads $(THREADS) -exit -no_init checks/spare_gates.tcl \
	      > $(SPARE_DIR)/$$corner.log 2>&1 || failed=1; \
	    grep -E "^(Input|Wires|Gates|Spares|Skew|Hold|Result):" $(SPARE_DIR)/$$corner.log; \
	    grep "^FAIL" $(SPARE_DIR)/$$corner.log | head -5; \
	    grep -q "^Result:" $(SPARE_DIR)/$$corner.log || tail -3 $(SPARE_DIR)/$$corner.log; \
	    grep -q "^Result:  PASS" $(SPARE_DIR)/$$corner.log || failed=1; \
	    echo; \
	  done; \
	  if [ $$failed -ne 0 ]; then echo "SPARE GATE CHECK FAIL (logs in $(SPARE_DIR))"; exit 1; fi; \
	  echo "SPARE GATE CHECK PASS"

# =============================================================================
# Base layers of the final layout against a released digest
# =============================================================================

# Placement of every cell, fill and taps included, hashed whole and by tile
BASE_LAYERS_DIGEST ?= checks/base_layers/$(TOP).txt
BASE_LAYERS_LABEL  ?=

base-layers-digest:
	@mkdir -p $(dir $(BASE_LAYERS_DIGEST))
	python3 checks/base_layers.py write $(FINAL_DEF) $(BASE_LAYERS_DIGEST) --label "$(BASE_LAYERS_LABEL)"

check-base-layers:
	python3 checks/base_layers.py compare $(FINAL_DEF) $(BASE_LAYERS_DIGEST)

# =============================================================================
# Lane gates of the four-lane derivative
# =============================================================================

# Every testbench run with a checker bound into nlsolver. While a lane gate
# is closed, each inner gate of that lane must be disabled and a copy of the
# lane on the free-running clock must keep every register equal to the
# lane's own. The lists of registers and gates are written from the RTL.
LANE_GATE_DIR = $(CHECK_DIR)/lane_gate
YOSYS        ?= yosys

check-lane-gate:
	@rm -rf $(LANE_GATE_DIR)
	@mkdir -p $(LANE_GATE_DIR)
	@python3 checks/lane_gate_list.py write --yosys $(YOSYS) --out $(LANE_GATE_DIR)/list \
	  $(addprefix --model ,$(SIM_MODELS)) $(RTL_FILES) \
	  || { echo "LANE GATE CHECK FAIL"; exit 1; }
	@$(MAKE) --no-print-directory lane-gate-runs || { echo "LANE GATE CHECK FAIL"; exit 1; }
	@python3 checks/lane_gate_list.py coverage $(LANE_GATE_DIR) \
	  && echo "LANE GATE CHECK PASS" || { echo "LANE GATE CHECK FAIL"; exit 1; }

lane-gate-runs:
	$(sim_lane_gate)

# =============================================================================
# Layers of the final GDS against a released digest
# =============================================================================

# Shapes of every GDS layer, wires, vias and cell contents included, hashed
# whole and by tile. A metal-only fix lists the layers it may change, by name
# (Metal3) or as layer/datatype (30/0), in LAYER_ALLOWED.
LAYER_DIGEST       ?= checks/layers/$(TOP).txt
LAYER_ALLOWED      ?=
LAYER_DIGEST_LABEL ?=

.PHONY: layer-digest check-layers

layer-digest:
	@mkdir -p $(dir $(LAYER_DIGEST))
	LAYER_MAP=$(LAYER_MAP) $(PYTHON_EXE) checks/layer_digest.py write $(FINAL_GDS) $(LAYER_DIGEST) --label "$(LAYER_DIGEST_LABEL)"

check-layers:
	LAYER_MAP=$(LAYER_MAP) $(PYTHON_EXE) checks/layer_digest.py compare $(FINAL_GDS) $(LAYER_DIGEST) $(addprefix --allow ,$(LAYER_ALLOWED))

include tools/checks.mk
