# ============================================================================
# tmb_top_shift.sdc : engine top level, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set shift_period 10000

create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name apb_pclk -period $shift_period [get_ports apb_pclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode holds the scan enable high, so every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# Shift mode holds the test mode high, so every clock gate is open
set_case_analysis 1 [get_ports test_mode]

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

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk apb_pclk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Ports on core_clk (50% of the shift period outside)
# ----------------------------------------------------------------------------

set core_outside [at_mean_arrival core_clk]
set shift_half   [expr {0.50 * $shift_period}]

set core_inputs [get_ports {fwd_tvalid fwd_tdata[*] fwd_tlast rev_tvalid rev_tdata[*] rev_tlast grad_tready
                            ckpt_tvalid ckpt_tdata[*] ckpt_tlast ckpt_tuser scan_en test_mode scan_in[*]}]
set core_outputs [get_ports {fwd_tready rev_tready grad_tvalid grad_tdata[*] grad_tlast grad_tuser
                             ckpt_tready irq scan_out[*]}]

set_input_delay  {*}$core_outside -max $shift_half $core_inputs
set_input_delay  {*}$core_outside -min 0           $core_inputs
set_output_delay {*}$core_outside -max $shift_half $core_outputs
set_output_delay {*}$core_outside -min 0           $core_outputs

# ----------------------------------------------------------------------------
# APB (50% of the shift period outside)
# ----------------------------------------------------------------------------

set apb_outside [at_mean_arrival apb_pclk]

set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

set_input_delay  {*}$apb_outside -max $shift_half $apb_inputs
set_input_delay  {*}$apb_outside -min 0           $apb_inputs
set_output_delay {*}$apb_outside -max $shift_half $apb_outputs
set_output_delay {*}$apb_outside -min 0           $apb_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# core_rst_n is asynchronous and reaches only the reset synchronizers of both domains, so one period bounds it
set_max_delay $shift_period -ignore_clock_latency -from [get_ports core_rst_n]
# core_rst_n has no hold relation to any clock
set_false_path -hold -from [get_ports core_rst_n]

# apb_presetn is asynchronous and reaches only the reset synchronizers of both domains, so one period bounds it
set_max_delay $shift_period -ignore_clock_latency -from [get_ports apb_presetn]
# apb_presetn has no hold relation to any clock
set_false_path -hold -from [get_ports apb_presetn]

# ----------------------------------------------------------------------------
# Crossings between apb_pclk and core_clk
# ----------------------------------------------------------------------------

# The two clock trees are not balanced against each other, so the clocks stay asynchronous in shift too.
# Request data is held while its toggle crosses, so one period bounds it. Two scan chains pass from core_clk
# to apb_pclk flops through a lockup latch, and scripts/lockup_timing.tcl times those two paths.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks core_clk]
# The clocks are asynchronous, so the crossing has no hold relation
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks core_clk]

# Answer data is held while its toggle crosses, so one period bounds it
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_pclk]
# The clocks are asynchronous, so the crossing has no hold relation
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_pclk]
