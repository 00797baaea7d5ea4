Eight-macro derivative closure
==============================

The eight-macro derivative was built from release 1.6's sources with the level's line-buffer
patch, synthesized on the updated kit and laid out with the settings of ``flow/m8.mk`` in the
full-rate derivative's outline. Each run below names its commit.

Bench before layout
-------------------

The sign-off's lock, design and bench items ran on the level's copy at commit e820932,
before any layout setting of the level was committed (run m8-bench)::

    signoff run signoff/bronzewing_m8.toml --only lock,design,bench --out build/signoff/m8-bench -j 6

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 6 s
    PASS  bench        16 of 16 items passed, 53 s
    figures: bench_frames_start_ns=2608 bench_frames_end_ns=23447 bench_lanes=4 bench_line_quads_per_kclk=1000 bench_cycles=26024
    SIGNOFF PARTIAL bronzewing_m8 (not signed off): 3 passed

The twelve runs passed with the odd-group assertion bound in every run, with the figures of
release 1.6: 4 lanes and 1,000 quads per 1,000 clocks.

Runs
----

================== ======= ====================================================== ===================================
Run                Commit  Change                                                 Result
================== ======= ====================================================== ===================================
synth-m8-01        e820932 Synthesis of the level's copy on the updated kit, RVT  58,147 cells, 16,645 registers,
                           and LVT, release 1.6's settings                        31,766.4 um2
m8-place-01        aeb4219 Line macros facing, facing, back to back, 24 um        placed +25.1 ps; tree +10.0 ps
                           channel; everything else release 1.6's                 hold; global route +30.1 ps (flow),
                                                                                  overflow 0
m8-final-01        aeb4219 The same, to GDS                                       +24.4 ps (flow), 0 router markers,
                                                                                  DEF 014bcde02312
bronzewing_m8-01   d29033f Record run on m8-final-01                              SIGNOFF FAIL, 28 passed; power, ir
                                                                                  and goals stopped (see below);
                                                                                  setup +39.0 ps, hold +9.8 ps
bronzewing_m8-02   eed709d Record run on m8-final-01 with the corrected limits    SIGNOFF PASS, 31 passed; 95.209 mW,
                           (release 1.7.1)                                        IR 0.729% VDD, 0.691% VSS
bronzewing_m8-03   9386eb1 Release run on m8-final-01 (release 1.7.1)             SIGNOFF PASS, 32 passed; record 22
                                                                                  of 22, faults 3 of 3
================== ======= ====================================================== ===================================

The layout runs used eight threads and the committed settings. Every stage ran once, so
there was no earlier run to compare with and no ECO stage was needed: the routed layout had
no router marker and no timing miss.

Synthesis
---------

``make LEVEL=m8 synth`` gives 58,147 cells against release 1.6's 57,506 (synth-full-01). The
line buffers grow by 264 cells (3,486 to 3,750), with 127 more flops (882 to 1,009): the
128-bit hold register and the 128-bit odd-group register replace the 128-bit write register
and the 9-bit group register, and the read side keeps one half-select flop per buffer. The
correction unit, whose RTL is unchanged, maps 323 cells more (21,727 to 22,050); section
Cells and power by unit below gives what is known of why. The sign-off counts 58,040 synthesized cells (``synth_cells`` 58,139 with the
macros and the instances it counts apart), against the locked setting of 120,000.

``make LEVEL=m8 equiv-synth`` proves the level's RTL equal to this netlist::

    Verdict: EQUIVALENT (exit 0) ... boxes, compared at their pins alone: 8

Channel plan
------------

Each tier holds three ``fakeram7_256x256`` of 33.25 x 84 um. The first two face each other
across one channel, so that their 1,046 signal pins share it. The third stands back to back
with the second, 0.2 um from it, and its 523 pins face the open core to the east, where the
datapath and the grid pair lie. The first macro starts at x = 37.2 um as at release 1.6, so
the tiers end at x = 161.2 um. The grid pair stays at x = 202.2 um.

