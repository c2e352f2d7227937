# ============================================================================
# stage_cells.tcl : instances of one saved layout stage
# ============================================================================

set path $::env(STAGE_ODB)
if {![file readable $path]} {
  puts "stage cells: FAIL, missing input: $path"
  exit 1
}
read_db $path

set output [open $::env(STAGE_FILE) w]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  puts $output "[$inst getName]\t[[$inst getMaster] getName]"
  incr count
}
close $output
puts "stage cells: [file rootname [file tail $path]] $count instances"
