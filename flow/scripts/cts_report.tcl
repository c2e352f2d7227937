# ============================================================================
# cts_report.tcl : slack after the tree, and clock arrival at blocks
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/cts_timing.rpt
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_clock_skew -digits 1 >> $report
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -format end >> $report

# ----------------------------------------------------------------------------
# Clock at tiles and banks
# ----------------------------------------------------------------------------
# A tile's registers see its clock pin's arrival plus the tree inside it
# (the view's clock tree path), and its banks are delayed to match.
set clock_file [open $::env(REPORTS_DIR)/cts_clock_pins.rpt w]
foreach pin [get_pins -quiet {u_tile*/core_clk u_bank*.u_macro/clk u_ckpt*.u_macro/clk}] {
  puts $clock_file [format "%-24s %8.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
close $clock_file

# ----------------------------------------------------------------------------
# Functional mode
# ----------------------------------------------------------------------------
set_case_analysis 0 [get_ports {scan_en test_mode}]
set report $::env(REPORTS_DIR)/cts_timing_func.rpt
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -format end >> $report
