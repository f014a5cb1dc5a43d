# ----------------------------------------------------------------------------
# lane.limits.toml  Lane partition limits of the specification
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 60000                       # twice the lane's estimate of 30,000

[limits]
ir_drop_pct = 0.5                   # lane's share of 3% per rail; the top holds 2.5

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 1.5   # each register bank

# ----------------------------------------------------------------------------
# Clocks by mode
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = ["vclk"]
modes          = ["func"]
period_ns      = 1.25
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name           = ["vclk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.040]

# ----------------------------------------------------------------------------
# Outline at RTL freeze
# ----------------------------------------------------------------------------

# 92.88 x 140.40 um, from the frozen RTL at 56% starting utilization
[[goal]]
figure = "die_area_um2"
max    = 13041.0
