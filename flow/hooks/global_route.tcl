# Global routing set-up

# Route every net on met1 to met4
# Once the clock range reached met5, the router gave signal nets met5 guides
# too (r13: 503 nets, 126 with met5 wire at the end). The horizontal trunks
# get their met5 guides from trunk_guides.tcl in the post-route hook. Probe
# g3 routed with this range: no overflow, 12 signal nets with met5 wire after
# the first repair round, and insertion and skew 0.16 and 0.18 ns lower.
set_routing_layers -signal met1-met4 -clock met3-met4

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
