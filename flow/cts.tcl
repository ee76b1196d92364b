# Clock tree stage

utl::set_metrics_stage "cts__{}"
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables cts
load_design 3_place.odb 3_place.sdc

# Build the trunks and leaf buffers
# The flow's tree builder is not run, since it buffers a trunk again and
# balances gated branches only coarsely.
source $::env(ZAE_FLOW_DIR)/hooks/trunk.tcl

# Buffer the nets that repair_design leaves alone
source $::env(ZAE_FLOW_DIR)/hooks/net_repair.tcl

# Legalize the new clock cells
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

# Read the constraints again and repair against the built tree
source $::env(ZAE_FLOW_DIR)/hooks/post_cts.tcl

report_metrics 4 "cts final"
orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
