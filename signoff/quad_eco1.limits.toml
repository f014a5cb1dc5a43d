# ----------------------------------------------------------------------------
# quad_eco1.limits.toml  Limits of the quad after its first ECO, the top level's
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 28000                       # twice the top's own estimate of 14,000

[limits]
ir_drop_pct = 2.5                   # top's share of 3% per rail; the lane holds 0.5

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 1.5   # each load-return and store buffer memory

# ----------------------------------------------------------------------------
# Clocks by mode
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = ["vclk"]
modes          = ["func"]
period_ns      = 1.25
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name           = ["hclk"]
modes          = ["func"]
period_ns      = 2.0
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name           = ["vclk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name           = ["hclk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.060]

# ----------------------------------------------------------------------------
# Port budgets in functional mode
# ----------------------------------------------------------------------------

[[timing.port]]
name      = ["op_*"]                # north, decoded renamed operations
modes     = ["func"]
input_ns  = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["ahb_*"]               # north, AHB-Lite slave on hclk
modes     = ["func"]
input_ns  = [0.0, 0.800]
output_ns = [0.0, 0.800]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["lr_*", "st_*"]        # west, links to the core's cache
modes     = ["func"]
input_ns  = [0.0, 0.680]
output_ns = [0.0, 0.680]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["*"]                   # clocks, resets and test ports
modes     = ["func"]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# ----------------------------------------------------------------------------
# Sustained throughput
# ----------------------------------------------------------------------------

# 11 FMAs per cycle at three FMA pipes per lane, 7 at two
[[goal]]
figure = "sustained_fma_margin"
value  = "bench_fma_per_cycle - (4 * bench_fma_pipes - 1)"
min    = 0.0

# ----------------------------------------------------------------------------
# Outline at RTL freeze
# ----------------------------------------------------------------------------

# 508.57 x 149.04 um: the strip and four lanes at 56% starting utilization,
# with their channels
[[goal]]
figure = "die_area_um2"
max    = 75798.0
