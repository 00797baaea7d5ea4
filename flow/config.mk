# Layout flow settings for bronzewing

export DESIGN_NAME = bronzewing
export DESIGN_NICKNAME = bronzewing
export PLATFORM = asap7

export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_DIR = $(PROJECT_DIR)/flow
export SDC_FILE = $(FLOW_DIR)/layout.sdc

# Libraries
export CORNER = WC
export ASAP7_USE_VT = RVT LVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Outline
# The core is 5944 sites by 743 rows, placed 2.16 um inside the die so that the
# core origin lies on the site, row and M4 track grids at once.
export DIE_AREA = 0 0 325.296 204.93
export CORE_AREA = 2.16 2.16 323.136 202.77

# Keep-out at the northeast corner, a fifth of the core width by a third of its height
export KEEPOUT_AREA = 258.93 135.864 325.296 204.93
export KEEPOUT_LAYERS = M1 M2 M3 M4 M5

# Pins, as offsets in um from the core origin: along the south edge from west to east, and the lower end of
# the remosaic pins on the east edge, whose upper end lies 2 um below the keep-out
export PINS_RX_CLOCK = 8.0 14.0
export PINS_SCAN_WEST = 16.0 33.0
export PINS_ISP_CLOCK = 186.0 192.0
export PINS_TEST = 193.0 197.0
export PINS_SCAN_EAST = 283.0 301.0
export PINS_OUT_FROM = 84.0

# Macros: west ends of the line-buffer array and of the grid pair, and the channel that each pair faces
export MACRO_ARRAY_X = 35.0
export MACRO_GRID_X = 200.0
export MACRO_CHANNEL = 15.0

# Floorplan
export FOOTPRINT_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 0.4
export MACRO_ROWS_HALO_Y = 0.54
export TAPCELL_TCL = $(FLOW_DIR)/taps.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
export TNS_END_PERCENT = 100
export POST_RESIZE_TCL = $(FLOW_DIR)/repair.tcl

# Scan chains, stitched by location after the first global placement
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl

# Clock tree
export PRE_CTS_TCL = $(FLOW_DIR)/clock_tree.tcl
# Height above the core's south edge of the isp_clk trunk's end, in the band between the macro tiers
export CLOCK_TRUNK_Y = 94.5
export CTS_ARGS = -max_skew 30
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export CONSTRAINTS_SDC := $(SDC_FILE)
export HOLD_SLACK_MARGIN = 10
# Repair setup to 30 ps of margin, so that the base keeps room for the kit update's higher wire capacitance.
# The reset-to-rx_ready path stops near 20 ps, since its six cells are already sized.
export SETUP_SLACK_MARGIN = 30

# Global route
export FASTROUTE_TCL = $(FLOW_DIR)/global_route.tcl

# Keep the synthesized logic through timing repair: no pin swaps and no rebuilt cones of logic. Cones that
# repair rebuilt in the datapath's stage registers made the sign-off's register-by-register comparison with
# the RTL fail on 140 registers (signoff-06), while the equivalence proof passed.
export SKIP_PIN_SWAP = 1
