Bronzewing-XTC physical design
==============================

``bronzewing`` is laid out as one flat level on ASAP7, with fourteen SRAM macros, a
keep-out at the northeast corner and signals on M1 to M7. This document gives the
outline, the floorplan, the pins and the power grid, with the figures that they are
derived from, the scan chains, the clock trees and the routing, and tells you how to run the
flow to the GDS. The compact derivative of release 1.2 has a section of its own. The units and their
data flow are described in the Bronzewing-XTC specification.

.. image:: images/placed.png
   :width: 100%

The picture shows the placed design of release 1.8 (commit 7b2efb5), at the frozen
325.296 x 204.930 um outline. The dark rectangle at the northeast corner is the keep-out, and the
grey square at the south-west corner is the guide region of the reset path (see Placement).


Outline
-------

Utilization is the area of the standard cells (taps included) and the macros over the
core area less the keep-out. It is measured on the floorplan after the swap to scan
flops and before placement repair, with every instance counted, placed or not. The
target is 54%. The keep-out takes a fifth of the width and a third of the height, a
fifteenth of the core, so the core area follows from the cell and macro areas as

.. math::

   A_\mathrm{core} = \frac{15}{14} \cdot \frac{A_\mathrm{macros} + A_\mathrm{cells}}{0.54},
   \qquad H = \sqrt{A_\mathrm{core} / 1.6}, \qquad W = 1.6\,H

The outline was frozen with the RTL, in run ``outline-01`` (run record "Frozen outline"). At the
floorplan of the frozen netlist, the macros take 12 x 1,404.5 + 2 x 2,792.9 =
22,439.8 um2 and the standard cells 10,003.8 um2, so the core is
15/14 x 32,443.6 / 0.54 = 64,372 um2, or 320.9 x 200.6 um. The core is then snapped to
whole rows, with 8 sites a row so that it stays exactly 1.6:1, and the row count is the one
that brings the utilization nearest 54%:

============================ ===================== ==================================
Figure                       Value                 Grid
============================ ===================== ==================================
Core width                   320.976 um            5,944 sites of 0.054 um
Core height                  200.610 um            743 rows of 0.27 um
Core margin                  2.16 um on each side  40 sites, 8 rows, 45 M4 tracks
Die                          325.296 x 204.930 um  66,662.9 um2
Keep-out within the core     64.206 x 66.906 um    1,189 sites by 248 rows, 4,295.8 um2
Core less the keep-out       60,095.2 um2
============================ ===================== ==================================

The 2.16 um margin puts the core origin on the site, row and M4 track grids at once, so
macros that are placed on the site grid relative to the core also sit on the tracks.
The taps grow with the rows, from 8,836 to 9,479 cells (257.7 to 276.4 um2), so the
standard cells take 10,022.6 um2 at the frozen outline and the utilization is 54.02%.
Over the whole core, the figure that the sign-off command reports, it is 50.41%.

``scripts/outline.py`` repeats this computation. Run it on the floorplan DEF of
``make floorplan`` and it prints the areas, the snapped core and keep-out and the
``DIE_AREA``, ``CORE_AREA`` and ``KEEPOUT_AREA`` lines for ``flow/config.mk``::

   python3 scripts/outline.py build/bronzewing/layout/floorplan.def

The first outline, 303.048 x 189.000 um from an estimate of 50,000 cells at 0.13 um2,
put the frozen netlist at 60.70%.


Keep-out
--------

The keep-out spans x = 258.930 to 325.296 um and y = 135.864 to 204.930 um of the die
(``KEEPOUT_AREA`` in ``flow/config.mk``). It holds:

- a hard placement blockage over its part of the core,
- routing blockages on M1 to M5, out to the die edge,
- no rows, so that no rail and no tap is drawn there, and no M5 strap.

The rows within 1.08 um below its lower edge end at its west edge as well, so that every
full rail meets an M5 strap (see Power grid).
M6 and M7 signals and the M8 and M9 power mesh may cross the keep-out.


Floorplan
---------

The regions follow the data flow from the rx pins on the west edge to the out pins on
the east edge. Coordinates are relative to the core origin.

=================== ========================== ======================= ===========================================
Region              x (um)                     y (um)                  Contents
=================== ========================== ======================= ===========================================
West band           0 to 35                    0 to 200.6              rx pins, input FIFO, splitter, registers
Line-buffer array   35 to 181                  0 to 84, 116.6 to 200.6 Twelve line-buffer macros, three pairs a tier
Middle band         35 to 181                  84 to 116.6             Write data in, read data out
Window              181 to 200                 66 to 136               Line registers and the window
Gap                 181 to 200                 0 to 66                 isp_clk and isp_rst_n pins, clock entry
Grid pair           200 to 282                 0 to 84                 Two grid macros facing one channel
South-east strip    282 to 321                 0 to 84                 Scan pins
Coefficient engine  200 to 270                 84 to 104               Above the grid pair's channel
Datapath            200 to 270                 104 to 133.7            Multipliers, south of the keep-out
Datapath            200 to 256.8               133.7 to 200.6          Multipliers, west of the keep-out
Datapath            181 to 200                 136 to 200.6            Multipliers, above the window
Output stage        270 to 321                 84 to 133.7             Output FIFO and out pins
Keep-out            256.8 to 321               133.7 to 200.6          Nothing on M1 to M5
=================== ========================== ======================= ===========================================

The regions stay anchored to the south-west corner of the core, as the macros and the
south-edge pins do, and do not scale with the outline. The west band, the line-buffer
array, the window and the grid pair keep the widths of the first outline, so the paths
from the line buffers through the window to the grid pair's channel are no longer than
before. The 18 um of extra width goes to the east side, where the output stage, the
south-east strip and the datapath west of the keep-out follow the east edge. The upper
tier follows the north edge, so the 11.6 um of extra height widens the middle band, and
the window is centred on it.

These regions are a plan for reading the placement, not fences. The placer is free
except for one small guide described under Placement.

The fakeram pins lie on M4 along the left edge of the macro, so a macro may only be
placed R0, MY, MX or R180, and ``flow/macros.tcl`` uses R0 and MY only, which keep the
pins on the M4 tracks. In each line-buffer pair, the first half of one line is placed
MY and the second half R0, so that both pin edges face a 15 um channel. The channel
holds the line's address, control and write-data registers and the hold buffers of the
macro pins, and is 15 um wide because rows shorter than 14 um get no taps. Neighbouring
pairs stand back to back. The script finds the macros by master and sorts their names,
so buffer b takes pair b mod 3 of tier b / 3, lower tier first.

=========================================== =========== ========== ============ ===========
Macro                                       x (um)      y (um)     Orientation  Channel
=========================================== =========== ========== ============ ===========
Line buffers 0 and 3, first half            37.206      2.160,     MY           15.032 um
                                                        118.752
Line buffers 0 and 3, second half           68.958      as above   R0
Line buffers 1 and 4, first half            85.914      as above   MY           15.032 um
Line buffers 1 and 4, second half           117.666     as above   R0
Line buffers 2 and 5, first half            134.622     as above   MY           15.032 um
Line buffers 2 and 5, second half           166.374     as above   R0
Grid, green colors                          202.176     2.160      MY           15.026 um
Grid, red and blue                          250.452     2.160      R0
=========================================== =========== ========== ============ ===========

The x positions are rounded up to the 0.054 um site grid and the y positions down to the
0.048 um M4 track grid, in die coordinates. Backs of neighbouring pairs are 0.236 um
apart. The macros' M4 obstructions reach their edges, and at the 20 nm that rounding to the
site grid alone left, the router reported four M4 spacing markers between them.
Every macro is fixed.


Pins
----

Signal pins are fixed in the floorplan step by ``flow/floorplan.tcl``. Pins on the west
and east edges are on M4, pins on the south edge on M5. Positions are relative to the
core origin, and each group is spread evenly over its span.

================================== ======= ======================== ===============================
Ports                              Edge    Span (um)                Reason
================================== ======= ======================== ===============================
rx_ready, rx_valid                 west    1 to 3                   Next to rx_rst_n
rx_data[127:0]                     west    4 to 196.6               Along the west band
out_data[63:0], out_valid,         east    84 to 131.7              Below the keep-out
out_ready
rx_clk, rx_rst_n                   south   8 to 14                  West end
isp_clk, isp_rst_n                 south   186 to 192               Gap between the arrays
scan_en, test_mode                 south   193 to 197               Gap between the arrays
scan_in[7:0], scan_out[7:0]        south   16 to 33                 Under the west band
scan_in[15:8], scan_out[15:8]      south   283 to 301               Under the south-east strip
================================== ======= ======================== ===============================

rx_ready sits at the south end of the west edge because an assertion of rx_rst_n must
reach it within 179 ps: 909 ps of ``set_max_delay`` on the reset ports, less the
receiver's 730 ps output budget. isp_rst_n's pin lies about 190 um away, so its path to
rx_ready is bounded by 1,088 ps, the receiver period less the 730 ps of a receiver input,
which leaves 358 ps. Its rx_clk reset synchronizer is kept in the same corner region. The
supply pins are the M8 and M9 straps.


Power grid
----------

The targets are set at the slow corner, where the supply is 0.63 V and the limit of 3%
leaves 18.9 mV of static drop on each rail. The macros draw 4 mW (256x128) and 8 mW
(256x256), 64 mW in all by their views' figures, and the logic is expected to add 50 to
100 mW. With 100 mW of logic the block draws 164 mW / 0.63 V = 260 mA, about 4 uA/um2
over the core. The macros and the logic have nearly the same density on average, so the
grid is uniform.

============ ======================= ================ ==================================
Layer        Width (um)              Pitch (um)       Use
============ ======================= ================ ==================================
M1, M2       0.018                   0.54 (rows)      Cell rails, joined at every M5 strap
M5           0.12, spacing 0.072     5.4              Straps, over the macros too
M6           0.288, spacing 0.096    5.4              Straps, as in the platform's grid
M7           0.544, spacing 0.544    10.8             Straps
M8           1.6, spacing 1.1        5.4              Mesh, supply pins
M9           1.6, spacing 1.6        10.8             Mesh, supply pins
============ ======================= ================ ==================================

The pitch is the distance between two straps of the same net. Each layer joins only the
next one, so that every via array lands on two straps. Each segment of the path from an
M9 pin down to a cell is a line fed from both ends with a uniform load, whose worst drop
is i r p^2 / 8 for a current i per um, a resistance r per um and a feed pitch p. The
resistances are those of the sign-off extraction (M1 1.268, M2 0.832, M5 0.463, M6 0.38,
M7 to M9 0.401 ohm a square; 17.2 ohm a cut on V1 to V3, 11.8 on V4 and V5, 8.2 on V6
and V7, 6.3 on V8). The loads below are for a local density J of 14 uA/um2, three and a
half times the average, which the placement reaches where the datapath's multipliers
pack the channels between the SRAMs.

