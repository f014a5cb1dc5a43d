# ----------------------------------------------------------------------------
# lane.toml  Sign-off configuration of the lane partition
# ----------------------------------------------------------------------------

include = "signoff/lane.limits.toml"
design  = "designs/lane.json"

[files]
synth = "build/lane/synth.v"
def   = "build/lane/final.def"
gds   = "build/lane/final.gds"

[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/lane_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lane_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets of the partition, derived for lane 3 (plan, section 8.1)
# ----------------------------------------------------------------------------

[[timing.port]]
name      = ["cmd_in*", "ld_in*", "st_in*"]
modes     = ["func", "shift"]
input_ns  = [0.0, 0.600]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["cmd_out*", "ld_out*", "st_out*"]
modes     = ["func", "shift"]
output_ns = [0.0, 0.450]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# reset station and scan stitching in the north channel
[[timing.port]]
name      = ["rst_n", "scan_in*"]
modes     = ["func", "shift"]
input_ns  = [0.0, 0.600]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func", "shift"]
output_ns = [0.0, 0.450]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The workload run also holds the two reported mixes; power is taken over
# the target kernel alone.
[power]
workload = "test=workload"
from_ns  = "workload_from_ns"
to_ns    = "workload_to_ns"

# ----------------------------------------------------------------------------
# Goals of the gated memory clocks
# ----------------------------------------------------------------------------

# 62.9 mW with ungated memory clocks, less about 17 mW for clocking each bank
# only when it is read or written, with room for the gates and their enables
[[goal]]
figure = "power_mw"
max    = 48.0
