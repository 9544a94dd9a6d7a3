# Tournus-MMA top, speed grade 1200: the specification's limits for the unit

kind = "block"
kit  = "asap7"

# Top's own logic about 12,000 cells; ceiling at twice that
cells = 24000

[limits]
# Static drop of 3% per rail, shared as 0.5% tile and 2.5% top
ir_drop_pct = 2.5

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[timing]
# Crossings between clk and ring_clk, and the asynchronous resets, bounded to one core period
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

# Functional port budgets, external delay against the clock,
# each the 1.0667 GHz budget scaled by 8/9 and rounded up to the ps
[[timing.port]]
name     = ["opnd_*"]
modes    = ["func"]
input_ns = [0.0, 0.334]

[[timing.port]]
name      = ["op_*"]
modes     = ["func"]
input_ns  = [0.0, 0.374]
output_ns = [0.0, 0.374]

[[timing.port]]
name      = ["rd_*"]
modes     = ["func"]
input_ns  = [0.0, 0.418]
output_ns = [0.0, 0.418]

[[timing.port]]
name      = ["err_*"]
modes     = ["func"]
output_ns = [0.0, 0.458]

[[timing.port]]
name      = ["ring_*"]
modes     = ["func"]
input_ns  = [0.0, 1.6]
output_ns = [0.0, 1.6]

# Scan shift: 40% of the 10 ns period outside the unit
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads in every mode
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Throughput: one 16 x 16 rank-1 update per cycle
[[goal]]
figure = "bench_macs_per_cycle"
min    = 256

# Outline of the unit at release 1.2: 4 x 4 tiles of 80.5 um, channels and the north strip
[[goal]]
figure = "die_area_um2"
max    = 140213.87
