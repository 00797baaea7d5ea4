Bronzewing-XTC integration notes
================================

``bronzewing`` is a hard block of 325.296 x 204.930 um on ASAP7 (release 1.1: the layout
of commit 7ca0d3f and its kit update ECO, run eco-06), with fourteen SRAM macros inside.
Release 1.2 adds a compact derivative of 298.512 x 188.190 um, and release 1.3 its faster
speed grade at 1.25 GHz, each described in its own section below. Its signals are routed on M1 to M7,
and M8 and M9 carry its supply mesh. It takes the sensor receiver's stream on its west
edge at 550 MHz (rx_clk) and drives the remosaic block from its east edge at 1.1 GHz
(isp_clk). Clocks, resets and scan enter on its south edge, and the northeast corner is
kept free for the chip's process monitor. The ports and their protocol are specified in
the Bronzewing-XTC interface document.


Views
-----

``make handoff`` builds the views from the routed database of ``make final``, which you
must run first. ``make handoff-eco`` builds the same views from the ECO database
(``build/bronzewing/eco/eco.odb``) and reads the updated kit's Liberty and extraction
rules from ``build/kit/asap7`` (``make kit-eco``). The views land in
``build/bronzewing/handoff`` and ``build/bronzewing/handoff-eco``:

=========================== ==============================================================
File                        Content
=========================== ==============================================================
``bronzewing.gds``          GDS of the routed block, copied from ``make final``
``bronzewing.v``            Routed netlist, copied
``bronzewing.lef``          Abstract: outline, signal pins, VDD and VSS pins, obstructions
``bronzewing_SS.lib``       Timing model at SS, likewise ``_TT`` and ``_FF``
``bronzewing_SS.spef``      Parasitics of the routed block at SS, likewise TT and FF
``bronzewing_func.sdc``     Constraints of the functional mode, self-contained
``bronzewing_shift.sdc``    Constraints of the scan shift mode, self-contained
=========================== ==============================================================

The abstract and the three models of the base layout are committed in ``views/``, and
``make views-eco`` copies those of the ECO into ``views/eco/``. Their first line names
the command and the database they were made from. The sign-off command compares the
committed copies with those in ``build/bronzewing/handoff``, so a passing run shows that
they match its layout. The GDS, the netlist, the SPEF and the SDC are not committed, and you get them
from ``make handoff``. The kit has one set of extraction rules, so the three SPEF files
carry the same parasitics.

Each timing model is written in a session that loads only the libraries of its own
corner, from the functional constraints without their driving cells. Its arcs are
tables over input transition and output load, so your own drivers and loads apply. The
model contains:

- Setup and hold arcs from every timed input to its clock. They include the block's
  clock insertion delay and its 5% derates.
- Clock-to-output arcs of every timed output. They include the insertion delay but no
  derate, so you must apply your own.
- Combinational arcs from rx_rst_n and isp_rst_n to rx_ready and from isp_rst_n to
  out_valid, and setup arcs of the reset assertion.
- The pin capacitances, the limits of the port cells, and the insertion delay of each
  clock pin as clock-tree-path arcs.

The model leaves out the clock uncertainty, which you set in the chip, and the bounds on
the crossings between isp_clk and rx_clk, since the model writer drops every exception
with ``-through`` or ``-to``. Nothing inside the block that does not reach a port is in
it. scan_en and test_mode have no arcs, because the functional mode holds them at 0.
The models are of the functional mode only. For the shift mode, use the netlist, the
SPEF and ``bronzewing_shift.sdc`` in a flat run.


Supply pins and power grid
--------------------------

VDD and VSS are pins on the block's M8 and M9 straps. Each strap runs across the whole
die and reaches its boundary, the M8 straps to the west and east edges and the M9 straps
to the south and north edges, over the keep-out too. The geometry is set in
``flow/pdn.tcl`` (offsets from the core origin at 2.16, 2.16 um) and appears in the
abstract as below, with strap centres in block coordinates:

===== =========== ========= ========= =========== =============================== ==============
Layer Direction   Width     Spacing   Pitch       Centres (um)                    Straps per net
===== =========== ========= ========= =========== =============================== ==============
M8    horizontal  1.6 um    1.1 um    5.4 um      VSS y = 4.16 + 5.4k,            37
                                                  VDD y = 6.86 + 5.4k
M9    vertical    1.6 um    1.6 um    10.8 um     VSS x = 6.16 + 10.8k,           30
                                                  VDD x = 9.36 + 10.8k
===== =========== ========= ========= =========== =============================== ==============

The pitch is the distance between two straps of the same net. Below M8 the block has its
own straps on M5, M6 and M7 and the cell rails on M1 and M2, all inside the abstract's
obstructions.

Your grid must meet these rules:

- Feed the block on M9, with every strap of both nets connected. Land on the block's M9
  straps where they are, from the layer above M9 or with M9 straps of your own at the same
  positions and width that abut the block's at the south and north edges.
- Keep your M8 and M9 shapes over the block to those positions. The abstract has no
  obstruction on M8 and M9 beside the straps, but the block's plan keeps both layers for
  the supply, so route no chip signals over the block on them.

The limit on static drop is 3% of the supply on each rail at SS, 18.9 mV, for the block
and the chip together, because their drops add. The sign-off command measures the
block's share with an ideal supply on each M9 pin shape, which holds every M9 strap at
the supply over its whole length. It takes the macros at 4 mW (256x128) and 8 mW
(256x256).

======================================================= =============== ========================
Figure                                                  Value           Run, commit
======================================================= =============== ========================
Block's static drop, worst rail at SS, from the M9 pins 0.49% (3.1 mV)  signoff-07, 7ca0d3f
Block's share of the 3% limit                           16%             from the figure above
Left to the chip, from its supply to the M9 straps      2.51% (15.8 mV) from the figure above
======================================================= =============== ========================

