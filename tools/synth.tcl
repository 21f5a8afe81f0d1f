# =============================================================================
# synth.tcl : synthesis script of the block
# =============================================================================

set top     $::env(TOP)
set out_dir $::env(SYNTH_DIR)

# Pinned to the thread count of the released databases, as in the layout
set_thread_count 8

# Libraries
# Macros come last, since the first library sets the units
read_liberty -dont_use $::env(DONT_USE) {*}$::env(SYNTH_LIBS)
read_lef {*}$::env(SYNTH_LEFS)

# Sources
read_rtl -top $top {*}$::env(RTL_FILES)

# Registers
# Names and polarities stay those of the RTL, so that register-by-register
# checks against the RTL and the scan swap can pair them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Constraints
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

# Build
synthesize -stages $out_dir/stages

# Reports and netlist
report_results                  > $out_dir/results.rpt
report_cell_usage               > $out_dir/cells.rpt
report_design_area              > $out_dir/area.rpt
report_estimate -path_count 4   > $out_dir/estimate.rpt
report_checks -path_count 10    > $out_dir/paths.rpt
write_netlist $out_dir/$top.v
