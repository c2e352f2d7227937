# ============================================================================
# top_gates.tcl : root and bank clock gates beside their loads
# ============================================================================

# Placed after the taps, because the row cutting leaves a row whole under a
# fixed cell. Each cell takes the nearest free sites of its row.
source [file join [file dirname [info script]] top_plan.tcl]

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set row_h 0.27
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
set tile_master [[insts_named u_tile0] getMaster]
set clock_box   [[$tile_master findMTerm core_clk] getBBox]
set clock_x     [expr {([$clock_box xMin] + [$clock_box xMax]) / 2.0 / $dbu}]

for {set tile 0} {$tile < 8} {incr tile} {
  set column [expr {$tile % 4}]
  set row    [expr {$tile / 4}]
  set gate   [insts_named u_root_gate$tile ICG*]
  set enable [insts_named "root_enable\[$tile\]"]
  set x [floor_to [expr {[lindex $tile_x $column] + $clock_x}] $site]
  set y [expr {$core_y0 + [floor_to [expr {[lindex $tile_y $row] - $::env(MACRO_ROWS_HALO_Y) - 2 * $row_h - $core_y0}] $row_h]}]
  place_beside $gate $x $y
  place_beside $enable $x [expr {$y - $row_h}]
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
