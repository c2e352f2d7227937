# ============================================================================
# tmb_top.toml : sign-off of the engine top level
# ============================================================================

include = ["signoff/tmb_top.limits.toml", "signoff/tmb_top_bumps.toml"]
design  = "designs/tmb_top.json"

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

[files]
synth = "build/synth/tmb_top/tmb_top.v"
def   = "build/flow/tmb_top/results/asap7/tmb_top/base/6_final.def"
gds   = "build/flow/tmb_top/results/asap7/tmb_top/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tmb_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tmb_top_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The kit's model ORs each write into the old word, so the project's own models stand in for it
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "tmb_tile"
lef  = "build/flow/tmb_tile/views/tmb_tile.lef"
gds  = "build/flow/tmb_tile/results/asap7/tmb_tile/base/6_final.gds"
lib  = { slow = "build/flow/tmb_tile/views/tmb_tile_slow.lib", typical = "build/flow/tmb_tile/views/tmb_tile_typical.lib", fast = "build/flow/tmb_tile/views/tmb_tile_fast.lib" }

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and the clock gates' test enables are joined in layout, and the RTL ties scan_out low"

# The stitch puts the few apb_pclk flops at the ends of two core_clk chains, each behind one lockup latch, so
# that the chains shift whatever the skew between the two clocks
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from core_clk to apb_pclk flops"

# Registers decode word addresses, and no register field reaches above bit 10
[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "APB registers are word-addressed, so paddr[1:0] are ignored, and the widest writable field ends at pwdata[10]"

# The beat number alone tells a parameter beat from a checkpoint beat
[[allow]]
what   = "unread_input"
names  = ["ckpt_tuser"]
reason = "ckpt_tuser repeats what the beat count within the pass already gives (parameter beats 0 to 15), so the engine does not check it (Interface, TLAST errors)"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# The tester holds both resets released while it shifts
[[crossing]]
scheme = "other"
from   = ["core_rst_n", "apb_presetn"]
modes  = ["shift"]
reason = "both resets are held released by the tester in shift"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "apb_presetn"]
modes  = ["func"]
reason = "each reset asserts asynchronously and is released through a tmb_reset_sync in each clock domain"

# The chains that hold the apb_pclk flops end on one of them, and which one
# follows the stitch by location
[[crossing]]
scheme = "other"
from   = ["u_regs.*"]
to     = ["scan_out"]
modes  = ["func"]
reason = "scan_out carries chain data only in shift mode, where both clock ports take the one shift clock; in functional mode no receiver samples it"

# Functional mode times scan_in for hold alone, so its paths read as unclocked
[[crossing]]
scheme = "other"
from   = ["scan_in"]
modes  = ["func"]
reason = "scan_en is held low in functional mode, so scan_in reaches only the unselected scan input of each chain's first flop; shift mode times these paths against the shift clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.u_cdc.a_toggle*", "u_regs.u_cdc.b_toggle*"]
reason = "toggle handshake: each toggle crosses through a two-flop tmb_sync without reset"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.u_cdc.a_hold*", "u_regs.u_cdc.b_hold*"]
reason = "request and answer words are held from the request until the answer, and are taken on the synchronized toggle edge"

# ----------------------------------------------------------------------------
# Power and routing
# ----------------------------------------------------------------------------

# Each SRAM draws 2.5 mW when accessed every cycle at 900 MHz. Its Liberty clock-pin energy gives 2.42 mW
# (1.345 pJ a rising and a falling edge), and these figures add the rest to each instance.
[power]
workload = "test=workload"
from_ns  = "load_start_ns"
to_ns    = "load_end_ns"
macro_mw = { fakeram_256x64 = 0.08, fakeram_256x128 = 0.08 }

[routing]
top_supply_layer = "M9"

# ----------------------------------------------------------------------------
# Release 1.2 goals
# ----------------------------------------------------------------------------

# The standard cells' 312 mW cut by a tenth, with the SRAMs' power unchanged
[[goal]]
figure = "power_mw"
max    = 331

# About 28,000 of the cells that placement, repair, hold fixing and the clock tree add
[[goal]]
figure = "placed_cells"
max    = 85000

[[goal]]
figure = "setup_slack_ns"
min    = 0.015

[[goal]]
figure = "hold_slack_ns"
min    = 0.010
