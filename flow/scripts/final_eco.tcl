# ============================================================================
# final_eco.tcl : slew, port-path and hold repair on the routed tile or top
# ============================================================================

source [file join [file dirname [info script]] final_rc.tcl]

# ----------------------------------------------------------------------------
# Extracted timing with sign-off's port reference
# ----------------------------------------------------------------------------
# The port budgets count from the mean register arrival, which is taken again
# here on the extracted tree, as sign-off takes it.
set eco_block [ord::get_db_block]

define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Nets over the slew limit
# ----------------------------------------------------------------------------
# The router can detour a net far from its global route (one top net ran
# 347 um round a full channel for 42 um between its pins), and only
# extraction shows the slew that follows. Each driver of such a net becomes
# the strongest buffer of its own threshold class, and the net is routed
# again.
set eco_report [file join $::env(REPORTS_DIR) final_eco_slew.rpt]

# The kit's buffers from the strongest down
proc eco_strongest_buffer {flavor} {
  foreach size {24 16f 12f 12 10 8 6f 5 4f 4 3 2} {
    set master [[ord::get_db] findMaster BUFx${size}_ASAP7_75t_$flavor]
    if {$master ne "NULL" && $master ne ""} {
      return $master
    }
  }
  error "final_eco: no buffer of threshold class $flavor is loaded"
}

report_check_types -max_slew -violators > $eco_report

set eco_drivers {}
set file [open $eco_report]
foreach line [split [read $file] "\n"] {
  if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  foreach driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin_name]] -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    dict set eco_drivers [get_full_name $cell] 1
  }
}
close $file
puts "final_eco: [dict size $eco_drivers] drivers of nets over the slew limit"

# ----------------------------------------------------------------------------
# Hold buffers on near-critical paths
# ----------------------------------------------------------------------------
# Hold repair after the tree sees both corners in one session, on
# placement's wires, and pads some paths for far more hold than either corner
# needs on the extracted wires: the stream inputs' paths to the column
# slices, and scan hops whose registers moved between the two global
# placements. Where setup at the slow corner is under ECO_SETUP_TARGET, the
# path's hold buffers are taken out from the endpoint back, as many as hold
# at both corners pays for at ECO_HOLD_COST each while it keeps
# ECO_HOLD_KEEP. Scan data pins count, since the functional mode times them.
set eco_trims {}
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 500 -endpoint_path_count 1 \
                -slack_max $::env(ECO_SETUP_TARGET)] {
  set endpoint [get_property $path endpoint]
  set buffers {}
  foreach point [get_property $path points] {
    set cell [get_full_name [get_cells -of_objects [get_property $point pin]]]
    if {[string match hold* $cell] && [lsearch -exact $buffers $cell] < 0} {
      set loads [get_pins -of_objects [get_nets -of_objects [get_pins $cell/Y]] -filter "direction == input"]
      if {[llength $loads] == 1} {
        lappend buffers $cell
      }
    }
  }
  if {[llength $buffers] == 0} {
    continue
  }
  set hold {}
  foreach scene {slow fast} {
    foreach hold_path [find_timing_paths -path_delay min -scenes $scene -to $endpoint] {
      lappend hold [get_property $hold_path slack]
    }
  }
  if {[llength $hold] != 2} {
    continue
  }
  set hold [tcl::mathfunc::min {*}$hold]
  set count [expr {min([llength $buffers], int(floor(($hold - $::env(ECO_HOLD_KEEP)) / $::env(ECO_HOLD_COST))))}]
  foreach cell [lrange [lreverse $buffers] 0 [expr {$count - 1}]] {
    if {![dict exists $eco_trims $cell]} {
      dict set eco_trims $cell [list [get_full_name $endpoint] [get_property $path slack] $hold]
    }
  }
}
dict for {name figures} $eco_trims {
  puts "final_eco: remove $name before [lindex $figures 0] (setup [format %.1f [lindex $figures 1]], hold [format %.1f [lindex $figures 2]])"
}
puts "final_eco: [dict size $eco_trims] hold buffers to remove"

# ----------------------------------------------------------------------------
# Hold on the extracted tree
# ----------------------------------------------------------------------------
# Hold repair after the tree works on placement's parasitics, and routed hold
# at the fast corner has read 5 to 6 ps below its margin (scan chains' SI pins
# and the bank multiplexers' SRAM pins). Endpoints under ECO_HOLD_MARGIN on
# the extracted wires get buffers here, where setup keeps ECO_HOLD_SETUP_KEEP.
set eco_hold_ends [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                             -slack_max $::env(ECO_HOLD_MARGIN)]]
puts "final_eco: $eco_hold_ends endpoints under $::env(ECO_HOLD_MARGIN) ps of hold"

# ----------------------------------------------------------------------------
# Upsize and route again
# ----------------------------------------------------------------------------
if {[dict size $eco_drivers] + [dict size $eco_trims] + $eco_hold_ends > 0} {
  set locations {}
  foreach inst [$eco_block getInsts] {
    dict set locations [$inst getName] [$inst getLocation]
  }

  remove_fillers
  global_route -start_incremental

  set changed {}
  foreach name [dict keys $eco_drivers] {
    set inst   [$eco_block findInst $name]
    set master [[$inst getMaster] getName]
    if {![regexp {^BUFx[0-9a-z]+_ASAP7_75t_([A-Z]+)$} $master -> flavor]} {
      puts "final_eco: $name is a $master, which is left as it is"
      continue
    }
    # The driver keeps its threshold class, which its level loads
    set stronger [eco_strongest_buffer $flavor]
    if {[$stronger getName] eq $master} {
      puts "final_eco: $name is already a $master, which is left as it is"
      continue
    }
    $inst swapMaster $stronger
    puts "final_eco: $name $master to [$stronger getName]"
    lappend changed $inst
  }

  # Nets on both sides of each buffer taken out, whichever survives
  set joined {}
  foreach name [dict keys $eco_trims] {
    foreach iterm [[$eco_block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "" && [$net getSigType] ni {POWER GROUND}} {
        lappend joined [$net getName]
      }
    }
  }
  if {[dict size $eco_trims] > 0} {
    remove_buffers [dict keys $eco_trims]
  }

  # Hold is mended after the trims too, where an endpoint misses it
  if {$eco_hold_ends + [dict size $eco_trims] > 0} {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_HOLD_SETUP_KEEP) {*}$::env(ECO_HOLD_ARGS) -verbose
  }

  detailed_placement
  check_placement

  # Nets of every cell that was changed or moved lose their wires
  set nets {}
  foreach inst [$eco_block getInsts] {
    set name [$inst getName]
    if {[lsearch -exact $changed $inst] < 0 && [dict exists $locations $name] &&
        [dict get $locations $name] eq [$inst getLocation]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach name $joined {
    set net [$eco_block findNet $name]
    if {$net ne "NULL" && $net ne ""} {
      dict set nets $name $net
    }
  }
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
      odb::dbWire_destroy $wire
    }
  }
  puts "final_eco: [dict size $nets] nets routed again"

  global_route -end_incremental
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc [file join $::env(REPORTS_DIR) final_eco_drc.rpt]
  filler_placement $::env(ECO_FILL_CELLS)
  global_connect
}
