# ============================================================================
# write_def.tcl : saved stage as DEF and netlist
# ============================================================================

read_db $::env(ODB_FILE)
write_def $::env(DEF_FILE)
write_verilog [file rootname $::env(DEF_FILE)].v
