# Post-tree constraints and repair

# Read the constraints again now that the tree exists, so that the port
# budgets count from the mean clock arrival at the registers.
proc zae_post_cts_constraints { } {
  set ::clock_tree_built 1
  uplevel #0 [list source $::env(ZAE_SDC)]
  set_propagated_clock [all_clocks]

  # Bound the test inputs into core_clk by the shift cycle as well
  # The flow leaves scan_en free, and through the clock gate copies' test enables
  # it reached 6,247 core_clk endpoints at 12.5 ns (run r5's first global route),
  # which repair could not meet and which held back the functional paths.
  # Sign-off holds scan_en constant in both modes, so it never times these
  # paths. The tester changes scan_en at most once a 40 ns shift cycle, which is
  # the bound that the constraints already give the paths into ch_clk.
  set_max_delay 40.0 -from [get_ports {scan_en test_mode}] -to [get_clocks core_clk]

  # Estimate clock wire as met4, since every net above the leaf buffers is a
  # met4 and met5 trunk; the platform's met3 figure put about 0.5 ns more on
  # the tree in run r1 than global-route estimates did
  set_wire_rc -clock -layer met4
  estimate_parasitics -placement
}
zae_post_cts_constraints

# Delay the clocks of the early port registers, then read the constraints
# again so that the port budgets count from the new mean
source $::env(ZAE_FLOW_DIR)/hooks/port_skew.tcl
if { $::zae_skew_count > 0 } {
  zae_post_cts_constraints
}

# Repair setup and hold against the new budgets
repair_timing_helper
detailed_placement
check_placement -verbose
