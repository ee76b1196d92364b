# Antenna repair after global routing

# Repair with diodes only and a margin. Jumpers lift wire to the next layer up,
# which put signal nets on met5 in run r1, and each later repair costs another
# detailed route.
repair_antennas -diode_only -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# Give the horizontal clock trunks their own met5 rows, unless they are drawn
if { !$::env(ZAE_TRUNK_DRAW) } {
  source $::env(ZAE_FLOW_DIR)/hooks/trunk_guides.tcl
}

# Move the signal nets' met5 guides to met3 (hooks/signal_guides.tcl)
source $::env(ZAE_FLOW_DIR)/hooks/signal_guides.tcl
lassign [zae_lower_signal_guides [zae_signal_nets [ord::get_db_block]]] zpg_nets zpg_guides
puts "post_global_route: $zpg_guides met5 guides of $zpg_nets signal nets moved to met3"
