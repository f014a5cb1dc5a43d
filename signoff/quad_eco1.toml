# ----------------------------------------------------------------------------
# quad_eco1.toml  Sign-off configuration of the quad after ECO 1
# ----------------------------------------------------------------------------

include = ["signoff/quad_eco1.limits.toml", "signoff/quad_power.toml", "signoff/quad_common.toml"]
design  = "designs/quad_eco1.json"

[files]
synth = "build/eco1/synth.v"
def   = "build/eco1/final.def"
gds   = "build/eco1/final.gds"

# ----------------------------------------------------------------------------
# Frozen against the routed quad of release 1.0
# ----------------------------------------------------------------------------

[frozen]
start  = "build/quad/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["M8", "V8", "M9"]
except = []
reason = "functional ECO of the store credit count on the routed quad of release 1.0"
