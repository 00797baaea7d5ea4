Cell count by lanes
===================

Both netlists come from the same RTL, synthesized by ``make synth`` at the SS corner with
RVT and LVT cells, inferred clock gates and every register kept (runs ``synth-02-lanes4``
and ``synth-02-lanes2`` in ``runs.csv``). The LANES = 2 netlist was built with
``make synth LANES=2`` into a scratch build folder. Areas include the fourteen macros
(22,440 um2).

================== ============ ============
Unit               LANES = 4    LANES = 2
================== ============ ============
bwx_correct        22,639       14,600
bwx_coef_engine    21,354       21,378
bwx_line_buffers   3,478        3,480
bwx_rx_fifo        3,385        3,405
bwx_window         3,163        3,162
bwx_out_stage      2,382        2,386
bwx_splitter       2,093        2,090
bwx_regs           1,009        1,005
top level          46           44
Total cells        59,549       51,550
Registers          16,462       15,712
Clock gates        1,758        1,758
Area (um2)         31,785.9     30,690.7
LVT share          21.8%        17.0%
SLVT share         0%           0%
================== ============ ============

LANES = 2 comes nearer the 50,000 cells of the outline estimate, by 1,550 cells against
9,549 at LANES = 4. The synthesis estimate meets 909 ps at both (0 and 2 ps to spare), so
no SLVT cells were needed. The Vt shares count standard cells only.

Standard cells take 9,346 um2 at LANES = 4, about 0.157 um2 a cell rather than the
0.13 um2 of the outline estimate. The scan swap then adds 0.073 um2 to each of the
16,458 flops, and taps and placement repair bring the placed standard-cell area to
11,783 um2 (run ``place-07``).

In ``runs.csv``, ``area_um2`` of a placement run is the design area with the macros and
``cells`` counts every instance after placement repair, taps and macros included.

Compact derivative
------------------

The compact derivative takes the release 1.1 RTL at LANES = 2 and is synthesized against
the updated kit, whose Liberty files lack the banned cells, with the unit borders kept as in
release 1.1. Run ``synth-04-compact`` is ``make LEVEL=compact synth`` at commit 79f9629
(netlist sha256 c51955f127e5). Beside it stand the base synthesis of release 1.1, run
``synth-03-base`` (``make synth``, which writes the release 1.1 netlist to the byte, sha256
3aec61ae723a), and run ``synth-03-compact``, the compact synthesis optimised over the unit
borders, which the derivative does not use (tools notes, section Synthesis log of release 1.2).
Cell counts are those of the synthesis report and include the fourteen macros. The areas of
the report take the macros at their Liberty area.

================== ============ ============ ================
Unit               Base 1.1     Compact      Compact, across
================== ============ ============ ================
bwx_coef_engine    20,976       21,145       21,011
bwx_correct        13,977       13,572       13,948
bwx_line_buffers   3,483        3,490        3,486
bwx_rx_fifo        3,333        3,332        3,324
bwx_window         3,135        3,144        3,136
bwx_out_stage      2,360        2,361        2,361
bwx_splitter       1,605        1,616        1,612
bwx_regs           801          798          808
top level          49           46           48
Total cells        49,719       49,504       49,734
Registers          15,743       15,743       15,746
Clock gates        2,100        2,100        2,109
Area (um2)         30,593.2     30,581.9     30,590.2
LVT share          15.3%        14.4%        15.7%
SLVT share         0%           0%           0%
================== ============ ============ ================

The compact netlist has 215 cells and 11.3 um2 less than the base, with the same registers and
clock gates. Without the banned cells, synthesis maps the correction unit's logic with 405
cells fewer. The synthesis estimate misses 909 ps by 86 ps for the compact netlist and by 66
ps for the base, and layout repair closes both.

Faster speed grade
------------------

The speed grade takes the same RTL at LANES = 2, synthesized against the updated kit with
RVT, LVT and SLVT cells and ``isp_clk`` at 800 ps, the unit borders kept. Run
``synth-05-fast`` is the trial's netlist, ``make LEVEL=fast synth`` at commit 2ba5eda (netlist
sha256 54a83a8f0005; run record "Speed grade trial"). Run ``synth-07-fast`` is the release
netlist, at commit e954886 and later (sha256 4d934096b62d), with the receiver at 1,600 ps and
the 89 registers that out_ready enables left without a clock gate. Counts include the
fourteen macros, as above.

================== ============ ============ ============
Unit               Compact      Trial        Release
================== ============ ============ ============
bwx_coef_engine    21,145       21,332       21,567
bwx_correct        13,572       14,126       13,982
bwx_line_buffers   3,490        3,483        3,478
bwx_rx_fifo        3,332        3,332        3,389
bwx_window         3,144        3,139        3,129
bwx_out_stage      2,361        2,360        2,437
bwx_splitter       1,616        1,618        1,612
bwx_regs           798          803          803
top level          46           48           47
Total cells        49,504       50,241       50,444
Registers          15,743       15,743       15,743
Clock gates        2,100        2,100        2,084
Area (um2)         30,581.9     30,611.2     30,635.2
LVT share          14.4%        14.7%        14.1%
SLVT share         0%           10.2%        11.3%
================== ============ ============ ============

At 800 ps synthesis puts about a tenth of the cells on SLVT and adds 737 to 940 cells and
29 to 53 um2 over the compact netlist at 909 ps; its estimate misses the clock by 56 ps (trial)
and 63 ps (release) before layout repair. The output stage grows by 76 cells in the
release netlist, the multiplexers of its 89 ungated registers. After layout the release
layout holds 67,939 placed cells (bronzewing_fast-02), 10.47% of them SLVT once the Vt
recovery has run.

