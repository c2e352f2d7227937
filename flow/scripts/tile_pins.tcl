# ============================================================================
# tile_pins.tcl : tile pins by edge, banks in SRAM pin order
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set die_w [expr {double([$die dx]) / $dbu}]

source [file join [file dirname [info script]] pin_procs.tcl]

# ----------------------------------------------------------------------------
# South edge: test and control west of the clock, operands and results east
# ----------------------------------------------------------------------------
set south_layer M5
set margin      $::env(TILE_CORE_MARGIN)
set clock_x     [expr {$die_w / 2.0}]

set scan_pins {}
foreach scan_in [port_bits scan_in*] scan_out [port_bits scan_out*] {
  lappend scan_pins $scan_in $scan_out
}

set west_pins [concat \
  $scan_pins \
  [port_bits scan_en] [port_bits test_mode] [port_bits core_rst_n] \
  [port_bits ctl_*] \
  [port_bits in_param*] \
  [port_bits in_rc_ckpt*] \
  [port_bits in_rc_data*]]

set east_pins [concat \
  [port_bits in_gr_data*] \
  [port_bits out_gr_*] \
  [port_bits out_par_*]]

spread_pins $west_pins south $south_layer $margin [expr {$clock_x - 0.5}]
place_pin -pin_name core_clk -layer $south_layer -location [list $clock_x 0] -force_to_die_boundary
spread_pins $east_pins south $south_layer [expr {$clock_x + 0.5}] [expr {$die_w - $margin}]

# ----------------------------------------------------------------------------
# East edge: each bank's pins level with the SRAM pin they drive
# ----------------------------------------------------------------------------
# The banks stand east of the tile in R0, bank 0 at BANK_OFFSET and bank 1
# BANK_PITCH above it, so each pin sits at the height of its macro pin.
set east_layer M4
set sram       [[ord::get_db] findMaster $::env(BANK_MACRO)]

set sram_pin {
  rdata rd_out
  wdata wd_in
  addr  addr_in
  we    we_in
  ce    ce_in
}

foreach bank {0 1} {
  set bank_y [expr {$::env(BANK_OFFSET) + $bank * $::env(BANK_PITCH)}]
  foreach {tile_name macro_name} $sram_pin {
    foreach port [port_bits bank${bank}_${tile_name}*] {
      set bit ""
      regexp {\[[0-9]+\]$} $port bit
      set mterm [$sram findMTerm ${macro_name}${bit}]
      set box   [$mterm getBBox]
      set y     [expr {$bank_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      place_pin -pin_name $port -layer $east_layer -location [list $die_w $y] -force_to_die_boundary
    }
  }
}

# ----------------------------------------------------------------------------
# Every port placed
# ----------------------------------------------------------------------------
check_pins_placed
