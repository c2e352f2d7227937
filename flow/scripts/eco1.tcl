# ============================================================================
# eco1.tcl : ECO 1 on the routed top, TLAST error record
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(LAYOUT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set eco_block [ord::get_db_block]
set eco_dbu   [$eco_block getDefUnits]
set eco_out   $::env(ECO_OUT)
set eco_log   [open $eco_out/eco1_changes.txt w]

# Names of the start, to tell new objects from old ones
set eco_start_insts [dict create]
foreach inst [$eco_block getInsts] {
  dict set eco_start_insts [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
set eco_start_nets [dict create]
foreach net [$eco_block getNets] {
  dict set eco_start_nets [$net getName] [llength [$net getITerms]]
}

# ----------------------------------------------------------------------------
# Helpers for the generated edits
# ----------------------------------------------------------------------------
proc eco_cell {master name} {
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "eco1: no cell $master"
  }
  if {[[ord::get_db_block] findInst $name] ne "NULL"} {
    error "eco1: $name exists already"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $cell $name]
  lappend ::eco_added_cells $inst
  return $inst
}

proc eco_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
  }
  return $net
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# A port's net behind its input buffer, so that the port itself takes no new load
proc eco_port_net {name} {
  set port [[ord::get_db_block] findBTerm $name]
  if {$port eq "NULL"} {
    error "eco1: no port $name"
  }
  set net   [$port getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  return $net
}

proc eco_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Detailed routing of the changed nets. The router moves sound wires to make
# way, and each net so moved counts as rerouted (2,615 nets in run
# eco1-goals-1, 1,166 of them neighbours that the stage left alone). Held
# nets are therefore fixed, but for those with wires on the new cells or,
# round by round, at the places that the router could not clear.
proc eco_boxes_meet {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}

# Held nets with wires on the given layers (vias by their lower layer) in
# one of the boxes. A net whose pins merely span a box may route elsewhere,
# and freed, the router rips it up wherever it works, so only the wires that
# stand in the way are freed (run eco1r1: 941 held nets changed).
proc eco_nets_on {nets boxes layers} {
  set bin 5400
  set bins [dict create]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
      for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
        dict lappend bins "$bx,$by" $box
      }
    }
  }
  set itr   [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set found {}
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    # Boxes near the net's wires
    set rect [$wire getBBox]
    set near {}
    for {set bx [expr {[$rect xMin] / $bin}]} {$bx <= [$rect xMax] / $bin} {incr bx} {
      for {set by [expr {[$rect yMin] / $bin}]} {$by <= [$rect yMax] / $bin} {incr by} {
        if {[dict exists $bins "$bx,$by"]} {
          lappend near {*}[dict get $bins "$bx,$by"]
        }
      }
    }
    if {[llength $near] == 0} {
      continue
    }
    set hit 0
    $itr begin $wire
    while {!$hit && [$itr next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layer [[$via getBottomLayer] getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      if {$layers ne "all" && [lsearch -exact $layers $layer] < 0} {
        continue
      }
      set own [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      foreach box $near {
        if {[eco_boxes_meet $own $box]} {
          set hit 1
          break
        }
      }
    }
    if {$hit} {
      lappend found $net
    }
  }
  return $found
}

# Places and nets of the router's violation report
proc eco_violations {path} {
  set boxes {}
  set nets {}
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {[regexp {srcs:(.*)} $line -> sources]} {
      foreach source $sources {
        if {[string match net:* $source]} {
          lappend nets [string range $source 4 end]
        }
      }
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      set grow [expr {$units * $::env(ECO1_ROUTE_HALO)}]
      lappend boxes [list [expr {round($x0 * $units - $grow)}] [expr {round($y0 * $units - $grow)}] \
                          [expr {round($x1 * $units + $grow)}] [expr {round($y1 * $units + $grow)}]]
    }
  }
  close $file
  return [list $boxes $nets]
}

proc eco_detailed_route {rerouted out cells} {
  set block [ord::get_db_block]
  set names [dict create]
  foreach name $rerouted {
    dict set names $name 1
  }
  set held {}
  foreach net [$block getNets] {
    if {![dict exists $names [$net getName]] && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      lappend held $net
    }
  }
  set grow [expr {[$block getDbUnitsPerMicron] * $::env(ECO1_ROUTE_HALO)}]
  # The cells that this route places wires to
  set boxes {}
  foreach inst $cells {
    set box [$inst getBBox]
    lappend boxes [list [expr {round([$box xMin] - $grow)}] [expr {round([$box yMin] - $grow)}] \
                        [expr {round([$box xMax] + $grow)}] [expr {round([$box yMax] + $grow)}]]
  }
  set free [dict create]
  foreach net [eco_nets_on $held $boxes $::env(ECO1_FREE_LAYERS)] {
    dict set free [$net getName] 1
  }
  set types [dict create]
  foreach net $held {
    dict set types [$net getName] [$net getWireType]
    if {![dict exists $free [$net getName]]} {
      $net setWireType FIXED
    }
  }
  for {set round 1} {1} {incr round} {
    set fixed [expr {[llength $held] - [dict size $free]}]
    puts "eco1: routing round $round, [llength $rerouted] nets routed, [llength $boxes] new cells, [dict size $free] held nets free to move, $fixed fixed"
    set failed [catch {
      detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -output_drc $out
    } message]
    if {$failed} {
      puts "eco1: routing round $round stopped: $message"
    }
    set left [expr {[file exists $out] ? [llength [lindex [eco_violations $out] 0]] : -1}]
    if {!$failed && $left == 0} {
      break
    }
    if {$fixed == 0} {
      error "eco1: the route leaves violations with every held net free to move"
    }
    # Free the held nets of the violations and those with wires on them, or
    # after a pin that the router could not reach, those with wires on the
    # free layers over the new cells grown by 1 um; after the last round, or
    # where that frees nothing, free them all
    set before [dict size $free]
    if {$round < $::env(ECO1_ROUTE_ROUNDS) && $failed} {
      set wide [lmap box $boxes {
        lassign $box x0 y0 x1 y1
        set um [$block getDbUnitsPerMicron]
        list [expr {$x0 - $um}] [expr {$y0 - $um}] [expr {$x1 + $um}] [expr {$y1 + $um}]
      }]
      foreach net [eco_nets_on $held $wide $::env(ECO1_FREE_LAYERS)] {
        dict set free [$net getName] 1
      }
    }
    if {$round < $::env(ECO1_ROUTE_ROUNDS) && !$failed} {
      lassign [eco_violations $out] places sources
      foreach name $sources {
        if {[dict exists $types $name]} {
          dict set free $name 1
        }
      }
      foreach net [eco_nets_on $held $places all] {
        dict set free [$net getName] 1
      }
    }
    if {[dict size $free] == $before} {
      foreach net $held {
        dict set free [$net getName] 1
      }
    }
    foreach net $held {
      if {[dict exists $free [$net getName]]} {
        $net setWireType [dict get $types [$net getName]]
      }
    }
  }
  foreach net $held {
    $net setWireType [dict get $types [$net getName]]
  }
}

proc eco_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Nearest placed cell of a master pattern, with a pin on a net
proc eco_nearest {pattern pin point} {
  set best ""
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [[$inst getMaster] getName]] || [dict exists $::eco_new_names [$inst getName]]} {
      continue
    }
    set term [$inst findITerm $pin]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
      continue
    }
    set distance [eco_distance [eco_center $inst] $point]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# ----------------------------------------------------------------------------
