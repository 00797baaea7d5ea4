Scan chains, clock trees and routing
====================================

Runs ``route-01`` to ``route-10`` in ``runs.csv`` took the LANES = 2 netlist from synthesis to
GDS with ``make final`` (``route-01`` in a scratch build folder). The timing columns are
the flow's own final report at the slow corner on extracted parasitics, and
``overflow`` counts the global router's overflowing edges. The sign-off command judged
``route-02`` and ``route-04`` with ``--only slack,electrical,clocks``, and ``route-05``,
``route-07``, ``route-09`` and ``route-10`` with ``--only timing,layout``.

First route
-----------

``route-01`` stitched the chains by location and hung each SRAM clock pin on the nearest
leaf of the register tree. It routed with four markers left::

    Violations left: 4 Metal Spacing on M4.
      1 at ( 85.68 2.16 ) - ( 85.70 86.16 ): pins or wires hemmed in by obstructions or supply wires

Each sat between the backs of two line-buffer pairs, which rounding to the site grid had
left 20 nm apart, while the macros' M4 obstructions run to their edges.
``flow/macros.tcl`` now leaves 0.2 um before the rounding, so the backs are 0.236 um
apart. No marker was left from ``route-02`` on.

Global route overflow
---------------------

Up to ``route-04`` the global router overflowed, mostly on M6::

    M6             1207842        275546           22.81%             2 /  0 / 118
    Total          6632052       1079416           16.28%             5 /  1 / 148

The congestion report put nearly all of it in the gcell column at the pin edge of two
line-buffer macros (x = 102.0 and 69.0 um), on nets of repair buffers and scan steps.
The macros block M1 to M4, so traffic that leaves a channel sideways has only M6 there.
A first hook with a smaller reserve replaced the platform's and dropped its
``set_routing_layers`` with it. The router then used M8, M9 and the pad layer, and the
final report stopped on extraction (RCX-0573, metal on layer Pad). That run is not
counted.

Global routes of the ``route-04`` clock tree database alone, without the repair that the
flow's global route step adds:

====================================== ==========
Reserve                                Overflow
====================================== ==========
0.20 on M2 to M7                       103
0.20, M6 0.05                          63
0.05 on M2 to M7                       13
0.15, M6 0                             2
0.10, M6 0                             1
0.10, M4 and M6 0                      0
====================================== ==========

In the flow, the last setting left one M2 edge at the south end of the same column
(``route-06``). With M2 at 0.05 as well, ``route-07`` ended global routing with no
overflow, and detailed routing with no violation.

Scan enable and port buffers
----------------------------

Sign-off on ``route-02`` failed the electrical check::

    fail slew/func/SS: 108 pins over; worst u_coef_engine/clockgate$_254/SE 0.4085 ns (at most 0.32)
    fail port_buffers: 14 ports meet logic with no buffer or pad between: scan_in[10], ...

scan_en is held at 0 by case analysis in the functional constraints, so the flow's timer
gave its net no slew and repair never finished its tree, while the sign-off command reads
the slew regardless. The flow now reads ``flow/layout.sdc``, which releases scan_en and
declares its paths false, and the slew check passed from ``route-04`` on. The stitch step
also put a buffer at each scan_in, but setup repair took several out again on paths that
miss (see below), and timing-driven placement had already taken out the buffer of
out_ready. From ``route-06`` the stitch step gives every signal port that lacks one a
buffer and marks all port buffers as not to be touched (230 kept, 2 added). The
electrical check passed in ``route-07``.

Hold buffers on the scan paths
------------------------------

The clock tree step of ``route-02`` added 6,953 hold buffers, nearly all on SI pins,
because neighbouring flops often sat on different leaves of the tree. Reordering each
chain by clock leaf after the tree (``flow/scan_reorder.tcl``) gave, in ``route-03``::

    Scan reorder: 10748 changes of clock leaf along the chains before, 3192 after, 69 unused buffers removed
    [INFO RSZ-0032] Inserted 1962 hold buffers.

SRAM clocks
-----------

``make clocks`` on the clock tree of ``route-02`` showed the latest isp_clk register at
486.6 ps against a mean of 397.6 ps, and the hold skew report ended on a grid macro::

    -485.9 target latency u_coef_engine/u_grid_red_blue.u_ram/clk ^

A macro clock pin loads 25 fF, and on a shared leaf it slowed the leaf and the macro by
about 90 ps. From ``route-03`` each macro gets a BUFx16f of its own on the net that feeds
the nearest leaf. In ``route-03`` that net could lie behind a clock gate, and from
``route-04`` only leaves whose path to the clock port passes no gate are taken. The
macros then arrived 3 ps before to 46 ps after the register mean at the slow corner
(``route-05``). Feeding every macro one level higher instead gave -49 to +19 ps on a
trial tree, so from ``route-06`` only a macro over 20 ps late is moved up one level:

    Clock tree: u_line_buffers/g_buffer\[2\].g_half\[0\].u_sram.u_ram 38.5 ps after the register mean, fed one level up

In ``route-07`` eleven macros moved, and the final layout had the macros within -18.1
and +18.2 ps of the register mean at the slow corner.

isp_clk trunk
-------------

Left to itself, the tree builder put the first isp_clk branches at (184.5, 94.0) um in
``route-04``, at (189, 105 to 111) um in ``route-07`` and at (159.3, 65.9) and
(171.2, 87.2) um in ``route-08``, so the trunk into the middle band came and went with the
placement. From ``route-09`` ``flow/clock_tree.tcl`` places two BUFx16f, one at the pin
and one in the middle band, moves every isp_clk load behind them and marks both as not to
be touched. The tree builder then builds from the middle band::

    Clock tree: isp_clk trunk of two buffers to the middle band, 4003 loads moved to its end
    [INFO CTS-0901]  Latency 409.3 - 432.6 ps, skew 23.3 ps, largest slew at a register 38.3 ps, wire 43430 um