================================ ================================================ ==========
Segment                          Load and resistance                              Drop (mV)
================================ ================================================ ==========
M1 and M2 rails                  7.6 uA/um (two half rows), 27.9 ohm/um, p 5.4     0.77
Rail to M5, V2 to V4             41 uA a stack, one cut a layer, 46 ohm            1.88
M5 straps                        76 uA/um (5.4 um), 3.86 ohm/um, p 5.4             1.05
M5 to M6, V5                     0.41 mA a crossing, two cuts, 5.9 ohm             2.41
M6 straps                        76 uA/um (5.4 um), 1.32 ohm/um, p 10.8            1.46
M6 to M7, V6                     0.82 mA a crossing, 28 cuts, 0.29 ohm             0.24
M7 straps                        151 uA/um (10.8 um), 0.74 ohm/um, p 5.4           0.41
M7 to M8, V7                     0.82 mA a crossing, 147 cuts                      0.05
M8 straps                        76 uA/um (5.4 um), 0.25 ohm/um, p 10.8            0.28
M8 to M9, V8                     0.82 mA a crossing, 196 cuts                      0.03
Total below the M9 pins                                                            8.6
================================ ================================================ ==========

The M5 to M6 vias are the weakest link, since the kit's generated rule for V5 allows two
cuts where an M5 strap crosses an M6 strap. The first pass ran the M8 and M9 mesh at
10.8 and 21.6 um; M8 and M9 carry no signals, so halving both pitches costs no routing
track and takes some 3 mV off the estimate above. The flow's own analysis at the slow
corner, with its default activity, fell from 20.9 to 17.7 mV on the same placement.
Its worst points sit at single rows of dense datapath logic in the middle band and south
of the keep-out, where the drop along one rail between two M5 straps reached 8 mV: the
local density there is well above the 14 uA/um2 of the table, which a uniform grid does
not follow. The sign-off figure, from the workload's activity, is in the run records.

The grid script ``flow/pdn.tcl`` gives the V6 arrays a cut pitch of 78 nm and the V8
arrays one of 114 nm, because the default arrays break the kit's V6 and V8 spacing. The
first pass joined M5 straight to M8; its via stacks left 1.6 um pads on M6, above the
kit's maximum M6 width of 0.64 um (499 markers), and V7 cuts on 0.12 um pads of M7
without enclosure (71 markers), which the layer-by-layer grid removes. The platform gives
M8 and M9 no resistance, so ``flow/layer_rc.tcl`` sets 8.4e-3 and 8.9e-3 kohm/um for
the flow's own estimates.

No grid shape on M1 to M5 enters the keep-out, since the rows there are removed and pdngen
keeps its straps out of the routing blockages. pdngen ends each M5 strap 0.57 um short of
the blockage, so a rail closer to it than that reaches no strap east of the keep-out's
west edge and is fed along 64 um of rail: the first whole sign-off run read 22.7 mV there.
``flow/floorplan.tcl`` therefore trims the four rows below the keep-out's lower edge at
its west edge as well.


Rows, taps and scan flops
-------------------------

Rows are cut 0.4 um beside and 0.54 um above and below each macro, so that the 15 um
channels keep rows of 14.2 um, which still get taps. ``flow/taps.tcl`` places
TAPCELL_ASAP7_75t_R at a 25 um step and at both ends of every row (9,479 cells in all,
276 um2, at the frozen outline).

Synthesis maps the registers to DFFHQNx1 to x3, which have no scan input. After the
floorplan, ``flow/scan_swap.tcl`` replaces each by the SDFH of the same drive and Vt
under the same name: CLK, D and QN keep their nets, SE goes to the scan_en net, and SI is
looped to the flop's own QN until the chains are stitched, which needs no tie cell and
no wire outside the cell. The script also connects the test enable of every inferred
clock gate, which synthesis ties low, to scan_en. The four flops of the reset
synchronizers keep their asynchronous reset and are not swapped. Chains are stitched by
location after the first global placement, as described under Scan chains.


Placement
---------

Global placement is timing-driven and routability-driven at a target density of 0.62.
Placement repair then fixes slew and capacitance, ``flow/repair.tcl`` repairs setup, and
detailed placement legalizes. The netlist uses RVT and LVT cells only, so the repairs
cannot add SLVT cells.

One guide is set in the floorplan step. The cells between rx_rst_n and rx_ready, found
as the fan-out of the one that is also fan-in of the other, and the rx reset
synchronizer go into an inclusive region of 15 x 15 um at the south-west corner. Other
cells may still use that corner. A region for the whole west band made the reset path
and the isp_clk paths worse and broke detailed placement, as the run record "Reset path to
rx_ready at placement" records.

Placed timing at the SS corner, with ideal clocks, scan flops, the 5% derates and the
locked uncertainties, in run ``place-07``:

=================== =============== ==================================================
Group               Worst (ps)      Endpoint
=================== =============== ==================================================
isp_clk             +26.27          u_correct/pair[1][1][28]
rx_clk              +546.42         u_rx_fifo row data
Reset ports         +17.67          rx_ready
=================== =============== ==================================================


Scan chains
-----------

The scan flops form 16 chains. A chain never mixes the two clock domains, so the rx_clk
domain gets chains of its own, in proportion to its flops, and those come first. Every
SDFH has only QN, so each flop inverts the bit that it shifts on. Chains 0 to 7 use the
west group of scan ports and chains 8 to 15 the east group (scan_in[n] and scan_out[n]
for chain n).

===== ======== ====== ===== ======== ======
Chain Clock    Flops  Chain Clock    Flops
===== ======== ====== ===== ======== ======
0     rx_clk   1,036  8     isp_clk  977
1     rx_clk   1,040  9     isp_clk  978
2     isp_clk  966    10    isp_clk  978
3     isp_clk  978    11    isp_clk  978
4     isp_clk  978    12    isp_clk  962
5     isp_clk  978    13    isp_clk  978
6     isp_clk  978    14    isp_clk  978
7     isp_clk  978    15    isp_clk  978
===== ======== ====== ===== ======== ======

The lengths are those of run ``clocks-03`` on the final layout of commit 7ca0d3f, 15,739
scan flops in all. ``make scan-lengths`` prints them from ``scan_chains.tsv``. Walking
each chain in ``final.v`` from its scan_in port through SI and QN gives the same lengths.

``flow/scan_stitch.tcl`` stitches the chains after the first global placement, in the
``POST_GLOBAL_PLACE_TCL`` step, so that repair and detailed placement see the scan nets:

1. Each flop's domain is the clock port that its CLK pin reaches through buffers,
   inverters and clock gates.
2. The stages of each ``bwx_sync`` are found by name and by the path from one stage's QN
   to the next stage's D, and are kept together in stage order. A first or middle stage
   then drives only the next stage, and no chain ends on one.
3. Each domain is cut into strips of equal flop count, west to east, one a chain.
4. Each chain starts and ends on the flop of its domain nearest its scan_in and scan_out
   pins. The last flop's QN is a functional net that also drives scan_out, so a long
   wire there would cost the functional path.
5. The rest of a strip is ordered as a serpentine over columns of about 4 um, so that the
   chain runs north and back south.
6. scan_in drives the first SI through a buffer at the pin, and the last QN drives
   scan_out through a buffer beside the last flop. The tie cells that held scan_out low
   are removed.

The order is written to ``build/bronzewing/layout/scan_chains.tsv``, one flop a line
with its chain, its position (0 next to scan_in), its instance name and its clock. The
shift simulation reads this file.

After the clock tree, ``flow/scan_reorder.tcl`` reorders each chain so that flops on one
leaf net of the tree follow each other. A shift step within a leaf sees almost no skew,
whereas a step between leaves often needs hold buffers. The reorder keeps each chain's
flops, its first and last flop and the synchronizer groups. It cut the changes of leaf
along the chains from 10,748 to 3,192, and the hold buffers of the clock tree step from
6,953 to 1,962 (runs ``route-02`` and ``route-03``).

The four reset synchronizer flops keep their asynchronous reset, are not scan flops and
are in no chain.

The layout flow reads ``flow/layout.sdc``, which is the functional mode with scan_en
released from its case analysis and its paths declared false. Held constant, the net has
no slew in the timer, so repair left its 17,000 loads on a tree that was too weak (108
pins over the 320 ps slew limit in run ``route-02``). Both sign-off modes hold scan_en
constant, so none of its paths need timing.


Clock trees
-----------

The tree builder makes both trees with a skew bound of 30 ps (``CTS_ARGS``). The clock
wire estimate is set to M5 (``set_wire_rc -clock -layer M5``), where the tree is routed,
in place of the platform's signal estimate of 51 ohm/um.

isp_clk enters at the middle of the south edge, in the gap between the line-buffer
array and the grid pair. ``flow/clock_tree.tcl`` builds its trunk before the tree: a
BUFx16f at the pin drives a wire north to a second BUFx16f in the middle band, 94.5 um
above the core's south edge, and every load of isp_clk moves to the trunk's end. Both
buffers are marked as not to be touched, so the tree builder keeps them and builds the
tree from the middle band over the line-buffer channels, the window, the coefficient
engine and the datapath. Left to itself, the tree builder placed its first branches
anywhere from 66 to 111 um north of the pin, run by run. The trunk adds about 45 ps of
latency at the slow corner.

rx_clk enters at the west end of the south edge. Its registers, the write side of the
input FIFO, belong in the west band, but nothing holds them there, and the placer moves
the FIFO rows east towards the splitter and the line buffers. In ``route-10``, 2,066 of
the 2,076 rx_clk flops lie east of x = 37 um, out to x = 164 um, and the rx_clk tree
follows them.

The tree builder reports, at the slow corner on placement estimates, for run ``route-10``:

=========== ========= =============== ========= ===============================
Clock       Sinks     Latency (ps)    Skew (ps) Buffers
=========== ========= =============== ========= ===============================
isp_clk     13,664    390.0 to 409.9  19.9      2,788, the trunk's 2 and 14 for
                                                the SRAMs
rx_clk      2,078     373.1 to 381.6  8.5       333
=========== ========= =============== ========= ===============================

``scripts/clock_report.tcl`` reports the late arrival of the rising edge at every register
and SRAM clock pin, with the 5% derate and the extracted parasitics of the final layout.
``make clock-figures`` runs it once for each corner, SS and FF, each in a session of its
own, and gathers the figures in ``build/bronzewing/layout/clock_figures.txt``. Insertion
delay is the range of that arrival over the registers and, apart from them, over the SRAM
clock pins. Skew is the spread of the arrival over the registers. Run ``clocks-03``
on the final layout of commit 7ca0d3f (release 1.1, the layout of sign-off run signoff-07)
gave, beside run ``clocks-02`` on the final layout of release 1.0 (commit 56f4304):

======== ====== =================== =================== ========= ==========================
Clock    Corner Registers (ps)      Macros (ps)         Skew (ps) Release 1.0 (ps)
======== ====== =================== =================== ========= ==========================
isp_clk  SS     380.3 to 424.2      365.9 to 409.8      43.9      382.4 to 415.4, macros
                                                                  328.4 to 393.8, skew 33.0
isp_clk  FF     210.3 to 235.2      203.8 to 232.1      24.9      212.3 to 231.1, macros
                                                                  197.5 to 222.1, skew 18.8
rx_clk   SS     338.1 to 348.5      none                10.5      330.5 to 348.4, skew 17.9
rx_clk   FF     176.2 to 188.9      none                12.7      181.4 to 193.6, skew 12.2
======== ====== =================== =================== ========= ==========================

