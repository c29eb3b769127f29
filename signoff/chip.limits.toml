# ----------------------------------------------------------------------------
# chip.limits.toml
# Chip-level sign-off limits from the specification
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"
cells = 26000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc   = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc   = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc   = "min"

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 9.708
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name           = "core_clk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name           = "smp_clk"
modes          = ["func"]
period_ns      = 25.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name           = "res_clk*"
modes          = ["func"]
period_ns      = 38.832
uncertainty_ns = [0.05, 0.3]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# sample bus, both edges
[[timing.port]]
name       = "smp_data*"
modes      = ["func"]
input_ns   = [1.0, 6.0]
both_edges = true
against    = "pin"

# result bus
[[timing.port]]
name      = "res_data*"
modes     = ["func"]
output_ns = [-2.0, 16.0]
load_ff   = 10000
against   = "pin"

[[timing.port]]
name    = "res_clk"
modes   = ["func"]
load_ff = 10000
against = "pin"

[[timing.port]]
name     = "res_ready"
modes    = ["func"]
input_ns = [0.0, 18.0]
against  = "pin"

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# SF9 at the full bus rate keeps pace
[[goal]]
figure = "bench_sf9_throttle_cycles"
max    = 0

# Outline fixed at RTL freeze: a 2787 um square die around a 2026.08 um
# square core, from 53% starting utilization
[[goal]]
figure = "die_area_um2"
min    = 7767000
max    = 7768000