Note that the drop along the block's own M9 straps falls in the chip's share, because
the block's figure holds them ideal.


Keep-out
--------

The northeast corner of the block is left to the chip's process monitor and its analog
routes. The keep-out spans x = 258.930 to 325.296 um and y = 135.864 to 204.930 um in
block coordinates (``KEEPOUT_AREA`` in ``flow/config.mk``), 66.366 x 69.066 um out to the
north and east edges of the die. The block has no rows, cells or taps inside it and no
shapes on M1 to M5, neither signals nor grid. Block signals cross it on M6 and M7, and
the M8 and M9 straps cross it.

The abstract describes this with its obstructions:

.. list-table::
   :header-rows: 1

   * - Layers
     - Obstruction in the abstract
   * - M1 to M5, and the threshold-voltage layers LVTN, LVTP, RVTN and RVTP
     - The die less the keep-out, as two rectangles: (0, 0) to (325.296, 135.864) and
       (0, 135.864) to (258.930, 204.930)
   * - M6 and M7
     - The whole die, keep-out included
   * - M8 and M9
     - None, the layers hold only the VDD and VSS pins

You can place the monitor in the keep-out and route it on M1 to M5. Bring its routes in
across the north or east edge of the block, because M6 and M7 are closed above the
keep-out and nothing on M1 to M5 may cross the rest of the block. The east-edge pins end
at y = 133.512 um, below the keep-out. The monitor needs its own supply on M1 to M5,
since the block's straps above it are out of reach behind M6 and M7.


Pins
----

The signal pins are fixed by ``flow/floorplan.tcl`` and appear in the abstract as below.
Coordinates are in block coordinates, at the lower left of each pin shape, and each
group is spread evenly over its span. Pins on the west and east edges are 0.084 um deep
and 0.024 um wide along the edge on M4, and pins on the south edge are the same size on
M5. The north edge has no pins.

======= ===== ============================== ===== ================================
Side    Layer Ports                          Pins  Position (um)
======= ===== ============================== ===== ================================
West    M4    rx_ready, rx_valid             2     y = 3.648, 4.656
West    M4    rx_data[127:0]                 128   y = 6.912 (bit 0) to 198.000
East    M4    out_data[63:0]                 64    y = 86.496 (bit 0) to 132.048
East    M4    out_valid, out_ready           2     y = 132.768, 133.488
South   M5    rx_clk, rx_rst_n               2     x = 11.664, 14.640
South   M5    scan_in[7:0], scan_out[7:0]    16    x = 18.672 to 34.632
South   M5    isp_clk, isp_rst_n             2     x = 189.648, 192.672
South   M5    scan_en, test_mode             2     x = 196.128, 198.144
South   M5    scan_in[15:8], scan_out[15:8]  16    x = 285.696 to 302.616
======= ===== ============================== ===== ================================

That is 130 pins on the west edge, 66 on the east edge and 38 on the south edge, 234 in
all. In each scan group, scan_in[n] and scan_out[n] alternate from the lowest chain
number at the west end. rx_ready sits at the south end of the west edge, near rx_rst_n,
because the reset's assertion must reach it within 179 ps (see Resets).


Clocks
------

isp_clk (0.909 ns, 1.1 GHz) drives everything but the write side of the input FIFO,
which rx_clk (1.818 ns, 550 MHz) drives together with rx_ready. Each has a tree of its
own. Run clocks-03 on the final layout of commit 7ca0d3f gave these insertion delays
from the clock pin, late rising arrival with the 5% derate and extracted parasitics:

======== ====== =================== =================== ===========================
Clock    Corner Registers (ps)      SRAM pins (ps)      Skew between registers (ps)
======== ====== =================== =================== ===========================
isp_clk  SS     380.3 to 424.2      365.9 to 409.8      43.9
isp_clk  FF     210.3 to 235.2      203.8 to 232.1      24.9
rx_clk   SS     338.1 to 348.5      none                10.5
rx_clk   FF     176.2 to 188.9      none                12.7
======== ====== =================== =================== ===========================

Each SRAM macro is clocked through a clock gate of its own, enabled only in cycles with a
read or a write of that macro, and a BUFx12f beside the macro drives its clock pin. The
SRAM pin figures above are taken at the macro's clock pin, behind the gate and buffer.
In release 1.0 every macro clock pin toggled on every cycle. A power or activity analysis
at the chip level should take the macro clocks from a simulation of the netlist, because a
macro clocked at the isp_clk rate is charged about 3 mW more than it draws here. In scan
shift, scan_en holds the SRAM gates open with all others.

The figures assume each clock pin driven by a BUFx4_ASAP7_75t_R, as the constraints
drive every input.

The port budgets count from the mean clock arrival at the block's registers, not from
the clock pin. Balance your registers on the receiver and remosaic interfaces against
the block's clock pin plus its insertion delay. The model gives that delay as the
clock-tree-path arcs of each clock pin, which your clock tree builder can take as the
pin's insertion delay. If you balance against the pin itself, your registers are clocked
some 350 to 390 ps before the block's at SS, and the output budgets and the hold margin
of the inputs lose that much. Your timer needs no correction of its own, because the
model's arcs already include the insertion delay.

isp_clk and rx_clk are asynchronous. You can derive them from one source or from two,
because the block needs no phase or frequency relation between them. Every crossing
lies inside the block: the input FIFO's Gray-coded pointers through 3-stage
synchronizers, the FIFO words that the synchronized pointer qualifies, and the reset
indications through 2-stage synchronizers. Every port but scan_en and test_mode, which
are constant in functional use, is timed against one clock. No path at the boundary
therefore crosses between the two, and the model holds none.


