# ----------------------------------------------------------------------------
# quad.toml  Sign-off configuration of the lane quad top level
# ----------------------------------------------------------------------------

include = ["signoff/quad.limits.toml", "signoff/quad_power.toml", "signoff/quad_common.toml"]
design  = "designs/quad.json"

[files]
synth = "build/quad/synth.v"
def   = "build/quad/final.def"
gds   = "build/quad/final.gds"