Against ``route-08`` (364.3 to 385.9 ps, skew 21.6 ps), the trunk adds about 45 ps of
latency. On the final layouts the spread of the isp_clk registers at the slow corner went
from 32.3 to 41.4 ps, and the clocks check still passed.

scan_out drive
--------------

In ``route-07`` seven scan_out paths of the eastern chains missed setup by up to 5.9 ps
(see below). Their last flops lie some 70 um from the pins, and the scan_out buffer,
which repair may not resize, was a BUFx2. From ``route-08`` it is a BUFx4f, and in
``route-09`` these paths passed.

New netlist
-----------

``route-10`` ran the same flow on a netlist that synthesis rebuilt after an RTL change in
``bwx_window``. Its tree put the rx_clk root at (54.5, 52.9) um and branches out to
x = 114.5 um, because 2,066 of the 2,076 rx_clk flops, the FIFO rows, were placed east of
the west band, out to x = 164 um. In the earlier netlist 838 of them were, out to
x = 67 um. The rx_clk latency at the slow corner rose from about 310 to 375 ps.

Results
-------

======== ======================================== ======== ========= ========= ======== ===
Run      Change                                   WNS (ps) TNS (ps)  Hold (ps) Overflow DRC
======== ======================================== ======== ========= ========= ======== ===
route-01 first route                              -252.70  -3,502.24 -89.95    204      4
route-02 macro backs apart, reserve 0.20          -181.57  -2,429.17           136      0
route-03 scan_en tree, scan order by leaf         -225.10  -3,004.55 -66.99    148      0
route-04 SRAM clocks on ungated branches          -182.84  -2,384.09 -87.72    122      0
route-05 reserve 0.10, M4 and M6 0                -212.83  -2,944.77 -51.34    0        0
route-06 port buffers kept, SRAMs levelled        -203.39  -2,749.34 -44.55    1        0
route-07 M2 reserve 0.05                          -216.99  -2,918.10 -42.40    0        0
route-08 BUFx4f at scan_out                       -193.75  -2,609.34 -51.04    0        0
route-09 isp_clk trunk                            -216.19  -2,914.17 -37.47    0        0
route-10 as route-09, new netlist                 -277.38  -3,846.53 -39.85    0        0
======== ======================================== ======== ========= ========= ======== ===

The figures of ``route-03`` are those of its clock tree step, since its final report was
overwritten. In every run the worst setup and hold endpoints are the scan_in paths below.

Sign-off with ``--only timing,layout``:

=================== ============= ============= ============= =============
Check or figure     route-05      route-07      route-09      route-10
=================== ============= ============= ============= =============
placement, grid,    pass          pass          pass          pass
macros, routing
electrical          fail          pass          pass          pass
                    (out_ready)
clocks, sdc,        pass          pass          pass          pass
constrained,
exceptions
slack               fail          fail          fail          fail
clock_skew_ns       0.0356        0.0305        0.0438        0.0344
port_skew_ns        0.0251        0.0161        0.0174        0.0142
clock_slew_ps       32.1          34.1          29.0          26.1
Worst register      +11.4         +5.9          +6.2          +16.0
path, SS (ps)
Worst hold away     not read      not read      +15.6         +14.2
from scan_in, FF
(ps)
=================== ============= ============= ============= =============

The trunk of ``route-09`` raised the sign-off skew from 30.5 to 43.8 ps, within the
clocks check, and ``route-10`` read 34.4 ps. Power and IR drop did not run in any of them,
because the design has no bench entry yet, and the antenna check does not apply, since
the kit has no antenna rules.

Remaining failures
------------------

All of the slack failures come from the port constraints of the test ports and resets.

In the functional mode, 14 endpoints fail setup and hold, all on scan_in to the first
SI of an isp_clk chain. scan_in has an input delay of 40% of the rx_clk period as well
as of the isp_clk period, and the crossing bound of 909 ps from rx_clk to isp_clk
then leaves nothing::

    Startpoint: scan_in[15] (input port clocked by rx_clk)
     727.2 1136.6 ^ input external delay
     909.0  909.0   max_delay
            -276.7   slack (VIOLATED)

The same holds for scan_out from the last flop of an isp_clk chain, whose output delay
against rx_clk leaves 182 ps for the flop, some 70 um of wire and the buffer. It missed
by up to 5.9 ps in ``route-07`` and passed in ``route-09``.

In the shift mode, the same bound meets input delays of 2,000 ps on isp_rst_n (to
``u_isp_reset_to_rx``) and output delays of 2,000 ps on scan_out of the rx_clk chains,
and the removal check of the reset synchronizer flops fails by 42 to 62 ps, since the
reset ports have no false hold path in that mode.

Chains 0 and 1 are the rx_clk chains and chains 2 to 15 the isp_clk chains from
``route-02`` on, so the scan ports can be timed against the clock of their own chain alone.

Not checked
-----------

- The clocks check of the sign-off command did not finish on ``route-02`` and
  ``route-04`` before the layout changed, and ``route-03``, ``route-06`` and ``route-08``
  were not judged by it.
- DRC and LVS of the GDS and the power and IR checks were not run.
- The crossings check, run alone on ``route-09``, failed on crossings that have no
  ``[[crossing]]`` entry yet (the FIFO pointers, the reset indications and the FIFO words)
  and on the reset entry, which also takes in isp_rst_n paths into the coefficient engine.
  It reported nothing about the scan chains.