Port budgets and timing model
-----------------------------

The specification's budgets, in the block's own constraints for the functional mode,
are the part of each period that the chip takes outside the block. An input delay is the
time from your launching edge to the block's pin, and an output delay is the time that
you need from the block's pin to your capturing edge, setup included. Every minimum is
0, so you need no minimum delay outside the block once the clocks are balanced as
above.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (ps)
     - Output delay (ps)
   * - rx_valid, rx_data[127:0]
     - rx_clk
     - 730
     -
   * - rx_ready
     - rx_clk
     -
     - 730
   * - out_ready
     - isp_clk
     - 450
     -
   * - out_valid, out_data[63:0]
     - isp_clk
     -
     - 410
   * - scan_in[1:0], scan_out[1:0]
     - rx_clk
     - 727.2 (40%)
     - 727.2 (40%)
   * - scan_in[15:2], scan_out[15:2]
     - isp_clk
     - 363.6 (40%)
     - 363.6 (40%)
   * - scan_en, test_mode
     - both
     - 363.6 and 727.2 (40%)
     -
   * - isp_rst_n, rx_rst_n
     - none
     - 909 from the pin to any endpoint, no hold check; 1,088 from isp_rst_n to rx_ready
     -

In shift mode every clocked port takes 40% of the 5.0 ns period, 2,000 ps. The block's
constraints state each budget with ``set_input_delay`` or ``set_output_delay`` and a
reference pin at a register near the mean arrival of its clock. The hand-off SDC resolves
them at SS to numbers counted from the clock pin: an input delay plus that register's
late arrival for ``-max`` and its early arrival for ``-min``, an output delay less the
early arrival for ``-max`` and less the late one for ``-min``. The arrivals are listed
in the file's header. With those of ``make handoff`` on the layout of commit 7ca0d3f
(isp_clk 340.7 ps early and 402.0 ps late, rx_clk 295.1 and 342.4 ps), the main budgets
read:

=========================== ======== ========== ==========
Ports                       Clock    -max (ps)  -min (ps)
=========================== ======== ========== ==========
rx_valid, rx_data, input    rx_clk   1,072.4    295.1
rx_ready, output            rx_clk   434.9      -342.4
out_ready, input            isp_clk  852.0      340.7
out_valid, out_data, output isp_clk  69.3       -402.0
=========================== ======== ========== ==========

The inputs then give exactly the slack that sign-off reads. The outputs are about 13 ps
tighter, because sign-off credits the clock path that the launching
register shares with the reference register, which a number in the SDC cannot. The
reset bounds, which ignore clock latency, are written once more for rx_ready and
out_valid, less the arrival, so that they keep 179 ps (rx_rst_n) and 358 ps (isp_rst_n) to
rx_ready and 499 ps to out_valid.

The models do not state the budgets. They hold the block's side of each port path as
arcs (see Views), which your timer checks against your own clocks and paths. The block's
constraints use a setup uncertainty of 27 ps on isp_clk and 55 ps on rx_clk and a hold
uncertainty of 10 ps. The models carry none of these, so set your own.


Resets
------

Each domain has its own active-low reset. A reset is asserted asynchronously, and its
domain leaves reset through a synchronizer on the second clock edge after the pin is
released.
It also reaches the other domain through a 2-stage synchronizer of that domain's clock,
so both its assertion and its release are synchronous there. isp_rst_n also closes
rx_ready and resets the FIFO write side at once, through a reset synchronizer of rx_clk. A reset must stay asserted
for at least 8 rx_clk cycles (14.5 ns) with both clocks running. While the logic behind
a port is in reset, rx_ready and out_valid are low and the port takes nothing.

