# ------------------------------------------------------------------------------
# fkns_eco.limits.toml   Sign-off limits of the top level after its ECO
# ------------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 32000

[limits]
ir_drop_pct = 1.9

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
corner                    = "SS"
macro_mw.fakeram7_256x256 = 3.5

[timing]
max_delay_ns = 0.941

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

[[corner]]
name = "SS"

[[corner]]
name = "TT"

[[corner]]
name = "FF"

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func", "capture"]
period_ns      = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "pclk"
modes          = ["func", "shift", "capture"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

# input stream, south edge
[[timing.port]]
name      = "in_*"
modes     = ["func", "capture"]
input_ns  = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# output stream, north edge
[[timing.port]]
name      = "out_*"
modes     = ["func", "capture"]
input_ns  = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# APB and test, west edge, and both streams at the shift clock
[[timing.port]]
name      = "*"
modes     = ["func", "shift", "capture"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# ------------------------------------------------------------------------------
# Throughput
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_samples_per_kcycle"
min    = 2000

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# 4:1 die, partitions at 53% starting utilization (outline at tile edge 32)
[[goal]]
figure = "die_area_um2"
max    = 187100
