# ============================================================================
# bank_clock.tcl : bank clocks delayed to the tile's register arrival
# ============================================================================

# Bank read data goes straight to the tile's registers, which the tree
# inside the tile clocks later than the tile's clock pin. Each bank gate's
# branch is delayed by a chain of buffers until the banks' clock arrives
# with the tile's registers, within the 30 ps that the tile's SDC allows.

# Tree delay inside the tile, from its slow view (middle of the slew table)
set view [open $::env(TILE_VIEWS)/tmb_tile_slow.lib]
set text [read $view]
close $view
if {![regexp {max_clock_tree_path;\s*cell_rise\(\w+\)\s*\{\s*(?:index_1\([^)]*\);\s*)?values\("([^"]*)"\)} $text -> values]} {
  error "no max_clock_tree_path in the tile's slow view"
}
set values    [split $values ,]
set tile_tree [lindex $values [expr {[llength $values] / 2}]]

set delay_cell BUFx2_ASAP7_75t_R
set tolerance  10.0
set report [open $::env(REPORTS_DIR)/bank_clock.rpt w]
puts $report "tile tree $tile_tree ps (slow)"

foreach tile_pin [get_pins u_tile*/core_clk] {
  set tile   [get_name [get_property $tile_pin instance]]
  set index  [string range $tile 6 end]
  set target [expr {[get_property $tile_pin arrival_max_rise] + $tile_tree}]

  # The tree may drive the two banks from different nets, so each gets a chain
  foreach bank {0 1} {
    set bank_pin [get_pins u_bank${index}_$bank.u_macro/clk]
    set location [[sta::sta_to_db_inst [get_property $bank_pin instance]] getLocation]
    set x [expr {[lindex $location 0] / 1000.0 - 2.0}]
    set y [expr {[lindex $location 1] / 1000.0 + 40.0}]
    set before [get_property $bank_pin arrival_max_rise]
    set added 0
    while {[get_property $bank_pin arrival_max_rise] < $target - $tolerance && $added < 30} {
      set buffer [insert_buffer -buffer_cell $delay_cell -load_pins $bank_pin -location [list $x $y] \
        -buffer_name bank${index}_${bank}_clock_delay -net_name bank${index}_${bank}_clock_delay]
      set_dont_touch $buffer
      estimate_parasitics -placement
      incr added
    }
    puts $report [format "u_bank%s_%s: tile registers %.1f ps, bank clock %.1f -> %.1f ps, %d buffers" \
      $index $bank $target $before [get_property $bank_pin arrival_max_rise] $added]
  }
}
close $report
