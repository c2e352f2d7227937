# ============================================================================
# place_checks.tcl : constraints, macros and supplies of a placed level
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CHECK_ODB) $::env(CHECK_SDC)

set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

# ----------------------------------------------------------------------------
# Constraints match the design
# ----------------------------------------------------------------------------
sta::redirect_string_begin
read_sdc $::env(LAYOUT_SDC)
set messages [sta::redirect_string_end]
foreach line [split $messages "\n"] {
  if {[string match "*not found*" $line]} {
    fail "constraint names nothing: $line"
  }
}

sta::redirect_string_begin
check_setup -unconstrained_endpoints
set messages [sta::redirect_string_end]
if {[regexp {There (?:is|are) ([0-9]+) unconstrained endpoint} $messages -> count]} {
  fail "$count unconstrained endpoints"
}

# ----------------------------------------------------------------------------
# Macros inside the core, on the grid, apart and fixed
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set core  [$block getCoreArea]
set grid  [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name leaves the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# ----------------------------------------------------------------------------
# Every supply pin on its net
# ----------------------------------------------------------------------------
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] ne $type} {
      incr open_supplies
      if {$open_supplies <= 10} {
        puts "  [$inst getName]/[[$iterm getMTerm] getName] has no $type net"
      }
    }
  }
}
if {$open_supplies > 0} {
  fail "$open_supplies supply pins on no supply net"
}

if {$failures > 0} {
  error "$failures placement checks failed"
}
puts "Placement checks passed: constraints, [llength $macros] macros, supplies"
