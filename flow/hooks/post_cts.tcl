# Post-tree constraints and repair

# Read the constraints again now that the tree exists, so that the port
# budgets count from the mean clock arrival at the registers.
set ::clock_tree_built 1
source $::env(ZAE_SDC)
set_propagated_clock [all_clocks]

# Estimate clock wire as met4, since every net above the leaf buffers is a
# met4 and met5 trunk; the platform's met3 figure put about 0.5 ns more on
# the tree in run r1 than global-route estimates did
set_wire_rc -clock -layer met4
estimate_parasitics -placement

# Repair setup and hold against the new budgets
repair_timing_helper
detailed_placement
check_placement -verbose
