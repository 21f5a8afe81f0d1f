# =============================================================================
# checks.mk : tool commands of the own checks
# =============================================================================

POPPY  ?= poppy
LAYPNR ?= laypnr

# Layout checks keep to OpenROAD's commands and run in the layout tool
LAYOUT_CHECK = $(LAYPNR) -exit -no_init -threads $(THREADS)

# Flops get a clock-to-output delay from the SDF, so that clock-tree buffers
# cannot race the scan data in a zero-delay netlist simulation
define sim_scan_flush
	@$(POPPY) sim $(SCAN_SOURCES) -f $(SCAN_DIR)/lengths.f --top scan_flush_tb --timescale 1ns/1ps \
	  +notimingchecks -sdf scan_flush_tb.dut=checks/clock_to_q.sdf --threads $(THREADS) \
	  > $(SCAN_DIR)/flush.log 2>&1; status=$$?; \
	  grep -E "^(chain|ERROR|SCAN|\[sdf\])|^ +[0-9]" $(SCAN_DIR)/flush.log | cut -c1-160; \
	  [ $$status -eq 0 ] && grep -q "^SCAN PASS" $(SCAN_DIR)/flush.log
endef

define sim_xprop
	@$(POPPY) sim $(XPROP_SOURCES) --top xprop_reset_tb --timescale 1ns/1ps -DFUNCTIONAL \
	  --threads $(THREADS) > $(XPROP_DIR)/xprop.log 2>&1; status=$$?; \
	  grep -E "^(copy|[01] |ERROR|XPROP)" $(XPROP_DIR)/xprop.log; \
	  [ $$status -eq 0 ] && grep -q "^XPROP PASS" $(XPROP_DIR)/xprop.log
endef
