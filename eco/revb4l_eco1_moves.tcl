# =============================================================================
# revb4l_eco1_moves.tcl : clock pin moves of the derivative's metal fix
# =============================================================================

# Each move reconnects one clock pin from a net of the clk_core tree to
# another net of the same tree and polarity: pin, present net, new net.
# Both link-in beat gates move one buffer stage up. Groups 18 and 78 leave
# leaf_44 so that it drives group 04's gate sooner, and group 46, whose
# neighbours are the link-in registers, follows them up one stage. The last
# two take spare gates to a nearer net of about their own arrival, which
# gives back part of the clock wire that the first ones add.
set clock_moves {
  {u_link_rx.u_beat.g_gate[1].u_icg.u_cell/CLK  clknet_leaf_6_clk_core    clknet_6_0__f_clk_core}
  {u_link_rx.u_beat.g_gate[0].u_icg.u_cell/CLK  clknet_leaf_6_clk_core    clknet_6_0__f_clk_core}
  {spare_g18_clock_gate/CLK                     clknet_leaf_44_clk_core   clknet_leaf_40_clk_core}
  {spare_g78_clock_gate/CLK                     clknet_leaf_44_clk_core   clknet_leaf_40_clk_core}
  {spare_g46_clock_gate/CLK                     clknet_leaf_131_clk_core  clknet_leaf_49_clk_core}
  {spare_g77_clock_gate/CLK                     clknet_leaf_73_clk_core   clknet_leaf_74_clk_core}
  {spare_g67_clock_gate/CLK                     clknet_leaf_72_clk_core   clknet_leaf_71_clk_core}
}