In release 1.1 the macro pins, clocked through their gates and pin buffers, arrive from
14 ps before the earliest register to 14 ps before the latest at SS, and inside the
registers' range at FF. The isp_clk skew over the registers rose from 33.0 to 43.9 ps
at SS. The registers behind the new clock gates of the splitter, the register unit and the
datapath's stage registers hang one gate deeper than before, and the tree builder balances
gated against free branches only coarsely.

Run ``clocks-01``, on the layout of commit 57f6a31 before the SRAM clock balance below,
had the macros at 188.2 to 231.7 ps at FF against registers at 189.7 to 222.6 ps.

The same script also prints the skew that the timer finds on each clock's timed paths,
with the uncertainty added and the reconvergence pessimism removed. Its largest values are at the enable checks of
the clock gates, whose clock pins sit earlier in the tree than the registers that launch
the enables, so that figure does not describe the skew between registers. ``make clocks`` runs
all three corners in one session on the latest saved stage.

Each SRAM macro is clocked through its own clock gate, which the SRAM wrapper instantiates
(Bronzewing-XTC specification, section Clock gating). These fourteen gates are taken off
the tree before it is built (``flow/clock_tree.tcl``), so that the tree is balanced for the
registers alone and each macro can then be clocked with the registers around it. After the
tree, ``flow/post_cts.tcl`` places each gate beside its macro's clock pin and puts a
BUFx12f between the gate and the pin, because the ICGx1 alone would give the 25 fF pin a
slew over the limit at SS. It then hangs the gate on the register tree of its clock: it
finds the nearest leaf buffer of an ungated branch and drives the gate's clock pin from that
buffer's input net with a BUFx16f of its own. The macro pin loads 25 fF, several times the
flops of a leaf, so sharing a leaf made the macro and that leaf's flops about 90 ps late
in release 1.0 (run ``route-02``), and the gate keeps that load off the tree.

Once the constraints are read again, each macro is balanced against the registers. Its
clock should arrive about 10 ps before the registers' mean at SS, so that the write-data
registers, which sit on early leaves, launch well after the macro captures. The script
follows the tree from the gate's leaf up to the root, predicts the macro pin's arrival from
each net on that path plus the delay of its own feed buffer, gate and pin buffer, feeds the
gate from the net that lands nearest the target, and places the feed buffer beside that
net's driver, so that the upper net carries no long branch. Two passes correct the
prediction. The gate and pin buffer add about 75 ps at SS, so each gate is fed one or two
levels higher in the tree than the macro was in release 1.0, and the gate's clock pin sits
that much ahead of the registers' mean. Its enable loses that time against the macro's
ce_in check (the budget is in the specification), which the enables can afford.

``make sram-gates`` reports each macro on the sign-off run's parasitics, one timer session
a corner (``scripts/sram_gate_report.tcl``), then compares each macro's enable slack at SS
with 30 ps and its hold slack at FF with 10 ps (``SRAM_ENABLE_LIMIT``, ``SRAM_HOLD_LIMIT``,
``scripts/sram_margins.py``). ``make sram-gates-fails`` shows the report stopping without
parasitics, and the comparison failing on a copy of the SS report with one enable slack set
to +29.0 ps and on a copy of the FF report with one hold set to +1.0 ps. On the layout of commit 7ca0d3f with the parasitics of sign-off run
signoff-07 it gave:

=========================== ================ ================ ================ ===========
Figure                      Least, SS        Most, SS         Least, FF        Most, FF
=========================== ================ ================ ================ ===========
Setup slack of the gate's   164.6 ps         288.7 ps         523.8 ps         587.5 ps
enable
Slew at the macro clock pin 30.1 ps          31.5 ps          14.9 ps          16.4 ps
Macro pin against the       -46.8 ps         -0.2 ps          -22.2 ps         +5.3 ps
registers' mean
Hold slack into the macro   112.6 ps         139.0 ps         28.8 ps          41.9 ps
=========================== ================ ================ ================ ===========

Every macro input keeps at least +28.8 ps of hold at FF, against the 10 ps that the
release asks, and every macro clock pin stays far under the 320 ps slew limit. Before this
balance, in release 1.0, the latest macro was 32 ps after the registers' mean and hold into
its write data was 2.7 ps at FF (signoff-03). The record "Hold at the SRAM inputs and setup
margin for the kit update" in runs/ has the paths and figures of that change.

``flow/post_cts.tcl`` then sets ``::clock_tree_built``, reads the constraints again from
``CONSTRAINTS_SDC``, so that the port budgets count from the registers' mean clock
arrival, repairs setup and hold at the slow and fast corners, and legalizes. The clock
tree step's own repair is off (``SKIP_CTS_REPAIR_TIMING``). Hold is repaired to a margin of
10 ps, and the SRAM inputs, which need about 50 ps of hold, get their buffers here. The
flow's constraints (``flow/layout.sdc``) give the SRAM clock pins 25 ps of hold
uncertainty, 15 ps over the block's, because the macros' views are typical only. Setup
is repaired to a margin of 30 ps, which leaves room for the kit update's higher wire
capacitance.


Clock gating
------------

Clock gates are ICGx1 cells. The input FIFO and the output FIFO have one gate per row,
instantiated through ``bwx_clock_gate``, and synthesis adds a gate for each group of
registers that share an enable. In scan shift, scan_en holds every gate open. At least 95% of
the flops must be behind a gate, which leaves at most 787 of 15,742 on the free-running
clocks.

Synthesis gates an enable only where it is timed to the clock of its registers without an
exception. It keeps the logic behind a case analysis, so with the functional constraints
alone it sees the reset ports through the scan bypass of ``bwx_reset_sync`` in every
synchronous reset, and test_mode, which is also timed on rx_clk for the rx scan chains, in
the rx reset indication that the splitter reads. Such enables count as untimed, and in
release 1.0 the splitter and the register unit had no gate at all. The synthesis script
therefore times test_mode and the reset ports as plain isp_clk inputs, with no input delay
in place of the reset ports' delay limit. Layout and sign-off read ``constraints/func.sdc``
unchanged. A register with a synchronous reset ahead of its enable then gets a gate whose
enable is widened by the reset, which 416 of the 527 such register bits have.

The RTL gives enables where registers used to load on every clock. The correction
datapath's stage registers load only with their stage's valid bit (Bronzewing-XTC
specification, section Correction datapath and latency), the shadow registers load one
decoded word under the write enable, and the splitter converts the frame settings to line
units only in the cycle after a settings load.

``make check-clock-gating`` (``scripts/clock_gating.py``) reads ``final.v`` and the cell
libraries. It traces the clock pin of every flop back through buffers and inverters to
the output of a clock gate or to a clock port, and counts the flops of each unit. A flop
whose clock reaches neither, a clock path through any other cell, a cell that no library
holds, a netlist without flops, or fewer than 95% of the functional flops behind a gate
(``CLOCK_GATING_LIMIT``) makes it fail. ``make check-clock-gating-fails`` moves one flop's
clock to a net with no driver (``tests/cases/dangling_clock.py``), and in a second copy
replaces the correction unit's 413 clock gates by buffers
(``tests/cases/bypass_clock_gates.py``), which leaves 81.8% of the base's flops gated. It
expects the first copy to fail on that flop and the second on the share. Synthesis also writes its netlist as one module, which
you count with::

   make check-clock-gating CLOCK_GATING_NETLIST=build/bronzewing/synth/bronzewing_flat.v

The table below comes from the final netlist of release 1.1 (run ``clocks-03``, commit
7ca0d3f), beside the final netlist of release 1.0 (run ``clocks-02``, commit 56f4304). The
synthesized netlist of the same RTL gives the same counts.

===================== ======== ======== ======== =========== ===========
Unit                  Flops    Gated    Ungated  Gated (%)   Release 1.0
===================== ======== ======== ======== =========== ===========
u_rx_fifo             2,099    2,058    41       98.0        97.6
u_splitter            637      612      25       96.1        0.0
u_regs                284      278      6        97.9        0.0
u_line_buffers        882      823      59       93.3        92.3
u_window              1,243    1,186    57       95.4        90.7
u_coef_engine         6,742    6,522    220      96.7        96.5
u_correct             2,456    2,445    11       99.6        65.6
u_out_stage           1,392    1,389    3        99.8        96.6
Reset synchronizers   4        0        4        0.0         0.0
Reset crossings       4        0        4        0.0         0.0
Total                 15,743   15,313   430      97.3        85.4
===================== ======== ======== ======== =========== ===========

The reset synchronizers are u_isp_reset_sync and u_rx_reset_sync, and the reset crossings
u_isp_reset_to_rx and u_rx_reset_to_isp. The top level has no flops of its own. The
splitter has one flop more than in release 1.0, which marks the settings load. The
ungated flops fall into these groups:

.. list-table::
   :header-rows: 1

   * - Group
     - Flops
     - Reason
   * - ``bwx_sync`` stages of the FIFO pointers and the two reset crossings
     - 34
     - A synchronizer samples on every edge, so it has no enable.
   * - Reset synchronizers
     - 4
     - They shift on every edge and hold an asynchronous set, with no enable.
   * - Valid bits and pass selects of u_correct (``valid``, ``leak_phase``, ``gain_phase``)
     - 11
     - They shift on every clock and tell the stages when to load.
   * - Write pointer and ready flag of the input FIFO (``write_count``, ``write_gray``,
       ``ready_q``)
     - 11
     - They are computed on every rx_clk edge from the accepted beat and the read pointer.
   * - Step lanes of u_coef_engine (``lane_difference``, ``lane_field``) and its copies of
       GRID_RX and the grid row bases (``step_scale``, ``top_base``, ``bottom_base``)
     - 141
     - The RTL loads or shifts them on every clock.
   * - Color and reload copies of each field of u_coef_engine (``field_parity``,
       ``field_reload``)
     - 64
     - Synthesis gives them no gate, with or without row_start in their enable. They are
       copies that keep the select fanout out of the accumulator loop.
   * - Read slot delay of u_line_buffers (``slot_buffer_1``, ``slot_buffer_2``)
     - 24
     - The RTL copies rd_buf on every clock.
   * - Control registers of the splitter, the register unit, the line buffers, the window,
       the engine and the output stage
     - 141
     - States, valid and event flags, counters and credits. Most load on every clock, and
       the other 29 bits share an enable with too few others to pay for a gate.

``make check-clock-gating`` also lists the ungated registers of each unit, bit counts
included.


Routing
-------

Signals are routed on M2 to M7 and clocks on M4 to M7. M1 carries only the cell pins and
rails, and M8 and M9 only the power mesh.

The macros block M1 to M4 over their whole area, so a net that leaves a line-buffer
channel sideways climbs to M6 at the macro's pin edge. With the platform's reserve of a
quarter of every layer, the global router overflowed on 148 edges along the pin edges
of two macros, nearly all on M6. ``flow/global_route.tcl`` keeps back a tenth of each
layer, a twentieth of M2 and none of M4 and M6. The floorplan step stores these with the
routing layers. Global routing then ends with no overflow.

Global routing repairs slew, capacitance, setup and hold once more on its own
parasitics. Detailed routing follows, then filler cells in every free site. The ASAP7
technology LEF has no antenna rules, so the antenna check finds nothing and the repair
adds no diode.

.. image:: images/routed.png
   :width: 100%

