# ============================================================================
# scan_stitch.tcl : scan chains stitched by placed location
# ============================================================================

# Pins are placed with the floorplan, so the flow skips its own first
# placement. A quick one here gives the locations that order the chains.
global_placement -skip_io -density $::env(PLACE_DENSITY)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {block iterm name} {
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Cells between a tie cell and this net (buffers, then the tie), or an empty
# list when the net carries a signal
proc tie_cone {net} {
  set cells {}
  while {$net != "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return $cells
    }
    set master [[$driver getMaster] getName]
    lappend cells $driver
    if {[string match TIE* $master]} {
      return $cells
    }
    if {![string match BUF* $master]} {
      return {}
    }
    set net [[$driver findITerm A] getNet]
  }
  return $cells
}

# ----------------------------------------------------------------------------
# Free chain ports
# ----------------------------------------------------------------------------
# A scan_in bit that drives nothing and a scan_out bit driven by a tie cell
# or by nothing belong to this level. Bits already wired to a hardened
# block's chains are left as they are.
set chain_in  {}
set chain_out {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net  [$bterm getNet]
  if {[regexp {^scan_in\[([0-9]+)\]$} $name -> index]} {
    if {$net == "NULL" || [llength [$net getITerms]] == 0} {
      lappend chain_in [list $index $bterm]
    }
  } elseif {[regexp {^scan_out\[([0-9]+)\]$} $name -> index]} {
    if {$net == "NULL" || [llength [tie_cone $net]] > 0 || [llength [$net getITerms]] == 0} {
      lappend chain_out [list $index $bterm]
    }
  }
}
set chain_in  [lsort -integer -index 0 $chain_in]
set chain_out [lsort -integer -index 0 $chain_out]

set chains [llength $chain_in]
if {$chains == 0 || $chains != [llength $chain_out]} {
  error "found $chains free scan_in and [llength $chain_out] free scan_out bits"
}
foreach in_port $chain_in out_port $chain_out {
  if {[lindex $in_port 0] != [lindex $out_port 0]} {
    error "scan_in\[[lindex $in_port 0]\] has no matching free scan_out"
  }
}

# ----------------------------------------------------------------------------
# Scan flops and their clocks
# ----------------------------------------------------------------------------
set domain [dict create]
foreach clock [all_clocks] {
  foreach register [all_registers -clock $clock -edge_triggered -cells] {
    dict set domain [[sta::sta_to_db_inst $register] getName] [get_name $clock]
  }
}

# A flop's scan input is its SI pin, or for a flop with an asynchronous reset
# the B2 input of the scan mux ahead of its D
set flops {}
foreach inst [$block getInsts] {
  set entry [$inst findITerm SI]
  if {$entry == "NULL" && [string match DFFASR* [[$inst getMaster] getName]]} {
    foreach iterm [[[$inst findITerm D] getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match AO22* [[[$iterm getInst] getMaster] getName]]} {
        set entry [[$iterm getInst] findITerm B2]
      }
    }
  }
  if {$entry == "NULL" || [$entry getNet] != "NULL"} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $domain $name]} {
    error "scan flop $name has no clock"
  }
  lassign [inst_center $inst] x y
  lappend flops [list $inst $x $y [dict get $domain $name] $entry]
}

set count [llength $flops]
set longest [expr {($count + $chains - 1) / $chains}]
if {$longest > 500} {
  error "$count flops in $chains chains make chains of $longest, above 500"
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------
# Chain k takes the k-th stripe of flops from the west. It runs north
# through the stripe's west half and back south through its east half, so
# both ends lie near the south edge.
set by_x  [lsort -integer -index 1 $flops]
set base  [expr {$count / $chains}]
set extra [expr {$count % $chains}]
set first 0
set ordered {}
for {set k 0} {$k < $chains} {incr k} {
  set length [expr {$base + ($k < $extra ? 1 : 0)}]
  set stripe [lrange $by_x $first [expr {$first + $length - 1}]]
  incr first $length

  set half  [expr {$length / 2}]
  set north [lsort -integer -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
  set south [lsort -integer -decreasing -index 2 [lrange $stripe $half end]]
  set chain [concat $north $south]

  # One clock after another, largest first, with a lockup latch between.
  # A synchronizer's first stage must feed its second stage alone, so it
  # never ends a clock's run, where a lockup latch or the scan output would
  # follow it.
  set clocks [dict create]
  foreach flop $chain {
    dict incr clocks [lindex $flop 3]
  }
  set grouped {}
  foreach {clock size} [lsort -stride 2 -index 1 -integer -decreasing $clocks] {
    set run {}
    foreach flop $chain {
      if {[lindex $flop 3] eq $clock} {
        lappend run $flop
      }
    }
    if {[info exists ::env(SCAN_SYNC_FIRST_STAGE)]} {
      set last [expr {[llength $run] - 1}]
      for {set i $last} {$i > 0} {incr i -1} {
        if {![string match $::env(SCAN_SYNC_FIRST_STAGE) [[lindex $run $i 0] getName]]} {
          break
        }
      }
      if {$i != $last} {
        set keep [lindex $run $i]
        set run  [lreplace $run $i $i]
        lappend run $keep
      }
    }
    set grouped [concat $grouped $run]
  }

  lappend ordered $grouped
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
set latches 0
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
foreach chain $ordered in_port $chain_in out_port $chain_out {
  set index    [lindex $in_port 0]
  set in_bterm [lindex $in_port 1]
  set previous [$in_bterm getNet]
  if {$previous == "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$index"]
    $in_bterm connect $previous
  }

  set last_clock ""
  set last_inst  ""
  foreach flop $chain {
    lassign $flop inst x y clock entry
    if {$last_clock ne "" && $clock ne $last_clock} {
      set vt     [lindex [split [[$last_inst getMaster] getName] _] end]
      set master [[ord::get_db] findMaster DLLx1_ASAP7_75t_$vt]
      set latch  [odb::dbInst_create $block $master "scan_lockup_${index}_$latches"]
      [$latch findITerm CLK] connect [[$last_inst findITerm CLK] getNet]
      [$latch findITerm D] connect $previous
      set previous [output_net $block [$latch findITerm Q] "scan_lockup_${index}_${latches}_q"]
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      incr latches
    }
    $entry connect $previous
    set previous [output_net $block [$inst findITerm QN] "[$inst getName]_scan_qn"]
    set last_clock $clock
    set last_inst  $inst
  }

  # The RTL ties this level's scan outputs low until they are stitched
  set out_bterm [lindex $out_port 1]
  set tied [$out_bterm getNet]
  if {$tied != "NULL"} {
    set cone [tie_cone $tied]
    $out_bterm disconnect
    foreach cell $cone {
      set output "NULL"
      foreach iterm [$cell getITerms] {
        if {[$iterm isOutputSignal]} {
          set output [$iterm getNet]
        }
      }
      if {$output != "NULL" && [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $output
      }
    }
  }
  $out_bterm connect $previous

  puts $report [format "chain %3d  flops %4d  first %s  last %s" $index [llength $chain] \
    [[lindex $chain 0 0] getName] [[lindex $chain end 0] getName]]
}
close $report

puts "Scan stitch: $count flops in $chains chains of at most $longest, $latches lockup latches"
