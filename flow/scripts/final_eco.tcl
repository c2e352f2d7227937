# ============================================================================
# final_eco.tcl : slew repair on the routed top, then the final report
# ============================================================================

source [file join [file dirname [info script]] final_rc.tcl]

# ----------------------------------------------------------------------------
# Extracted slews at the slow corner
# ----------------------------------------------------------------------------
# The router can detour a net far from its global route (one top net ran
# 347 um round a full channel for 42 um between its pins), and only
# extraction shows the slew that follows. Each driver of such a net becomes
# the strongest buffer of its footprint class, and the net is routed again.
set eco_block [ord::get_db_block]

define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
set_propagated_clock [all_clocks]

set eco_report [file join $::env(REPORTS_DIR) final_eco_slew.rpt]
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
# Upsize and route again
# ----------------------------------------------------------------------------
if {[dict size $eco_drivers] > 0} {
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
    set stronger [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]
    $inst swapMaster $stronger
    puts "final_eco: $name $master to [$stronger getName]"
    lappend changed $inst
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
