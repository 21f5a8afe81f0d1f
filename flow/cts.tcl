# =============================================================================
# cts.tcl : clock trees, timing repair and detailed placement
# =============================================================================

set start_db $::env(FLOW_DIR)/spared.odb
set both_modes 1
source flow/setup.tcl

set block   [ord::get_db_block]
set reports $flow_dir/reports

# =============================================================================
# Legal placement and electrical repair
# =============================================================================

# Every output meets a buffer of its own; inputs get theirs after hold repair
buffer_ports -outputs

# scan_en and test_mode are held by case analysis in both modes, so their
# buffer trees are asked for explicitly. The margins cover the long nets into
# the SRAM data pins, whose slew limit binds at every corner.
estimate_parasitics -placement
repair_design -case_ports -slew_margin 25 -cap_margin 15
detailed_placement
check_placement

# =============================================================================
# Clock trees
# =============================================================================

# Every driver in the tree, clock gates included, takes at most 8 sinks, which
# is the fanout limit of the cell library. The sink slew is bounded at the slow
# corner by the typical corner's limit of 150 ps, which leaves room for routing.
set tree_settings {-sink_clustering_size 8 -max_skew 0.15 -max_sink_slew 0.15}

# Tree settings of one level
if {[info exists ::env(CTS_SETTINGS)] && $::env(CTS_SETTINGS) ne ""} {
  source $::env(CTS_SETTINGS)
}
clock_tree_synthesis {*}$tree_settings
detailed_placement

# Edits of one level to the built tree
if {[info exists ::env(CTS_HOOK)] && $::env(CTS_HOOK) ne ""} {
  source $::env(CTS_HOOK)
}

# Port budgets now count from the mean clock arrival at the registers
set ::clock_tree_built 1
read_sdc -mode func  $::env(SDC_FUNC)
read_sdc -mode shift $::env(SDC_SHIFT)
set_mode func

source flow/port_clock.tcl

# SRAM address, data and mask inputs keep 0.1 ns more hold in hand than the
# registers. Their hold times reach 1.08 ns at the slow corner, and they are
# the ends where the flow's wire estimates and extraction differ most.
foreach mode {func shift} {
  set_mode $mode
  set_clock_uncertainty -hold 0.15 [get_pins */A_CLK]
}
set_mode func

# =============================================================================
# Timing repair at both corners, both modes
# =============================================================================

estimate_parasitics -placement
repair_design -slew_margin 25 -cap_margin 15
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.03

# Every input that switches meets a buffer of its own. Hold repair has put a
# delay cell behind most of them, and only the rest get a buffer here: buffers
# on all of them crowded the west strip and overflowed its global routes.
foreach port [get_ports -filter "direction == input"] {
  set name [get_name $port]
  if {$name in {clk_core clk_cfg}} {
    continue
  }
  set net [[$block findBTerm $name] getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![regexp {^sg13g2_(buf|dlygate|antenna)} [[[$iterm getInst] getMaster] getName]]} {
      set stem [regsub -all {\W+} $name _]
      insert_buffer -net $name -buffer_cell sg13g2_buf_2 -buffer_name "input_buffer_$stem" -net_name "${stem}_buffered"
      break
    }
  }
}
detailed_placement
check_placement

# =============================================================================
# Reports and databases
# =============================================================================

estimate_parasitics -placement

set summary [open $reports/cts_summary.rpt w]
foreach scene {func_slow func_fast shift_slow shift_fast} {
  puts $summary [format "%-11s setup WNS %8.3f ns TNS %9.3f ns   hold WNS %8.3f ns TNS %9.3f ns" $scene \
    [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
    [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
}
lassign [cell_utilization $block] cell_area macro_area core_area utilization
puts $summary [format "cells %d, cell area %.0f um2, utilization %.1f %%" \
  [llength [$block getInsts]] $cell_area $utilization]
close $summary

report_clock_latency -digits 3                                     > $reports/cts_latency.rpt
report_clock_skew -digits 3                                        > $reports/cts_skew.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {fanout capacitance slew} -digits 3                      > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {fanout capacitance slew} -digits 3                      > $reports/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt

write_db  $flow_dir/cts.odb
write_def $flow_dir/cts.def
