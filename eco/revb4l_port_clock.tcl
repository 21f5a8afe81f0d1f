# =============================================================================
# revb4l_port_clock.tcl : port step trigger of the four-lane derivative
# =============================================================================

# With revision B's trigger of 0.12 ns a link-in gate estimated 0.11 ns late
# at the tree was left alone, and its registers lay 0.28 ns after the mean
# once routed. The link-in group grows by a fourth slot here, so gates move
# up the tree from 0.05 ns late, as in the 150 MHz grade.
set port_window 0.05
