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

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# West block logic
# ----------------------------------------------------------------------------
# The APB registers keep to the west block beneath the checkpoint SRAMs,
# beside the APB pins. The sequencer and the BIST controller are left to the
# placer, which puts them between the columns they drive: held in the west
# block they sent every tile's control along the row channel and overflowed
# it. Only registers keep their module's name in the flat netlist, so they
# are held there and their logic follows them.
set region [odb::dbRegion_create $block west_block]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round($core_x0 * $dbu)}] [expr {round($core_y0 * $dbu)}] \
  [expr {round($west_block_x1 * $dbu)}] [expr {round(($ckpt_low_y - 1.08) * $dbu)}]
set group [odb::dbGroup_create $region west_block]
set members 0
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^u_regs\.} $name]} {
    $group addInst $inst
    incr members
  }
}
puts "West block: $members APB registers"
