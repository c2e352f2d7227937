# ============================================================================
# lockup_timing.tcl : scan lockup latches between the clocks, in shift
# ============================================================================

set corner $::env(REPORT_CORNER)
set name   "lockup timing $corner"

proc verdict {result figure} {
  global name
  puts "$name: $result, $figure"
  exit [expr {$result eq "PASS" ? 0 : 1}]
}

foreach path [concat $::env(REPORT_LEFS) $::env(REPORT_LIBS) $::env(REPORT_DEF) $::env(REPORT_SPEF) $::env(REPORT_SDC)] {
  if {![file readable $path] || [file size $path] == 0} {
    verdict FAIL "missing input: $path"
  }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
foreach lef $::env(REPORT_LEFS) {
  read_lef $lef
}
foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_def $::env(REPORT_DEF)

set divider [lindex [exec grep -m1 {^\*DIVIDER} $::env(REPORT_SPEF)] 1]
if {$divider eq ""} {
  verdict FAIL "$::env(REPORT_SPEF) has no divider line"
}
if {$divider ne "/"} {
  sta::set_path_divider $divider
}
read_spef $::env(REPORT_SPEF)

set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Lockup paths
# ----------------------------------------------------------------------------
# The shift constraints keep the clocks asynchronous, which leaves the chains
# that pass from core_clk to apb_pclk flops untimed. Both clocks come from one
# tester clock in shift, so the crossing is timed here with its exceptions
# taken off.
set latches [get_cells -quiet scan_lockup_*]
if {[llength $latches] == 0} {
  verdict FAIL "no lockup latch in the layout"
}
unset_path_exceptions -setup -from [get_clocks core_clk] -to [get_clocks apb_pclk]
unset_path_exceptions -hold  -from [get_clocks core_clk] -to [get_clocks apb_pclk]

set report [open $::env(REPORT_FILE) w]
set worst {max 1e30 min 1e30}
foreach latch $latches {
  set output [get_pins -of_objects $latch -filter "direction == output"]
  foreach side {max min} {
    set paths [sta::find_timing_paths -path_delay $side -through $output -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0 || [[lindex $paths 0] slack] > 1e29} {
      close $report
      verdict FAIL "no timed [expr {$side eq "max" ? "setup" : "hold"}] path through [get_full_name $latch]"
    }
    set path  [lindex $paths 0]
    set slack [expr {[$path slack] * 1e12}]
    puts $report [format "%-5s %+9.1f ps  %s to %s" [expr {$side eq "max" ? "setup" : "hold"}] $slack \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    if {$slack < [dict get $worst $side]} {
      dict set worst $side $slack
    }
  }
}
close $report

set figure [format "%d lockup latches, setup %+.1f ps, hold %+.1f ps" [llength $latches] \
  [dict get $worst max] [dict get $worst min]]
if {[dict get $worst max] < 0 || [dict get $worst min] < 0} {
  verdict FAIL $figure
}
verdict PASS $figure