The channel was set to 24 um before the first run. At release 1.6 a pair channel of 15 um
carried about 534 signal pins. Twice the pins at that width would fill it, and each um of
channel offers about 64 vertical tracks on M3, M5 and M7. The first global route then showed
the channel in use about as much as the grid pair's 15 um channel, which carries the same
1,046 pins (``make LEVEL=m8 congestion-map``, gcells of the congestion CSV in each box):

======================== ====== ===== ===== =====
Area                     gcells Mean  95th  Peak
======================== ====== ===== ===== =====
South channel (24 um)    6,027  57.3% 83.3% 94.6%
North channel (24 um)    5,986  46.9% 78.4% 100%
Grid channel (15 um)     3,675  53.3% 73.0% 89.2%
East of the third macros 9,849  37.0% 66.7% 94.3%
Middle band              21,672 52.2% 77.8% 100%
======================== ====== ===== ===== =====

No gcell was above 100%, and the global router reported zero overflow, its tightest area at
117% of what detailed routing fills at (131.1, 84.4) um, at the top corner of the south tier's
back-to-back pair. A narrower channel would push its 95th percentile toward that of the middle
band's tightest rows, and the space that it would free lies beside the macros, where few
cells go, so the channel stays at 24 um (``LINE_CHANNEL`` in ``flow/m8.mk``).

.. image:: ../doc/images/m8_congestion.png
   :width: 100%

Placement
---------

Placed timing at SS, 1.1 GHz, with scan flops, clock gates, OCV and uncertainty, is +25.1 ps
(``make LEVEL=m8 timing``) on ``u_correct/q[27]`` to ``u_correct/unmix_high[1][2][19]``. The
two paths that the plan names first keep wide margins (``make LEVEL=m8 path-groups``,
placement estimates):

===================================== =========== ======================================================
Group                                 Slack at SS Worst path
===================================== =========== ======================================================
line_buffers (read data, half-select) +128.8 ps   ``g_buffer[5].read_odd`` to ``channel_data[765]``
sram_inputs (256-bit write bus)       +169.1 ps   ``write_odd[115]`` to ``g_buffer[3]`` ``wd_in[243]``
sram_gate_enables                     +290.1 ps   ``u_window/lb_rd_buf[8]`` to ``g_buffer[4]`` gate ENA
correction_datapath                   +25.1 ps    ``u_correct/q[27]`` to ``unmix_high[1][2][19]``
===================================== =========== ======================================================

Middle 80% of each unit's placed cells in m8-place-01, in um from the core origin
(``python3 scripts/unit_extents.py`` on ``placed.def``):

================ ======= ====== ====== ====== ======
Unit             Cells   x from x to   y from y to
================ ======= ====== ====== ====== ======
u_correct        22,362  31.4   276.3  99.1   170.9
u_coef_engine    21,501  160.9  250.1  42.9   157.7
top              6,686   70.6   241.9  44.8   167.4
u_line_buffers   4,043   61.0   159.6  25.4   128.5
u_rx_fifo        3,464   71.1   86.9   23.8   168.8
u_window         3,185   33.6   108.5  82.4   108.5
u_out_stage      2,541   296.5  317.5  78.0   119.1
u_splitter       1,622   89.6   238.4  43.7   92.6
u_regs           799     164.2  295.7  34.3   98.0
spares           660     65.3   272.1  21.6   170.9
================ ======= ====== ====== ====== ======

The correction unit keeps release 1.6's free placement along the middle band and reaches
north of it into the space east of the third north macro. The window sits between the tiers
beside the first two macros, and the line buffers' own logic fills the channels.

.. image:: ../doc/images/m8_placed.png
   :width: 100%

Closure
-------

The tree's repair met setup with hold at +10.0 ps, global route gave +30.1 ps after the Vt
recovery (SLVT 6,098 to 2,722 cells), and the routed layout +24.4 ps in the flow's report.
The record run measured:

