# ============================================================================
# check_floorplan.tcl : placed level against its floorplan and scan rules
# ============================================================================

# Reads CHECK_DEF (a placed level) with the kit's LEFs and CHECK_LEFS, and
# the flow settings in the make files of CHECK_CONFIG. Writes the chain lengths to
# CHECK_CHAINS, and for the top also compares them with the tile's
# (CHECK_TILE_CHAINS). Exits non-zero on any miss.

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block  [ord::get_db_block]
set design [$block getName]
set dbu    [$block getDefUnits]
set die    [$block getDieArea]
set core   [$block getCoreArea]

set misses 0
proc miss {message} {
  global misses
  puts "MISS: $message"
  incr misses
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# ============================================================================
# Flow settings
# ============================================================================
set settings [dict create]
foreach file $::env(CHECK_CONFIG) {
  set config [open $file]
  foreach line [split [read $config] "\n"] {
    if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $config
}

proc setting {name {default ""}} {
  global settings
  if {[dict exists $settings $name]} {
    return [dict get $settings $name]
  }
  if {$default eq ""} {
    miss "flow setting $name is not set"
  }
  return $default
}

set top_layer [expr {$design eq "tmb_tile" ? "M6" : "M7"}]
if {[setting MAX_ROUTING_LAYER] ne $top_layer} {
  miss "MAX_ROUTING_LAYER is [setting MAX_ROUTING_LAYER], not $top_layer"
}
set top_level [[[ord::get_db] getTech] findLayer $top_layer]
set top_number [$top_level getRoutingLevel]

# ============================================================================
# Pins: sides and layers
# ============================================================================
proc pin_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm == "NULL"} {
    return ""
  }
  return [[lindex [$bterm getBPins] 0] getBBox]
}

proc pin_side {box} {
  global die
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}

set sides [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpin [lindex [$bterm getBPins] 0]
  if {$bpin eq "" || [$bpin getPlacementStatus] in {NONE UNPLACED}} {
    miss "pin $name is not placed"
    continue
  }
  foreach box [$bpin getBoxes] {
    if {[[$box getTechLayer] getRoutingLevel] > $top_number} {
      miss "pin $name is on [[$box getTechLayer] getName], above $top_layer"
    }
  }
  dict set sides $name [pin_side [$bpin getBBox]]
}

proc expect_side {pattern side} {
  global sides
  set found 0
  dict for {name actual} $sides {
    if {[string match $pattern $name]} {
      incr found
      if {$actual ne $side} {
        miss "pin $name is on the $actual edge, not the $side"
      }
    }
  }
  if {$found == 0} {
    miss "no pin matches $pattern"
  }
}

if {$design eq "tmb_tile"} {
  foreach pattern {core_clk core_rst_n scan_en test_mode scan_in* scan_out* ctl_* in_* out_*} {
    expect_side $pattern south
  }
  expect_side bank* east
} else {
  foreach pattern {fwd_* rev_* grad_* ckpt_*} {
    expect_side $pattern south
  }
  foreach pattern {core_clk core_rst_n apb_* irq scan_en test_mode scan_in* scan_out*} {
    expect_side $pattern west
  }
}

# ============================================================================
# Macros: orientation, facing and channels
# ============================================================================
proc inst_named {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string map {\\ ""} [$inst getName]] eq $name} {
      return $inst
    }
  }
  miss "no instance $name"
  return ""
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