.. list-table::
   :header-rows: 1

   * - Event
     - At the ports
     - Inside the block
   * - isp_rst_n asserted alone
     - out_valid falls at once, within 499 ps of the pin, and rx_ready at once, within
       358 ps. The output frame ends there.
     - The whole ISP domain is reset, the registers return to their reset values and
       the grid is marked not loaded (CTRL.GRID_EN is 0). The FIFO write side is reset
       at the next rx_clk edge, and beats accepted before the reset never reach the
       splitter.
   * - rx_rst_n asserted alone
     - rx_ready falls at once, within 179 ps of the pin. out_valid keeps running.
     - Two or three isp_clk cycles later the FIFO read side is emptied and the frame in
       progress is aborted. Rows already started are completed at the output, and the
       next status beat sets ABORTED. A frame whose last line has reached the splitter
       is not aborted: it comes out whole, and ABORTED is not set. A grid write cut by
       the reset is dropped. The registers and the grid are kept.
   * - Both released
     - rx_ready rises on the first rx_clk edge after both resets are released in the rx
       domain.
     - The release of isp_rst_n reaches the rx domain through its 2-stage
       synchronizer, two or three rx_clk cycles after the ISP domain leaves
       reset (its second isp_clk edge after the pin's release).

The assertion paths to rx_ready (from both resets) and to out_valid are in the model as
combinational arcs, so your timer follows them into your receiver and remosaic logic. If
that logic must see the fall at a known edge, assert the reset from a register of the same
clock. For isp_rst_n into the receiver, that register must meet the 730 ps of a receiver
input at the pin, because the block takes 358 ps of the rx_clk period to rx_ready. The
block's constraints bound that path by 1,088 ps, the receiver period less those 730 ps, and
the sign-off limits of every level cap ``set_max_delay`` at the same 1.088 ns.

Use this order in the chip:

1. Start both clocks and hold test_mode and scan_en at 0.
2. Assert isp_rst_n and rx_rst_n together for at least 8 rx_clk cycles.
3. Release them in either order. The block waits for both.
4. Wait for rx_ready to rise, rather than counting cycles.
5. Send the register writes and the 468 grid writes as packets, with a register write
   that sets CTRL.GRID_EN to 1, then the first frame start beat.

The first beat that you offer while rx_ready is high is taken and decoded normally,
whether it is a packet or a frame start beat. Register writes take effect at the next
frame start beat, so the first frame uses them. The first beat on out_data is the
status beat of frame 0.

After isp_rst_n alone you must load the registers and the grid again, as in step 5.
After rx_rst_n alone the configuration stands, and you restart the stream with a frame
start beat. Any beat in flight when a reset asserts is lost, so resend from a frame
start after either reset.


Scan
----

The block has full scan in 16 chains. Chains 0 and 1 hold the rx_clk flops and chains 2
to 15 the isp_clk flops, and chain n runs from scan_in[n] to scan_out[n]. The lengths
from run clocks-03 on the final layout of commit 7ca0d3f, 15,739 scan flops in all, are:

===== ======== ====== ======= ===== ======== ====== =======
Chain Clock    Flops  Inverts Chain Clock    Flops  Inverts
===== ======== ====== ======= ===== ======== ====== =======
0     rx_clk   1,036  no      8     isp_clk  977    yes
1     rx_clk   1,040  no      9     isp_clk  978    no
2     isp_clk  966    no      10    isp_clk  978    no
3     isp_clk  978    no      11    isp_clk  978    no
4     isp_clk  978    no      12    isp_clk  962    no
5     isp_clk  978    no      13    isp_clk  978    no
6     isp_clk  978    no      14    isp_clk  978    no
7     isp_clk  978    no      15    isp_clk  978    no
===== ======== ====== ======= ===== ======== ====== =======

Every scan flop has only an inverted output, so a chain of odd length inverts the bits
that it shifts. The lengths and so the polarities follow the layout. ``make final``
writes the order of every chain to ``build/bronzewing/layout/scan_chains.tsv``, one flop
a line, and ``make scan-lengths`` prints the lengths. The four flops of the reset
synchronizers are in no chain.

To shift, set these levels:

================== ============================================= ======================
Port               Shift                                         Functional use
================== ============================================= ======================
scan_en            1                                             0
test_mode          1                                             0
isp_clk, rx_clk    5.0 ns (200 MHz) each, in any phase           0.909 ns and 1.818 ns
isp_rst_n          1 (released)                                  Functional
rx_rst_n           1 (released)                                  Functional
scan_in[n]         Changed between rising edges                  0 or your test logic
scan_out[n]        Sampled before the next rising edge           Not used
================== ============================================= ======================

The scan shift simulation drives scan_in and samples scan_out at the falling edge of
both clocks, and the first bit reaches scan_out after as many rising edges as the chain
has flops. A full load takes 1,040 shifts, 5.2 us at 200 MHz. scan_en holds every clock
gate open. test_mode makes the reset synchronizers pass the port resets straight
through and holds the cross-domain reset synchronizers inactive, so in functional use it
must stay at 0. scan_out toggles in functional use, because the last flop of each chain
is a functional register.


Power
-----

Sign-off runs signoff-07 (base) and bronzewing_eco-02 (kit update ECO) measured the power
at SS over the testbench's sustained workload, two frames of 4,096-pixel lines at the full
input rate:

================================ ============ ============ ============================
Figure                           Base         ECO          Release 1.0 (signoff-04)
================================ ============ ============ ============================
Power at SS over the workload    88.6 mW      88.8 mW      129.7 mW
Of it in the fourteen SRAMs      68.1 mW      68.1 mW      107.3 mW
Of that, fixed by the limits     64.0 mW      64.0 mW      64.0 mW
SRAM clock pins                  2.2 mW       2.2 mW       41.4 mW
Supply current at 0.63 V         141 mA       141 mA       206 mA
================================ ============ ============ ============================

Each SRAM macro's clock pin toggles only in the cycles with a read or a write of that
macro, 3.9 to 8.5% of the cycles in the workload, and 97.3% of the flops sit behind a
clock gate. The power breakdown by group is in the Bronzewing-XTC power breakdown. The
figures leave out glitches. The SRAM share rests on the macros' views, which are typical
only, and on the fixed power that the limits add for each macro, so it is an estimate.
Between frames, with no access, the macros draw their fixed power and leakage only.


Compact derivative
------------------

The compact derivative, ``bronzewing_compact`` (release 1.2), is the same block in a
smaller outline: the same RTL, ports, clocks, modes, port budgets, resets and scan, laid out
at 65% utilization and signed off on the updated kit (Liberty without the banned cells and
the raised wire capacitance, ``build/kit/asap7``) from synthesis on. No kit ECO follows it.
Everything in the sections above holds for it, except the figures of this section.
``make handoff-compact`` builds its views in ``build/bronzewing_compact/handoff``, under the
same file names, from the routed database of ``make layout-compact``. The abstract and the
timing models are committed in ``views/compact``.

Outline and keep-out
~~~~~~~~~~~~~~~~~~~~

The die is 298.512 x 188.190 um (56,177.0 um2), with the core 2.16 um inside it on every
side. The keep-out keeps the base's size, 66.366 x 69.066 um out to the north and east edges
of the die, and spans x = 232.146 to 298.512 um and y = 119.124 to 188.190 um, so a process
monitor laid out for the base's opening fits it. The abstract's M1 to M5 obstruction is the
die less the keep-out, (0, 0) to (298.512, 119.124) and (0, 119.124) to (232.146, 188.190),
and M6 and M7 are obstructed over the whole die, as in the base.

Supply pins
~~~~~~~~~~~

VDD and VSS are pins on the M8 and M9 straps, with the base's widths, pitches and offsets
from the core origin:

===== =========== ========= =========== =============================== ==============
Layer Direction   Width     Pitch       Centres (um)                    Straps per net
===== =========== ========= =========== =============================== ==============
M8    horizontal  1.6 um    5.4 um      VSS y = 4.16 + 5.4k,            34
                                        VDD y = 6.86 + 5.4k
M9    vertical    1.6 um    10.8 um     VSS x = 6.16 + 10.8k,           27
                                        VDD x = 9.36 + 10.8k
===== =========== ========= =========== =============================== ==============

The rules for your grid are those of the base. The block's own drop, from the M9 pins at
SS, is 0.82% (5.2 mV) (run bronzewing_compact-01), which leaves 2.18% (13.7 mV) of the 3% limit to the chip.

Pins
~~~~

The pins keep the base's edges, layers, sizes and order, at these positions (lower left of
each shape, block coordinates):

