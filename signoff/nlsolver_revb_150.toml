# =============================================================================
# nlsolver_revb_150.toml : sign-off of revision B at 150 MHz
# =============================================================================

include = ["signoff/nlsolver-revb-150.limits.toml", "signoff/nlsolver_common.toml", "signoff/nlsolver_released.toml"]
name    = "nlsolver-revb-150"
design  = "eco/revb150_design.json"

# The layout judged is the grade's own. Revision B's released layout can be
# timed against the grade's constraints with -D layout=build/revb.
[vars]
layout = "build/revb150"

[files]
synth = "$layout/synth/nlsolver.v"
def   = "$layout/flow/final.def"
gds   = "$layout/flow/nlsolver.gds"

# Modes ------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["build/revb150/src/constraints/nlsolver_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/revb150/src/constraints/nlsolver_shift.sdc"]

# Power ------------------------------------------------------------------------

# The workload runs at the grade's clock, so that its activity is that of
# 150 MHz

[power]
workload = "test=workload,period_ns=6.666"

# Frozen outline ----------------------------------------------------------------

[frozen]
start  = "build/revb/flow/final.def"
keep   = ["pins", "pin_order", "outline"]
reason = "the speed grade is a drop-in for revision B, so it keeps revision B's outline, every pin and the pin order"
