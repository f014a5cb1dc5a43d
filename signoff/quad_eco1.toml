# ----------------------------------------------------------------------------
# quad_eco1.toml  Sign-off configuration of the quad after ECO 1
# ----------------------------------------------------------------------------

include = ["signoff/quad_eco1.limits.toml", "signoff/quad_power.toml", "signoff/quad_common.toml",
           "signoff/quad_eco1_frozen.toml"]
design  = "designs/quad_eco1.json"

[files]
synth = "build/eco1/synth.v"
def   = "build/eco1/final.def"
gds   = "build/eco1/final.gds"

# ----------------------------------------------------------------------------
# Frozen against the routed quad of release 1.0
# ----------------------------------------------------------------------------

# The start is the routed quad of release 1.0. The exceptions, in
# signoff/quad_eco1_frozen.toml, are the old cones' gates that the ECO
# removes because the patched cones left them without a load.
[frozen]
start  = "build/quad/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["M8", "V8", "M9"]
reason = "functional ECO on the routed quad of release 1.0: the excepted gates are those of the release 1.0 cones of the 20 changed registers that no longer drive anything"

# ----------------------------------------------------------------------------
# Size of the ECO
# ----------------------------------------------------------------------------

# The patch changes the next state of 20 registers (the store credit count,
# the store link's output registers, the load-return credit and op_ready).
# Their cones held 60 gates in release 1.0. At most four cells a register
# may be added or removed, no start cell moves or changes size, and about
# fifteen nets a register may be rerouted, neighbours included.
[[goal]]
figure = "cells_added"
max    = 80

[[goal]]
figure = "cells_removed"
max    = 80

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 300
