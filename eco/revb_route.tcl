# =============================================================================
# revb_route.tcl : revision B's repair margins at the global route
# =============================================================================

# With the mended RTL, two pass-through inputs of revision B met hold by
# 0.048 ns or more in the layout tool's timing and missed by up to 0.004 ns
# at sign-off's fast corner, whose extraction and port reference differ, so
# the repair keeps 0.06 ns in hand.
set hold_margin 0.06

# Register outputs that the global route estimated under the margin read
# 303.9 fF (15% margin) and 305.1 fF (25% margin, a net of lane 0 that
# runs about 1.2 mm round a congested corner) at sign-off, over the limit
# of 300 fF, so the repair keeps 40% of the limit in hand.
set cap_margin 40
