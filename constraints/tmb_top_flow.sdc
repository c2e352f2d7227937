# ============================================================================
# tmb_top_flow.sdc : engine top level, placement and routing
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set core_period 1111
set apb_period  10000

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name apb_pclk -period $apb_period  [get_ports apb_pclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# scan_en and test_mode are left free, so that the shift paths are timed at the core clock and get hold
# repair in layout. Sign-off holds them at their values in each mode.

# ----------------------------------------------------------------------------
# Derates and limits
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM Liberty is typical only, so the macros get twice the cells' variation
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

set_max_transition 250 [current_design]

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------

# The top's timing views are written with top_views set and no drivers, because a driver would be counted into
# every arc that the chip reads
if {![info exists ::top_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk apb_pclk}]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
}
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Streams: fwd, rev, grad (45% of core_clk outside)
# ----------------------------------------------------------------------------

set core_outside [at_mean_arrival core_clk]
set stream_budget [expr {0.45 * $core_period}]

set stream_inputs  [get_ports {fwd_tvalid fwd_tdata[*] fwd_tlast rev_tvalid rev_tdata[*] rev_tlast grad_tready}]
set stream_outputs [get_ports {fwd_tready rev_tready grad_tvalid grad_tdata[*] grad_tlast grad_tuser}]

set_input_delay  {*}$core_outside -max $stream_budget $stream_inputs
set_input_delay  {*}$core_outside -min 0              $stream_inputs
set_output_delay {*}$core_outside -max $stream_budget $stream_outputs
set_output_delay {*}$core_outside -min 0              $stream_outputs

# ----------------------------------------------------------------------------
# Checkpoint stream (40% of core_clk outside)
# ----------------------------------------------------------------------------

set ckpt_budget [expr {0.40 * $core_period}]

set ckpt_inputs  [get_ports {ckpt_tvalid ckpt_tdata[*] ckpt_tlast ckpt_tuser}]
set ckpt_outputs [get_ports ckpt_tready]

set_input_delay  {*}$core_outside -max $ckpt_budget $ckpt_inputs
set_input_delay  {*}$core_outside -min 0            $ckpt_inputs
set_output_delay {*}$core_outside -max $ckpt_budget $ckpt_outputs
set_output_delay {*}$core_outside -min 0            $ckpt_outputs

# ----------------------------------------------------------------------------
# Interrupt and test ports (50% of core_clk outside)
# ----------------------------------------------------------------------------

set core_half [expr {0.50 * $core_period}]

set test_inputs  [get_ports {scan_en test_mode scan_in[*]}]
set core_outputs [get_ports {irq scan_out[*]}]

set_input_delay  {*}$core_outside -max $core_half $test_inputs
set_input_delay  {*}$core_outside -min 0          $test_inputs
set_output_delay {*}$core_outside -max $core_half $core_outputs
set_output_delay {*}$core_outside -min 0          $core_outputs

# ----------------------------------------------------------------------------
# APB (50% of apb_pclk outside)
# ----------------------------------------------------------------------------

set apb_outside [at_mean_arrival apb_pclk]
set apb_half    [expr {0.50 * $apb_period}]

set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

set_input_delay  {*}$apb_outside -max $apb_half $apb_inputs
set_input_delay  {*}$apb_outside -min 0         $apb_inputs
set_output_delay {*}$apb_outside -max $apb_half $apb_outputs
set_output_delay {*}$apb_outside -min 0         $apb_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# core_rst_n is asynchronous and reaches only the reset synchronizers of both domains, so one core period bounds it
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# core_rst_n has no hold relation to any clock
set_false_path -hold -from [get_ports core_rst_n]

# apb_presetn is asynchronous and reaches only the reset synchronizers of both domains, so one core period bounds it
set_max_delay $core_period -ignore_clock_latency -from [get_ports apb_presetn]
# apb_presetn has no hold relation to any clock
set_false_path -hold -from [get_ports apb_presetn]

# ----------------------------------------------------------------------------
# Crossings between apb_pclk and core_clk
# ----------------------------------------------------------------------------

# Request data is launched with its toggle and held while the toggle crosses two synchronizer stages, so one
# core period bounds it
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks core_clk]
# The clocks are asynchronous, so the crossing has no hold relation
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks core_clk]

# Answer data is launched with its toggle and held while the toggle crosses two synchronizer stages, so one
# APB period bounds it
set_max_delay $apb_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_pclk]
# The clocks are asynchronous, so the crossing has no hold relation
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_pclk]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# Sign-off holds the scan ports constant in functional mode and moves them only in shift, at 10 ns, so layout
# times their setup over nine core periods and repairs their hold at the launching edge. The timing views leave
# these out, so that the chip times the scan pins by their real arcs.
if {![info exists ::top_views]} {
  set_multicycle_path -setup 9 -from [get_ports {scan_en test_mode scan_in[*]}]
  # Hold stays at the launching edge of the nine-period setup above
  set_multicycle_path -hold  8 -from [get_ports {scan_en test_mode scan_in[*]}]

  # Scan outputs are observed only in shift, at 10 ns
  set_multicycle_path -setup 9 -to [get_ports scan_out[*]]
  # Hold stays at the launching edge of the nine-period setup above
  set_multicycle_path -hold  8 -to [get_ports scan_out[*]]
}
