# ============================================================================
# place_report.tcl : placed timing, worst paths and routing congestion
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set report $::env(REPORTS_DIR)/place_timing.rpt
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Setup slack, worst at the slow corner
# ----------------------------------------------------------------------------
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report

report_checks -path_delay max -corner slow -group_path_count 40 -endpoint_path_count 1 \
  -format end >> $report
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 1 >> $report

# ----------------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------------
set congestion $::env(REPORTS_DIR)/place_congestion.rpt
global_route -allow_congestion -congestion_report_file $congestion
report_design_area >> $report

# Overflow: tracks wanted beyond capacity, summed over the congested edges
# (the router writes no report where nothing is congested)
set overflow 0
set edges    0
if {[file exists $congestion]} {
  set file [open $congestion]
  foreach line [split [read $file] "\n"] {
    if {[regexp {capacity:([0-9]+) usage:([0-9]+)} $line -> capacity usage] && $usage > $capacity} {
      incr overflow [expr {$usage - $capacity}]
      incr edges
    }
  }
  close $file
}
set file [open $report a]
puts $file "global route overflow $overflow tracks on $edges gcell edges"
close $file

# ----------------------------------------------------------------------------
# Functional mode
# ----------------------------------------------------------------------------
# The flow leaves scan_en and test_mode free for hold repair. Held at 0, as
# the functional mode holds them, the paths that remain are the real ones.
set_case_analysis 0 [get_ports {scan_en test_mode}]
set report $::env(REPORTS_DIR)/place_timing_func.rpt
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_checks -path_delay max -corner slow -group_path_count 40 -endpoint_path_count 1 \
  -format end >> $report
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 1 >> $report