if {$design eq "tmb_tile"} {
  # Bank pins level with the SRAM pins they drive, in the SRAM's pin order
  set sram [[ord::get_db] findMaster [setting BANK_MACRO]]
  set sram_pins {rdata rd_out wdata wd_in addr addr_in we we_in ce ce_in}
  foreach bank {0 1} {
    set bank_y [expr {[setting BANK_OFFSET] + $bank * [setting BANK_PITCH]}]
    foreach {tile_name macro_name} $sram_pins {
      foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![string match bank${bank}_${tile_name}* $name]} {
          continue
        }
        set bit ""
        regexp {\[[0-9]+\]$} $name bit
        set mterm [$sram findMTerm ${macro_name}${bit}]
        set want  [expr {$bank_y + ([[$mterm getBBox] yMin] + [[$mterm getBBox] yMax]) / 2.0 / $dbu}]
        set box   [[lindex [$bterm getBPins] 0] getBBox]
        set have  [um [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {abs($have - $want) > 0.05} {
          miss "pin $name at y $have, not level with $macro_name$bit at $want"
        }
      }
    }
  }
} else {
  # Tiles in R0, tile i south and tile i + 4 north in column i
  set tile_box {}
  for {set tile 0} {$tile < 8} {incr tile} {
    set inst [inst_named u_tile$tile]
    if {$inst eq ""} {
      continue
    }
    if {[$inst getOrient] ne "R0"} {
      miss "u_tile$tile is [$inst getOrient], not R0"
    }
    lappend tile_box [$inst getBBox]
  }
  for {set column 0} {$column < 4} {incr column} {
    set south [lindex $tile_box $column]
    set north [lindex $tile_box [expr {$column + 4}]]
    if {[$south xMin] != [$north xMin] || [$north yMin] <= [$south yMax]} {
      miss "column $column: u_tile[expr {$column + 4}] is not north of u_tile$column"
    }
    set channel [um [expr {[$north yMin] - [$south yMax]}]]
    if {$channel > 12.0} {
      miss "column $column: rows $channel um apart, above 12"
    }
    if {$column > 0 && [$south yMin] != [[lindex $tile_box 0] yMin]} {
      miss "column $column: south tile out of line with column 0"
    }
  }

  # Banks in R0 east of their tile, west edge facing it across the gap
  for {set tile 0} {$tile < 8} {incr tile} {
    set tile_inst [inst_named u_tile$tile]
    for {set bank 0} {$bank < 2} {incr bank} {
      set inst [inst_named u_bank${tile}_$bank.u_macro]
      if {$inst eq "" || $tile_inst eq ""} {
        continue
      }
      if {[$inst getOrient] ne "R0"} {
        miss "u_bank${tile}_$bank is [$inst getOrient], so its pins turn away from u_tile$tile"
      }
      set gap [um [expr {[[$inst getBBox] xMin] - [[$tile_inst getBBox] xMax]}]]
      if {$gap < 5.0 || $gap > 7.0} {
        miss "u_bank${tile}_$bank stands $gap um east of u_tile$tile, not about 6"
      }
      set bottom [[$inst getBBox] yMin]
      if {$bottom < [[$tile_inst getBBox] yMin] || [[$inst getBBox] yMax] > [[$tile_inst getBBox] yMax]} {
        miss "u_bank${tile}_$bank reaches past u_tile$tile in height"
      }
    }
  }

  # Channels from each bank column to the next tile
  for {set column 0} {$column < 3} {incr column} {
    set bank [inst_named u_bank${column}_0.u_macro]
    set next [inst_named u_tile[expr {$column + 1}]]
    if {$bank ne "" && $next ne ""} {
      set channel [um [expr {[[$next getBBox] xMin] - [[$bank getBBox] xMax]}]]
      if {$channel > 12.0} {
        miss "channel east of column $column is $channel um, above 12"
      }
    }
  }

  # Checkpoint SRAMs: western column MY, eastern R0, facing a 12 um channel
  foreach {name orient} {u_ckpt0 MY u_ckpt1 MY u_ckpt2 R0 u_ckpt3 R0} {
    set inst [inst_named $name.u_macro]
    if {$inst ne "" && [$inst getOrient] ne $orient} {
      miss "$name is [$inst getOrient], not $orient"
    }
  }
  set west [inst_named u_ckpt0.u_macro]
  set east [inst_named u_ckpt2.u_macro]
  if {$west ne "" && $east ne ""} {
    set channel [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    if {$channel > 12.1 || $channel < 10.0} {
      miss "checkpoint channel is $channel um, not about 12"
    }
  }

  # Stream lanes in order from the west, lanes 4i to 4i + 3 under column i
  foreach {stream width} {fwd_tdata 32 rev_tdata 48 grad_tdata 32} {
    set last_x -1
    for {set lane 0} {$lane < 16} {incr lane} {
      set column [expr {$lane / 4}]
      set span   [lindex $tile_box $column]
      set bank   [inst_named u_bank${column}_0.u_macro]
      set span_x1 [expr {$bank eq "" ? [$span xMax] : [[$bank getBBox] xMax]}]
      for {set bit [expr {$width * $lane}]} {$bit < $width * ($lane + 1)} {incr bit} {
        set box [pin_box "$stream\[$bit\]"]
        if {$box eq ""} {
          miss "no pin $stream\[$bit\]"
          continue
        }
        set x [$box xMin]
        if {$x < [$span xMin] || $x > $span_x1} {
          miss "$stream\[$bit\] (lane $lane) is not under column $column"
        }
        if {$bit == $width * $lane} {
          if {$x < $last_x} {
            miss "$stream lane $lane lies west of lane [expr {$lane - 1}]"
          }
          set last_x $x
        }
      }
    }
  }
}

# ============================================================================
# Keep-outs: no cell on a macro or its halo
# ============================================================================
set halo_x [expr {round([setting MACRO_ROWS_HALO_X 0] * $dbu)}]
set halo_y [expr {round([setting MACRO_ROWS_HALO_Y 0] * $dbu)}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set cell_area [expr {$cell_area + double([$box getDX]) * [$box getDY]}]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo_x && [$box xMax] > [$keep xMin] - $halo_x &&
        [$box yMin] < [$keep yMax] + $halo_y && [$box yMax] > [$keep yMin] - $halo_y} {
      miss "[$inst getName] lies on [$macro getName] or its halo"
    }
  }
}

