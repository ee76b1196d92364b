# Detailed placement settings

# Keep conb_1 one site from its neighbours, since some abutments break npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Connect supplies of the cells that repair_design added
global_connect
