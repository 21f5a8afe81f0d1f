# =============================================================================
# nlsolver.toml : sign-off configuration of revision A
# =============================================================================

include = ["signoff/nlsolver.limits.toml", "signoff/nlsolver_common.toml", "signoff/nlsolver_released.toml"]
design  = "design.json"

[files]
synth = "build/synth/nlsolver.v"
def   = "build/flow/final.def"
gds   = "build/flow/nlsolver.gds"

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
