Full-rate derivative closure
============================

The full-rate derivative was synthesized at four lanes on the updated kit and laid out with
the settings of ``flow/full.mk`` in the base's outline. Each run below is in ``runs.csv``. A
flow result is the worst setup slack at SS of the flow's own report at that stage, a group's
slack that of ``make LEVEL=full path-groups`` (placement estimates), and the clock figures
those of ``make LEVEL=full clocks`` on the tree's database. The two placement runs were built
with four threads into scratch folders under ``build/bronzewing_full``, with the guide set on
make's command line; the layout run used the committed settings and eight threads. The free
trial and the layout run gave the same placement to the cell.

Runs
----

================== ======= ====================================================== ===================================
Run                Commit  Change                                                 Result
================== ======= ====================================================== ===================================
synth-full-01      ad2f98c Synthesis at LANES = 4 on the updated kit, RVT and LVT 57,506 cells, 16,518 registers,
                                                                                  31,689.7 um2
full-place-guided  none    Correction unit guided to the datapath regions         placed +20.7 ps; 265 cells moved over
                                                                                  20 um; tree -37.6 ps; global route
                                                                                  -73.9 ps, the Vt recovery stopped
full-place-free    none    The unit free                                          placed +22.4 ps; tree +34.5 ps;
                                                                                  global route +30.1 ps
full-final-01      ad2f98c The unit free, to GDS                                  +31.2 ps (flow), DEF b507c6bde772
bronzewing_full-01 8f40ae3 Record run on full-final-01                            SIGNOFF PASS, 31 passed; setup
                                                                                  +38.7 ps, hold +8.8 ps, 99.5 mW
================== ======= ====================================================== ===================================

The guided run shows the cause in two places. The legalizer pushed 265 cells, most of them
repair buffers (``rebuffer*``, ``load_slew*``) that repair had put inside the crowded region,
out to the region's south edge, up to 93.3 um from where repair wanted them. The tree under
the region then reached its flops late:

======================= ================= ================= ======
Run                     isp_clk registers isp_clk macros    Spread
======================= ================= ================= ======
full-place-guided, SS   413.0 to 733.4 ps 442.3 to 493.4 ps 320.4
full-final-01, SS       451.0 to 488.2 ps 431.2 to 491.8 ps 37.3
======================= ================= ================= ======

After the tree's repair the guided layout missed by 37.6 ps on ``u_correct/gain_high`` with 7
endpoints, and at global route by 73.9 ps, so the guide is off in ``flow/full.mk``.

Placed extent of each unit
--------------------------

Middle 80% of each unit's placed cells in full-final-01, in um from the core origin, with the
correction unit's cells that lie outside the three datapath boxes of the plan
(``python3 scripts/unit_extents.py`` on ``placed.def``):

================ ======= ====== ====== ====== ====== ==============
Unit             Cells   x from x to   y from y to   Outside region
================ ======= ====== ====== ====== ====== ==============
u_correct        21,972  10.9   240.2  71.3   130.4  17,380
u_coef_engine    21,540  133.9  263.1  87.2   167.7
top              6,865   48.5   237.5  30.5   162.0
u_line_buffers   3,653   64.3   152.2  8.1    133.1
u_rx_fifo        3,506   154.9  188.6  8.9    184.4
u_window         3,192   61.0   154.5  24.6   87.8
u_out_stage      2,554   291.2  316.8  89.4   125.0
u_splitter       1,605   159.8  240.4  50.5   88.6
u_regs           792     160.0  291.3  62.6   107.2
spares           737     17.6   257.8  20.5   186.6
================ ======= ====== ====== ====== ====== ==============

With the guide, 1 cell of 21,823 lay outside it. Free, the correction unit runs along the
middle band from the window eastwards, and the coefficient engine takes the area west and
south of the keep-out that the plan gave the datapath.

Timing by stage
---------------

================================ ============ =====================================================
Stage                            Worst (ps)   Note
================================ ============ =====================================================
Synthesis estimate               -797.9       Unbuffered fanout of 32 in u_coef_engine, before repair
Placement, path groups           +22.4        ``u_correct/q`` to ``unmix_high``
Tree and repair, flow            +34.5        2,185 buffers, 22,556 cells resized, 2,699 hold buffers
Global route, flow               +30.1        after the Vt recovery (36.6 before)
Final, flow                      +31.2
Sign-off, SS                     +38.7        hold +8.8 ps at FF
================================ ============ =====================================================

The Vt recovery moved 11,357 cells to a higher Vt and took 630 back; SLVT cells fell from 8,061
to 3,588 and RVT rose from 66,021 to 72,905.

Latency at four lanes
---------------------

``make LEVEL=full check-latency`` first failed on the stalls run: 23 quads took 17 cycles.
Each waited behind beats that an out_ready stall had left in the output FIFO. At four lanes the
quads arrive as fast as the port drains them, so that backlog stays until the row ends, where
at two lanes it drains within a few quads. The probe judged a quad only when out_ready had stayed
high since the oldest beat in flight ahead of it was issued, which no longer covers the
backlog. With ``+latency_backlog`` (set for this level) a quad also counts as behind a stall
until the port has had an empty cycle. The stalls run then judged 7,448 quads, left out 808, and
found 10 cycles at most; the workload run judged all 16,448 at 10 cycles. The deeper-pipeline
fault still fails the workload run at 15 cycles with the rule on (``make LEVEL=full
check-latency-fails``).

Not run or not checked
----------------------

- The guided and free trials ran at four threads, the layout at eight. The placements were
  equal, but the guided trial was not repeated at eight threads.
- ``make LEVEL=full path-groups`` on the global route reads placement estimates with the
  propagated tree and gives -14.3 ps (25 endpoints of the correction datapath), where the
  flow's global-route parasitics gave +30.1 ps and the sign-off +38.7 ps. Only the sign-off
  figure is judged.
