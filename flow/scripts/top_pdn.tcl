# ============================================================================
# top_pdn.tcl : top grid from rails to the M8 and M9 bump mesh
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# M5 and M6 are sparser than the tile's, because the top's own logic draws
# less current and the row channel needs the M6 tracks to reach the north
# tiles' pins. M7 runs over the whole die and lands on the tiles' M6 straps.
# The M8 and M9 mesh follows the bump grid, with a strap of each net under
# every bump (offsets place strap centres from the core's corner).
set core    [[ord::get_db_block] getCoreArea]
set dbu     [[ord::get_db_block] getDefUnits]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]

set mesh_width   $::env(MESH_WIDTH)
set mesh_pitch   $::env(MESH_PITCH)
set mesh_spacing [expr {2 * $::env(BUMP_STRAP_OFFSET) - $mesh_width}]
set m9_offset [expr {fmod($::env(BUMP_X0) - $::env(BUMP_STRAP_OFFSET) - $core_x0, $mesh_pitch)}]
set m8_offset [expr {fmod($::env(BUMP_Y0) - $::env(BUMP_STRAP_OFFSET) - $core_y0, $mesh_pitch)}]

define_pdn_grid -name top -voltage_domains CORE -starts_with POWER -pins M9

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.416 -pitch 10.8 -offset 4.32
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $m8_offset
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $m9_offset

# Cut pitches above M6 keep the vias apart by the deck's via spacing
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Tiles and SRAMs
# ----------------------------------------------------------------------------
# The tiles' supply pins are M6 straps under the top's M7. The SRAMs' M4
# rails meet the M5 straps that pass over them.
# The halo stops the top's own M5 and M6 straps short of each tile, whose
# abstract blocks those layers up to its edge.
define_pdn_grid -name tiles -macro -cells tmb_tile -voltage_domains CORE -halo 0.5
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.34 0.08}

define_pdn_grid -name srams -macro -cells [list $::env(BANK_MACRO) $::env(CKPT_MACRO)] \
  -voltage_domains CORE
add_pdn_connect -grid srams -layers {M4 M5}
