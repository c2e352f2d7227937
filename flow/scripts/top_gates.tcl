# ============================================================================
# top_gates.tcl : root and bank clock gates beside their loads
# ============================================================================

# Placed after the taps, because the row cutting leaves a row whole under a
# fixed cell. Each cell takes the nearest free sites of its row.
source [file join [file dirname [info script]] top_plan.tcl]

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set site  0.054

# Lower left corner of the free stretch nearest x in the row at y
proc free_spot {inst x y} {
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  set width [[$inst getMaster] getWidth]
  set y0    [expr {round($y * $dbu)}]
  set y1    [expr {$y0 + [[$inst getMaster] getHeight]}]
  set taken {}
  foreach other [$block getInsts] {
    if {$other eq $inst || [$other getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    set box [$other getBBox]
    if {[$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend taken [list [$box xMin] [$box xMax]]
    }
  }
  set step [expr {round(0.054 * $dbu)}]
  for {set shift 0} {$shift < 200} {incr shift} {
    foreach sign {1 -1} {
      set x0 [expr {round($x * $dbu) + $sign * $shift * $step}]
      set clear 1
      foreach span $taken {
        if {$x0 < [lindex $span 1] && [lindex $span 0] < $x0 + $width} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return [expr {double($x0) / $dbu}]
      }
    }
  }
  error "no free sites for [$inst getName] near $x $y"
}

# Placed in the orientation of its row, so its rails match the row's
proc place_beside {inst x y} {
  set dbu [[ord::get_db_block] getDefUnits]
  set orient ""
  foreach row [[ord::get_db_block] getRows] {
    lassign [$row getOrigin] row_x row_y
    if {$row_y == round($y * $dbu)} {
      set orient [$row getOrient]
      break
    }
  }
  if {$orient eq ""} {
    error "no row at $y for [$inst getName]"
  }
  place_fixed $inst [free_spot $inst $x $y] $y $orient
}

# ----------------------------------------------------------------------------
# Root gates
# ----------------------------------------------------------------------------
# Each stands just south of its tile's clock pin, with the register that
# holds its enable beside it.
for {set tile 0} {$tile < 4} {incr tile} {
  set gate   [insts_named u_root_gate$tile ICG*]
  set enable [insts_named "root_enable\[$tile\]"]
  set x [root_gate_x $tile]
  set y [root_gate_y 0]
  place_beside $gate $x $y
  place_beside $enable $x [expr {$y - $row_h}]
}

# The north tiles' gates stand in the channel between the rows, where no
# other cell does. Each gate and enable register abuts the tap nearest to
# the clock pin in its row, so that its well has a tap.
proc tap_near {x y} {
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  set best ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(TAP_CELL_NAME)} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMin] != round($y * $dbu)} {
      continue
    }
    set distance [expr {abs([$box xMax] - round($x * $dbu))}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no tap in the row at $y"
  }
  return $best
}

proc place_on_tap {inst x y} {
  set dbu [[ord::get_db_block] getDefUnits]
  set tap [tap_near $x $y]
  place_fixed $inst [expr {double([[$tap getBBox] xMax]) / $dbu}] $y [$tap getOrient]
}

for {set tile 4} {$tile < 8} {incr tile} {
  set x [root_gate_x $tile]
  set y [root_gate_y 1]
  place_on_tap [insts_named u_root_gate$tile ICG*] $x $y
  place_on_tap [insts_named "root_enable\[$tile\]"] $x [expr {$y - $row_h}]
}

# ----------------------------------------------------------------------------
# Bank gates
# ----------------------------------------------------------------------------
# Each stands in the gap between its tile and banks, level with the space
# between the two banks.
for {set tile 0} {$tile < 8} {incr tile} {
  set column [expr {$tile % 4}]
  set row    [expr {$tile / 4}]
  set gate   [insts_named u_bank_gate$tile ICG*]
  set enable [insts_named "bank_enable\[$tile\]"]
  set x [expr {[lindex $tile_x $column] + $tile_w + $::env(MACRO_ROWS_HALO_X)}]
  set y [expr {$core_y0 + [floor_to [expr {[lindex $tile_y $row] + $::env(BANK_OFFSET) + $::env(BANK_PITCH) - $core_y0}] $row_h]}]
  place_beside $gate $x $y
  place_beside $enable $x [expr {$y - $row_h}]
}

# ----------------------------------------------------------------------------
# Row channel
# ----------------------------------------------------------------------------
# Every north tile's pins face the channel between the rows, so the channel
# is kept for wires by a hard blockage. With repair buffers standing in it,
# the router could not turn wires round the tiles' corners. The blockage
# leaves out only the sites of the north tiles' root gates and enable
# registers and of the taps they abut, and the taps under it go, since
# detailed placement refuses a fixed cell inside a hard blockage.
set channel_x0 [expr {[lindex $tile_x 0] - $channel}]
set channel_y0 [expr {[lindex $tile_y 0] + $tile_h}]
set channel_y1 [lindex $tile_y 1]
set band_y0 [expr {[root_gate_y 1] - $row_h}]
set band_y1 [expr {[root_gate_y 1] + $row_h}]

proc hard_blockage {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}

hard_blockage $channel_x0 $channel_y0 $core_x1 $band_y0
hard_blockage $channel_x0 $band_y1 $core_x1 $channel_y1
foreach {y0 kind} [list $band_y0 enable [expr {$band_y0 + $row_h}] gate] {
  set x $channel_x0
  for {set tile 4} {$tile < 8} {incr tile} {
    if {$kind eq "gate"} {
      set box [[insts_named u_root_gate$tile ICG*] getBBox]
    } else {
      set box [[insts_named "root_enable\[$tile\]"] getBBox]
    }
    set tap [tap_near [expr {double([$box xMin]) / $dbu}] $y0]
    hard_blockage $x $y0 [expr {double([[$tap getBBox] xMin]) / $dbu}] [expr {$y0 + $row_h}]
    set x [expr {double([$box xMax]) / $dbu}]
  }
  hard_blockage $x $y0 $core_x1 [expr {$y0 + $row_h}]
}

set removed 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set area [$blockage getBBox]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(TAP_CELL_NAME)} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$area xMax] && [$box xMax] > [$area xMin] &&
        [$box yMin] < [$area yMax] && [$box yMax] > [$area yMin]} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
}
puts "Row channel: $removed taps removed under hard blockages"
