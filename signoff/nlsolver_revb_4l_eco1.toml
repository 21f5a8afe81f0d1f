# =============================================================================
# nlsolver_revb_4l_eco1.toml : sign-off of the derivative's metal-only fix
# =============================================================================

include = ["signoff/nlsolver-revb-4l-eco1.limits.toml", "signoff/nlsolver_common.toml", "signoff/nlsolver_revb_4l_supply.toml"]
name    = "nlsolver-revb-4l-eco1"
design  = "eco/revb4l_design.json"

# The fix keeps the derivative's RTL and synthesized netlist; only its layout
# is new
[files]
synth = "build/revb4l/synth/nlsolver.v"
def   = "build/revb4l_eco1/flow/final.def"
gds   = "build/revb4l_eco1/flow/nlsolver.gds"

# Modes ------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/nlsolver_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/nlsolver_shift.sdc"]

# Unread inputs ----------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["cfg_addr[0]", "cfg_addr[1]"]
reason = "cfg_addr is a byte address whose two low bits the word-wide register port ignores"

# Power ------------------------------------------------------------------------

[power]
workload = "test=workload,cases=cases"

# Frozen against the derivative's final layout ----------------------------------

[frozen]
start  = "build/revb4l/flow/final.def"
keep   = ["base_layers", "pins", "pin_order", "outline", "logic"]
reason = "a metal-only fix: clock pins move between nets of one tree, and every cell, pin and the outline stay those of the derivative's released layout"
