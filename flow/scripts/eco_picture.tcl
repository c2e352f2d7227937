# ============================================================================
# eco_picture.tcl : the ECO's new cells in the routed top
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Area round every cell that the ECO added, fill cells aside
set block [ord::get_db_block]
set x0 ""
foreach name [split [string trim [read [open $::env(PICTURE_CELLS)]]] "\n"] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no cell $name in $::env(PICTURE_DEF)"
  }
  set box [$inst getBBox]
  if {$x0 eq ""} {
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  }
  set x0 [expr {min($x0, [$box xMin])}]
  set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  set y1 [expr {max($y1, [$box yMax])}]
}
set margin 5.0
set area [list [expr {[ord::dbu_to_microns $x0] - $margin}] [expr {[ord::dbu_to_microns $y0] - $margin}] \
  [expr {[ord::dbu_to_microns $x1] + $margin}] [expr {[ord::dbu_to_microns $y1] + $margin}]]

# New cells in the first highlight group, the rest of the top dimmed by its wires hidden
gui::show "select -type Inst -name eco1_* -highlight 0; \
  select -type Inst -name u_sequencer.tlast_* -highlight 1; \
  select -type Inst -name u_sequencer.*_last_q* -highlight 1; \
  select -type Inst -name u_sequencer.u_record_gate* -highlight 1; \
  gui::set_display_controls Nets/Power visible false; \
  gui::set_display_controls Nets/Ground visible false; \
  gui::set_display_controls Nets/Signal visible false; \
  gui::set_display_controls Nets/Clock visible false; \
  save_image -area {$area} -width 1600 $::env(PICTURE_PNG)" false
