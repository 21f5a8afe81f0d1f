# =============================================================================
# nlsolver_revb_4l.toml : sign-off of the four-lane derivative of revision B
# =============================================================================

include = ["signoff/nlsolver-revb-4l.limits.toml", "signoff/nlsolver_common.toml", "signoff/nlsolver_revb_4l_supply.toml"]
name    = "nlsolver-revb-4l"
design  = "eco/revb4l_design.json"

[files]
synth = "build/revb4l/synth/nlsolver.v"
def   = "build/revb4l/flow/final.def"
gds   = "build/revb4l/flow/nlsolver.gds"

# Modes ------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/nlsolver_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/nlsolver_shift.sdc"]

# Unread inputs ----------------------------------------------------------------

# Lane 3 reads the fourth slot of each link-in beat, so only the byte
# address bits are left
[[allow]]
what   = "unread_input"
names  = ["cfg_addr[0]", "cfg_addr[1]"]
reason = "cfg_addr is a byte address whose two low bits the word-wide register port ignores"

# Power ------------------------------------------------------------------------

[power]
workload = "test=workload,cases=cases"

# Frozen pin order --------------------------------------------------------------

[frozen]
start  = "build/revb/flow/final.def"
keep   = ["pin_order"]
reason = "the derivative has an outline and pins of its own, but every pin stays on revision B's edge and in its order along that edge"
