# =============================================================================
# nlsolver_revb.toml : sign-off configuration of revision B
# =============================================================================

include = ["signoff/nlsolver.limits.toml", "signoff/nlsolver_common.toml", "signoff/nlsolver_released.toml"]
name    = "nlsolver-revb"
design  = "eco/design.json"

[files]
synth = "build/revb/synth/nlsolver.v"
def   = "build/revb/flow/final.def"
gds   = "build/revb/flow/nlsolver.gds"

# Modes ------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/nlsolver_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/nlsolver_shift.sdc"]

# Power ------------------------------------------------------------------------

[power]
workload = "test=workload"

# Frozen outline ----------------------------------------------------------------

[frozen]
start  = "build/flow/final.def"
keep   = ["pins", "pin_order", "outline"]
reason = "revision B absorbs the final RTL drop inside revision A's outline, and the chip keeps every pin where revision A has it"
