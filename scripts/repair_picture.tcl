# ============================================================================
# repair_picture.tcl : layout picture with added cells highlighted
# ============================================================================

# PICTURE_GROUPS lists one instance a line with its highlight group
# (cell_origins.py --groups), and the DEF is drawn as save_picture.tcl does.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set file [open $::env(PICTURE_GROUPS)]
set missing 0
set count 0
while {[gets $file line] >= 0} {
  lassign [split $line "\t"] group name
  if {[$block findInst $name] eq "NULL"} {
    incr missing
    continue
  }
  lappend highlights($group) $name
  incr count
}
close $file
if {$count == 0 || $missing > 0} {
  puts "repair picture: FAIL, $missing of [expr {$count + $missing}] listed instances are not in the DEF"
  exit 1
}

set width [ord::dbu_to_microns [[$block getBBox] getDX]]
set pixels [expr {max($width / double($::env(PICTURE_WIDTH)), 0.05)}]
set commands "gui::set_display_controls Nets/* visible false; gui::set_display_controls Instances/Physical/* visible false;"
foreach group [lsort [array names highlights]] {
  foreach name $highlights($group) {
    append commands " gui::highlight_inst {$name} $group;"
  }
}
append commands " save_image -resolution $pixels $::env(PICTURE_PNG)"
gui::show $commands false
puts "repair picture: $count instances in [array size highlights] groups"
