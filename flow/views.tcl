# =============================================================================
# views.tcl : hand-off views of the final layout, one corner a session
# =============================================================================

# A session holds one corner's Liberty alone: with several corners loaded,
# the timing model of the fast corner takes the slow clock-to-output.
set corner   $::env(VIEW_CORNER)
set flow_dir $::env(FLOW_DIR)
set views    $::env(VIEW_DIR)
set_thread_count 8

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $flow_dir/final.odb

# Scan shift constraints behind the built tree, alone in a session of their own
set ::clock_tree_built 1
if {[info exists ::env(VIEW_MODE)] && $::env(VIEW_MODE) eq "shift"} {
  read_sdc $::env(SDC_SHIFT)
  write_sdc -no_timestamp $views/nlsolver_shift.sdc
  exit
}

# Functional constraints behind the built tree, without the outside driver,
# which belongs to the chip's side of each port
set ::timing_view 1
read_sdc $::env(SDC_FUNC)
source $::env(RC_TCL)

# Parasitics
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/nlsolver_$corner.spef

# Timing model
write_timing_model -library_name nlsolver_$corner $views/nlsolver_$corner.lib

# Corner-free views, once
if {$corner eq "slow"} {
  write_abstract_lef $views/nlsolver.lef
  write_verilog $views/nlsolver.v
  write_sdc -no_timestamp $views/nlsolver_func.sdc
}
