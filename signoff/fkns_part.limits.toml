# ------------------------------------------------------------------------------
# fkns_part.limits.toml   Sign-off limits of the suppressor partition
# ------------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 54000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power]
corner                   = "SS"
macro_mw.fakeram_256x128 = 2.0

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

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# 53% starting utilization (outline at tile edge 32)
[[goal]]
figure = "die_area_um2"
max    = 34140