========================= ========================================= ==========
Figure                    Worst path                                Value
========================= ========================================= ==========
Setup, SS                 ``g_field[18].field_parity`` to           +39.0 ps
                          ``coefficient[219]``
Hold, FF                  ``u_correct/offset_coef[184]`` to         +9.8 ps
                          ``offset_coef[186]``
========================= ========================================= ==========

The five worst setup paths at SS are three accumulator reloads of the coefficient engine
(+39.0, +39.0 and +46.2 ps), the reset-to-rx_ready bound (+42.3 ps) and one vertical
interpolation product (+44.8 ps). No path through the line macros is among them.

Record run
----------

``signoff run signoff/bronzewing_m8.toml --out build/signoff/bronzewing_m8-01 --record -j 8``
at commit d29033f (24 min 22 s)::

    PASS  slack        42 of 42 items passed, 232 s
    PASS  frozen       7 of 7 items passed, 146 s
    PASS  drc          3 of 3 items passed, 1197 s
    PASS  mutants      2 of 2 items passed, 1218 s
    ERROR power        0 of 1 items passed, 875 s
            error run: power.macro_mw: fakeram_256x128 must be a macro of the layout, with a power above zero
    ERROR ir           0 of 1 items passed, 875 s
    ERROR goals        7 of 8 items passed, 0 s
            error power_mw: this run measured no figure power_mw
    PASS  faults       3 of 3 items passed, 138 s
    SIGNOFF FAIL bronzewing_m8 (not signed off): 28 passed; failed: power, ir, goals

The locked limits give ``fakeram_256x128`` a fixed power of 4 mW, and the command requires
each macro named there to be in the layout, which this level must not be. The three items
are open in signoff/pending with reasons that start with "tool:". The power item still
wrote its instance table before it stopped, and two checks of the project stand in:

======================= ============================================ =============
Check                   Result on bronzewing_m8-01                   Limit
======================= ============================================ =============
``make check-m8-power`` 31.209 mW of Liberty power and 64 mW fixed   99.5 mW
                        for eight macros, 95.209 mW
``make check-m8-ir``    VDD 0.72%, VSS 0.68%                         3% per rail
======================= ============================================ =============

On release 1.6's run (bronzewing_full-01) the same power total gives 99.484 mW, the
sign-off's own figure, and the IR drop check gives 0.44% and 0.55% against the sign-off's
0.46% and 0.56%. The breakdown beside release 1.6's is the record "Eight-macro derivative power breakdown". No run with
``--release`` was made at release 1.7, because a release run allows no open item; release
1.7.1 made both runs on the corrected limits (below).

Release 1.7.1: sign-off on the corrected limits
-----------------------------------------------

The corrected limits give ``power.macro_mw`` for ``fakeram7_256x256`` alone, at 8 mW; nothing
else in them changed. The layout is the one above (m8-final-01, DEF 014bcde02312), not built
again.

Record run
~~~~~~~~~~

``make LEVEL=m8 signoff SIGNOFF_OUT=build/signoff/bronzewing_m8-02 SIGNOFF_JOBS=8
SIGNOFF_RECORD=1`` at commit eed709d ran ``signoff run signoff/bronzewing_m8.toml --record -j
8`` and the level's own checks (excerpt)::

    PASS  frozen       7 of 7 items passed, 134 s
    PASS  slack        42 of 42 items passed, 241 s
    PASS  power        4 of 4 items passed, 964 s
    PASS  ir           2 of 2 items passed, 1119 s
    PASS  drc          3 of 3 items passed, 1259 s
    PASS  mutants      2 of 2 items passed, 1296 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       3 of 3 items passed, 152 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=95.209 period_ns=0.909 setup_slack_ns=0.038978 hold_slack_ns=0.009765 ...
    SIGNOFF PASS bronzewing_m8: 31 passed; not applicable: antenna, levels, record

