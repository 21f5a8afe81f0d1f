# =============================================================================
# sim.mk : testbench runs in the simulator
# =============================================================================

RTL_FILES ?= rtl/nlsolver_pkg.sv $(filter-out rtl/nlsolver_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TB_FILES  ?= tb/nlsolver_tb.sv
TB_TOP    ?= nlsolver_tb
TB_RUNS   ?= tb/runs.txt
THREADS   ?= 4

SRAM_VERILOG ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_MODELS   ?= tb/models/sg13g2_slgcp_1.v \
                $(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(SRAM_VERILOG)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
                $(SRAM_VERILOG)/RM_IHPSG13_1P_256x32_c2_bm_bist.v

BENCH_DIR      ?= build/tb
BENCH_PERIOD   ?= 7.35
BENCH_ARGS     ?=
BENCH_SOURCES  := $(RTL_FILES) $(TB_FILES) $(SIM_MODELS)

# =============================================================================
# Poppy
# =============================================================================

POPPY       ?= poppy
POPPY_DIR   := $(BENCH_DIR)/poppy
POPPY_FLAGS := --top $(TB_TOP) --timescale 1ns/1ps -DFUNCTIONAL --threads $(THREADS)

$(POPPY_DIR)/files.f: $(BENCH_SOURCES)
	@mkdir -p $(POPPY_DIR)
	@printf '%s\n' $(BENCH_SOURCES) > $@

# =============================================================================
# Runs
# =============================================================================

# Each line of TB_RUNS is one run; its log is named after its plusargs
define bench_runs
	@failed=0; \
	while read -r args; do \
	  [ -z "$$args" ] && continue; \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  log="$(1)/$$(echo "$$name" | tr '=,' '-_').log"; \
	  seed=$$(echo "$$args" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p'); \
	  seed=$${seed:-1}; \
	  start=$$(date +%s%N); \
	  $(2) > "$$log" 2>&1; \
	  status=$$?; \
	  end=$$(date +%s%N); \
	  ms=$$(( (end - start) / 1000000 )); \
	  seconds=$$(printf '%d.%02d' $$((ms / 1000)) $$(( (ms % 1000) / 10 ))); \
	  last=$$(grep -v '^$$' "$$log" | tail -1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|^ERROR\|^FATAL' "$$log"; then \
	    printf 'PASS  %-28s %6s s\n' "$$name" "$$seconds"; \
	  else \
	    printf 'FAIL  %-28s %6s s  %s\n' "$$name" "$$seconds" "$$log"; \
	    failed=1; \
	  fi; \
	done < $(TB_RUNS); \
	exit $$failed
endef

.PHONY: bench

bench: $(POPPY_DIR)/files.f
	$(call bench_runs,$(POPPY_DIR),$(POPPY) sim -f $(POPPY_DIR)/files.f $(POPPY_FLAGS) --seed $$seed $$args +period_ns=$(BENCH_PERIOD) $(BENCH_ARGS))

# =============================================================================
# Lane gate checker bound into every run
# =============================================================================

# Each run writes the coverage of its lane gates beside its log. A run that
# hangs is stopped after five minutes and fails.
LANE_GATE_SOURCES = $(BENCH_SOURCES) checks/lane_gate_check.sv

define sim_lane_gate
	@printf '%s\n' $(LANE_GATE_SOURCES) > $(LANE_GATE_DIR)/files.f
	$(call bench_runs,$(LANE_GATE_DIR),timeout 300 $(POPPY) sim -f $(LANE_GATE_DIR)/files.f +incdir+$(LANE_GATE_DIR)/list $(POPPY_FLAGS) --seed $$seed $$args +period_ns=$(BENCH_PERIOD) $(BENCH_ARGS) +lane_gate_summary=$$log.cover)
endef
