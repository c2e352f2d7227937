# ============================================================================
# worst_paths.tcl : ten worst setup and hold paths of a level
# ============================================================================

set level  $::env(REPORT_LEVEL)
set corner $::env(REPORT_CORNER)
set mode   $::env(REPORT_MODE)
set name   "worst paths $level $mode $corner"

proc verdict {result figure} {
  global name
  puts "$name: $result, $figure"
  exit [expr {$result eq "DONE" ? 0 : 1}]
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

set block [ord::get_db_block]
if {$block == "NULL" || [$block getName] ne $level} {
  verdict FAIL "the DEF holds no design $level"
}

set divider [lindex [exec grep -m1 {^\*DIVIDER} $::env(REPORT_SPEF)] 1]
if {$divider eq ""} {
  verdict FAIL "$::env(REPORT_SPEF) has no divider line"
}
if {$divider ne "/"} {
  sta::set_path_divider $divider
}
read_spef $::env(REPORT_SPEF)

# Port budgets count from the clock's mean arrival at the registers only
# once the tree is marked as built
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------
# One path an endpoint, the worst ten over every path group
proc worst {side} {
  set found {}
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
    set slack [$end slack]
    if {$slack > 1e29} {
      continue
    }
    set start  [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    lappend found [list [expr {$slack * 1e12}] $start $finish]
  }
  return [lrange [lsort -real -index 0 $found] 0 9]
}

set report [open $::env(REPORT_FILE) w]
set figures {}
foreach {side label} {max setup min hold} {
  set paths [worst $side]
  if {[llength $paths] == 0} {
    verdict FAIL "no timed $label path"
  }
  puts $report "$label, $mode, $corner"
  puts $report [format "%-9s  %-60s  %s" "slack ps" "startpoint" "endpoint"]
  foreach path $paths {
    lassign $path slack start finish
    puts $report [format "%+9.1f  %-60s  %s" $slack $start $finish]
  }
  puts $report ""
  lappend figures [format "%s %+.1f ps" $label [lindex $paths 0 0]]
}
close $report

verdict DONE [join $figures ", "]
