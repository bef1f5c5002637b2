# fcv_slice: one compare slice, hardened once and placed eight times

kind = "block"
kit  = "asap7"

# Twice the estimate of 26,000 cells, as a ceiling against gross growth;
# the size check allows 1.5 times this figure
cells = 52000

[limits]
# 3% per rail at 1.25 times virus power is 2.4% at virus power;
# the slice keeps 0.5% of that and the top 1.9%
ir_drop_pct = 0.5

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power]
workload = "test=virus"

# ---------------------------------------------------------------- clocks
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# ---------------------------------------------------------------- outline, from the RTL freeze
# The 1:2 die that 58% starting utilization gives the frozen netlist,
# 121.2 x 61.0 um, with 1% for rounding to whole row pairs
[[goal]]
figure = "die_area_um2"
max    = 7470