======= ===== ============================== ===== ================================
Side    Layer Ports                          Pins  Position (um)
======= ===== ============================== ===== ================================
West    M4    rx_ready, rx_valid             2     y = 3.648, 4.656
West    M4    rx_data[127:0]                 128   y = 6.816 (bit 0) to 181.344
East    M4    out_data[63:0]                 64    y = 82.416 (bit 0) to 115.776
East    M4    out_valid, out_ready           2     y = 116.304, 116.832
South   M5    rx_clk, rx_rst_n               2     x = 11.664, 14.640
South   M5    scan_in[7:0], scan_out[7:0]    16    x = 16.800 to 21.984
South   M5    isp_clk, isp_rst_n             2     x = 174.672, 177.648
South   M5    scan_en, test_mode             2     x = 181.152, 183.168
South   M5    scan_in[15:8], scan_out[15:8]  16    x = 272.688 to 289.584
======= ===== ============================== ===== ================================

The east-edge pins end at y = 116.856 um, below the keep-out.

Clocks, budgets and scan
~~~~~~~~~~~~~~~~~~~~~~~~

Insertion delays from the clock pin, late rising arrival with the 5% derate and extracted
parasitics (``make LEVEL=compact clock-figures`` on the layout of bronzewing_compact-01):

======== ====== =================== =================== ===========================
Clock    Corner Registers (ps)      SRAM pins (ps)      Skew between registers (ps)
======== ====== =================== =================== ===========================
isp_clk  SS     433.5 to 483.6      438.8 to 477.8      50.1
isp_clk  FF     237.1 to 272.6      236.2 to 274.6      35.5
rx_clk   SS     315.3 to 330.3      none                15.0
rx_clk   FF     171.8 to 184.5      none                12.7
======== ====== =================== =================== ===========================

The isp_clk registers are clocked about 55 ps later than the base's at SS, and their skew is
6 ps larger. Each SRAM macro keeps its own clock gate and pin buffer. On the parasitics of
bronzewing_compact-01 (``make LEVEL=compact sram-gates``), every gate's enable meets setup
with at least 120.5 ps at SS against the flow's 30 ps margin, every macro clock pin's slew is
at most 32.7 ps, and hold into every macro is at least +28.2 ps at FF. The port budgets are those of the base
(Port budgets and timing model). Resolved at SS from the clock pin, with the arrivals of the
derivative's reference registers (isp_clk 391.2 ps early and 457.7 ps late, rx_clk 275.9
and 320.4 ps), they read:

=========================== ======== ========== ==========
Ports                       Clock    -max (ps)  -min (ps)
=========================== ======== ========== ==========
rx_valid, rx_data, input    rx_clk   1,050.4    275.9
rx_ready, output            rx_clk   454.1      -320.4
out_ready, input            isp_clk  907.7      391.2
out_valid, out_data, output isp_clk  18.8       -457.7
=========================== ======== ========== ==========

Balance your registers against the clock pin plus the model's insertion delay, as for the
base. Against the pin alone, out_valid and out_data leave you 18.8 ps at SS.

The 16 scan chains have the same lengths as the base's: chains 0 and 1 on
rx_clk with 1,036 and 1,040 flops, chains 2 to 15 on isp_clk with 962 to 980.

Power
~~~~~

================================ ============ ============
Figure                           Derivative   Base
================================ ============ ============
Power at SS over the workload    88.9 mW      88.6 mW
Of it in the fourteen SRAMs      68.1 mW      68.1 mW
Supply current at 0.63 V         141 mA       141 mA
================================ ============ ============

The derivative's figure is from bronzewing_compact-01 and the base's from signoff-07.


Faster speed grade
------------------

The faster speed grade, ``bronzewing_fast`` (release 1.3), is the compact derivative with
``isp_clk`` at 1.25 GHz (0.800 ns). It has the compact derivative's outline (298.512 x
188.190 um), keep-out, pins, supply pins, port budgets, resets, scan and kit, so it drops
into the compact derivative's place in the chip, and release 1.1's function and RTL.
Everything in the section Compact derivative holds for it except the figures of this
section. ``make handoff-fast`` builds its views in ``build/bronzewing_fast/handoff``, under
the same file names, from the routed database of ``make layout-fast``; the abstract and the
timing models are committed in ``views/fast``.

What differs from the compact derivative:

=============================== ============================== ===============================
Figure                          Speed grade                    Compact derivative
=============================== ============================== ===============================
isp_clk period                  0.800 ns (1.25 GHz)            0.909 ns (1.1 GHz)
rx_clk period in the            1.600 ns (625 MHz)             1.818 ns (550 MHz)
constraints and views
Throughput                      625 million quads a second     550 million quads a second
SLVT cells                      13.84% of the instances        9.80% of the instances
Power at SS over the workload   94.3 mW, 2.55 mW of it         90.6 mW, 2.38 mW of it
                                leakage                        leakage
=============================== ============================== ===============================

