# ============================================================================
# post_cts.tcl : port budgets on the built tree, then repair
# ============================================================================

# The port delays count from the mean register arrival, which exists only
# once the tree is built, so the flow's own SDC is read again here.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

if {[info exists ::env(BANK_CLOCK_TCL)]} {
  source $::env(BANK_CLOCK_TCL)
}

repair_timing_helper

# Repair removes the input buffer of a port whose paths have a whole period
# to spare (the top's resets), which then drives its synchronizers straight
# from the pin. Each port listed gets its buffer back beside the pin.
if {[info exists ::env(KEEP_INPUT_BUFFERS)]} {
  set block [ord::get_db_block]
  foreach port $::env(KEEP_INPUT_BUFFERS) {
    set net   [[$block findBTerm $port] getNet]
    set loads [$net getITerms]
    set first_master [[[lindex $loads 0] getInst] getMaster]
    if {[llength $loads] == 1 && [string match BUF* [$first_master getName]]} {
      continue
    }
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set dbu [$block getDefUnits]
    set x [expr {double([$box xCenter]) / $dbu + 2.0}]
    set y [expr {double([$box yCenter]) / $dbu}]
    insert_buffer -net [get_nets $port] -buffer_cell BUFx4f_ASAP7_75t_R -location [list $x $y] \
      -buffer_name ${port}_input -net_name ${port}_buffered
    puts "post_cts: input buffer for $port ([llength $loads] loads)"
  }
}

detailed_placement
check_placement
