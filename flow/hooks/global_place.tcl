# Post global placement steps

source $::env(ZAE_FLOW_DIR)/hooks/dout1_buffers.tcl
source $::env(ZAE_FLOW_DIR)/hooks/sram_input_buffers.tcl
source $::env(ZAE_FLOW_DIR)/hooks/scan_stitch.tcl
source $::env(ZAE_FLOW_DIR)/hooks/scan_enable_tree.tcl
