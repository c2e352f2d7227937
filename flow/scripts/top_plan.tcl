# ============================================================================
# top_plan.tcl : top positions and placement helpers
# ============================================================================

# Tiles and banks sit on a 0.432 um grid in x (sites and M5 tracks) and a
# 0.048 um grid in y (M4 tracks), so the tiles' bank pins and the SRAMs'
# pins meet on the same M4 tracks. Channels are rounded down.

proc floor_to {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc ceil_to {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

# Instances whose name, without escapes, starts with a prefix
proc insts_named {prefix {master_pattern *}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[string first $prefix $name] == 0 && [string match $master_pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] instances named $prefix ($master_pattern)"
  }
  return [lindex $found 0]
}

proc place_fixed {inst x y orient} {
  set dbu [[ord::get_db_block] getDefUnits]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

set plan_block [ord::get_db_block]
set plan_dbu   [$plan_block getDefUnits]
set plan_core  [$plan_block getCoreArea]
set core_x0 [expr {double([$plan_core xMin]) / $plan_dbu}]
set core_y0 [expr {double([$plan_core yMin]) / $plan_dbu}]
set core_x1 [expr {double([$plan_core xMax]) / $plan_dbu}]
set core_y1 [expr {double([$plan_core yMax]) / $plan_dbu}]

set tile_w  $::env(TILE_WIDTH)
set tile_h  $::env(TILE_HEIGHT)
set gap     $::env(BANK_GAP)
set channel $::env(TOP_CHANNEL)

set database [ord::get_db]
set bank_w [expr {double([[$database findMaster $::env(BANK_MACRO)] getWidth]) / $plan_dbu}]
set bank_h [expr {double([[$database findMaster $::env(BANK_MACRO)] getHeight]) / $plan_dbu}]
set ckpt_w [expr {double([[$database findMaster $::env(CKPT_MACRO)] getWidth]) / $plan_dbu}]
set ckpt_h [expr {double([[$database findMaster $::env(CKPT_MACRO)] getHeight]) / $plan_dbu}]

# ----------------------------------------------------------------------------
# West block: checkpoint SRAMs against the north edge
# ----------------------------------------------------------------------------
# The western column is mirrored, so both columns face the logic channel.
set ckpt_west_x $core_x0
set ckpt_east_x [floor_to [expr {$ckpt_west_x + $ckpt_w + $::env(CKPT_CHANNEL)}] 0.054]
set ckpt_low_y  [floor_to [expr {$core_y1 - $::env(CKPT_PITCH) - $ckpt_h}] 2.16]
set ckpt_high_y [expr {$ckpt_low_y + $::env(CKPT_PITCH)}]
set west_block_x1 [expr {$ckpt_east_x + $ckpt_w}]

# ----------------------------------------------------------------------------
# Tile columns and rows
# ----------------------------------------------------------------------------
set column_pitch [floor_to [expr {$tile_w + $gap + $bank_w + $channel}] 0.432]
set column_x0    [floor_to [expr {$west_block_x1 + $channel}] 0.432]
set row_y0       [ceil_to  [expr {$core_y0 + $::env(TOP_STRIP_HEIGHT)}] 2.16]
set row_pitch    [floor_to [expr {$tile_h + $channel}] 0.048]

set tile_x {}
set bank_x {}
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$column_x0 + $column * $column_pitch}]
  lappend tile_x $x
  lappend bank_x [expr {$x + $tile_w + $gap}]
}
set tile_y [list $row_y0 [expr {$row_y0 + $row_pitch}]]

set east_edge  [expr {[lindex $bank_x end] + $bank_w}]
set north_edge [expr {[lindex $tile_y end] + $tile_h}]
if {$east_edge > $core_x1 + 1e-6 || $north_edge > $core_y1 + 1e-6} {
  error "tiles reach x $east_edge, y $north_edge beyond the core ($core_x1, $core_y1)"
}

# ----------------------------------------------------------------------------
# Root gates
# ----------------------------------------------------------------------------
# Each stands two rows south of its tile's clock pin
set row_h 0.27

# The hooks are sourced inside a procedure, so the plan's variables are the
# caller's, not global.
proc root_gate_y {row} {
  upvar 1 core_y0 core_y0 tile_y tile_y row_h row_h
  set y [expr {[lindex $tile_y $row] - $::env(MACRO_ROWS_HALO_Y) - 2 * $row_h - $core_y0}]
  return [expr {$core_y0 + [floor_to $y $row_h]}]
}

proc root_gate_x {tile} {
  upvar 1 tile_x tile_x plan_dbu plan_dbu
  set master [[insts_named u_tile$tile] getMaster]
  set pin    [[$master findMTerm core_clk] getBBox]
  set pin_x  [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $plan_dbu}]
  return [floor_to [expr {[lindex $tile_x [expr {$tile % 4}]] + $pin_x}] 0.054]
}
