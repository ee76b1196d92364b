# Post-tree constraints and repair

# Read the constraints again now that the tree exists, so that the port
# budgets count from the mean clock arrival at the registers.
set ::clock_tree_built 1
source $::env(ZAE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold against the new budgets
repair_timing_helper
detailed_placement
check_placement -verbose
