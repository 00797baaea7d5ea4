# Layout flow settings for the full-rate derivative: the base's outline, pins, keep-out, macro placement and
# power grid, on the updated kit, with four lanes

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Updated kit, from synthesis on
export PLATFORM_DIR = $(PROJECT_DIR)/build/kit/asap7

# The base's outline, pins, macro placement and power grid come from config.mk; the keep-out is restated for the
# checks that read it from the level's own settings
export KEEPOUT_AREA = 258.93 135.864 325.296 204.93

# SLVT cells beside RVT and LVT for the repairs, for the paths that need them; synthesis maps RVT and LVT as the
# base does. RVT stays first, so that flops, clock buffers, taps and fill are RVT.
export ASAP7_USE_VT = RVT LVT SLVT

# Floorplan: the base's. The guide of the correction unit to the datapath regions (flow/floorplan_full.tcl) is
# off: at four threads the legalizer moved 265 cells, mostly repair buffers, by more than 20 um (up to 93.3 um,
# against 17.7 um free), and setup at global route was -73.9 ps, against +30.1 ps with the unit free
# (full-place-guided, full-place-free)
export FOOTPRINT_TCL = $(FLOW_DIR)/floorplan_full.tcl
export FULL_DATAPATH_GUIDE ?= 0

# Placement repair keeps the synthesized logic, as the later repairs do (compact derivative, compact-try1)
export PLACE_REPAIR_ARGS = -skip_pin_swap

# After the first global placement: the scan chains, then release 1.4's spare groups (flow/full_spares.tcl)
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/full_global_place.tcl
export SPARE_PITCH = 34
export SPARE_PLACE_REACH = 20

# Clock tree: the speed grade's non-default rule on every level above the register nets, and the repair of the
# test_mode nets' slew after the tree's timing repair
export CTS_ARGS = -max_skew 30 -apply_ndr full
export POST_CTS_TCL = $(FLOW_DIR)/post_cts_fast.tcl

# After global routing, cells go back to the next higher Vt of the same footprint where their paths keep their
# slack (flow/vt_recovery.tcl)
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/vt_recovery.tcl
export VT_RECOVERY_MARGIN = 30
