# ============================================================================
# top_macros.tcl : tiles, banks and checkpoint SRAMs
# ============================================================================

source [file join [file dirname [info script]] top_plan.tcl]

# ----------------------------------------------------------------------------
# Tiles and their banks
# ----------------------------------------------------------------------------
# Column i holds tile i in the south row and tile i + 4 in the north row.
# The banks stand east of each tile in R0, so their west-edge pins face the
# tile's east-edge pins across the gap.
for {set tile 0} {$tile < 8} {incr tile} {
  set column [expr {$tile % 4}]
  set row    [expr {$tile / 4}]
  set x [lindex $tile_x $column]
  set y [lindex $tile_y $row]
  place_fixed [insts_named u_tile$tile] $x $y R0

  for {set bank 0} {$bank < 2} {incr bank} {
    set bank_y [expr {$y + $::env(BANK_OFFSET) + $bank * $::env(BANK_PITCH)}]
    place_fixed [insts_named u_bank${tile}_$bank $::env(BANK_MACRO)] [lindex $bank_x $column] $bank_y R0
  }
}

# ----------------------------------------------------------------------------
# Checkpoint SRAMs
# ----------------------------------------------------------------------------
# Pass 0 (u_ckpt0, u_ckpt1) in the western column, pass 1 in the eastern one
place_fixed [insts_named u_ckpt0 $::env(CKPT_MACRO)] $ckpt_west_x $ckpt_low_y  MY
place_fixed [insts_named u_ckpt1 $::env(CKPT_MACRO)] $ckpt_west_x $ckpt_high_y MY
place_fixed [insts_named u_ckpt2 $::env(CKPT_MACRO)] $ckpt_east_x $ckpt_low_y  R0
place_fixed [insts_named u_ckpt3 $::env(CKPT_MACRO)] $ckpt_east_x $ckpt_high_y R0