The picture shows the routed design of release 1.8 (commit 7b2efb5, the layout of sign-off
run signoff-08) without the power grid. The figures and pictures of the derivatives below are
those of the releases that added them; the Bronzewing-XTC release notes, section Release 1.8,
give every level's figures on release 1.8's layouts.


GDS
---

``make final`` writes the final database, the DEF, the netlist and the GDS. The GDS is
merged by KLayout from the flow's DEF with the platform's technology file, whose layer map
puts pins on datatype 2 and their labels on datatype 251. The DEF is read from the flow's
results folder, where the technology file's relative LEF paths resolve, so the vias are
kept (V1 to V8 are all present). The SRAMs have no layout and stay as empty cells, which
the sign-off command treats as black boxes.


Kit update ECO
--------------

The kit update bans some cells and raises wire capacitance (Bronzewing-XTC specification,
section Kit update). ``make kit-eco`` writes the updated platform to
``build/kit``, and ``make eco`` then runs ``flow/eco.tcl`` on the base's routed database,
``build/bronzewing/layout/final.odb``. The script never re-synthesizes, re-places or
re-routes the block and never rebuilds a clock tree. It works in two rounds, each ended by
legalization, an incremental route and an extraction with the updated rules:

#. Each banned instance is replaced by allowed cells of the same function, placed where it
   stood. A cell of the same family and pins in the same flavour is taken first, then one in
   another flavour. An AND-OR-invert or OR-AND-invert gate whose AND-OR or OR-AND twin has
   the same pins becomes that twin followed by an inverter. Every other banned family is
   built from two or three allowed cells, as ``flow/eco_decompositions.tcl`` lists them.
#. Slew, capacitance and fanout are repaired first, then setup at SS to the flow's 30 ps
   margin and hold at FF to its 10 ps margin (``SETUP_SLACK_MARGIN`` and
   ``HOLD_SLACK_MARGIN`` of ``flow/config.mk``). Repair may size cells, swap their Vt and
   add buffers, and it never uses a banned master.

Before it changes the layout, the script finds the replacement of every banned master of
the kit, whether the base holds it or not. It evaluates the replacement stage by stage and
compares its output with the banned cell's function from the installed kit's Liberty over
every input combination. A banned master without a replacement, or a decomposition that
fails the comparison, stops the script. A replacement keeps the banned cell's flavour and
never uses a cell that the flow leaves out (``DONT_USE_CELLS``: the x1p and xp sizes, SDF,
ICG and DFFHQx4). Of each family the smallest allowed size is taken. The mapping is:

.. list-table::
   :header-rows: 1

   * - Banned master (every flavour)
     - Replacement (same flavour)
   * - AOI211, AOI221, AOI222, AOI322, AOI331, AOI332, AOI333
     - AO211x2, AO221x1, AO222x2, AO322x2, AO331x1, AO332x1 or AO333x1 of the same inputs, then INVx1
   * - OAI211, OAI221, OAI222, OAI331, OAI332, OAI333
     - OA211x2, OA221x2, OA222x2, OA331x1, OA332x1 or OA333x1 of the same inputs, then INVx1
   * - AOI311
     - AO31x2 of A1 to A3 and B, then NOR2x1 with C
   * - AOI321
     - AO32x1 of A1 to A3, B1 and B2, then NOR2x1 with C
   * - OAI311
     - OA31x2 of A1 to A3 and B1, then NAND2x1 with C1
   * - OAI321
     - OA31x2 of A1 to A3 and C, then OAI21x1 with B1 and B2
   * - OAI322
     - OR3x1 of A1 to A3 and OA22x2 of B1, B2, C1 and C2, both into NAND2x1
   * - A2O1A1I
     - AO21x1 of A1, A2 and B, then NAND2x1 with C
   * - A2O1A1O1I
     - AO21x1 of A1, A2 and B, then AOI21x1 with C and D
   * - O2A1O1I
     - OA21x2 of A1, A2 and B, then NOR2x1 with C
   * - INVxp33, INVxp67, BUFx2, CKINVDCx5p33 (SL)
     - INVx1, INVx1, BUFx3 and CKINVDCx8
   * - HB1xp67 (SL)
     - BUFx3

AO331 names its single input C where AOI331 has C1, so that pair is listed with the
decompositions. The flow leaves out the hold buffers HB2xp67 to HB4xp67, so a banned
HB1xp67 becomes a plain buffer, and hold repair in the second round makes up any delay
that it loses. The change report of each run lists the mapping that the script proved
(``runs/eco.rst``).

In run ``eco-01`` the base of signoff-03 held only AOI211x1 (2 in RVT
and 10 in LVT) and AOI221x1 (2 in LVT) of the banned masters, so the AO211x2 and AO221x1
mappings were the only ones used. Run ``eco-03`` repeated the ECO on the release 1.0 base
after the replacement was extended to every banned master. It replaced the same 18
instances as ``eco-02`` and wrote the same DEF, netlist and change log, byte for byte.

Run ``eco-06`` took the kit update on the release 1.1 base (commit 7ca0d3f). Its new
synthesis again holds only AOI211x1 (7 in RVT and 2 in LVT) of the banned masters. The
ECO replaced all nine and made 32 changes in all, each with its cause (``runs/eco.rst``),
and the whole ECO sign-off passed in run ``bronzewing_eco-02``.

The release 1.0 base holds two of the 25 banned families, so the others are shown on a
copy. ``make eco-all-banned`` plants one cell of each family in a copy of the base DEF,
turning through R, L and SL. Each planted cell stands on an existing cell, takes its
inputs from nets around that cell and drives a new net of its own, so the copy's logic is
unchanged and every input of the replacement can be followed. The replacement and the
legalization then run alone on the copy (``flow/eco_replace_only.tcl``), without routing
or timing. ``scripts/check_banned.py`` must find no banned instance in the result, and
``scripts/check_eco_replacement.py`` follows each planted output back through the new
cells to the planted inputs and compares it with the banned cell's Liberty function over
every input combination. It also fails on a planted cell whose replacement is not in the
change log. The 18 banned instances of the base are replaced on the copy as well.

Every instance that is not new or changed is locked while the legalizer runs, so only the
replacements and the repaired cells move. The wires of every net on a changed cell are
removed before the incremental route. The outline, pins, macros, rows and power grid are
never edited, and ``make check-eco-frozen`` compares them with the base DEF.

Timing is taken at the start, after the replacement and at the end, on extracted
parasitics at both corners, and the script prints setup and hold WNS and TNS for each.
It records every change, with its cause, in ``build/bronzewing/eco/eco_log.csv`` as it
makes it. For a timing repair the cause names the worst endpoint through the cell, with
its slack before the repair and after the ECO.

=============================== ========================================================
Command                         Result
=============================== ========================================================
``make eco``                    ``eco.odb``, ``eco.def``, ``eco.v``, ``eco.sdc``,
                                ``eco.gds`` and ``eco_log.csv`` in ``build/bronzewing/eco``
``make eco-report``             ``runs/eco_changes.csv`` and ``runs/eco.rst``: every added,
                                removed, resized, Vt-swapped or moved instance with its
                                cause. It fails on a change without a recorded cause
``make check-banned``           Fails on any instance of a banned master in the ECO DEF
``make check-eco-frozen``       Fails where the power grid wiring, a macro, a pin, the
                                outline, a row, a region or a blockage differs from the base
``make eco-all-banned``         Plants one cell of every banned family in a copy of the
                                base, replaces and legalizes them, and fails on a banned
                                instance left or a replacement of another function
``make signoff-eco``            ``make eco``, the whole sign-off of
                                ``signoff/bronzewing_eco.toml``, then the checks above, the
                                SLVT share and the scan shift simulation of ``eco.v``
=============================== ========================================================

Each check has a target ending in ``-fails`` that plants a fault in a copy of the ECO DEF
(an unrecorded move, a banned master, a moved M5 strap) and expects the check to fail on
it. ``make eco-all-banned-fails`` runs the replacement with an A2O1A1I decomposition that
ends in AND2x2 in place of NAND2x1, which must stop it, and the replacement check on a
replaced copy with that gate, which must fail. Fill, decap and tap cells are laid again by the ECO and are left out of the change
report. The base DEF of the stock flow has no routing blockages in the keep-out, while
the ECO DEF, written from the database, has them on M1 to M5, so the frozen check
accepts added blockages but fails on a missing one.

The ECO sign-off configuration, ``signoff/bronzewing_eco.toml``, has the base's limits,
modes and crossings, the updated Liberty and extraction rules for each corner and the
updated technology LEF. Its [frozen] table holds the ports, pins, outline and clock tree
of the base DEF, and the M8 and M9 mesh with the V7 and V8 vias, which carry no signal.
The equivalence check compares the ECO with the base's synthesized netlist, which still
holds banned cells, so ``make eco`` also writes their installed Liberty views to
``build/bronzewing/eco/banned_views`` (``scripts/banned_liberty.py``), and each corner
reads them as an extra library. ``make check-banned`` keeps them out of the ECO itself.

Run ``eco-01`` (``make eco`` at commit 06287f0, on the base layout of signoff-03) changed
46 instances. The sign-off command's timing group on the same ECO gave these worst slacks,
with its own extraction:

=============== ============= ============= ==========================================
Figure          Base          ECO           Path
=============== ============= ============= ==========================================
Setup at SS     +19.6 ps      +19.1 ps      rx_rst_n to rx_ready (set_max_delay)
Hold at FF      +2.7 ps       +6.1 ps       Write data into a line-buffer SRAM
=============== ============= ============= ==========================================

The base figures are those of signoff-03. The ECO figures come from
``signoff run signoff/bronzewing_eco.toml --only timing``, both modes and all three
corners. The ECO script's own figures at the end (+17.7 ps setup at SS, +10.2 ps hold at
FF) are within 4 ps of these. The groups frozen, equiv, placement, routing, structure,
crossings, grid, macros and faults also passed on run ``eco-01``, each run alone with
``--only``, and the routing check found no marker. The whole ECO sign-off, with the bench,
gate simulation, power, drop, DRC and LVS, has not been run yet.


Compact derivative
------------------

The compact derivative (level ``bronzewing_compact``, release 1.2) is the block of release
1.1 in a smaller outline: the same RTL, ports, clocks, modes, port budgets, testbench and
reference model, laid out at 65% utilization of the core less the keep-out. It is
synthesized and laid out on the updated kit from the start (``build/kit/asap7``, see Kit
update ECO), so no kit ECO follows it and no banned master enters it. You build it with
``make LEVEL=compact final`` (or ``make layout-compact``) into ``build/bronzewing_compact``.
``flow/compact.mk`` takes every setting of ``flow/config.mk`` and changes the platform, the
outline, the pins, the macro positions, the clock trunk and one placement repair option.

.. image:: images/compact_placed.png
   :width: 100%

The picture shows the placed derivative of run ``compact-final-02`` at the frozen
298.512 x 188.190 um outline.

Outline
~~~~~~~

The keep-out holds the chip's process monitor and its analog routes, which do not shrink
with the block, so the derivative keeps the base's keep-out of 64.206 x 66.906 um in the
core (66.366 x 69.066 um out to the die edges) at the northeast corner. The core then
follows from the areas at the floorplan as

