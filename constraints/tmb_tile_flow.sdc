# ============================================================================
# tmb_tile_flow.sdc : tile partition, placement and routing
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

set core_period 1111

create_clock -name core_clk -period $core_period [get_ports core_clk]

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

set_max_transition 250 [current_design]

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------

# The tile's timing views are written with tile_views set and no drivers, because a driver would be counted into
# every arc that the top reads
if {![info exists ::tile_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports core_clk]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
}
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Control, operands and results (40% of core_clk outside)
# ----------------------------------------------------------------------------

set core_outside [at_mean_arrival core_clk]
set tile_budget  [expr {0.40 * $core_period}]

set tile_inputs  [get_ports {core_rst_n scan_en test_mode scan_in[*] ctl_* in_*}]
set tile_outputs [get_ports {scan_out[*] out_*}]

set_input_delay  {*}$core_outside -max $tile_budget $tile_inputs
set_input_delay  {*}$core_outside -min 0            $tile_inputs
set_output_delay {*}$core_outside -max $tile_budget $tile_outputs
set_output_delay {*}$core_outside -min 0            $tile_outputs

# ----------------------------------------------------------------------------
# Banks (40% of core_clk outside)
# ----------------------------------------------------------------------------

set bank_inputs  [get_ports {bank0_rdata[*] bank1_rdata[*]}]
set bank_outputs [get_ports {bank0_ce bank0_we bank0_addr[*] bank0_wdata[*] bank1_ce bank1_we bank1_addr[*] bank1_wdata[*]}]

# Read data is launched by the bank clock, which the top balances to this tile's mean register arrival within
# 30 ps, and leaves the SRAM no sooner than its 218 ps clock to output less the 10% early derate
set bank_clock_early 30
set sram_early_output [expr {0.90 * 218}]
set bank_read_min     [expr {$sram_early_output - $bank_clock_early}]

set_input_delay  {*}$core_outside -max $tile_budget   $bank_inputs
set_input_delay  {*}$core_outside -min $bank_read_min $bank_inputs
set_output_delay {*}$core_outside -max $tile_budget   $bank_outputs
set_output_delay {*}$core_outside -min 0              $bank_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# Sign-off holds the scan ports constant in functional mode and moves them only in shift, at 10 ns, so layout
# times their setup over nine core periods and repairs their hold at the launching edge. The timing views leave
# these out, so that the top times the tile's scan pins by their real arcs.
if {![info exists ::tile_views]} {
  set_multicycle_path -setup 9 -from [get_ports {scan_en test_mode scan_in[*]}]
  # Hold stays at the launching edge of the nine-period setup above
  set_multicycle_path -hold  8 -from [get_ports {scan_en test_mode scan_in[*]}]

  # Scan outputs are observed only in shift, at 10 ns
  set_multicycle_path -setup 9 -to [get_ports scan_out[*]]
  # Hold stays at the launching edge of the nine-period setup above
  set_multicycle_path -hold  8 -to [get_ports scan_out[*]]
}
