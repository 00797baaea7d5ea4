# Layout flow settings for the faster speed grade: the compact derivative with the ISP clock at 1.25 GHz, in
# the same outline, pins, keep-out, macro placement, power grid and updated kit

include $(dir $(lastword $(MAKEFILE_LIST)))compact.mk

# Clock periods in ps, read by the functional constraints. The receiver is timed at the 1,600 ps that the bench
# runs it at beside the ISP clock (twice the ISP period), not at 1,818 ps: the sign-off computes the workload's
# power only at the periods that the mode signs off, and the locked bench cannot run the receiver at 1,818 ps with
# the ISP clock at 800 ps (fast-try1: "the workload test=workload runs rx_clk at 1.6 ns, and the mode func signs it
# off at 1.818 ns"). A block that meets 1,600 ps meets 1,818 ps.
export ISP_PERIOD = 800
export RX_PERIOD = 1600

# Registers that out_ready enables keep their enable multiplexers: the port registers, the output FIFO's read
# pointer and its count. Behind clock gates, whose clock pins lie about 170 ps ahead of the registers' mean
# arrival that the port budget counts from, out_ready's path to the gates' enables missed by up to 17.7 ps
# (speed grade closure, run fast-x2); at the registers it has the whole 323 ps.
export SYNTH_UNGATED = u_out_stage/port_data* u_out_stage/read_slot* u_out_stage/fifo_count*

# SLVT cells beside RVT and LVT, for the paths that need them. RVT stays first, so that flops, clock buffers,
# taps and fill are RVT.
export ASAP7_USE_VT = RVT LVT SLVT

# Floorplan: the remosaic port's cells in a band of this width, in um, that ends this far from the east edge
export FOOTPRINT_TCL = $(FLOW_DIR)/floorplan_fast.tcl
export OUT_PORT_BAND = 12.0 3.0

# Clock tree: a non-default rule (double width and spacing) on every level of the tree above the register nets,
# not on the upper half alone. Over the registers, the wire of the upper levels made the arrivals at the leaf
# buffers' inputs spread by 9.7 ps (one sigma), and the skew at SS was 52.0 ps (fast-final-01). With the rule it
# was 38.4 ps, against 45.8 ps without it on the same netlist (fast-final-03, fast-x5).
export CTS_ARGS = -max_skew 30 -apply_ndr full
# After the tree's timing repair, a repair of slew and capacitance on the test_mode nets too
export POST_CTS_TCL = $(FLOW_DIR)/post_cts_fast.tcl

# After global routing, cells go back to the next higher Vt of the same footprint where their paths keep their
# slack, down to 60 ps; no path falls under this margin or the slack that it had (flow/vt_recovery.tcl). SLVT
# cells fell from 17.6% to 10.2% of the standard cells at the same worst slack (fast-final-03, fast-x6).
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/vt_recovery.tcl
export VT_RECOVERY_MARGIN = 30
