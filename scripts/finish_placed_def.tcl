# ==============================================================================
# finish_placed_def.tcl    Placed design with filled rows, as DEF
# ==============================================================================

read_db $::env(PLACED_ODB)

filler_placement $::env(FILL_CELLS)
check_placement

write_def $::env(PLACED_DEF)
