# ==============================================================================
# tapcell.tcl    Rows cut around the macros and their halos
# ==============================================================================

# The kit has no tap or end cap cells. Rows stop 10 um short of every macro,
# so no cell lands in a macro's keep-out.
cut_rows -halo_width_x 10 -halo_width_y 10