# Clock, test and scan enable nets beside the sequencer
# ----------------------------------------------------------------------------
# The new cells hang on the leaf that clocks the sequencer's stream edge
# flops, which no gate drives.
set eco_new_names [dict create]
set anchor [$eco_block findInst {u_sequencer.fwd_edge$_DFF_P_}]
if {$anchor eq "NULL"} {
  foreach inst [$eco_block getInsts] {
    if {[string match {u_sequencer.fwd_edge*} [$inst getName]]} {
      set anchor $inst
    }
  }
}
if {$anchor eq "NULL"} {
  error "eco1: no u_sequencer.fwd_edge flop"
}
set eco_point     [eco_center $anchor]
set eco_clock_net [[$anchor findITerm CLK] getNet]

set net $eco_clock_net
while {1} {
  set driver [eco_driver $net]
  if {$driver eq ""} {
    break
  }
  set master [[[$driver getInst] getMaster] getName]
  if {[string match ICG* $master]} {
    error "eco1: [$eco_clock_net getName] is behind the gate [[$driver getInst] getName]"
  }
  set input [[$driver getInst] findITerm A]
  if {$input eq "NULL"} {
    error "eco1: [$eco_clock_net getName] is driven by $master"
  }
  set net [$input getNet]
}
if {[llength [$net getBTerms]] != 1 || [[lindex [$net getBTerms] 0] getName] ne "core_clk"} {
  error "eco1: [$eco_clock_net getName] does not come from core_clk"
}

