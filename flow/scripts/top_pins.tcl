# ============================================================================
# top_pins.tcl : stream pins in lane order, control pins west
# ============================================================================

source [file join [file dirname [info script]] pin_procs.tcl]
source [file join [file dirname [info script]] top_plan.tcl]

# Bits of one lane of a stream: lane l of a beat is bits [width*l +: width]
proc lane_bits {stream width lane} {
  set names {}
  for {set bit [expr {$width * $lane}]} {$bit < $width * ($lane + 1)} {incr bit} {
    lappend names "${stream}\[$bit\]"
  }
  return $names
}

# ----------------------------------------------------------------------------
# South edge: stream lanes under their columns
# ----------------------------------------------------------------------------
# Lanes 4i to 4i + 3 feed the tiles of column i, so their fwd, rev and grad
# bits sit under that column, lane by lane from the west. Lane l of fwd and
# grad carries 32 bits and lane l of rev 48.
set south_layer M5
for {set column 0} {$column < 4} {incr column} {
  set lanes {}
  for {set lane [expr {4 * $column}]} {$lane < 4 * $column + 4} {incr lane} {
    lappend lanes {*}[lane_bits fwd_tdata 32 $lane]
    lappend lanes {*}[lane_bits rev_tdata 48 $lane]
    lappend lanes {*}[lane_bits grad_tdata 32 $lane]
  }
  set from [lindex $tile_x $column]
  set to   [expr {[lindex $bank_x $column] + $bank_w}]
  spread_pins $lanes south $south_layer $from $to
}

# West end: checkpoint lanes (channel 2m, then 2m + 1), then the checkpoint
# handshakes
set ckpt_pins [concat [lane_bits ckpt_tdata 64 0] [lane_bits ckpt_tdata 64 1]]
foreach name [port_bits ckpt_t*] {
  if {![string match *tdata* $name]} {
    lappend ckpt_pins $name
  }
}
spread_pins $ckpt_pins south $south_layer $core_x0 [expr {[lindex $tile_x 0] - 1.0}]

# Middle: the handshakes of fwd, rev and grad, in the channel between
# columns 1 and 2. Each valid and ready reaches the slices of all four
# columns in the same cycle, so they enter halfway along the edge.
set handshakes {}
foreach name [concat [port_bits fwd_t*] [port_bits rev_t*] [port_bits grad_t*]] {
  if {![string match *tdata* $name]} {
    lappend handshakes $name
  }
}
spread_pins $handshakes south $south_layer [expr {[lindex $bank_x 1] + $bank_w}] [lindex $tile_x 2]

# ----------------------------------------------------------------------------
# West edge: clocks, resets, APB and test, below the checkpoint SRAMs
# ----------------------------------------------------------------------------
# Clocks and resets come first from the south, beside the APB registers,
# then the APB bus, then the scan ports in chain order.
set west_layer M4
set west_pins [concat \
  core_rst_n core_clk apb_presetn apb_pclk \
  apb_psel apb_penable apb_pwrite \
  [port_bits apb_paddr*] [port_bits apb_pwdata*] [port_bits apb_prdata*] \
  apb_pready apb_pslverr irq test_mode scan_en]

set scan_pins {}
foreach scan_in [port_bits scan_in*] scan_out [port_bits scan_out*] {
  lappend scan_pins $scan_in $scan_out
}

spread_pins [concat $west_pins $scan_pins] west $west_layer \
  [expr {$core_y0 + 2.0}] [expr {$ckpt_low_y - 2.0}]

check_pins_placed
