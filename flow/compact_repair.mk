# Layout flow settings of the compact derivative alone: compact.mk, whose outline and pins the speed grade shares,
# with SLVT cells for the repairs and the timing repair's price of area lowered

include $(dir $(lastword $(MAKEFILE_LIST)))compact.mk

# Timing repair: on release 1.8's RTL the repair after global routing stopped at -57.2 ps on the correction unit's
# unmixing sums (u_correct/unmix_low to u_correct/unmixed), because further steps gained less than their cell area
# cost at the default price, with 14,694 um2 of the core free, 130% of the cells, and the sign-off found -39.0 ps
# (bronzewing_compact-02). The outline is fixed, so cell area inside it counts for little: the hook named below
# lowers the price and closes the ends within reach of the clock too. With RVT and LVT alone that still left
# -34.8 ps at global route, since the repair keeps the synthesized logic (PLACE_REPAIR_ARGS), so the repairs take
# SLVT cells as well, as the speed grade's, the full-rate and eight-macro derivatives' do. Synthesis maps RVT and
# LVT as before, and RVT stays first for flops, clock buffers, taps and fill.
export ASAP7_USE_VT = RVT LVT SLVT
export PRE_RESIZE_TCL = $(PROJECT_DIR)/tools/repair_price.tcl