set eco_test_net        [[[eco_nearest ICG* SE $eco_point] findITerm SE] getNet]
set eco_scan_enable_net [[[eco_nearest SDFH* SE $eco_point] findITerm SE] getNet]
puts $eco_log "clock leaf      [$eco_clock_net getName]"
puts $eco_log "test enable     [$eco_test_net getName]"
puts $eco_log "scan enable     [$eco_scan_enable_net getName]"

# ----------------------------------------------------------------------------
# Logic of the patched netlist
# ----------------------------------------------------------------------------
# The router follows every net that the edits change from here on
global_route -start_incremental
source $::env(ECO_EDITS)

# The wrapper's gate gave a 65.6 ps clock slew at the 15 record flops, over
# the 60 ps limit (run eco1-full-3), so the record's gate takes the kit's
# stronger gate, which the top's other inferred gates use
$eco_gate swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
foreach inst $eco_added_cells {
  dict set eco_new_names [$inst getName] 1
}

# ----------------------------------------------------------------------------
# Buffer chains that the new cones take over
# ----------------------------------------------------------------------------
# The edits hang the new cones on the nets at the registers and ports. The
# old cones read the same signals at the ends of the buffer chains that the
# start's repair built, often some 200 um away, and those chains would go
# with the old cones, to be built again by the repair as new cells and nets
# (run eco1-full-4: 96 start buffers removed, 237 slew and length buffers
# added). Each new load therefore moves to the net of its signal's buffer
# tree that most of the old cone's gates read, and the chain stays.
proc eco_is_buffer {inst} {
  return [regexp {^(BUFx|HB[0-9])} [[$inst getMaster] getName]]
}

# The removal below, run dry: the old cones and the chains that feed only them
proc eco_old_cone {old_nets} {
  set block   [ord::get_db_block]
  set removed [dict create]
  set pending $old_nets
  while {[llength $pending] > 0} {
    set name    [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![dict exists $removed [[$iterm getInst] getName]]} {
        incr loads
      }
    }
    if {$loads > 0} {
      continue
    }
    set driver [eco_driver $net]
    if {$driver eq ""} {
      continue
    }
    set inst [$driver getInst]
    if {[dict exists $removed [$inst getName]] || [regexp {^(DFF|SDF|ICG|DLL|DHL|fakeram|tmb_)} [[$inst getMaster] getName]]} {
      continue
    }
    dict set removed [$inst getName] 1
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {[$iterm isInputSignal] && $input ne "NULL" && [$input getSigType] ni {POWER GROUND}} {
        lappend pending [$input getName]
      }
    }
  }
  return $removed
}

# A net and the nets behind the start's buffers that it drives
proc eco_buffer_tree {root} {
  set tree  [list $root]
  for {set i 0} {$i < [llength $tree]} {incr i} {
    foreach iterm [[lindex $tree $i] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && ![dict exists $::eco_new_names [$inst getName]] && [eco_is_buffer $inst]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL" && [lsearch -exact $tree $out] < 0} {
          lappend tree $out
        }
      }
    }
  }
  return $tree
}

set old_cone [eco_old_cone $eco_old_nets]
set roots [dict create]
foreach inst $eco_added_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set driver [eco_driver $net]
    if {$driver eq "" || ![dict exists $eco_new_names [[$driver getInst] getName]]} {
      dict set roots [$net getName] $net
    }
  }
}
set eco_moved_loads 0
set eco_taken_trees 0
dict for {name root} $roots {
  if {!$::env(ECO1_TAKE_TREES)} {
    break
  }
  set tree [eco_buffer_tree $root]
  if {[llength $tree] == 1} {
    continue
  }
  set best  ""
  set most  0
  foreach net $tree {
    set count 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [dict exists $old_cone [$inst getName]] && ![eco_is_buffer $inst]} {
        incr count
      }
    }
    if {$count > $most} {
      set best $net
      set most $count
    }
  }
  if {$best eq "" || $best eq $root} {
    continue
  }
  incr eco_taken_trees
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal] && [dict exists $eco_new_names [[$iterm getInst] getName]]} {
      $iterm disconnect
      $iterm connect $best
      incr eco_moved_loads
    }
  }
}
puts "eco1: $eco_moved_loads new loads moved to the ends of $eco_taken_trees start buffer trees"

