# =============================================================================
# nlsolver.toml : sign-off configuration of revision A
# =============================================================================

include = ["signoff/nlsolver.limits.toml", "signoff/nlsolver_common.toml"]
design  = "design.json"

[files]
synth = "build/synth/nlsolver.v"
def   = "build/flow/final.def"
gds   = "build/flow/nlsolver.gds"
