# Global routing set-up

# Route signals on met1 to met4 and the clock trunks on met4 and met5
# The router gives the clock range only to clock nets that clock no register
# directly, so leaf nets stay on the signal layers.
set_routing_layers -signal met1-met4 -clock met4-met5

# Reserve room on the lower layers for the detailed router
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
set_global_routing_layer_adjustment met5 0.1

# Keep tie cells apart from their neighbours
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Draw the horizontal clock trunks, which both routers then leave alone
if { $::env(ZAE_TRUNK_DRAW) } {
  source $::env(ZAE_FLOW_DIR)/hooks/trunk_draw.tcl
}
