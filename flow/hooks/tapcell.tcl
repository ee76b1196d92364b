# Row cuts and well taps

# Cut rows under the SRAMs and their halo
cut_rows -halo_width_x $::env(ZAE_MACRO_HALO) -halo_width_y $::env(ZAE_MACRO_HALO)

# Place taps every 14 um in a checkerboard, well inside the 15 um rule
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME)