# Old cones that now drive nothing
set eco_removed {}
set eco_touched [dict create]
set pending $eco_old_nets
while {[llength $pending] > 0} {
  set name    [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set net [$eco_block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0} {
    dict set eco_touched $name 1
    continue
  }
  set driver [eco_driver $net]
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    continue
  }
  set inst   [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDF|ICG|DLL|DHL|fakeram|tmb_)} $master]} {
    dict set eco_touched $name 1
    continue
  }
  foreach iterm [$inst getITerms] {
    set input [$iterm getNet]
    if {[$iterm isInputSignal] && $input ne "NULL" && [$input getSigType] ni {POWER GROUND}} {
      lappend pending [$input getName]
    }
  }
  lappend eco_removed [list [$inst getName] $master]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
puts "eco1: [llength $eco_added_cells] cells added, [llength $eco_removed] removed"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Each new cell goes to the mean place of the cells it connects to, new
# cells that see only new cells after them
proc eco_neighbours {inst placed} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[llength [$net getITerms]] > 40} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst && [dict exists $placed [$cell getName]]} {
        lappend points [dict get $placed [$cell getName]]
      }
    }
  }
  return $points
}

set placed [dict create]
foreach inst [$eco_block getInsts] {
  if {![dict exists $eco_new_names [$inst getName]]} {
    dict set placed [$inst getName] [eco_center $inst]
  }
}
set unplaced $eco_added_cells
for {set round 0} {$round < 10 && [llength $unplaced] > 0} {incr round} {
  set next {}
  set found [dict create]
  foreach inst $unplaced {
    set points [eco_neighbours $inst $placed]
    if {[llength $points] == 0} {
      lappend next $inst
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    dict set found [$inst getName] [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
  set placed [dict merge $placed $found]
  set unplaced $next
}
foreach inst $unplaced {
  dict set placed [$inst getName] $eco_point
}

# Each new cell takes the nearest stretch of its size in a row that holds
# only fill and decap cells, which give way. Every start cell stays put.
set row_segments [dict create]
foreach row [$eco_block getRows] {
  set box [$row getBBox]
  dict lappend row_segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_height [[lindex [$eco_block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
set site_width [[[lindex [$eco_block getRows] 0] getSite] getWidth]

set taken [dict create]
foreach inst [$eco_block getInsts] {
  if {[dict exists $eco_new_names [$inst getName]] || [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    if {[dict exists $row_segments $y]} {
      dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
  }
}
# Halos of macros and placement blockages count as taken
set blocked {}
foreach inst [$eco_block getInsts] {
  set halo [$inst getHalo]
  if {$halo ne "NULL" && $halo ne ""} {
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  }
}
foreach blockage [$eco_block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach area $blocked {
  lassign $area x0 y0 x1 y1
  dict for {y segments} $row_segments {
    if {$y + $row_height > $y0 && $y < $y1} {
      dict lappend taken $y [list $x0 $x1]
    }
  }
}
puts "eco1: [llength $blocked] halos and blockages"

dict for {y spans} $taken {
  dict set taken $y [lsort -integer -index 0 $spans]
}
set row_origin [lindex [lsort -integer [dict keys $row_segments]] 0]

proc eco_free_spot {x y width} {
  set best ""
  set best_cost 0
  set rows [lsort -integer [dict keys $::row_segments]]
  foreach row_y $rows {
    set cost_y [expr {abs($row_y - $y)}]
    if {$best ne "" && $cost_y >= $best_cost} {
      continue
    }
    set spans {}
    if {[dict exists $::taken $row_y]} {
      set spans [dict get $::taken $row_y]
    }
    foreach segment [dict get $::row_segments $row_y] {
      lassign $segment low high orient
      set edges [list $low]
      foreach span $spans {
        if {[lindex $span 1] <= $low || [lindex $span 0] >= $high} {
          continue
        }
        lappend edges [lindex $span 0] [lindex $span 1]
      }
      lappend edges $high
      foreach {gap_low gap_high} $edges {
        set gap_low [expr {$low + (($gap_low - $low + $::site_width - 1) / $::site_width) * $::site_width}]
        if {$gap_high - $gap_low < $width} {
          continue
        }
        set spot [expr {$x - $width / 2}]
        set spot [expr {$low + (($spot - $low) / $::site_width) * $::site_width}]
        if {$spot < $gap_low} {
          set spot $gap_low
        }
        if {$spot + $width > $gap_high} {
          set spot [expr {$low + (($gap_high - $width - $low) / $::site_width) * $::site_width}]
        }
        if {$spot < $gap_low} {
          continue
        }
        set cost [expr {$cost_y + abs($spot + $width / 2 - $x)}]
        if {$best eq "" || $cost < $best_cost} {
          set best [list $spot $row_y $orient]
          set best_cost $cost
        }
      }
    }
  }
  return $best
}

# Places each cell of the list on a free stretch and removes the fill cells there
proc eco_place_cells {cells placed} {
  set chosen [dict create]
  foreach inst $cells {
    lassign [dict get $placed [$inst getName]] x y
    set width [[$inst getMaster] getWidth]
    set spot [eco_free_spot $x $y $width]
    if {$spot eq ""} {
      error "eco1: no free stretch for [$inst getName]"
    }
    lassign $spot spot_x spot_y orient
    $inst setOrient $orient
    $inst setLocation $spot_x $spot_y
    $inst setPlacementStatus PLACED
    dict lappend ::taken $spot_y [list $spot_x [expr {$spot_x + $width}]]
    dict set ::taken $spot_y [lsort -integer -index 0 [dict get $::taken $spot_y]]
    dict lappend chosen $spot_y [list $spot_x [expr {$spot_x + $width}]]
    dict set ::eco_spots [$inst getName] [list $spot_x $spot_y]
  }
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(FILLER|DECAP)} $master]} {
      continue
    }
    set box [$inst getBBox]
    if {![dict exists $chosen [$box yMin]]} {
      continue
    }
    foreach span [dict get $chosen [$box yMin]] {
      if {[$box xMin] < [lindex $span 1] && [lindex $span 0] < [$box xMax]} {
        lappend ::eco_removed [list [$inst getName] $master]
        odb::dbInst_destroy $inst
        incr removed
        break
      }
    }
  }
  return $removed
}

set eco_spots [dict create]
set eco_fill_removed [eco_place_cells $eco_added_cells $placed]
puts "eco1: $eco_fill_removed fill cells removed"

set eco_status [dict create]
foreach inst [$eco_block getInsts] {
  if {![dict exists $eco_new_names [$inst getName]]} {
    dict set eco_status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
set shifted 0
dict for {name spot} $eco_spots {
  set location [[$eco_block findInst $name] getLocation]
  if {$location ne $spot} {
    incr shifted
    if {$shifted <= 10} {
      puts "eco1: $name planned at $spot, legal at $location, [[[$eco_block findInst $name] getMaster] getName]"
    }
  }
}
puts "eco1: $shifted new cells moved by legalization"
foreach inst [$eco_block getInsts] {
  if {[dict exists $eco_status [$inst getName]]} {
    $inst setPlacementStatus [dict get $eco_status [$inst getName]]
  }
}
check_placement

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Chains are traced from scan_in, through buffers, SI pins and QN outputs
proc eco_next_flops {net} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
      lappend flops $inst
    } elseif {[string match BUF* $master] || [string match DLL* $master]} {
      set out [[$inst findITerm [expr {[string match DLL* $master] ? "Q" : "Y"}]] getNet]
      if {$out ne "NULL"} {
        set flops [concat $flops [eco_next_flops $out]]
      }
    }
  }
  return $flops
}

set chain_of [dict create]
foreach bterm [$eco_block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set next [eco_next_flops $net]
    if {[llength $next] != 1} {
      break
    }
    set flop [lindex $next 0]
    if {[dict exists $eco_new_names [$flop getName]]} {
      break
    }
    dict set chain_of [$flop getName] $index
    set net [[$flop findITerm QN] getNet]
  }
}

set core_flops [dict create]
foreach register [all_registers -clock [get_clocks core_clk] -edge_triggered -cells] {
  dict set core_flops [[sta::sta_to_db_inst $register] getName] 1
}

# Each new flop goes ahead of the nearest old core_clk flop whose scan input
# comes from another core_clk flop, one new flop a chain
set used [dict create]
foreach flop [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $eco_new_flops] {
  set point [eco_center $flop]
  set best ""
  set best_distance 0
  foreach inst [$eco_block getInsts] {
    set name [$inst getName]
    if {![dict exists $chain_of $name] || ![dict exists $core_flops $name] || [dict exists $used [dict get $chain_of $name]]} {
      continue
    }
    set source [eco_driver [[$inst findITerm SI] getNet]]
    while {$source ne "" && [string match BUF* [[[$source getInst] getMaster] getName]]} {
      set source [eco_driver [[[$source getInst] findITerm A] getNet]]
    }
    if {$source eq "" || ![dict exists $core_flops [[$source getInst] getName]]} {
      continue
    }
    set distance [eco_distance [eco_center $inst] $point]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco1: no chain left for [$flop getName]"
  }
  set chain [dict get $chain_of [$best getName]]
  dict set used $chain 1
  set entry [$best findITerm SI]
  set previous [$entry getNet]
  $entry disconnect
  [$flop findITerm SI] connect $previous
  $entry connect [[$flop findITerm QN] getNet]
  dict set eco_touched [$previous getName] 1
  puts $eco_log [format "scan chain %3d  %-44s before %s" $chain [$flop getName] [$best getName]]
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Every net whose pins changed loses its wires and is routed again
set new_nets [dict create]
foreach inst $eco_added_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set new_nets [$net getName] 1
    }
  }
}
set rerouted {}
foreach net [$eco_block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set changed [expr {![dict exists $eco_start_nets $name] || [dict get $eco_start_nets $name] != [llength [$net getITerms]]
                     || [dict exists $eco_touched $name] || [dict exists $new_nets $name]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      if {[dict exists $eco_new_names [[$iterm getInst] getName]] || ![dict exists $eco_start_insts [[$iterm getInst] getName]]} {
        set changed 1
        break
      }
    }
  }
  if {$changed} {
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
      odb::dbWire_destroy $wire
    }
    lappend rerouted $name
  }
}
puts "eco1: [llength $rerouted] nets routed again"
global_route -end_incremental
eco_detailed_route $rerouted $eco_out/eco1_drc.rpt $eco_added_cells

# ----------------------------------------------------------------------------
# Repair of the new paths
# ----------------------------------------------------------------------------
# On the extracted wires and the built tree, as the flow's last stage times
# them. Start cells and the nets that the edit left alone may not change.
source [file join [file dirname [info script]] final_rc.tcl]
define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

set ends {}
foreach inst [concat $eco_new_flops [lmap name $eco_rebuilt {$eco_block findInst $name}]] {
  lappend ends [get_pins -of_objects [sta::db_inst_to_sta $inst] -filter "direction == input"]
}
set ends [concat {*}$ends]

# A second pass takes back what the second route cost, where setup at the
# slow corner ends under zero
for {set pass 1} {$pass <= 2} {incr pass} {
  if {$pass > 1} {
    extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
    set worst ""
    foreach path [find_timing_paths -path_delay max -scenes slow -to $ends -group_path_count 1000 -endpoint_path_count 1] {
      if {$worst eq "" || [get_property $path slack] < $worst} {
        set worst [get_property $path slack]
      }
    }
    puts "eco1: worst setup slack of the new paths after pass [expr {$pass - 1}]: $worst"
    if {$worst >= 0} {
      break
    }
  }
  set rerouted_names [dict create]
  foreach name $rerouted {
    dict set rerouted_names $name 1
  }
  set keep_cells {}
  foreach inst [$eco_block getInsts] {
    if {[dict exists $eco_start_insts [$inst getName]]} {
      lappend keep_cells [sta::db_inst_to_sta $inst]
    }
  }
  set keep_nets {}
  foreach net [$eco_block getNets] {
    if {![dict exists $rerouted_names [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
      lappend keep_nets [sta::db_net_to_sta $net]
    }
  }
  set before [dict create]
  foreach inst [$eco_block getInsts] {
    dict set before [$inst getName] 1
  }
  set pass_nets [dict create]
  foreach net [$eco_block getNets] {
    dict set pass_nets [$net getName] [llength [$net getITerms]]
  }

  # The router follows every net that the repair changes from here on
  global_route -start_incremental
  set_dont_touch $keep_cells
  set_dont_touch $keep_nets

  set_case_analysis 0 [get_ports {scan_en test_mode}]
  repair_design
  repair_timing -setup -setup_margin $::env(ECO1_SETUP_MARGIN) -skip_pin_swap
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_timing -hold -hold_margin $::env(ECO1_HOLD_MARGIN) -setup_margin 0 -skip_pin_swap
  unset_dont_touch $keep_cells
  unset_dont_touch $keep_nets

  # Repair cells take free stretches beside their nets, the rest stays put
  set repair_cells {}
  foreach inst [$eco_block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend repair_cells $inst
      lappend eco_added_cells $inst
      dict set eco_new_names [$inst getName] 1
    }
  }
  set placed [dict create]
  foreach inst $repair_cells {
    dict set placed [$inst getName] [eco_center $inst]
  }
  incr eco_fill_removed [eco_place_cells $repair_cells $placed]
  puts "eco1: [llength $repair_cells] repair cells placed"
  foreach inst [$eco_block getInsts] {
    if {![dict exists $eco_new_names [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$eco_block getInsts] {
    if {[dict exists $eco_status [$inst getName]]} {
      $inst setPlacementStatus [dict get $eco_status [$inst getName]]
    }
  }

  # Nets whose pins changed in this pass, the repair cells' among them
  foreach net [$eco_block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set changed [expr {![dict exists $pass_nets $name] || [dict get $pass_nets $name] != [llength [$net getITerms]]}]
    foreach iterm [$net getITerms] {
      if {![dict exists $before [[$iterm getInst] getName]]} {
        set changed 1
      }
    }
    if {$changed} {
      set wire [$net getWire]
      if {$wire ne "NULL" && $wire ne ""} {
        odb::dbWire_destroy $wire
      }
      if {![dict exists $rerouted_names $name]} {
        lappend rerouted $name
        dict set rerouted_names $name 1
      }
    }
  }
  global_route -end_incremental
  eco_detailed_route $rerouted $eco_out/eco1_drc.rpt $repair_cells
}

filler_placement -prefix eco1_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement

# ----------------------------------------------------------------------------
# Timing of the new paths
# ----------------------------------------------------------------------------
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

set timing [open $eco_out/eco1_timing.txt w]
foreach scene {slow fast} {
  foreach delay {max min} {
    set worst ""
    foreach path [find_timing_paths -path_delay $delay -scenes $scene -to $ends -group_path_count 1000 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      puts $timing [format "%-5s %-4s %9.1f  %s" $scene $delay $slack [get_full_name [get_property $path endpoint]]]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    puts "eco1: worst $delay slack of the new and rebuilt registers at $scene: $worst"
  }
}
close $timing

# ----------------------------------------------------------------------------
# Record of the change
# ----------------------------------------------------------------------------
set added 0
foreach inst [$eco_block getInsts] {
  set name [$inst getName]
  if {![dict exists $eco_start_insts $name]} {
    puts $eco_log "added    $name [[$inst getMaster] getName]"
    incr added
  } else {
    lassign [dict get $eco_start_insts $name] location orient master
    if {$location ne [$inst getLocation]} {
      puts $eco_log "moved    $name"
    }
    if {$master ne [[$inst getMaster] getName]} {
      puts $eco_log "resized  $name $master [[$inst getMaster] getName]"
    }
  }
}
foreach entry $eco_removed {
  puts $eco_log "removed  [lindex $entry 0] [lindex $entry 1]"
}
foreach name $rerouted {
  puts $eco_log "rerouted $name"
}
close $eco_log
puts "eco1: $added cells added in all, [llength $eco_removed] removed, [llength $rerouted] nets routed again"

write_spef   $eco_out/6_final.spef
write_db     $eco_out/6_final.odb
write_def    $eco_out/6_final.def
write_verilog -remove_cells [find_physical_only_masters] $eco_out/6_final.v
