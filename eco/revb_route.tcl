# =============================================================================
# revb_route.tcl : revision B's repair margins at the global route
# =============================================================================

# With the mended RTL, two pass-through inputs of revision B met hold by
# 0.048 ns or more in the layout tool's timing and missed by up to 0.004 ns
# at sign-off's fast corner, whose extraction and port reference differ, so
# the repair keeps 0.06 ns in hand.
set hold_margin 0.06

# One register output that the global route estimated under the 15% margin
# read 303.9 fF at sign-off, over the limit of 300 fF, so the repair keeps
# 25% of the limit in hand.
set cap_margin 25