Every figure that bronzewing_m8-01 recorded came out the same, and the record gained
``power_mw``. The own checks after it passed: floorplan, SLVT 3.64%, the four-state reset,
scan shift of 16 chains of 1,024 to 1,045 flops, views, clock gating 97.4%, SRAM gates, latency
(largest 10 cycles), the routed equivalence proof (EQUIVALENT), no banned instance, 660 spares
in 60 groups (worst reach 20.4 um), the macro count with its fault, and the half-word bench.

Release run
~~~~~~~~~~~

``signoff run signoff/bronzewing_m8.toml --release --out build/signoff/bronzewing_m8-03 -j 8``
at commit 9386eb1, on the same layout, compared every figure with the record of
bronzewing_m8-02 (27 min)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 154 s
    PASS  bench        16 of 16 items passed, 170 s
    PASS  slack        42 of 42 items passed, 247 s
    PASS  power        4 of 4 items passed, 713 s
    PASS  ir           2 of 2 items passed, 943 s
    PASS  faults       3 of 3 items passed, 155 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS bronzewing_m8: 32 passed; not applicable: antenna, levels

Power and IR
~~~~~~~~~~~~

Power and IR drop beside release 1.7's own checks:

======================= ==================================== =================================
Figure                  Sign-off, bronzewing_m8-02           Own checks, bronzewing_m8-01
======================= ==================================== =================================
Power at SS, workload   95.209 mW (limit 99.5 mW)            95.209 mW (``check-m8-power``)
IR drop, VDD            0.729%, 4.59 mV                      0.72% (``check-m8-ir``)
IR drop, VSS            0.691%, 4.35 mV                      0.68% (``check-m8-ir``)
======================= ==================================== =================================

The power is the same to the microwatt: the check added the locked 8 mW of each of the eight
macros to the sign-off's own instance table, which is what the power item sums. The IR drop
differs by about 0.01% of the supply on each rail. Both solve the same instance power on the
same grid, fed at its 90 M9 pin shapes; the sign-off sets its own sheet and via resistance for
each layer, while the own check took them from the kit's layer parasitics file, which is the
difference that we know of (not separated further). The sign-off's worst drop lies at an
isp_clk clock buffer at (201.0, 75.3) um on both rails.

Clock figures
~~~~~~~~~~~~~

The level's settings now keep the spare flops apart (``CLOCK_APART``), so ``make LEVEL=m8
clock-figures`` gives with no variable on the command line:

======== ====== =================== =================== =========
Clock    Corner Registers (ps)      Macros (ps)         Skew (ps)
======== ====== =================== =================== =========
isp_clk  SS     366.1 to 405.6      354.7 to 411.4      39.5
isp_clk  FF     196.6 to 226.0      195.2 to 227.8      29.4
rx_clk   SS     328.8 to 351.7      none                22.9
rx_clk   FF     178.2 to 197.9      none                19.7
======== ====== =================== =================== =========

This is release 1.7's table to the 0.1 ps (physical design, section Eight-macro derivative).
At the full-rate derivative ``make LEVEL=full clock-figures`` now gives isp_clk 430.4 to
474.0 ps at SS, skew 43.6 ps, against release 1.7's 430.0 to 474.0 ps and 44.0 ps, which
counted the 67 spare flops (430.0 to 456.4 ps) with the registers; its other rows are
unchanged.

Cells and power by unit
~~~~~~~~~~~~~~~~~~~~~~~

``make unit-split-m8`` splits bronzewing_full-01 (A) and bronzewing_m8-02 (B) by top-level
instance; runs "Eight-macro derivative cells and power by unit" has the whole table and its
method. The routed wire of each run adds up to its ``wire_length_um`` (741,758 and 691,077 um),
which the script checks. Standard cells only:

===================== ======= ======= ======== ======== ======= ======= ======= =======
Unit                  Synth A Synth B Routed A Routed B Wire A  Wire B  mW A    mW B
                                                        (mm)    (mm)