The SLVT share and the power are those of release 1.8's sign-off runs, bronzewing_fast-03 and
bronzewing_compact-03. The speed grade is synthesized with SLVT cells allowed; the compact
derivative is synthesized in RVT and LVT, and since release 1.8 its repairs may also use SLVT.

The receiver's rate in the chip stays 550 MHz. The bench clocks the receiver at twice the
ISP period, so at this grade it judges function with the receiver at 625 MHz, and the
sign-off computes the workload's power only at the periods that the constraints sign off, so
the block's constraints and views time rx_clk at 1.600 ns as well. A block that meets
1.600 ns meets 1.818 ns; if your constraints give rx_clk 1.818 ns, the receiver's paths only
gain slack.

Insertion delays from the clock pin, late rising arrival with the 5% derate and extracted
parasitics (``make LEVEL=fast clock-figures`` on the layout of bronzewing_fast-02):

======== ====== =================== =================== =========================== ==========================
Clock    Corner Registers (ps)      SRAM pins (ps)      Skew between registers (ps) Compact derivative (ps)
======== ====== =================== =================== =========================== ==========================
isp_clk  SS     410.9 to 447.7      386.0 to 451.2      36.8                        433.5 to 483.6, skew 50.1
isp_clk  FF     229.9 to 253.2      218.0 to 253.0      23.3                        237.1 to 272.6, skew 35.5
rx_clk   SS     326.4 to 342.4      none                16.0                        315.3 to 330.3, skew 15.0
rx_clk   FF     171.6 to 184.4      none                12.8                        171.8 to 184.5, skew 12.7
======== ====== =================== =================== =========================== ==========================

The isp_clk registers are clocked about 22 ps earlier than the compact derivative's at SS,
with 13 ps less skew: every level of the tree above the register nets carries a wide,
spaced wire. Each SRAM macro keeps its own clock gate and pin buffer. On the parasitics of
bronzewing_fast-02 (``make LEVEL=fast sram-gates``), every gate's enable meets setup with at
least 57.3 ps at SS against the flow's 30 ps margin, every macro clock pin's slew is at most
31.6 ps, and hold into every macro is at least +22.0 ps at FF. The macro clock pins lie
51.8 ps before to 14.6 ps after the registers' mean at SS. The port budgets are the requirements': 730 ps on the receiver
bus, 450 ps of ready input delay and 410 ps of output delay on the remosaic port, which
leaves out_ready 323 ps inside the block. Resolved at SS from the clock pin, with the
arrivals of the speed grade's reference registers (isp_clk 367.0 ps early and 431.8 ps late,
rx_clk 286.7 and 338.5 ps), they read:

=========================== ======== ========== ==========
Ports                       Clock    -max (ps)  -min (ps)
=========================== ======== ========== ==========
rx_valid, rx_data, input    rx_clk   1,068.5    286.7
rx_ready, output            rx_clk   443.3      -338.5
out_ready, input            isp_clk  881.8      367.0
out_valid, out_data, output isp_clk  43.0       -431.8
=========================== ======== ========== ==========

Against the clock pin alone, out_valid and out_data leave you 43.0 ps at SS. The resets and
crossings keep the compact derivative's scheme, with isp_rst_n's paths and the crossings
bounded by 0.800 ns (isp_rst_n to rx_ready keeps 1,088 ps, as at every level) and rx_rst_n's
by 0.909 ns. The 16 scan chains hold 966 to 1,039 flops (chains 0 and 1 on rx_clk with 1,039
and 1,037), and scan shift stays at 200 MHz.


Functional ECO
--------------

The functional ECO, ``bronzewing_clip_eco`` (release 1.4), is the kit-update ECO with the
status field CLIPPED in bits 63:43 of the status beat (Bronzewing-XTC interface, section
Clipped-subpixel count) and spare cells for a later change in the metal layers. It was taken
on the kit-update ECO's routed database, so everything in this document that holds for the
kit-update ECO holds for it except what this section lists. ``make handoff-clip-eco`` builds
its views in ``build/bronzewing_clip_eco/handoff``, under the same file names; the abstract
and the timing models are committed in ``views/clip_eco``.

What differs from the kit-update ECO:

- The status beat carries CLIPPED. Every other level, the kit-update ECO included, reads 0 in
  bits 63:43. Firmware that reads the field must know the level.
- The views no longer give ``out_data[62]``, ``[47]`` and ``[46]`` as the same signal as
  ``out_data[63]``, since those bits now carry the count. A top that merged them must not.
- 60 spare groups (660 cells, inputs tied, outputs open) lie in the logic area, every
  functional register within 25 um of one. The spare flops are clocked from isp_clk leaf
  nets and are on no scan chain. Physical design, section Functional ECO, shows them.
- 25 flops join the scan chains (chain 8 grows from 977 to 1,000 flops and chain 7 from 978
  to 980). The chains still hold 962 to 1,040 flops, so the longest shift is unchanged.
- The port timing moves by less than 1 ps: the resolved budgets of the hand-off SDC differ
  from the kit-update ECO's by 0.2 to 0.6 ps (out_ready -max 858.6 ps, out_data and out_valid
  -max 63.0 ps and -min -408.6 ps, rx_data and rx_valid -max 1,078.3 ps and -min 300.7 ps,
  rx_ready -max 429.3 ps, at SS from the clock pin; ``make handoff-clip-eco`` on clip-eco-07
  against ``make handoff-eco`` in the fresh clone of release 1.4).

What does not change: the outline (325.296 x 204.930 um), the pins and their order, the
keep-out, the supply pins and power grid, the macros and their placement, the clocks, modes,
port budgets and resets, and the clock tree of the kit-update ECO, to which only the added
registers, the counter's own gate with its buffer and the spare flops are added as sinks.
The throughput (500 quads per 1,000 clocks) and the latency (10 cycles) are unchanged.

