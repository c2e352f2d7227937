# ============================================================================
# pin_procs.tcl : port lists and even spreading along an edge
# ============================================================================

# Bits of the ports that match a pattern, in index order
proc port_bits {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Pins spread evenly over [from, to] along one edge (south or west), each
# moved onto the nearest free track of its layer
proc spread_pins {names edge layer from to} {
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set step [expr {double($to - $from) / $count}]
  set position [expr {$from + $step / 2.0}]
  foreach name $names {
    if {$edge eq "south"} {
      set location [list $position 0]
    } else {
      set location [list 0 $position]
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# Error unless every signal port has a place on an edge
proc check_pins_placed {} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set placed 0
    foreach bpin [$bterm getBPins] {
      if {[$bpin getPlacementStatus] ni {NONE UNPLACED}} {
        set placed 1
      }
    }
    if {!$placed} {
      error "port [$bterm getName] has no place on an edge"
    }
  }
}
