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

# ----------------------------------------------------------------------------
# North tiles' staging and parameter registers
# ----------------------------------------------------------------------------
# The checkpoint staging and parameter-set registers of the north tiles of
# columns 1 to 3 keep to the logic channel west of their column, beside the
# mouth of the row channel under that tile, whose pins face it. Their wires
# to the tile then run along the row channel under that tile alone, and
# none crosses under another tile or turns round a south tile's corner.
# Their multiplexers follow them, as only registers keep their module's name
# in the flat netlist. Column 0's are left to the placer, because the logic
# channel west of column 0 holds the checkpoint store's logic beside the
# checkpoint SRAMs.
set north_regs_reach 24.0
set north_y0 [expr {[lindex $tile_y 0] + $tile_h - $north_regs_reach}]
set north_y1 [expr {[lindex $tile_y 1] + $north_regs_reach}]
for {set column 1} {$column < 4} {incr column} {
  set x1 [lindex $tile_x $column]
  set x0 [expr {$x1 - $channel}]
  set region [odb::dbRegion_create $block north_regs$column]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($north_y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($north_y1 * $dbu)}]
  set group [odb::dbGroup_create $region north_regs$column]
  set members 0
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[string first "g_column\[$column\].u_column.staging\[1\]" $name] == 0
        || [regexp "^g_column\\\[$column\\\]\\.u_column\\.param_set\\\[\[01\]\\\]\\\[1\\\]" $name]} {
      $group addInst $inst
      incr members
    }
  }
  puts [format "North tile %d: %d staging and parameter registers in x %.3f to %.3f, y %.3f to %.3f" \
    [expr {$column + 4}] $members $x0 $x1 $north_y0 $north_y1]
}