Metal-only ECO
--------------

The metal-only ECO, ``bronzewing_metal_eco`` (release 1.5), is the functional ECO with
CLIPPED counting the upper clamp alone: a subpixel counts only when its rounded value before
the final clamp is above 16,383 (Bronzewing-XTC interface, section Clipped-subpixel count). It
was made on the functional ECO's routed database in the metal layers alone, so everything in
this document that holds for the functional ECO holds for it except what this section lists.
``make handoff-metal-eco`` builds its views in ``build/bronzewing_metal_eco/handoff``, under the
same file names; the abstract and the timing models are committed in ``views/metal_eco``.

What changes for the chip:

- The field's meaning. A dark subpixel taken below 0 by leakage subtraction no longer counts,
  so in a low-light frame CLIPPED reads the highlight clipping alone. Firmware that reads the
  field must know the level, since the functional ECO counts both clamps and the other four
  levels read 0.
- The masks. M1 to M5 and V1 to V4 change (mask list, runs, Mask list); every base layer and
  M6 to M9 and V5 to V8 are the functional ECO's. Four spare cells of group 40 are now in use,
  and 656 stay free for a later change.
- The timing views are rebuilt. The abstract equals the functional ECO's apart from the order
  of its pins. The rerouted nets couple to their neighbours, which moves some clock arrivals and
  the resolved port budgets by 0.1 to 0.2 ps (out_ready -max 858.8 ps, out_data and out_valid
  -max 63.1 ps and -min -408.8 ps at SS from the clock pin; ``make handoff-metal-eco`` on
  metal-eco-01 against ``make handoff-clip-eco`` on clip-eco-07).

What does not change: the outline, pins and their order, keep-out, supply pins and power grid,
macros, every cell and its place, the fill, the clock tree, the scan chains, the clocks, modes,
port budgets and resets, the throughput (500 quads per 1,000 clocks) and the latency (10
cycles).

Full-rate derivative
--------------------

The full-rate derivative, ``bronzewing_full`` (release 1.6), is the block at four lanes: one
quad per clock along every line, with release 1.5's function, so CLIPPED counts the upper clamp
alone. It is a drop-in replacement for the released block. ``make LEVEL=full handoff`` (or
``make handoff-full``) builds its views in ``build/bronzewing_full/handoff``, under the same file
names, from the routed database of ``make layout-full``; the abstract and the timing models are
committed in ``views/full``.

What stays the same: the die (325.296 x 204.930 um), keep-out and its opening, every pin with
its layer, size, position and order, and the M8 and M9 supply straps, which the sign-off holds
equal to the metal-only ECO's (frozen item of bronzewing_full-01). The clocks, modes, port
budgets, resets, the 16 scan chains and their ports, the status packet and the register map
are those of the sections above. Your floorplan, supply grid and pin routes therefore take
either block unchanged.

What changes for the chip:

- The rate. The block takes one quad per ISP clock along a line (1,000 quads per 1,000 clocks
  against 500), so a full-width frame is corrected in about 0.58 of the time (20,839 ns against
  35,725 ns for the workload's frames). The remosaic block must take a quad in every clock of
  a line to keep that rate. Each cycle with out_ready low holds the line back by one quad, and
  the quads behind it wait in the output FIFO until the row ends, so their latency grows by the
  stall's length; with out_ready high it stays 10 cycles.
- rx_ready's duty. The receiver is held back much less: over the workload's two full frames
  rx_ready is high on 83.1% of rx_clk edges against 51.2% at two lanes (``make rate-figures``,
  runs "rx_ready duty and frame times by lanes"). The input keeps pace only on average, and the
  block drops rx_ready mainly between rows.
- The power. 99.5 mW at SS over the workload against 88.9 mW (bronzewing_full-01 and
  bronzewing_metal_eco-02, runs "Full-rate derivative power breakdown"), about 158 mA at 0.63 V.
  The energy of a frame falls, since the same work takes less time with the fixed macro power.
  The block's own static drop is 0.56% (3.5 mV) of each rail, which leaves 2.44% (15.4 mV) of the
  3% limit to the chip.
- The timing views. The layout, tree and every cell are new, so use the views of
  ``views/full``. Resolved at SS from the clock pin, with the arrivals of the level's reference
  registers (isp_clk 389.3 ps early and 456.0 ps late, rx_clk 336.8 and 393.5 ps), the budgets
  read:

=========================== ======== ========== ==========
Ports                       Clock    -max (ps)  -min (ps)
=========================== ======== ========== ==========
rx_valid, rx_data, input    rx_clk   1,123.5    336.8
rx_ready, output            rx_clk   393.2      -393.5
out_ready, input            isp_clk  906.0      389.3
out_valid, out_data, output isp_clk  20.7       -456.0
=========================== ======== ========== ==========

Insertion delays from the clock pin, late rising arrival with the 5% derate and extracted
parasitics (``make LEVEL=full clock-figures`` on the layout of bronzewing_full-01, the 67 spare
flops apart; counted with them, the SS range begins at 430.0 ps and the skew is 44.0 ps):

======== ====== =================== =================== ===========================
Clock    Corner Registers (ps)      SRAM pins (ps)      Skew between registers (ps)
======== ====== =================== =================== ===========================
isp_clk  SS     430.4 to 474.0      416.7 to 478.4      43.6
isp_clk  FF     235.0 to 271.6      225.6 to 273.3      36.6
rx_clk   SS     381.5 to 397.5      none                16.0
rx_clk   FF     214.7 to 229.9      none                15.2
======== ====== =================== =================== ===========================

Each line-buffer macro is accessed about twice as often. On the sign-off's parasitics (``make
LEVEL=full sram-gates``) every SRAM gate's enable meets setup with at least 83.1 ps at SS, and
hold into every macro is at least +30.2 ps at FF. The scan chains hold 16,514 flops, 1,019 to
1,040 a chain, with chains 0 and 1 on rx_clk. The block carries 67 groups of spare cells (737
cells) for later metal changes, as the functional ECO does.

