# tmb_tile: the tile partition's limits, from the engine's specification
kind = "block"
kit = "asap7"
cells = 111000                 # twice the 55,428 cells of a one-lane tile at its first synthesis at high effort

[limits]
ir_drop_pct = 0.6              # the tile's share of 2.4% at full load (3% at 1.25 times full load)

[routing]
top_layer = "M6"               # tiles route signals on M1 to M6

# Core clock, 900 MHz
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

# Scan shift, 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline at RTL freeze: 92.448 x 157.68 um, 58% utilization at the floorplan
[[goal]]
figure = "die_area_um2"
max = 14600
