# ============================================================================
# power_window.tcl : standard-cell power of one activity window
# ============================================================================

set window $::env(POWER_WINDOW)

proc verdict {result figure} {
  global window
  puts "power $window: $result, $figure"
  exit [expr {$result eq "DONE" ? 0 : 1}]
}

foreach path [concat $::env(POWER_LIBS) $::env(POWER_TILE_V) $::env(POWER_TOP_V) \
                $::env(POWER_TILE_SPEF) $::env(POWER_TOP_SPEF) $::env(POWER_SDC) $::env(POWER_VCD)] {
  if {![file readable $path] || [file size $path] == 0} {
    verdict FAIL "missing input: $path"
  }
}

# ----------------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------------
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_verilog $::env(POWER_TILE_V)
read_verilog $::env(POWER_TOP_V)
link_design tmb_top

set tiles [get_cells -quiet u_tile*]
if {[llength $tiles] != 8} {
  verdict FAIL "the top holds [llength $tiles] tile copies, not 8"
}

proc read_parasitics {spef args} {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  if {$divider eq ""} {
    verdict FAIL "$spef has no divider line"
  }
  if {$divider ne "/"} {
    sta::set_path_divider $divider
  }
  read_spef {*}$args $spef
  if {$divider ne "/"} {
    sta::set_path_divider /
  }
}

read_parasitics $::env(POWER_TOP_SPEF)
foreach tile $tiles {
  read_parasitics $::env(POWER_TILE_SPEF) -path [get_full_name $tile]
}
# The SDC's port budgets count from the mean clock arrival at the registers
# only once it is told that the tree is built. Without this the inputs'
# hold is timed against an ideal launch.
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Activity and power
# ----------------------------------------------------------------------------
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)

sta::with_output_to_variable text { report_power -digits 6 }
set file [open $::env(POWER_REPORT) w]
puts $file $text
close $file

set rows [dict create]
foreach line [split $text "\n"] {
  if {[regexp {^\s*(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line \
         -> group internal switching leakage total]} {
    dict set rows $group $total
  }
}
foreach group {Total Macro} {
  if {![dict exists $rows $group] || ![string is double -strict [dict get $rows $group]]} {
    verdict FAIL "the power report has no $group row"
  }
}
set pads [expr {[dict exists $rows Pad] ? [dict get $rows Pad] : 0.0}]
set cells_mw [expr {1e3 * ([dict get $rows Total] - [dict get $rows Macro] - $pads)}]
set macro_mw [expr {1e3 * [dict get $rows Macro]}]

verdict DONE [format "cells %.4f mW, macros %.4f mW" $cells_mw $macro_mw]