.. math::

   A_\mathrm{core} = \frac{A_\mathrm{macros} + A_\mathrm{cells}}{0.65} + A_\mathrm{keep\text{-}out},
   \qquad H = \sqrt{A_\mathrm{core} / 1.6}, \qquad W = 1.6\,H

With 22,439.8 um2 of macros and 9,975.2 um2 of standard cells, the core is
32,415.0 / 0.65 + 4,295.8 = 54,165 um2, or 294.4 x 184.0 um. ``scripts/outline.py`` snaps
it to 681 rows of 8 sites a row and took the outline of the run record "Compact outline"
(run ``compact-outline-01``):

============================ ===================== ==================================
Figure                       Value                 Grid
============================ ===================== ==================================
Core width                   294.192 um            5,448 sites of 0.054 um
Core height                  183.870 um            681 rows of 0.27 um
Core margin                  2.16 um on each side  as in the base
Die                          298.512 x 188.190 um  56,177.0 um2, 15.7% below the base
Keep-out within the core     64.206 x 66.906 um    1,189 sites by 248 rows, 4,295.8 um2
Core less the keep-out       49,797.3 um2
Utilization                  65.09%                59.92% over the whole core
============================ ===================== ==================================

The keep-out spans x = 232.146 to 298.512 um and y = 119.124 to 188.190 um of the die and
is built as in the base: placement blockage, routing blockages on M1 to M5, no rows, and the
four rows below it trimmed at its west edge. ``make LEVEL=compact check-floorplan`` checks
its size, its corner and its blockages as well as the utilization band of 64.5% to 65.5%.

Floorplan
~~~~~~~~~

The macros are 84 um tall, so the two tiers take 168 um of the 183.87 um core and the band
between them shrinks from 32.6 um to 15.84 um. The grid pair cannot join the upper tier,
which ends at the keep-out, so the arrangement of the base stays, moved west and shortened.
The regions are read from the placement of ``compact-final-02`` (the middle 80% of each
unit's cells), in core coordinates. As in the base they are a plan for reading the
placement, not fences:

=================== ====================== ======================= ============================================
Region              x (um)                 y (um)                  Contents
=================== ====================== ======================= ============================================
West band           0 to 21                0 to 183.9              rx pins, input FIFO, splitter, registers
Line-buffer array   21 to 166.9            0 to 84, 99.8 to 183.9  Twelve line-buffer macros, three pairs a tier
Array channels      three a tier, 15 um    as the tiers            Line control, write data, hold buffers
Middle band         21 to 166.9            84 to 99.8              Window, read data out, buses between tiers
Gap                 166.9 to 186           0 to 84                 isp_clk and isp_rst_n pins, clock entry
Grid pair           186 to 267.6           0 to 84                 Two grid macros facing one channel
Coefficient engine  95 to 230              86 to 166               East of the array, over the band and west of
                                                                   the keep-out
Correction datapath 143 to 263             16 to 104               Around the grid pair and in its channel
South-east strip    267.6 to 294.2         0 to 117                Output stage, out pins, scan pins
Keep-out            230 to 294.2           117 to 183.9            Nothing on M1 to M5
=================== ====================== ======================= ============================================

The west band is 14 um narrower than the base's. In the base most of the input FIFO's
flops already sat in the array's channels and the band, so the narrower band holds the rx
pins, the reset corner and the rest. The gap between the array and the grid pair keeps its
19 um, and the south-east strip is 27 um wide, 12 um less than the base's.

The band can no longer carry all the nets that leave the array's east end, so buses also
cross over the macros. Over a macro M1 to M4 are obstructed and M5 and M7 run north-south,
so M6 is the only east-west layer there, and it also carries the straps that join the
macros' M5 straps to the mesh. The grid keeps every M6 and M7 strap over the macros (see
Power grid below), and the buses use the M6 tracks between them. The routed picture under
Placement and closure shows them.

=========================================== =========== ========== ============ ===========
Macro                                       x (um)      y (um)     Orientation  Channel
=========================================== =========== ========== ============ ===========
Line buffers 0 and 3, first half            23.166      2.160,     MY           15.032 um
                                                        102.000
Line buffers 0 and 3, second half           54.918      as above   R0
Line buffers 1 and 4, first half            71.874      as above   MY           15.032 um
Line buffers 1 and 4, second half           103.626     as above   R0
Line buffers 2 and 5, first half            120.582     as above   MY           15.032 um
Line buffers 2 and 5, second half           152.334     as above   R0
Grid, green colors                          188.190     2.160      MY           15.026 um
Grid, red and blue                          236.466     2.160      R0
=========================================== =========== ========== ============ ===========

Positions are in die coordinates, rounded as in the base (``MACRO_ARRAY_X = 21`` and
``MACRO_GRID_X = 186`` in ``flow/compact.mk``). The upper tier's lower edge is
``floor((186.03 - 84) / 0.048) x 0.048`` = 102.000 um.

Pins
~~~~

The pins keep the base's edges, layers and order. The offsets below are from the core
origin and are the ``PINS_*`` settings of ``flow/compact.mk``:

================================== ======= ======================== ===============================
Ports                              Edge    Span (um)                Reason
================================== ======= ======================== ===============================
rx_ready, rx_valid                 west    1 to 3                   Next to rx_rst_n
rx_data[127:0]                     west    4 to 179.9               Along the west band
out_data[63:0], out_valid,         east    80 to 115                Below the keep-out
out_ready
rx_clk, rx_rst_n                   south   8 to 14                  West end
scan_in[7:0], scan_out[7:0]        south   14.5 to 20               Under the west band
isp_clk, isp_rst_n                 south   171 to 177               Gap between the arrays
scan_en, test_mode                 south   178 to 182               Gap between the arrays
scan_in[15:8], scan_out[15:8]      south   270 to 288               Under the south-east strip
================================== ======= ======================== ===============================

The 66 remosaic pins fill 35 um of east edge, 0.53 um apart. The rx reset path keeps its
15 x 15 um guide region at the south-west corner, and the clock trunk of isp_clk ends
92 um above the core's south edge (``CLOCK_TRUNK_Y``), in the middle of the band.

Power grid
~~~~~~~~~~

The grid is the base's, on the new outline (``flow/pdn.tcl`` is shared): rails, M5 straps at
5.4 um over the rows and the macros alike, M6 and M7 straps at 5.4 and 10.8 um over every
macro as elsewhere, and the M8 and M9 mesh. No strap is removed for the buses, because with
about 55 um between M6 feeds a 256x128 macro's M5 strap alone would drop some 36 mV. The
sign-off's ir check reads 5.2 mV (0.82%) on the worst rail at SS in run
``bronzewing_compact-01``, against the 18.9 mV limit, where the base reads 3.1 mV. The
static drop grows with the current density, which is higher in the smaller core.

Placement and closure
~~~~~~~~~~~~~~~~~~~~~

Placement, the clock trees, the SRAM clock gates and their balance, repair and routing run
as for the base. One setting differs: ``PLACE_REPAIR_ARGS = -skip_pin_swap`` keeps the
synthesized logic in the placement repair of ``flow/repair.tcl``. The stock flow passes
``SKIP_PIN_SWAP`` only to the later stages. In the base the placement repair rebuilt no
cone, but in the derivative it rebuilt 102, and in the first sign-off run
(``compact-try1``) 140 registers of ``u_correct`` then failed the register-by-register
comparison with the RTL while the equivalence proof passed.

