# =============================================================================
# revb4l_tree.tcl : clock tree settings of the four-lane derivative
# =============================================================================

# Cells of 16x drive are left out of the tree. With them the tree builder
# put 72 of its 2,276 cells at 16x, mostly on leaves that gather clock gates
# from up to 1.1 mm around, and the flow's estimate of the workload's clock
# power was 4.81 mW. Without them it was 4.36 mW; buffers alone, 16x
# included, gave 4.50 mW. Sinks of one leaf lie within 100 um of each other:
# without that bound the leaves that gather gates spanned up to 1.1 mm, and
# on one placement the spare flops lay up to 0.23 ns from their neighbours
# once routed, against 0.16 ns with it.
set tree_settings {-sink_clustering_size 8 -sink_clustering_max_diameter 100 -max_skew 0.15 -max_sink_slew 0.15
  -buf_list {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8}}

# Spare gates open while the tree is built
# The enables are taken off their ties here, so that the tree builder sees
# the spare flops behind their gates, and the hook after the tree ties them
# again.
set spare_gate_ties {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match "spare_g*_clock_gate" [$inst getName]]} {
    continue
  }
  $inst setDoNotTouch 0
  foreach pin {GATE SCE} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    $net setDoNotTouch 0
    lappend spare_gate_ties [list $iterm $net]
    $iterm disconnect
  }
}