===================== ======= ======= ======== ======== ======= ======= ======= =======
u_correct             21,727  22,050  23,994   23,576   147.9   121.3   11.301  10.476
u_coef_engine         20,906  20,956  25,627   23,803   177.5   157.7   5.687   5.350
u_line_buffers        3,486   3,750   6,351    7,814    151.3   188.4   1.505   1.348
u_window              3,140   3,139   3,679    3,419    43.2    24.0    1.236   1.017
u_out_stage           2,474   2,473   2,828    2,736    16.9    17.5    0.691   0.670
u_splitter            1,605   1,608   2,247    2,805    26.8    39.2    0.494   0.571
u_rx_fifo             3,322   3,321   3,900    3,818    37.6    37.7    0.438   0.451
Other units           812     814     906      915      6.3     7.2     0.030   0.032
Clock tree                            3,335    3,189    56.5    46.9    8.026   7.602
Ports and top         34      36      2,044    1,949    77.4    50.9    0.335   0.203
Spare cells                           737      660      0.3     0.2     0.070   0.063
All                   57,506  58,147  75,648   74,684   741.8   691.1   29.816  27.781
===================== ======= ======= ======== ======== ======= ======= ======= =======

The standard cells' drop of 2.034 mW lies in four groups: the correction unit -0.825 mW
(switching -0.509, internal -0.267), the clock tree -0.424, the coefficient engine -0.337 and
the window -0.220. The ports and top take -0.132, the line buffers -0.157, and the splitter
+0.077. By the sign-off's own groups it is combinational logic -1.584 mW, the clock tree
-0.426 and registers -0.024. What the netlists and paths show:

- Fewer hold buffers. The layout added 2,171 hold buffers against 3,479: 923 against 1,868 in
  the coefficient engine and 413 against 725 in the correction unit. The isp_clk tree is
  shorter (registers at 366 to 406 ps at SS against 430 to 474 ps) and its skew smaller (39.5
  against 43.6 ps at SS, 29.4 against 36.6 ps at FF), so fewer short paths miss hold.
- Fewer repair buffers and shorter wires in the correction unit: 907 repair buffers against
  1,330, and 121.3 mm of wire against 147.9 mm. Its placed extent is no smaller (middle 80%,
  245 x 72 um against 229 x 59 um; run record above and the full-rate derivative's), so why
  placement left it shorter nets is not separated.
- The window's wire falls from 43.2 to 24.0 mm. Its cells lie in 75 x 26 um against 93 x 63
  um (middle 80% at placement).
- The clock tree: 842 leaf buffers against 947, 46.9 mm of clock wire against 56.5 mm, and
  8 macro clock pins with their buffers against 14.
- The line buffers gain 876 repair buffers and 37 mm of wire, yet their standard cells take
  0.157 mW less (switching -0.143 mW). Which of their nets gives that is not separated.

The correction unit's 323 extra synthesized cells: the only RTL difference between the levels
is the line buffers (eco/m8/rtl.patch changes that file alone), and the synthesis is
deterministic and does not depend on the order of the files. A repeat of the full-rate
derivative's synthesis, and one with the files in reverse order, gave its netlist byte for
byte. The correction unit keeps its 3,747 registers but maps differently: 8,604 LVT cells
against 7,968 and 13,446 RVT against 13,759, with 185 more LVT inverters and 64 fewer
BUFx2. The synthesis times the whole design at once, and its estimate of the layout moved:
the latest path runs from ``leak_phase`` to ``leak_low`` at the full-rate derivative, missed by
130 ps, and from ``gain_phase`` to ``gain_high`` at this level, missed by 82 ps, both in the
correction unit. So the change in the line buffers reached the correction unit through the
synthesis's timing of the whole; which of its steps passes it on is not separated. The extra
cells do not show in the layout, where the unit holds 418 fewer cells than at the full-rate
derivative.