Eight-macro derivative
----------------------

The eight-macro derivative, ``bronzewing_m8`` (release 1.7), is the full-rate derivative with
each line buffer held in one ``fakeram7_256x256`` instead of two ``fakeram_256x128``. It is a
drop-in replacement for either released block. ``make handoff-m8`` builds its views in
``build/bronzewing_m8/handoff`` under the same file names, from the routed database of
``make layout-m8``, and the abstract and timing models are committed in ``views/m8``.

What stays the same: the die, keep-out, every pin with its layer, size, position and order, and
the M8 and M9 supply straps, which the sign-off holds equal to the full-rate derivative's
(frozen item of bronzewing_m8-01 and bronzewing_m8-02). The abstract's size and pins are equal to those of
``views/full`` line for line, and only its obstructions differ. The function, the rate (1,000
quads per 1,000 clocks), rx_ready's behaviour, the latency (10 cycles), the clocks, modes,
port budgets, resets, the 16 scan chains and the register map are release 1.6's.

What changes for the chip:

- The memory list. The block holds eight ``fakeram7_256x256`` and no ``fakeram_256x128``: six
  line buffers (``u_line_buffers/g_buffer[0..5].u_sram.u_ram``) and the two grid macros
  (``u_coef_engine/u_grid_green.u_ram`` and ``u_coef_engine/u_grid_red_blue.u_ram``). Your
  memory test covers one size. Each line buffer word holds two 8-pixel groups.
- The power. 95.2 mW at SS over the workload against 99.5 mW at release 1.6, about 151 mA at
  0.63 V (runs "Eight-macro derivative power breakdown"). The line buffers' clock pins take
  1.454 mW against 2.908 mW, and the macro leakage falls by 0.77 mW. The block's own static
  drop is 0.73% of VDD (4.6 mV) and 0.69% of VSS (4.4 mV) by the sign-off's IR item
  (bronzewing_m8-02), which leaves at least 2.27% of the 3% limit to the chip.
- The timing views. The layout and tree are new, so use the views of ``views/m8``. Resolved at
  SS from the clock pin, with the arrivals of the level's reference registers (isp_clk 330.5 ps
  early and 389.7 ps late, rx_clk 296.4 and 346.1 ps), the budgets read:

=========================== ======== ========== ==========
Ports                       Clock    -max (ps)  -min (ps)
=========================== ======== ========== ==========
rx_valid, rx_data, input    rx_clk   1,076.1    296.4
rx_ready, output            rx_clk   433.6      -346.1
out_ready, input            isp_clk  839.7      330.5
out_valid, out_data, output isp_clk  79.5       -389.7
=========================== ======== ========== ==========

Insertion delays from the clock pin (``make LEVEL=m8 clock-figures`` on the layout of
bronzewing_m8-01 and bronzewing_m8-02, the 60 spare flops apart):

======== ====== =================== =================== ===========================
Clock    Corner Registers (ps)      SRAM pins (ps)      Skew between registers (ps)
======== ====== =================== =================== ===========================
isp_clk  SS     366.1 to 405.6      354.7 to 411.4      39.5
isp_clk  FF     196.6 to 226.0      195.2 to 227.8      29.4
rx_clk   SS     328.8 to 351.7      none                22.9
rx_clk   FF     178.2 to 197.9      none                19.7
======== ====== =================== =================== ===========================

On the sign-off's parasitics (``make LEVEL=m8 sram-gates``) every SRAM gate's enable meets
setup with at least 95.9 ps at SS, and hold into every one of the eight macros is at least
+25.4 ps at FF. The scan chains hold 16,641 flops, 1,024 to 1,045 a chain, and the block
carries 60 groups of spare cells (660 cells).

Note that scan shift opens every macro clock gate, and the odd-group read of a line buffer
relies on the gate staying closed since the even-group read. Functional traffic after scan
shift must therefore start from a reset of both domains, as at power-on. The same holds at
every level.

Known limits
------------

.. list-table::
   :header-rows: 1

   * - Limit
     - What it means for you
   * - The SRAM timing views are typical only.
     - Every path through the macros is an estimate, in sign-off and in the models. The
       block's constraints derate the macros by 10% instead of 5%.
   * - The DRC deck runs on 139 of the die's 693 windows a draw. Four draws of the base
       layout (signoff-07 and drc11-seed19, 2 and 6, 7ca0d3f) covered 292 windows, and the
       same four draws of the ECO the same 292.
     - The other windows have not been checked by the deck.
   * - The SRAMs have no layout in the kit.
     - The GDS holds the fourteen macros as empty cells, which sign-off treats as black
       boxes.
   * - The equivalence of the routed netlist with the RTL rests on random simulation for
       816 of 49,535 compare points of the sign-off command's comparison (signoff-07).
     - The project's own proof (``make equiv-routed``) proves the routed netlist equal
       to the RTL.
   * - The drop figure rests on the workload's activity.
     - The flow's own static estimate, with its default activity, reads several times
       higher (Bronzewing-XTC physical design, section Power grid).
   * - Only the functional and the shift modes are constrained.
     - Capture, with scan_en at 0 and test_mode at 1, is not timed.
   * - The scan shift simulation has no delays.
     - Hold on the scan paths rests on static timing alone.
   * - The last flop of each chain has no reset.
     - scan_out is unknown after reset until a chain has been shifted, so leave it out
       of a four-state reset check.
