# ------------------------------------------------------------------
# barite_psr_revb.limits.toml  Barite-PSR Rev B specification limits
# ------------------------------------------------------------------

kind = "block"
kit  = "ihp-sg13g2"
cells = 64000

[timing]
max_slew_ns = 0.8

# Clocks
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 7.2338
uncertainty_ns = [0.06, 0.21]

[[timing.clock]]
name           = "pclk"
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.06, 0.21]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 50.0
uncertainty_ns = [0.06, 0.21]

# Core-clock streams
[[timing.port]]
name      = "hist_*"
modes     = ["func"]
input_ns  = [0.0, 2.8]
output_ns = [0.0, 3.5]

[[timing.port]]
name      = "cand_*"
modes     = ["func"]
input_ns  = [0.0, 2.8]
output_ns = [0.0, 3.5]

[[timing.port]]
name      = "res_*"
modes     = ["func"]
input_ns  = [0.0, 2.8]
output_ns = [0.0, 3.5]

# APB
[[timing.port]]
name      = "apb_*"
modes     = ["func"]
input_ns  = [0.0, 11.0]
output_ns = [0.0, 11.0]

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# Throughput and latency
[[goal]]
figure = "bench_cycles_per_pixel"
max    = 16.0

[[goal]]
figure = "bench_max_latency_cycles"
max    = 20.0

# Outline at RTL freeze: 52 to 55% of the core in cells and macros, 1.6:1
[[goal]]
figure = "die_area_um2"
min    = 4476000
max    = 4732000

[[goal]]
figure = "die_aspect"
value  = "die_width_um / die_height_um"
min    = 1.595
max    = 1.605
