# ============================================================================
# save_picture.tcl : layout picture of a saved DEF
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

# Supply wires hide the cells, so they are left out of the picture
set width  [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]]
set columns 4000
if {[info exists ::env(PICTURE_WIDTH)]} {
  set columns $::env(PICTURE_WIDTH)
}
set pixels [expr {max($width / double($columns), 0.05)}]
gui::show "gui::set_display_controls Nets/Power visible false; \
  gui::set_display_controls Nets/Ground visible false; \
  save_image -resolution $pixels $::env(PICTURE_PNG)" false
