# ============================================================================
# tmb_tile.toml : sign-off of the tile partition
# ============================================================================

include = "signoff/tmb_tile.limits.toml"
design  = "designs/tmb_tile.json"

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

[files]
synth = "build/synth/tmb_tile/tmb_tile.v"
def   = "build/flow/tmb_tile/results/asap7/tmb_tile/base/6_final.def"
gds   = "build/flow/tmb_tile/results/asap7/tmb_tile/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tmb_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tmb_tile_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets of the partition
# ----------------------------------------------------------------------------

# Bank read data leaves the SRAM at least 196 ps after a bank clock that arrives at most 30 ps before the tile's
# mean register arrival
[[timing.port]]
name     = ["bank0_rdata", "bank1_rdata"]
input_ns = [0.1662, 0.4444]

# Every other port: 40% of the period outside the tile
[[timing.port]]
name       = ["*"]
modes      = ["func"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name   = ["core_clk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and the clock gates' test enables are joined in layout, and the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Power and routing
# ----------------------------------------------------------------------------

[power]
workload = "test=workload"
from_ns  = "load_start_ns"
to_ns    = "load_end_ns"

[routing]
top_supply_layer = "M6"

# ----------------------------------------------------------------------------
# Release 1.2 goals
# ----------------------------------------------------------------------------

# Power and area recovery keeps 15 ps of setup at SS and 10 ps of hold at FF
[[goal]]
figure = "setup_slack_ns"
min    = 0.015

[[goal]]
figure = "hold_slack_ns"
min    = 0.010
