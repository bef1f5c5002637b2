# fcv_top: distribution top with eight hardened compare slices

kind = "block"
kit  = "asap7"

# Twice the estimate of 14,000 cells of own logic, as a ceiling against gross
# growth; the size check allows 1.5 times this figure
cells = 28000

[limits]
# 3% per rail at 1.25 times virus power is 2.4% at virus power;
# the top keeps 1.9% of that and each slice 0.5%
ir_drop_pct = 1.9

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
workload = "test=virus"

# ---------------------------------------------------------------- clocks
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["pclk"]
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# ---------------------------------------------------------------- ports, functional mode
[[timing.port]]
name      = ["poly_valid", "poly_data", "poly_ready", "shot_valid", "shot_data", "shot_ready"]
modes     = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name      = ["flag_valid", "flag_data", "flag_ready"]
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = ["psel", "penable", "pwrite", "paddr", "pwdata", "prdata", "pready", "pslverr"]
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ---------------------------------------------------------------- drivers and loads, every mode
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# ---------------------------------------------------------------- throughput, from the workload run
[[goal]]
figure = "bench_pixels_per_cycle"
min    = 512

[[goal]]
figure = "bench_records_per_cycle"
min    = 1.0

# ---------------------------------------------------------------- outline, from the RTL freeze
# Eight slices of the frozen outline, the spine and the west head,
# 518.0 x 150.9 um, with 1% for rounding
[[goal]]
figure = "die_area_um2"
max    = 79000
