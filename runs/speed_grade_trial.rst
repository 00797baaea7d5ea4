Speed grade trial
=================

The trial asks where the 109 ps that the faster clock takes away must come from. The
release 1.1 RTL (no change) was synthesized by ``make LEVEL=fast synth`` at commit 2ba5eda:
the updated kit, ``isp_clk`` at 800 ps, RVT, LVT and SLVT cells, clock gates inferred and
every register kept (run ``synth-05-fast``, netlist sha256 54a83a8f0005). It was placed by
``make LEVEL=fast place`` on the compact derivative's frozen floorplan: outline, keep-out,
pins, macros and power grid as in release 1.2 (run ``fast-trial-01``, placed DEF sha256
e91972f4cc31). The paths were read by ``make LEVEL=fast path-groups``
(``scripts/path_groups.tcl``) on the placed database at SS, with the placement parasitics,
ideal clocks, the scan flops, the clock gates, the 5% and 10% derates and 27 ps of setup
uncertainty in.

Figures
-------

========================== ============================================
Cells after synthesis      50,241, of them 15,743 registers and 2,100 clock gates
Synthesis estimate         800 ps missed by 56 ps with ideal clocks
SLVT share                 10.20% of standard cells after synthesis, 11.39% after placement repair
LVT share                  14.67% after synthesis, 15.96% after placement repair
Utilization                65.20% of the core less the keep-out (floorplan, after the scan swap),
                           66.4% with placement repair's cells
========================== ============================================

Worst setup slack by path group at placement
--------------------------------------------

A group is the set of paths named in its first column; the slack is its worst path's. The
cause names what that path spends its time on.

======================== ========= ======================================================================
Group                    Slack ps  Worst path and cause
======================== ========= ======================================================================
Correction datapath      +8.0      ``u_correct`` ``unmix_low`` to ``unmixed``: the phase-gain products
                                   summed in one cycle; the unit is spread over the whole die
                                   (bounding box 2 to 290 um by 2 to 186 um)
Coefficient accumulate   +83.4     ``accumulator`` to ``coefficient``: the one-cycle 24-bit loop
Coefficient step         +19.1     ``step_scale`` to ``step_product_low``: a 24 x 6 bit product
Coefficient, other       +18.5     ``vertical_product`` to ``lane_difference``
SRAM gate enables        +201.2    ``u_window.lb_rd_buf`` to a line buffer's gate; ideal clocks hide
                                   that the gate's clock pin lies ahead of the registers' mean
SRAM read paths          +82.2     ``u_grid_green`` read data to ``node_difference``; the macros'
                                   218 ps clock-to-output carries the 10% derate
SRAM inputs              +143.2    write data of the line buffers
out_ready                +78.7     out_ready to ``fifo_count``: 202 ps of logic and wire from the pin to
                                   the output stage, whose cone stands 35 to 75 um south of the pin
out_valid, out_data      +59.3     ``port_valid`` to out_valid
isp_rst_n to out_valid   +78.0     the reset synchronizer's clear to the port gate, bounded by 800 ps
rx_rst_n to rx_ready     -2.5      the receiver's 909 ps bound; closed by the repair after the tree
Crossings into isp_clk   +257.8    FIFO words to the splitter, bounded by 800 ps
Crossings into rx_clk    +556.2    Gray read pointer to its synchronizer
Window                   +100.6
Line buffers             +147.4
Splitter                 +38.6
Output stage             +78.7     as out_ready
======================== ========= ======================================================================

Reading
-------

With SLVT available, synthesis at 800 ps builds a netlist whose placed paths all meet the
clock with ideal clocks except the receiver's reset path, which the flow's later repair
closes as in release 1.2. The share of SLVT cells (11.4%) is a third of the 35% allowed.
The trial therefore showed no path group that needs an RTL change. What ideal clocks hide
was read on the trial's full layout and sign-off (closure record, runs ``fast-try1`` and
after): the clock gates' pins lie ahead of the registers' mean arrival, so the out_ready
path to the output stage's clock gates and the SRAM gate enables lose that lead once the
tree is built, and the clock tree's skew at SS (52.0 ps) was above release 1.2's 50.1 ps.
These are the groups that the closure works on.
