# ============================================================================
# top_grt.tcl : global-routing capacity of the top, with the row channel's own
# ============================================================================

source $::env(ROUTER_GRT_TCL)
source [file join [file dirname [info script]] top_plan.tcl]

# The kit takes 25% of every routing layer's tracks off the global router's
# capacity, for the tracks that pin access and local wiring take among
# placed cells. The channel between the tile rows is a hard placement
# blockage that holds only the north tiles' root gates and enable registers,
# so it keeps every track that its supply rails and straps leave, which the
# router takes off as blockages. Each region takes its reduction once from
# the whole capacity, since a region's reduction on top of a layer's rounds
# each gcell edge down twice.
set grt_channel 0.0
set grt_other   0.25

set channel_x0 [expr {[lindex $tile_x 0] - $channel}]
set channel_y0 [expr {[lindex $tile_y 0] + $tile_h}]
set channel_y1 [lindex $tile_y 1]

set die [$plan_block getDieArea]
set die_x0 [expr {double([$die xMin]) / $plan_dbu}]
set die_y0 [expr {double([$die yMin]) / $plan_dbu}]
set die_x1 [expr {double([$die xMax]) / $plan_dbu}]
set die_y1 [expr {double([$die yMax]) / $plan_dbu}]

set_global_routing_layer_adjustment M2-M7 0
foreach {rect reduction} [list \
    [list $die_x0 $die_y0 $die_x1 $channel_y0] $grt_other \
    [list $die_x0 $channel_y1 $die_x1 $die_y1] $grt_other \
    [list $die_x0 $channel_y0 $channel_x0 $channel_y1] $grt_other \
    [list $channel_x0 $channel_y0 $die_x1 $channel_y1] $grt_channel] {
  for {set level 2} {$level <= 7} {incr level} {
    set_global_routing_region_adjustment $rect -layer M$level -adjustment $reduction
  }
}
puts "top_grt: row channel $channel_x0 $channel_y0 to $die_x1 $channel_y1 loses [expr {round(100 * $grt_channel)}]% of its tracks, the rest of the die [expr {round(100 * $grt_other)}]%"