# ============================================================================
# Utilization
# ============================================================================
set macro_area 0.0
foreach macro $macros {
  set macro_area [expr {$macro_area + double([[$macro getBBox] getDX]) * [[$macro getBBox] getDY]}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "Utilization: %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
  $utilization [expr {$cell_area / $dbu / $dbu}] [expr {$macro_area / $dbu / $dbu}] [expr {$core_area / $dbu / $dbu}]]
if {$design eq "tmb_tile" && ($utilization < 56.0 || $utilization > 65.0)} {
  miss [format "tile utilization %.1f%% is not within 56 to 65%% (58%% at the floorplan)" $utilization]
}
if {$design ne "tmb_tile" && $utilization > 85.0} {
  miss [format "top utilization %.1f%% is above 85%%" $utilization]
}

# ============================================================================
# Scan chains
# ============================================================================
# A chain is traced from scan_in[i] through buffers, inverters and lockup
# latches, from each flop's QN to the next flop's scan input (SI, or the
# scan mux ahead of a flop with an asynchronous reset), until scan_out[i].
proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Next stop on the chain from a net: {flop INST}, {port NAME} or {block
# INST}, searched through buffers, inverters and lockup latches, since the
# net also feeds functional logic. A hardened block counts only where no
# flop or port of this level is found.
proc next_stop {net} {
  set queue [list $net]
  set seen  0
  set block ""
  while {[llength $queue] > 0 && $seen < 20000} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    incr seen
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin  [[$iterm getMTerm] getName]
      if {[[$inst getMaster] isBlock]} {
        set block [$inst getName]
      } elseif {$pin eq "SI"} {
        return [list flop $inst]
      } elseif {$pin eq "B2" && [string match *_scan_mux [$inst getName]]} {
        return [list flop [[ord::get_db_block] findInst [string range [$inst getName] 0 end-9]]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [regexp {^(BUF|INV|DLL|HB)} [[[$iterm getInst] getMaster] getName]]} {
        lappend queue [output_of [$iterm getInst]]
      }
    }
  }
  if {$block ne ""} {
    return [list block $block]
  }
  return {none ""}
}

set flops_total 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master] || [string match DFF* $master]} {
    incr flops_total
  }
}

set lengths {}
set chained 0
set sync_pattern [setting SCAN_SYNC_FIRST_STAGE none]
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set net [$bterm getNet]
  set length 0
  set last ""
  set end ""
  while {$length <= 100000} {
    lassign [next_stop $net] kind stop
    if {$kind ne "flop"} {
      set end "$kind $stop"
      break
    }
    incr length
    set last $stop
    set net [[$stop findITerm QN] getNet]
  }
  if {[string match "block *" $end]} {
    continue
  }
  if {$end ne "port scan_out\[$index\]"} {
    miss "chain $index from scan_in\[$index\] ends at '$end' after $length flops"
    continue
  }
  if {$length > 500} {
    miss "chain $index holds $length flops, above 500"
  }
  if {$sync_pattern ne "" && $last ne "" && [string match $sync_pattern [$last getName]]} {
    miss "chain $index ends on the synchronizer stage [$last getName]"
  }
  lappend lengths $length
  incr chained $length
}

set chains [llength $lengths]
puts "Scan: $chained of $flops_total flops in $chains chains"
if {$chained != $flops_total} {
  miss "[expr {$flops_total - $chained}] flops are on no chain"
}
# The count is set at 455 flops a chain, and a later fix may fill the
# headroom up to 500 without new scan ports
set fewest [expr {int(ceil($flops_total / 500.0))}]
set most   [expr {int(ceil($flops_total / 455.0))}]
if {$chains > 0 && ($chains < $fewest || $chains > $most)} {
  miss "$chains chains for $flops_total flops, not $fewest to $most"
}

set all_lengths $lengths
if {$design ne "tmb_tile" && [file exists $::env(CHECK_TILE_CHAINS)]} {
  set tile_file [open $::env(CHECK_TILE_CHAINS)]
  lappend all_lengths {*}[read $tile_file]
  close $tile_file
}
if {[llength $all_lengths] > 0} {
  set shortest [tcl::mathfunc::min {*}$all_lengths]
  set longest  [tcl::mathfunc::max {*}$all_lengths]
  puts "Chains from $shortest to $longest flops over [llength $all_lengths] chains"
  if {$longest - $shortest > 0.1 * $longest} {
    miss "chains of $shortest and $longest flops differ by more than 10%"
  }
}
if {[info exists ::env(CHECK_CHAINS)]} {
  set out [open $::env(CHECK_CHAINS) w]
  puts $out $lengths
  close $out
}

if {$misses > 0} {
  puts "Floorplan check of $design: $misses misses"
  exit 1
}
puts "Floorplan check of $design: passed"
