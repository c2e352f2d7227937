# ============================================================================
# synth.tcl : gatesyn synthesis of one level at SS
# ============================================================================

set top    $::env(SYNTH_TOP)
set out    $::env(SYNTH_OUT)

set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}

# DFFHQx4 has no scan twin, so every flop must map to DFFHQN for the layout's scan swap
foreach cell $::env(SYNTH_DONT_USE) {
  set_dont_use $cell
}

# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------

# A register must never hold its complement, or the netlist no longer pairs with the RTL
set_design_rules -same_polarity

# Constant and duplicate registers stay under their own names, so that sign-off can pair the netlist with the RTL
set_register_policy keep
set_keep_registers

set_clock_gating -cells $::env(SYNTH_CLOCK_GATE)

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------

foreach box $::env(SYNTH_BLACKBOX) {
  read_rtl -blackbox $box
}
read_rtl -top $top {*}$::env(SYNTH_FILES)
link_design $top

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synthesize -effort high -stages $out/stages
write_hints $out/hints
write_netlist $out/$top.v

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_results           > $out/results.txt
report_cell_usage        > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_worst_slack -max  > $out/worst_slack.txt
report_estimate          > $out/estimate.txt