Since release 1.8 the level's own settings, ``flow/compact_repair.mk``, which the speed grade
does not read, also give the repairs SLVT cells beside RVT and LVT and a lower price of area
(the hook ``tools/repair_price.tcl``). The first layout of release 1.8's RTL missed setup by
39.0 ps at sign-off on the correction unit's unmixing sums (``bronzewing_compact-02``): the
repair after global routing had stopped at -57.2 ps on the price of area with 130% of the
cells' area free, and the lower price alone left -34.8 ps. Synthesis still maps RVT and LVT,
and RVT stays first for flops, clock buffers, taps and fill (run record "Stream defects of
release 1.8", section Sign-off of every level).

The placement repair ends at -33.9 ps at SS with ideal clocks (``make LEVEL=compact timing``,
``u_correct/unmixed[57]``), within the -45 ps that the base allows itself there, and the
repair after the clock tree closes it. At global route the layout had no overflow, 16.9% of
the tracks in use and 20.1% of M6. The congestion map below (``make LEVEL=compact
congestion-map``) is heaviest over the second pair of the lower tier, where the buses cross
the macros, at up to 100% of the capacity left there, with no gcell over. The routed picture
follows it: the light blue M6 wires cross both tiers between the straps.

.. image:: images/compact_congestion.png
   :width: 100%

.. image:: images/compact_routed.png
   :width: 100%

The figures of the sign-off run ``bronzewing_compact-01`` and of the project's own checks on
its layout:

=================================== ========================= ============================
Figure                              Derivative                Base (signoff-07)
=================================== ========================= ============================
Setup, SS, rx_rst_n to rx_ready     +20.0 ps                  +21.3 ps
Setup, SS, between registers        +27.5 ps                  +41.6 ps
Hold, FF                            +8.2 ps                   +8.9 ps
Port register skew, SS              18.0 ps                   14.3 ps
Static drop, worst rail, SS         5.2 mV (0.82%)            3.1 mV (0.49%)
Power at SS over the workload       88.9 mW                   88.6 mW
Placed cells                        67,050                    64,761
Standard-cell area                  11,347.9 um2              11,120 um2
Router violations, DRC markers      0, 0                      0, 0
=================================== ========================= ============================

The SRAM gates, the clock figures and the chains are in the integration notes, section
Compact derivative.


Faster speed grade
------------------

The faster speed grade (level ``bronzewing_fast``, release 1.3) is the compact derivative with
``isp_clk`` at 0.800 ns, on the same outline, keep-out, pins, macro placement and power grid,
and release 1.1's RTL. You build it with ``make LEVEL=fast final`` (or ``make layout-fast``)
into ``build/bronzewing_fast``. ``flow/fast.mk`` takes every setting of ``flow/compact.mk``
and adds the clock periods, SLVT cells, a band for the remosaic port's cells, the registers
left ungated, the tree's wire rule, the slew repair of the test_mode nets and the Vt recovery.
The trial that decided these is the run record "Speed grade trial", and each change has its
cause and run in the record "Closure of the faster speed grade".

.. image:: images/fast_placed.png
   :width: 100%

The picture shows the placed speed grade (run ``fast-final-05``); the dark box at the east
edge, level with the remosaic pins, is the band of the output stage's port cells.

Placement plan
~~~~~~~~~~~~~~

The regions of the compact derivative stand, read as a plan and not as fences, with one
exception. The out_ready cone (the fan-out of out_ready to its first registers and clock
gates, 199 cells with the port registers at the floorplan) is kept in an inclusive band of
12 x 39.9 um that ends 3 um from the east edge, from 4 um below the lowest remosaic pin to
1.08 um below the keep-out (``flow/floorplan_fast.tcl``, ``OUT_PORT_BAND``). The strip between
the band and the edge holds the port buffers, which placement adds later and which the band
would push out. In the trial the cone stood 35 to 75 um south of the pin.

The correction datapath and the coefficient engine keep free placement. A guide region for
the correction unit moved 994 other cells by up to 176 um in release 1.2 (compact-place-04),
and here free placement held over three netlists, with the correction datapath's worst path
at +6.5 to +17.6 ps and the coefficient engine's at +24.8 ps or more in every layout of the
closure (flow parasitics). The rx reset path keeps its 15 x 15 um region at the south-west
corner.

Threshold voltages
~~~~~~~~~~~~~~~~~~

Synthesis maps with RVT, LVT and SLVT cells, and RVT stays first, so flops, clock buffers,
taps and fill are RVT. The repairs after the tree and on the global routes add SLVT cells,
17.6% of the standard cells in fast-final-03. ``flow/vt_recovery.tcl`` then runs after global
routing, before detailed routing: in rounds from 200 down to 60 ps of slack, every SLVT or LVT
cell whose paths keep that slack goes to the next higher Vt of the same footprint, and each
swap on or beside a path that then falls under 30 ps (or under the slack before the recovery,
if less) is taken back. In fast-final-05 9,612 cells moved up and one was taken back; the
layout holds 10.47% SLVT instances, whose leakage at SS is 0.418 mW of the standard cells'
0.609 mW (Bronzewing-XTC power breakdown).

Clock tree
~~~~~~~~~~

The trees are built as in the base: the isp_clk trunk, the SRAM clock gates taken off the
tree and hung on the register tree beside their macros, and a 30 ps skew limit. Every level
of the tree above the register nets carries a non-default rule of double width and spacing
(``-apply_ndr full``), where the stock setting rules half the levels. On the trial layout
the arrivals at the leaf buffers' inputs spread by 9.7 ps (one sigma) against 5.7 ps for the
leaf stages, and the skew was 52.0 ps at SS; with the rule it was 38.4 ps against 45.8 ps
without it on the same netlist. The figures of the release layout (``make LEVEL=fast
clock-figures``, flow parasitics):

======== ====== =================== =================== ========= ==========================
Clock    Corner Registers (ps)      Macros (ps)         Skew (ps) Compact derivative (ps)
======== ====== =================== =================== ========= ==========================
isp_clk  SS     410.9 to 447.7      386.0 to 451.2      36.8      433.5 to 483.6, skew 50.1
isp_clk  FF     229.9 to 253.2      218.0 to 253.0      23.3      237.1 to 272.6, skew 35.5
rx_clk   SS     326.4 to 342.4      none                16.0      315.3 to 330.3, skew 15.0
rx_clk   FF     171.6 to 184.4      none                12.8      171.8 to 184.5, skew 12.7
======== ====== =================== =================== ========= ==========================

The sign-off reads 37.3 ps of isp_clk skew (bronzewing_fast-02). After the tree, the
test_mode nets get a repair of slew and capacitance with test_mode's case analysis released
(``flow/post_cts_fast.tcl``): held constant, they carried no slew in the flow, and an INVx1
drove 76 um of wire at 323.5 ps in bronzewing_fast-01, over the library's 320 ps.

Routing and results
~~~~~~~~~~~~~~~~~~~

At global route the layout uses 19.1% of the tracks (the rule on the tree takes the rest of
the 2.2 points over the compact derivative's 16.9%), with no overflow after the router's
iterations; the detailed router left no violation.

.. image:: images/fast_routed.png
   :width: 100%

=================================== ========================= ============================
Figure                              Speed grade               Compact derivative
=================================== ========================= ============================
Setup, SS                           +20.4 ps                  +20.0 ps
out_ready to the output stage, SS   +42.3 ps                  (not recorded)
rx_rst_n to rx_ready, SS            +27.4 ps                  +20.0 ps
isp_rst_n to out_valid, SS          +122.9 ps                 (not recorded)
Hold, FF                            +8.4 ps, out_ready to     +8.2 ps
                                    ``fifo_count[3]``
SRAM gate enables, SS               at least +57.3 ps         at least +120.5 ps
Hold into the SRAMs, FF             at least +22.0 ps         at least +28.2 ps
Static drop, worst rail, SS         7.7 mV (1.22%)            5.2 mV (0.82%)
Power at SS over the workload       94.6 mW                   88.9 mW
Flops behind a clock gate           96.7% (15,224)            97.3% (15,313)
SLVT share of instances             10.47%                    0%
Utilization                         65.25% at the floorplan,  65.09% at the floorplan
                                    68.0% routed, of the core
                                    less the keep-out
Placed cells                        67,939                    67,050
Router violations, DRC markers      0, 0                      0, 0
=================================== ========================= ============================

The sign-off figures are those of bronzewing_fast-02; the path figures of ``make LEVEL=fast
path-groups`` on its SS parasitics, the SRAM figures of ``make LEVEL=fast sram-gates`` on
them, and the gating and SLVT figures of ``make LEVEL=fast check-clock-gating`` and
``check-slvt`` on the routed netlist.


Functional ECO
--------------

The functional ECO adds the status field CLIPPED (Bronzewing-XTC specification, section
Functional ECO: clipped-subpixel count) to the kit-update ECO's routed database without a new
layout. ``make clip-eco`` synthesizes the patched RTL, finds the patch and runs
``flow/clip_eco.tcl`` on ``build/bronzewing/eco/eco.odb``. The outline, pins, macros, power
grid and clock tree of the kit-update ECO are held, and no cell that it placed moves.

Finding the patch
~~~~~~~~~~~~~~~~~

No tool computes a functional patch, so ``scripts/clip_patch.py`` compares the patched
netlist with the database's. It simulates both over 2,048 random cycles from the same values
of every register, macro output and input port, test_mode and scan_en included, and marks each
register input, clock gate enable, macro input and output port whose signature differs, or
whose register is new. Every net that a marked point needs is then taken from the database
where a database net has the same signature and both nets are proved equal over every value
of their joint support: exhaustively where it has 16 inputs at most, otherwise by a SAT run of
Yosys's ABC on the miter of the two cones. Any other net gets a copy of its gate from the new
netlist, down to registers, ports, macros or proved nets. Gates that the rewired inputs
leave without a load are removed. Random signatures alone are not enough: in run clip-eco-04
a net inside the clamp's adder passed for one that differs only when a long carry chain
propagates, and the final netlist counted a few subpixels too many. Copying every net of
wider support instead (run clip-eco-05) was correct, but its 302 copied gates left 608
product registers of the correction unit without a partner in the sign-off's comparison with
the RTL; with the SAT proof the patch copies 202 and every register pairs.

============================================ ======
Patch of run clip-eco-07                     Count
============================================ ======
Register inputs rewired (FIFO rows, port     441
register, bits 63:43)
Registers added (4 clip flags, 21 counter)   25
Clock gates added, with a clock buffer       1
Gates copied from the new netlist            202
Nets taken from the database, proved         123
Tie cells removed (split constants)          80
Dead gates removed                           102
============================================ ======

The stage then:

#. places every new cell at the mean position of the placed cells it connects to, repeating
   for cells that connect only to new ones, and passes new cells of banned masters through
   the kit-update ECO's replacement (none was needed);
#. connects each new flop's clock to the database net of the registers that share its clock
   in the new netlist, the nearest one where a gate's registers are split over several leaf
   nets, so the clip flags sit on the gate of ``out_pix``; the counter's own gate
   ``u_out_stage/u_clip_gate.u_icg`` takes the clock net of the nearest existing isp_clk gate
   and drives the counter through a BUFx6f beside it, because an ICGx1 alone gave 131.6 ps of
   clock slew (clip-try2);
#. swaps each new flop to SDFH and stitches it into the chain of its nearest isp_clk
   neighbour among the chains shorter than the longest;
#. lays the spare groups (below), legalizes with every cell that the kit-update ECO placed
   locked, takes the wires off every changed net and routes them again;
#. repairs slew, setup at SS and hold at FF at the raised capacitance with the flow's margins,
   legalizes and routes again, and fills.

The ECO run record (runs, Functional ECO) has the runs, their causes and fixes, and the
change table (runs, Functional ECO changes) every instance with its class.

Spare cells
~~~~~~~~~~~

A later change of this database can be made in the metal layers alone from the spare groups.
Each group holds INVx1, BUFx2, NAND2x1, NOR2x1, AND2x2, OR2x2, XOR2x1, AO21x1, OA21x2 and
DFFHQNx1 (RVT, no banned family) and a TIELOx1 whose net ties every input. Gate outputs are
open and marked don't-touch. Each spare flop's data input is tied, its output open, and its
clock on the nearest isp_clk leaf net, so that the timer sees a clocked register; spare flops
are outside the scan chains and are counted apart in the scan and gating figures. As some of
those leaves are ungated, the spare flops are clocked at 292.3 to 428.1 ps at SS, against
387.2 to 431.3 ps at the functional isp_clk registers (``make clip-clock-figures``, run
clip-eco-07), and the register skew that the sign-off prints (126.2 ps in
bronzewing_clip_eco-03) counts them; the port register skew that the limits judge is 10.8 ps. Groups lie
on a 34 um grid wherever a register is within 20 um of the grid point, and at any register
that is still farther from every group: 60 groups, 660 cells, 1.01% of the instances, and
every functional register within 20.3 um of a group (``make check-spares``, limit 25 um).

.. figure:: images/clip_eco_spares.png
   :width: 100%

   Spare groups (red) with a 25 um circle round each, the cells that the patch added (blue),
   the macros (grey) and the keep-out (hatched), from the final DEF of run clip-eco-07.

Metal-only ECO
--------------

The metal-only ECO makes CLIPPED count the upper clamp alone (Bronzewing-XTC specification,
section Metal-only ECO: highlight clip count) on the functional ECO's routed database, in the
metal layers only. ``make metal-eco`` synthesizes the doubly patched RTL and runs the stage on
``build/bronzewing_clip_eco/eco/clip_eco.odb``. Every cell keeps its master, place and
orientation, the fill stays, and only the changed nets are routed again.

Finding and mapping the change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/clip_patch.py`` of the functional ECO compares the new netlist with the database at
every register input, clock gate enable, macro input and output port. It finds exactly the four
flag registers ``u_correct/out_clip[0..3]`` changed, and the stage stops if it finds any other
point. The new flag is the old one without the sign bit (``old && !total[31]``, also
``old XOR total[31]``), so ``scripts/metal_patch.py`` builds each flag from proved database nets:
the old flag net, which feeds only the flag register, and nets equal to the lane's sign bit,
its complement, the range OR or its complement, each proved by the same exhaustive or SAT proof.
It lists every one- and two-gate form over those nets that the spare masters and the group's
tie-low give, and keeps a form only where every endpoint that a tapped net reaches keeps 0 ps or
more at SS with 6 fF more on that net (about 28 um of wire and an input pin). The slack comes
from the functional ECO's sign-off parasitics (``scripts/metal_feasibility.tcl``). Of the kept
forms it takes, over all four flags together, the fewest taps on nets with other loads, then the
fewest groups, gates and wire, with no spare cell used twice.

All four flags map onto group 40, one gate each (run metal-eco-01):

==== ======================================================== ============ =========
Lane Form                                                     Spare        From flag
==== ======================================================== ============ =========
0    OA21 (A1 tie-low, A2 old flag, B complement of the sign) spare_40_oa  16.1 um
1    XOR2 (old flag, sign bit copy beside the flag)           spare_40_xor 4.4 um
2    AND2 (old flag, complement of the sign)                  spare_40_and 20.2 um
3    AO21 (A1 old flag, A2 complement of the sign, B tie-low) spare_40_ao  9.3 um
==== ======================================================== ============ =========

Lane 1 taps only the copy of the sign bit that the functional ECO placed beside the flag. Lanes
0, 2 and 3 tap a sign net that also selects the lane's ``out_pix`` bits; the worst of those
endpoints keeps 66.2 ps at SS with the extra load (lane 3), against 92.8 ps before. The old
flag gates keep their loads (the spare reads them), so no gate is left dead.

Routing only the changed nets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The router also moves neighbouring wires of an ECO, so the changed nets are routed in a
scratch layout instead. ``scripts/metal_apply.py`` applies the patch to the functional ECO's
DEF and writes a scratch DEF in which the 13 changed nets are the only regular nets and the
other 69,930 are special nets whose wires and vias are shapes the router must avoid.
``flow/metal_route.tcl`` routes them globally and in detail (206 um of wire, 171 vias on M1 to
M5; the first detailed route left three shorts at the crowded spare group and a second call,
which goes on from those wires, cleared them). ``scripts/metal_splice.py`` checks that the
wiring of every held net is unchanged and splices the 13 nets' new wiring into the patched DEF.
``flow/metal_finish.tcl`` reads that DEF into a database and writes the netlist, and the GDS is
merged as before.

The mask list (``make mask-list``) compares the functional ECO's GDS with this level's layer by
layer: M1 to M5 and V1 to V4 changed, and no base layer, M6 to M9 or V5 to V8 did. A standard
cell moved in a copy of the layout shows on 14 base layers and fails it
(``make mask-list-fails``). The change report (runs, Metal-only ECO changes) lists every
reconnected pin, spare and rerouted net with its cause.

Full-rate derivative
--------------------

The full-rate derivative (level ``bronzewing_full``, release 1.6) is the block at four lanes
with release 1.5's function, laid out afresh on the updated kit in the base's outline. You
build it with ``make LEVEL=full final`` (or ``make layout-full``) into
``build/bronzewing_full``. ``flow/full.mk`` takes every setting of ``flow/config.mk``, so the
outline, keep-out, pins, pin order, macro placement, power grid and clock trunk are the base's,
and adds the updated kit, SLVT cells for the repairs, the spare groups, the speed grade's
wire rule on the tree and slew repair of the test_mode nets, and the Vt recovery. The run
record "Full-rate derivative closure" gives each run with its figures.

.. image:: images/full_placed.png
   :width: 100%

The picture shows the placed derivative (run ``full-final-01``). The standard cells fill the
middle band between the macro tiers from the west band to the output stage, the channels of
the line-buffer array, and the area west and south of the keep-out.

Size and utilization
~~~~~~~~~~~~~~~~~~~~

Synthesis at four lanes gives 57,492 cells (57,506 with the macros and the instances that
synthesis counts apart), against 59,549 in the four-lane trial of release 1.0 and the plan's
estimate of about 60,000. The flops grow from 15,743 to 16,518. On the floorplan after the
scan swap the utilization of the core less the keep-out is 55.94%, against 54.01% at two
lanes, so the level's floorplan check uses a band of 55.5% to 56.5% (``UTIL_BAND`` of the
level in the Makefile) and the base keeps its own.

Placement
~~~~~~~~~

The plan guides the correction unit into the base's datapath regions at the frozen outline:
x = 200 to 270 um and y = 104 to 133.7 um south of the keep-out, x = 200 to 256.8 um west of
it, and x = 181 to 200 um above the window. ``flow/floorplan_full.tcl`` builds that inclusive
region when ``FULL_DATAPATH_GUIDE`` is 1. Both ways were taken through global route:

==================================== ===================== =====================
Figure                               Guided                Free
==================================== ===================== =====================
Cells moved over 20 um by legalizing 265 (up to 93.3 um)   0 (up to 17.7 um)
Setup at placement, SS (ps)          +20.7                 +22.4
Window group at placement (ps)       +58.1                 +175.7
isp_clk register arrivals, SS (ps)   413.0 to 733.4        451.0 to 488.2
Setup after the tree's repair (ps)   -37.6                 +34.5
Setup at global route (ps)           -73.9                 +30.1
==================================== ===================== =====================

The legalizer pushed repair buffers out of the crowded region to its south edge, and the
tree under the region reached its flops up to 320 ps late, so the guide is dropped
(``FULL_DATAPATH_GUIDE = 0``) and the unit is placed freely. Free placement puts the middle
80% of the correction unit's cells at x = 10.9 to 240.2 um and y = 71.3 to 130.4 um, along
the middle band next to the window, whose 48-pixel register now feeds twice as many
multiplier inputs (``make`` with ``scripts/unit_extents.py``, table in the run record).

Spare cells
~~~~~~~~~~~

Release 1.4's spare scheme is built into the layout rather than added by an ECO.
``flow/full_spares.tcl`` runs after the first global placement and the scan stitch, and lays
groups of ten spares and a tie cell on a 34 um grid wherever a register is within 20 um, then
adds groups for registers still out of reach. Every input sits on the group's tie-low net, the
gates are not to be touched, and each spare flop takes its clock from the isp_clk port net,
so the tree builder hangs it on the register tree. The routed layout holds 737 spare cells in
67 groups, 0.97% of 75,662 instances, and every functional register lies within 20.0 um of a
group (``make LEVEL=full check-full-spares``). No spare is on a scan chain.

Clock tree and threshold voltages
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree has the speed grade's double-width, double-spacing rule above the register nets and
the base's trunk. On the final layout with its extracted parasitics (``make LEVEL=full
clock-figures``):

