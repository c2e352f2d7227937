# tmb_top_eco1: the engine top level after ECO 1, held to the same limits as tmb_top
kind = "block"
kit = "asap7"
cells = 96000                  # twice the 47,769 cells of the top's own logic at synthesis

[limits]
ir_drop_pct = 1.8              # the top's share of 2.4% at full load (3% at 1.25 times full load)

[routing]
top_layer = "M7"               # the top routes signals on M1 to M7, and M8 and M9 carry power only

# Core clock, 900 MHz
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

# APB clock, 100 MHz, asynchronous to the core clock
[[timing.clock]]
name = ["apb_pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Scan shift, 100 MHz on every clock
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Clock ports
[[timing.port]]
name = ["core_clk", "apb_pclk"]
driver = "BUFx4_ASAP7_75t_R"

# Forward, reverse and gradient streams: 45% of the period outside, the router is adjacent
[[timing.port]]
name = ["fwd_*", "rev_*", "grad_*"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

# Checkpoint stream: 40% of the period outside
[[timing.port]]
name = ["ckpt_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# APB, interrupt and test ports in functional mode: 50% of their own clock's period
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Every port in scan shift: 50% of the shift period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Drivers and loads of every port
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Throughput: cycles per sequence of 2,048 tokens and 64 channels, in steady state
[[goal]]
figure = "bench_cycles"
max = 17000

# Outline at RTL freeze: 557.604 x 372.87 um (3:2), eight tiles at 58% and channels of at most 12 um
[[goal]]
figure = "die_area_um2"
max = 208000