Functional ECO
--------------

Run ``synth-clip-01`` is ``make LEVEL=clip_eco synth`` at commit 5d1bc0b and later (netlist
sha256 85f0c404b188): the patched RTL on the installed kit with the base's settings, built with
the choices of a repeat of the base's synthesis, which gives the base's netlist to the byte.
136 of 139 operators follow the base's choices; the other three are the new ones. Counts
include the fourteen macros. A plain synthesis of the same RTL without the base's choices gave
49,707 cells.

================== ============ ============
Unit               Base         Functional ECO
================== ============ ============
bwx_coef_engine    20,976       21,076
bwx_correct        13,977       14,018
bwx_line_buffers   3,483        3,490
bwx_rx_fifo        3,333        3,358
bwx_window         3,135        3,145
bwx_out_stage      2,360        2,468
bwx_splitter       1,605        1,610
bwx_regs           801          800
top level          49           48
Total cells        49,719       50,013
Registers          15,743       15,768
================== ============ ============

The netlist has 25 more registers than the base (four clip flags and the 21-bit counter) and
294 more cells. The units that the patch leaves alone still differ by some cells, because the
synthesis times the whole design at once, so the patch is not this netlist but its difference
from the database (run record "Functional ECO"): 228 cells added, 182 removed in run clip-eco-07.

Metal-only ECO
--------------

Run ``synth-metal-01`` is ``make LEVEL=metal_eco synth`` at commit 55fe984 (netlist sha256
79ef8119c965): the RTL with release 1.4's patches and this level's flag patch, synthesized as the
functional ECO's is, with the choices of the same repeat of the base's synthesis. It is the
level's ``files.synth``. Counts include the fourteen macros.

================== ============== ==============
Unit               Functional ECO Metal-only ECO
================== ============== ==============
bwx_coef_engine    21,076         20,975
bwx_correct        14,018         13,954
bwx_line_buffers   3,490          3,490
bwx_rx_fifo        3,358          3,322
bwx_window         3,145          3,146
bwx_out_stage      2,468          2,469
bwx_splitter       1,610          1,608
bwx_regs           800            800
top level          48             48
Total cells        50,013         49,812
Registers          15,768         15,768
================== ============== ==============

The register count is the functional ECO's, since only the four flags' next states change. The
other units differ by some cells, because the synthesis times the whole design at once. The layout
takes none of this netlist's cells: the stage compares it with the functional ECO's database at
every register and port, finds exactly the four flag registers changed, and builds their new inputs
from database nets and spare cells (run record "Metal-only ECO").

Full-rate derivative
--------------------

The full-rate derivative's netlist comes from ``make LEVEL=full synth`` (run ``synth-full-01``):
release 1.5's RTL at LANES = 4 on the updated kit, RVT and LVT cells, with release 1.1's clock
gates and release 1.4's count. Beside it the four-lane trial of release 1.0 (``synth-02-lanes4``,
installed kit):

================== ============ ============
Unit               Full-rate    Trial
================== ============ ============
bwx_correct        21,727       22,639
bwx_coef_engine    20,906       21,354
bwx_line_buffers   3,486        3,478
bwx_rx_fifo        3,322        3,385
bwx_window         3,140        3,163
bwx_out_stage      2,474        2,382
bwx_splitter       1,605        2,093
bwx_regs           800          1,009
top level          46           46
Total cells        57,506       59,549
Registers          16,518       16,462
Clock gates        2,225        1,758
Area (um2)         31,689.7     31,785.9
LVT share          18.4%        21.8%
================== ============ ============

The sign-off counts 57,492 synthesized cells (``synth_cells`` of bronzewing_full-01) and 57,318
logic cells, against the locked ``cells`` setting of 120,000, twice the plan's estimate of about
60,000. Its size bar is 1.5 times the setting, so it would fail only a netlist of more than
180,000 cells. The count lies 2,043 cells (3.4%) under the trial's, with 912 fewer in the
correction unit and 697 fewer in the splitter and register bank. The updated kit's mapping,
release 1.1's clock gates, which take the place of enable multiplexers, and release 1.4's count
all differ from the trial, and no run separates their shares. Standard cells take 9,249.9 um2 at
synthesis, and 12,506.1 um2 once placed, scanned, repaired and routed, with 737 spare cells.

Eight-macro derivative
----------------------

The eight-macro derivative's netlist comes from ``make LEVEL=m8 synth`` (run ``synth-m8-01``):
release 1.6's RTL with the level's line buffers, on the updated kit with release 1.6's settings.
Beside it the full-rate derivative (``synth-full-01``):

================== ============ ============
Unit               Eight-macro  Full-rate
================== ============ ============
bwx_correct        22,050       21,727
bwx_coef_engine    20,956       20,906
bwx_line_buffers   3,750        3,486
bwx_rx_fifo        3,321        3,322
bwx_window         3,139        3,140
bwx_out_stage      2,473        2,474
bwx_splitter       1,608        1,605
bwx_regs           802          800
top level          48           46
Total cells        58,147       57,506
Registers          16,645       16,518
Area (um2)         31,766.4     31,689.7
================== ============ ============

The line buffers grow by 264 cells and 127 flops, the hold and odd-group registers less the
write and group registers that they replace, against the plan's estimate of 129 flops and about
58,000 cells. The correction unit, whose RTL is unchanged, maps 323 cells more, and no run
separates why. The sign-off counts 58,040 synthesized cells (``synth_cells`` 58,139 with the
macros and the instances that it counts apart, bronzewing_m8-01) against the locked setting of
120,000 and the bar of 180,000. Standard cells take 12,399.3 um2 once placed, scanned, repaired
and routed, with 660 spare cells.
