# ============================================================================
# flat_timing.tcl : both routed levels timed flat at one corner
# ============================================================================

set corner $::env(FLAT_CORNER)
set report $::env(FLAT_REPORT)

proc verdict {result figure} {
  global corner
  puts "flat timing $corner: $result, $figure"
  exit [expr {$result eq "PASS" ? 0 : 1}]
}

foreach path [concat $::env(FLAT_LIBS) $::env(FLAT_TILE_V) $::env(FLAT_TOP_V) \
                $::env(FLAT_TILE_SPEF) $::env(FLAT_TOP_SPEF) $::env(FLAT_SDC)] {
  if {![file readable $path] || [file size $path] == 0} {
    verdict FAIL "missing input: $path"
  }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_TILE_V)
read_verilog $::env(FLAT_TOP_V)
link_design tmb_top

set tiles [get_cells -quiet u_tile*]
if {[llength $tiles] != 8} {
  verdict FAIL "the top holds [llength $tiles] tile copies, not 8"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Sign-off writes a flat layout's SPEF with '|' as its divider when names hold
# a slash, so such a file is read with its own divider.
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

read_parasitics $::env(FLAT_TOP_SPEF)
foreach tile $tiles {
  read_parasitics $::env(FLAT_TILE_SPEF) -path [get_full_name $tile]
}

# ----------------------------------------------------------------------------
# Constraints and checks
# ----------------------------------------------------------------------------
# The SDC's port budgets count from the mean clock arrival at the registers
# only once it is told that the tree is built. Without this the inputs'
# hold is timed against an ideal launch.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# A driver without parasitics counts only where its net has a load, because
# unread port bits and unused carry outputs are never extracted
sta::with_output_to_variable text { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $text -> listed]} {
  verdict FAIL "the parasitic annotation report has no count"
}
set unannotated 0
foreach line [split $text "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set object [get_ports -quiet $name]
  if {$object eq ""} {
    set object [get_pins -quiet $name]
  }
  if {$object eq ""} {
    verdict FAIL "the unannotated driver $name is neither a port nor a pin"
  }
  set net [get_nets -quiet -of_objects $object]
  if {$net eq ""} {
    continue
  }
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $loads] > 0} {
    incr unannotated
  }
}

set setup [worst_slack -max]
set hold  [worst_slack -min]
set setup_total [total_negative_slack -max]
set hold_total  [total_negative_slack -min]
foreach value [list $setup $hold $setup_total $hold_total] {
  if {![string is double -strict $value]} {
    verdict FAIL "a slack of '$value' can't be read"
  }
}

set file [open $report w]
puts $file "corner $corner"
puts $file [format "setup WNS %.1f ps  TNS %.1f ps" $setup $setup_total]
puts $file [format "hold  WNS %.1f ps  TNS %.1f ps" $hold $hold_total]
puts $file "unannotated drivers $listed, $unannotated of them with loads"
puts $file $text
close $file
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} >> $report
report_checks -path_delay min -group_path_count 10 -sort_by_slack -fields {slew cap fanout} >> $report

set figure [format "setup WNS %.1f ps (TNS %.1f), hold WNS %.1f ps (TNS %.1f), %d unannotated drivers" \
  $setup $setup_total $hold $hold_total $unannotated]
# Release 1.2 keeps 10 ps of flat slack at each corner
set floor [expr {[info exists ::env(FLAT_FLOOR_PS)] ? $::env(FLAT_FLOOR_PS) : 10.0}]
append figure [format ", floor %.1f ps" $floor]
if {$unannotated > 0 || $setup < $floor || $hold < $floor} {
  verdict FAIL $figure
}
verdict PASS $figure