======== ====== =================== =================== =========
Clock    Corner Registers (ps)      Macros (ps)         Skew (ps)
======== ====== =================== =================== =========
isp_clk  SS     430.4 to 474.0      416.7 to 478.4      43.6
isp_clk  FF     235.0 to 271.6      225.6 to 273.3      36.6
rx_clk   SS     381.5 to 397.5      none                16.0
rx_clk   FF     214.7 to 229.9      none                15.2
======== ====== =================== =================== =========

Since release 1.7.1 the level's settings keep the 67 spare flops apart (``CLOCK_APART``), so
the registers' range is that of the functional registers. The spares arrive from 430.0 to
456.4 ps at SS and 239.2 to 265.4 ps at FF; counted with the registers, as releases 1.6 and 1.7
gave it, the SS range began at 430.0 ps and the skew was 44.0 ps.

Synthesis maps RVT and LVT cells. Repair may also use SLVT, and after global routing the Vt
recovery of the speed grade moves 11,357 cells back to the next higher Vt where their paths
keep 30 ps (630 taken back), which takes the SLVT cells from 8,061 to 3,588. The routed netlist
has 4.74% SLVT instances (``make LEVEL=full check-slvt``).

Results
~~~~~~~

The record run ``bronzewing_full-01`` (commit 8f40ae3 records it; layout inputs ad2f98c, run
``full-final-01``) ended in SIGNOFF PASS with 31 items passed. Routing left no overflow at
global route and no violation after detailed routing.

.. image:: images/full_routed.png
   :width: 100%

================================== ================= ============================================
Figure                             Value             Check
================================== ================= ============================================
Setup, SS (ps)                     +38.7             slack item; path-group view below
Hold, FF (ps)                      +8.8              slack item
Power at SS over the workload      99.5 mW           power item (limit 115 mW), runs/power_full.rst
Static IR drop per rail            0.56% (3.5 mV)    ir item (limit 3%)
Port register skew                 18.5 ps           clocks item (limit 5% of the period)
Hold into the SRAMs, FF            +30.2 ps          ``make LEVEL=full sram-gates`` (at least 10)
SRAM gate enables, SS              +83.1 ps          ``make LEVEL=full sram-gates`` (30 margin)
Standard-cell area                 12,506.1 um2      placement item
Placed cells                       75,648            placement item
Wire                               741,758 um        routing item, M2 to M7
SLVT share of instances            4.74%             ``make LEVEL=full check-slvt``
Flops behind a clock gate          97.4%             ``make LEVEL=full check-clock-gating``
Scan chains                        16, 1,019 to      ``make LEVEL=full check-scan``
                                   1,040 flops
================================== ================= ============================================

At global route the correction datapath's worst path ran from the unmixing coefficients to
``unmix_high`` and the coefficient engine's from ``step_product_low`` to ``step_next``. The
window register, which the plan named as the first path to read at four lanes, kept +175.7 ps
at placement and +80.1 ps with the tree (``make LEVEL=full path-groups``, placement estimates).

.. image:: images/full_congestion.png
   :width: 100%

The congestion map of the globally routed layout (``make LEVEL=full congestion-map``) is
busiest in the middle band and in the channels of the line-buffer array, where the window's
fanout meets the correction unit.

Eight-macro derivative
----------------------

The eight-macro derivative (level ``bronzewing_m8``, release 1.7) is the full-rate derivative
with each line buffer in one ``fakeram7_256x256``. You build it with ``make LEVEL=m8 final``
(or ``make layout-m8``) into ``build/bronzewing_m8``. ``flow/m8.mk`` takes every setting of
``flow/full.mk`` and replaces the macro placement with ``flow/macros_m8.tcl``. The outline,
keep-out, pins, pin order, power grid, clock trunk, spare groups and Vt recovery are release
1.6's. The run record "Eight-macro derivative closure" gives each run with its figures.

.. image:: images/m8_placed.png
   :width: 100%

Floorplan
~~~~~~~~~

Each tier holds three line macros of 33.25 x 84 um, west of the grid pair. Their signal pins
lie on one long edge, on M4, so every macro is placed R0 or MY. Three macros cannot all face a
partner, so each tier is laid out as follows:

- The first macro (MY) and the second (R0) face each other across a 24 um channel that
  carries both pin edges, 1,046 signal pins.
- The third macro (MY) stands back to back with the second, 0.2 um from it, so that the M4
  obstructions of the two keep their spacing, and its pins face the open core to the east.

The tiers run from x = 37.2 to 161.2 um, the grid pair stays at x = 202.2 um, and the
scripts find the line macros by instance (``u_line_buffers``), because the grid macros have
the same master. The channel width was set from the first global route's congestion map, on
which the channel is used about as much as the grid pair's 15 um channel with the same pin
count (mean 57.3% against 53.3%, no gcell above 100%). On the floorplan after the scan swap
the utilization of the core less the keep-out is 55.82%, so the level's floorplan check uses
a band of 55.3% to 56.3%.

Placement and closure
~~~~~~~~~~~~~~~~~~~~~

Placed timing at SS is +25.1 ps, on the correction datapath. The line macros' read data
through the half-select keep +128.8 ps and the 256-bit write bus to the six macros +169.1 ps
at placement (``make LEVEL=m8 path-groups``). The correction unit is placed freely as at
release 1.6, along the middle band and into the space east of the third north macro. The
layout closed in one pass with no ECO: global route +30.1 ps after the Vt recovery, no
overflow, and no marker after detailed routing. The routed layout holds 660 spare cells in
60 groups, 0.88% of 74,684 instances, every functional register within 25 um of a group.

======== ====== =================== =================== =========
Clock    Corner Registers (ps)      Macros (ps)         Skew (ps)
======== ====== =================== =================== =========
isp_clk  SS     366.1 to 405.6      354.7 to 411.4      39.5
isp_clk  FF     196.6 to 226.0      195.2 to 227.8      29.4
rx_clk   SS     328.8 to 351.7      none                22.9
rx_clk   FF     178.2 to 197.9      none                19.7
======== ====== =================== =================== =========

