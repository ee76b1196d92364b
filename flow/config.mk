# Langen-ZAE flow settings

export DESIGN_NAME     = zae
export DESIGN_NICKNAME = zae
export PLATFORM        = sky130hd

ZAE_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
ZAE_FLOW_DIR := $(ZAE_ROOT)/flow
ZAE_VIEWS ?= $(ZAE_ROOT)/build/views
SC_LIB_DIR   := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_GDS_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds
SRAM_PARITY  := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_RING    := sky130_sram_1kbyte_1rw1r_32x256_8
export ZAE_FLOW_DIR
export ZAE_SRAM_MASTERS = $(SRAM_PARITY) $(SRAM_RING)

# Sources and constraints
DESIGN_JSON := $(ZAE_ROOT)/design.json
RTL_FILES   := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
RTL_INC     := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["inc"]))')
export VERILOG_FILES        = $(addprefix $(ZAE_ROOT)/,$(RTL_FILES))
export VERILOG_INCLUDE_DIRS = $(addprefix $(ZAE_ROOT)/,$(RTL_INC))
export SDC_FILE             = $(ZAE_FLOW_DIR)/zae.sdc
export ZAE_SDC              = $(SDC_FILE)

# Staging FIFO depth, set once from the first synthesis
STAGE_DEPTH ?= 4
export VERILOG_TOP_PARAMS = STAGE_DEPTH $(STAGE_DEPTH)

# SRAM views, run-time copies made by scripts/make_views.py
export ADDITIONAL_LEFS = $(ZAE_VIEWS)/$(SRAM_PARITY).lef $(ZAE_VIEWS)/$(SRAM_RING).lef
export ADDITIONAL_LIBS = $(ZAE_VIEWS)/$(SRAM_PARITY)_TT_1p8V_25C.lib $(ZAE_VIEWS)/$(SRAM_RING)_TT_1p8V_25C.lib
export ADDITIONAL_GDS  = $(SRAM_GDS_DIR)/$(SRAM_PARITY).gds $(SRAM_GDS_DIR)/$(SRAM_RING).gds

# Timing corners
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(SC_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# Synthesis
# Keep the module hierarchy through synthesis so that equal registers of different
# channels and relays are never merged into one flop, and cell names keep their unit.
# Adders go to ABC instead of the fa/ha ripple map, whose 22-bit carry chains in the
# tracker and generation counters missed by 3 to 4 ns after placement.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE :=

# Floorplan: die, core and the macro rows, in um
# The rows sit up to 3.2 um off the plan, so that each port 1 edge cuts its 6.9 um
# global-routing cell within about 0.8 um of the cell boundary.
export DIE_AREA  = 0 0 5000 1530
export CORE_AREA = 10 10 4990 1520
export ZAE_PARITY_X     = 680 1463.1 2246.2 3029.3
export ZAE_RING_X       = 100
export ZAE_PARITY_SOUTH = 42.78
export ZAE_PARITY_NORTH = 1468.34
export ZAE_RING_SOUTH   = 41.8
export ZAE_RING_NORTH   = 1470
export ZAE_MACRO_HALO   = 10
export ZAE_SNAP_LIMIT   = 1.0

# Floorplan: targets held by scripts/check_floorplan.py
export ZAE_UTILIZATION     = 45
export ZAE_UTILIZATION_TOL = 2
export ZAE_DOUT1_REACH     = 100
export ZAE_PIN_LAYER       = met3

# Floorplan hooks
export FOOTPRINT_TCL       = $(ZAE_FLOW_DIR)/hooks/pins.tcl
export POST_FLOORPLAN_TCL  = $(ZAE_FLOW_DIR)/hooks/scan.tcl
export MACRO_PLACEMENT_TCL = $(ZAE_FLOW_DIR)/hooks/macros.tcl
export TAPCELL_TCL         = $(ZAE_FLOW_DIR)/hooks/tapcell.tcl
export PDN_TCL             = $(ZAE_FLOW_DIR)/hooks/pdn.tcl

# Placement
# Name the port buffer, since buffer_ports otherwise took clkdlybuf4s15_1 (0.7 ns) for 591 ports.
export PLACE_DENSITY        = 0.55
export BUFFER_PORTS_ARGS    = -buffer_cell sky130_fd_sc_hd__buf_4
export POST_GLOBAL_PLACE_TCL = $(ZAE_FLOW_DIR)/hooks/global_place.tcl
export PRE_DETAIL_PLACE_TCL  = $(ZAE_FLOW_DIR)/hooks/place.tcl

# Routing layers: signals on met1 to met4, met5 is left to power and clock trunks
export MIN_ROUTING_LAYER     = met1
export MAX_ROUTING_LAYER     = met4
export MIN_CLK_ROUTING_LAYER = met3

# Clock tree: flow/cts.tcl replaces the flow's tree step. It builds the trunks,
# then reads the constraints again and repairs in hooks/post_cts.tcl.
# ZAE_TRUNK_DRAW = 1 seats the trunk buffers between the met4 straps and draws
# the horizontal trunks on met4 and met5 (hooks/trunk_draw.tcl) in place of
# their own guides; probe t12 measured heavier hops with it, so it is off.
# Make does not track it: build a variant with it in a build folder of its own.
export ZAE_TRUNK_DRAW ?= 0
export HOLD_SLACK_MARGIN = 0.1

# Keep repair_timing from removing buffers, since in a trial it took out the
# buffer tree of a 180-load enable net and left a 30 ns transition behind
export SKIP_BUFFER_REMOVAL = 1

# Global routing: layers and adjustments in the pre-route hook, and antenna
# repair with a margin in the post-route hook in place of the flow's own
export PRE_GLOBAL_ROUTE_TCL  = $(ZAE_FLOW_DIR)/hooks/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(ZAE_FLOW_DIR)/hooks/post_global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT =

# Detailed routing: the pre-route hook opens met5 to the router for the trunk
# guides, and the post-route hook gives drawn trunks back as routed wiring and
# names the signal nets that reached met5
export PRE_DETAIL_ROUTE_TCL  = $(ZAE_FLOW_DIR)/hooks/detail_route.tcl
export POST_DETAIL_ROUTE_TCL = $(ZAE_FLOW_DIR)/hooks/post_detail_route.tcl
export DETAILED_ROUTE_ARGS  = -droute_end_iter 64 -verbose 1
export SKIP_REPORT_METRICS = 1
