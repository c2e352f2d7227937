# ============================================================================
# layout_report.tcl : utilization, skew and insertion delay of a level
# ============================================================================

set level  $::env(REPORT_LEVEL)
set corner $::env(REPORT_CORNER)

proc verdict {result figure} {
  global level corner
  puts "layout report $level $corner: $result, $figure"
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
# The SDC's port budgets count from the mean clock arrival at the registers
# only once it is told that the tree is built. Without this the inputs'
# hold is timed against an ideal launch.
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
# Fill, tap and decap cells are left out of the cells' area, as macros are
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
if {$cells == 0 || $core_area <= $macro_area} {
  verdict FAIL "no cell or no free core area"
}
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]

# ----------------------------------------------------------------------------
# Clock arrival at the registers
# ----------------------------------------------------------------------------
# Insertion delay is the clock's late arrival at each register's clock pin,
# from the clock port, and skew is the spread of those arrivals in one clock.
# Both leave out the derates' early arrivals, which report_clock_skew adds.
set report [open $::env(REPORT_FILE) w]
puts $report "level $level  corner $corner"
puts $report [format "core %.1f um2  macros %.1f um2  cells %d  cell area %.1f um2  utilization %.1f%%" \
  $core_area $macro_area $cells $cell_area $utilization]

set figures {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set latest  -1e9
  set earliest 1e9
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      continue
    }
    set latest   [expr {max($latest, $arrival)}]
    set earliest [expr {min($earliest, $arrival)}]
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {$count == 0} {
    verdict FAIL "no register clock pin of $name has an arrival"
  }
  set mean [expr {$sum / $count}]
  puts $report [format "clock %-9s registers %6d  insertion min %.1f  mean %.1f  max %.1f ps  skew %.1f ps" \
    $name $count $earliest $mean $latest [expr {$latest - $earliest}]]
  lappend figures [format "%s insertion %.0f to %.0f ps, skew %.0f ps" $name $earliest $latest [expr {$latest - $earliest}]]
}
close $report
report_clock_skew -setup >> $::env(REPORT_FILE)
report_clock_skew -hold >> $::env(REPORT_FILE)

verdict DONE [format "utilization %.1f%%, %s" $utilization [join $figures ", "]]