The table comes from ``make LEVEL=m8 clock-figures``. The level's settings keep the 60 spare
flops on a row of their own (``CLOCK_APART``, 366.1 to 396.4 ps at SS), so the registers'
range is that of the functional registers alone. Release 1.7 gave the pattern on the command
line; from release 1.7.1 the settings give it, and the figures are the same to the 0.1 ps.

.. image:: images/m8_routed.png
   :width: 100%

================================== ================= ============================================
Figure                             Value             Check
================================== ================= ============================================
Setup, SS (ps)                     +39.0             slack item
Hold, FF (ps)                      +9.8              slack item
Power at SS over the workload      95.2 mW           power item (limit 99.5 mW), runs
                                                     "Eight-macro derivative power
                                                     breakdown"
Static IR drop per rail            0.73% VDD         ir item (limit 3%)
                                   (4.6 mV), 0.69%
                                   VSS (4.4 mV)
Port register skew                 21.2 ps           clocks item
Hold into the SRAMs, FF            +25.4 ps          ``make LEVEL=m8 sram-gates`` (at least 10)
SRAM gate enables, SS              +95.9 ps          ``make LEVEL=m8 sram-gates`` (30 margin)
Standard-cell area                 12,399.3 um2      placement item
Placed cells                       74,684            placement item
Wire                               691,077 um        routing item, M2 to M7
SLVT share of instances            3.64%             ``make LEVEL=m8 check-slvt``
Flops behind a clock gate          97.4%             ``make LEVEL=m8 check-clock-gating``
Scan chains                        16, 1,024 to      ``make LEVEL=m8 check-scan``
                                   1,045 flops
Macros in the routed netlist       8 256x256, no     ``make check-m8-macros``
                                   256x128
================================== ================= ============================================

The figures come from the record run ``bronzewing_m8-02`` (release 1.7.1, SIGNOFF PASS) and
the checks on its layout (``m8-final-01``). Release 1.7's record run, ``bronzewing_m8-01``, on
the same layout, gave the same timing, area and wire; its power and IR items stopped on limits
that named a 256x128, which this level does not hold, and the project's own checks stood in
with 95.2 mW and 0.72% and 0.68%.

The standard cells take 2.03 mW less than at the full-rate derivative. The run record
"Eight-macro derivative closure", section Cells and power by unit, splits both record runs by
unit: the correction unit, the clock tree, the coefficient engine and the window account for
the drop, through shorter wires and fewer hold and repair buffers.

.. image:: images/m8_congestion.png
   :width: 100%

Running the flow
----------------

=========================== ================================================================
Command                     Result
=========================== ================================================================
``make synth``              ``build/bronzewing/synth/bronzewing.v``, cell reports, stages
``make floorplan``          ``build/bronzewing/layout/floorplan.odb`` and ``.def``
``make place``              ``build/bronzewing/layout/placed.odb`` and ``.def``, ``floorplan.def``
``make timing``             Setup timing of the placed design, ``placed_timing.txt``
``make cts``                ``build/bronzewing/layout/cts.odb``, clock trees and repair
``make grt``                ``build/bronzewing/layout/grt.odb``, global route and repair
``make route``              ``build/bronzewing/layout/routed.odb``, detailed route and fill
``make final``              ``final.odb``, ``final.def``, ``final.v`` and ``final.gds``
``make clocks``             Skew and insertion delay of the latest tree, ``*_clocks.txt``
``make clock-figures``      Clock figures of the final layout at SS and FF, ``clock_figures.txt``
``make check-clock-gating`` Flops behind a clock gate in ``final.v``, by unit
``make scan-lengths``       Length and clock of every scan chain
``make picture``            ``build/bronzewing/layout/placed.png``
``make picture-routed``     ``build/bronzewing/layout/routed.png``
``make check-floorplan``    The floorplan check on the floorplan and placed DEFs
``make early``              The sign-off command's early checks on the placed DEF
=========================== ================================================================

``LANES`` is 2 unless you set it. Each stage keeps a stamp, the SHA-256 of its
input files and settings, and runs again only when the stamp changes. Touching a file
does not start a stage, but any change to the RTL, the constraints or a flow script does.
The flow's own folders are under ``build/bronzewing/pnr``.


Floorplan check
---------------

``scripts/check_floorplan.py`` reads the floorplan DEF, the placed DEF, the cell and
macro LEFs and ``flow/config.mk``. It measures the utilization on the floorplan DEF,
which has every instance after the scan swap but none of the repair buffers, and checks
the rest on the placed DEF. It prints the utilization by the definition above, the figure
over the whole core that the sign-off command reports, the keep-out area and the cell area
and bounding box of each unit, and it fails when:

- the utilization lies outside 53.5% to 54.5% (``UTIL_BAND``, which you can set empty
  to report the figure only),
- the die of either DEF differs from ``DIE_AREA``,
- an instance of the placed DEF is not placed or overlaps the keep-out,
- a signal pin is on another edge than the pin table gives, or at the keep-out,
- a macro has an orientation other than R0, MY, MX or R180,
- ``MAX_ROUTING_LAYER`` is above M7.

``make place`` writes both DEFs. ``make check-floorplan-fails`` moves one placed cell into
the keep-out with ``tests/cases/keepout_intruder.py`` and expects the check to fail on that
cell.


Hand-off views
--------------

``make handoff`` writes the views that chip integration needs from the routed database
``build/bronzewing/layout/final.odb``, without running the flow again. You must have run
``make final`` first. The views land in ``build/bronzewing/handoff``:

=========================== ==========================================================
File                        Content
=========================== ==========================================================
``bronzewing.gds``          The final GDS, copied
``bronzewing.v``            The routed netlist, copied
``bronzewing.lef``          Abstract: outline, pins, supply straps and obstructions
``bronzewing_SS.lib``       Timing model at SS, likewise ``_TT`` and ``_FF``
``bronzewing_SS.spef``      Extracted parasitics read by the SS model, likewise TT and FF
``bronzewing_func.sdc``     Self-contained constraints of the functional mode
``bronzewing_shift.sdc``    Self-contained constraints of the scan shift mode
=========================== ==========================================================

The abstract has the signal pins on M4 (west and east edges) and M5 (south edge), and
the M8 and M9 straps as pins of VDD and VSS, so that the chip grid lands on them
directly. M1 to M5 and the threshold-voltage layers are obstructed over the whole die
except the keep-out, which is left open because the chip places its process monitor and
routes its analog wires there. M6 and M7 are obstructed over the whole die, keep-out
included, since block signals cross it on those layers. M8 and M9 carry nothing but the
straps and have no obstruction.

Each timing model is written in a session that reads only its own corner's libraries,
because a session with several corners gives the fast model the slow clock-to-output
delays. The session extracts the layout with the kit's rules, writes the SPEF, reads it
back and writes the model from the functional constraints less the ``set_driving_cell``
lines, which the model would otherwise count into every arc. The model holds:

- setup and hold arcs from every timed input to the clock that its budget names, with
  the block's clock insertion delay and its 5% derates folded in;
- clock-to-output arcs of every timed output, early and late, against output load, with
  no derate, so the chip applies its own;
- combinational arcs from ``isp_rst_n`` and ``rx_rst_n`` to ``rx_ready`` and
  ``out_valid``, and setup arcs of the reset assertion that ``set_max_delay`` bounds;
- pin capacitances, the limits of the port cells, and the clock pins' insertion delays.

It leaves out the clock uncertainty, which the chip sets, the exceptions with ``-to``
(the clock-domain bounds between ``isp_clk`` and ``rx_clk`` and their hold false paths),
and everything inside the block that does not reach a port. ``scan_en`` and ``test_mode``
have no arcs, because the functional mode holds them constant. The SRAM views are typical
only, so every model's paths through the macros are estimates.

The constraint files keep every clock, uncertainty, derate, case analysis and exception
of ``constraints/func.sdc`` and ``constraints/shift.sdc`` with its comment, and source
nothing. Their port budgets count from the clock port. The block's own budgets count from
the clock arrival at a register near the mean of its clock, so each is written as the
budget shifted by that register's arrival in the routed layout at SS. Inputs take the late
arrival for ``-max`` and the early one for ``-min``, which gives exactly the slack that
sign-off reads. Outputs take the early arrival for ``-max`` and the late one for ``-min``,
which drops the common clock path credit that sign-off gives, so output budgets are about
13 ps tighter. A ``set_max_delay -ignore_clock_latency`` from the reset ports reads an output
budget without the clock arrival, so the file bounds the reset paths to ``rx_ready`` and
``out_valid`` once more, each less that arrival. The arrivals used stand in the file's header.
At commit 5321c17 they were:

=========== ========== ========== ===========================================================
Clock       Early (ps) Late (ps)  Register
=========== ========== ========== ===========================================================
isp_clk     305.3      362.0      ``u_coef_engine/g_field[10].accumulator[23]$_DFFE_PP_/CLK``
rx_clk      322.2      375.6      ``u_rx_fifo/g_row[12].row_data[67]$_DFF_P_/CLK``
=========== ========== ========== ===========================================================

``make handoff-eco`` writes the same views into ``build/bronzewing/handoff-eco`` from the
ECO database ``build/bronzewing/eco/eco.odb`` and the updated kit in ``build/kit/asap7``,
whose Liberty and extraction rules it reads. Set ``HANDOFF_ECO_DB`` and
``HANDOFF_ECO_PLATFORM`` to point it at another database or kit. ``make views`` and
``make views-eco`` copy the abstract and the three models into ``views/`` and
``views/eco/``, and the sign-off command compares those committed copies with the ones
just built.

``make check-views`` (``scripts/check_views.py``) reads every model back and fails when an
input or output with a budget in the functional constraints has no arc on that budget's
clock, when a model has an arc that no budget covers, or when a constant port has arcs.
On the model of the corner that the budgets are resolved at, it also computes each
budget's slack from the arcs at zero transition and the constraint file's load, and fails
on a negative one. It then compares the names, directions, layers and shapes of the
abstract's pins with the DEF's pins. ``make check-views-fails`` drops the setup arc of
``out_ready`` from the SS model and moves ``out_valid`` by 1.44 um in the abstract with
``tests/cases/break_views.py``, and expects the check to fail on both. The worst slacks
that the check read from the SS model at commit 5321c17:

======= ======== ====== ============== ==========
Ports   Clock    Check  Port           Slack (ps)
======= ======== ====== ============== ==========
input   isp_clk  setup  out_ready      51.8
input   isp_clk  hold   out_ready      52.2
input   rx_clk   setup  rx_valid       417.9
input   rx_clk   hold   rx_data[94]    26.1
output  isp_clk  setup  out_valid      115.2
output  isp_clk  hold   out_data[36]   42.1
output  rx_clk   setup  rx_ready       712.7
output  rx_clk   hold   rx_ready       48.8
======= ======== ====== ============== ==========

The input slacks equal those that the SS model's session reports on the same layout and
constraints without driving cells, and the output slacks lie within 2.5 ps of them. Note that
these differ from sign-off's, which drives the clock ports too through ``set_driving_cell``.
