# Tournus-MMA tile, speed grade 1200: the specification's limits for one hardened tile

kind = "block"
kit  = "asap7"

# Planned size about 22,000 cells; ceiling at twice that
cells = 44000

[limits]
# Static drop of 3% per rail, shared as 0.5% tile and 2.5% top
ir_drop_pct = 0.5

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[timing]
# Crossings between clk and ring_clk bounded to one core period
max_delay_ns = 0.8333

# Functional mode: core clock 1.2 GHz, ring clock 250 MHz
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.8333
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 4.0
uncertainty_ns = [0.010, 0.028]

# Scan shift: every clock at 100 MHz
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.028]

# Outline of the grade at release 1.2: an 80.5 um square, 62% of it the routed cell area
[[goal]]
figure = "die_area_um2"
max    = 6480.25
