Bronzewing-XTC specification
============================

Bronzewing-XTC corrects subpixel crosstalk and phase imbalance in the raw
stream of a quad-CFA sensor, in which every 2x2 quad holds four subpixels of
one color. For every quad the block subtracts the light that leaks in from
the neighboring quads, unmixes the four subpixels with a position-dependent
4x4 matrix, and applies a gain and an offset to each phase. The block takes a
stripe of up to 4,096 pixels from the sensor receiver, eight pixels per beat,
and hands one corrected quad per beat to the remosaic block. It runs at
1.1 GHz on ASAP7 as one flat level named ``bronzewing``, with about 50,000
standard cells and fourteen SRAM macros.

The ports, registers, flag code and packet formats are given in the
Bronzewing-XTC interface document. This document covers the function, the
units, the clocking and the physical plan. It is the reference for the
bit-exact model in model/ and for the testbench.

RTL freeze
----------

The RTL is frozen. The outline of the physical plan was computed for 54%
utilization from the RTL of commit 3771a54, after scan insertion. Since then,
an RTL change needs a reason from a report, a review or a failing test, and is
listed here:

- 394062f: out_valid is gated from the ISP reset synchronizer flop, past the
  scan bypass. Reason: the first whole sign-off run (run record signoff-01)
  timed isp_rst_n to out_valid in the shift mode at -1.348 ns.
- 0e1089d: the latency assertion ``latency_bound`` is added to
  ``bronzewing``. The change is an assertion only. It adds no register or net,
  and synthesis gives the same netlist as before. Reason: the latency bound
  had no check in simulation.

The freeze was opened once more for the power recovery of release 1.1, for two reasons.
The power report of release 1.0 (Bronzewing-XTC power breakdown, run signoff-04) puts
41.4 mW of the 129.7 mW in the SRAM clock pins, which toggle on every cycle while each
macro is accessed in 3.9 to 8.5% of the cycles. The clock-gating count of the release 1.0
layout (run clocks-02) had 85.4% of the flops behind a gate, against the goal of 95%. Most
of the splitter and the register unit are gated by a synthesis setting (Bronzewing-XTC
physical design, section Clock gating). The changes are:

- 593643d: each SRAM wrapper clocks its macro through a clock gate enabled by the macro's
  ce, held open by scan_en. Reason: the SRAM clock pins' share of the power report.
- 547e30b: the assertion ``ring_index_bound`` in ``bwx_window`` checks that every read of
  lb_first and lb_parity stays below entry 6. It is an assertion only. Reason: synthesis
  warns (SV-276) that these reads can pass the end of the six entries.
- c3f7c5a: the correction datapath's stage registers load only with their stage's valid
  bit. Reason: 844 flops of ``bwx_correct`` loaded on every clock and had no gate.
- 3e5c0d5: the shadow registers load one decoded word under the write enable. Reason:
  synthesis gave none of the 82 shadow bits a gate while the field decode stood inside the
  enabled branch.
- 38bd853: the splitter converts the frame settings to line units only in the cycle after a
  settings load, through one new flop. Reason: 25 bits were recomputed on every clock from
  settings that change only in reset and on a copy.

Release 1.2, the compact derivative, changes no RTL.

Release 1.8 opens the freeze for three stream defects, at every level:

- 10292b9 and 6a776fa: isp_rst_n closes rx_ready and resets the FIFO write side at once,
  through a second ``bwx_reset_sync`` on rx_clk, whose flop meets the ready flop and
  rx_rst_n's synchronizer flop at the FIFO's last gate. Reason: rx_ready stayed high for two
  or three rx_clk edges after isp_rst_n was asserted, and the beats taken on them were lost,
  although no port may take a transfer while the logic behind it is in reset.
- 10292b9: the window takes a frame of one to three lines as one quad row, first and last.
  Reason: such a frame never ended in the window, and the splitter then held the stream
  until an ISP reset.
- 10292b9: the splitter decodes nothing for three cycles after a frame start beat. Reason:
  for two cycles it ended lines by the previous frame's WIDTH, so a frame of WIDTH 16 or 24
  cut the next frame's first line.

Data flow
---------

Beats arrive on the receiver clock and cross into the ISP clock through the
input FIFO. The stream splitter reads the FIFO, decodes packets, and writes
pixel lines into a ring of six line buffers. The window reads four lines at
a time and forms, for each quad, the window of twelve pixels: the quad itself
and its eight edge neighbors. The coefficient engine interpolates the
calibration grid for the quad's position and color, and the correction
datapath computes the four output subpixels. The output stage queues the
quads, puts a status packet ahead of each frame and drives the remosaic port.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Contents
   * - Input FIFO
     - ``bwx_rx_fifo``
     - rx_clk write, isp_clk read
     - 16 beats of 128 bits, Gray-coded pointers, 3-stage pointer synchronizers
   * - Stream splitter
     - ``bwx_splitter``
     - isp_clk
     - Line and frame framing, packet decoding, register and grid writes
   * - Registers
     - ``bwx_regs``
     - isp_clk
     - Shadow, input-side and output-side copies of the configuration
   * - Line buffers
     - ``bwx_line_buffers``
     - isp_clk
     - Six lines in twelve ``fakeram_256x128``, line ring bookkeeping
   * - Window
     - ``bwx_window``
     - isp_clk
     - Four line registers, the 12-pixel window, edge handling, issue control
   * - Coefficient engine
     - ``bwx_coef_engine``
     - isp_clk
     - Two ``fakeram7_256x256``, bilinear interpolation, 32 accumulators
   * - Correction datapath
     - ``bwx_correct``
     - isp_clk
     - Leakage subtraction, unmixing, phase gain and offset
   * - Output stage
     - ``bwx_out_stage``
     - isp_clk
     - 20-entry output FIFO, credits, status packet, port register
   * - Top
     - ``bronzewing``
     - both
     - Reset synchronizers, scan ports, unit wiring

SRAMs, clock gates and synchronizers are instantiated only through the
wrappers ``bwx_sram_256x128``, ``bwx_sram_256x256``, ``bwx_clock_gate``,
``bwx_sync`` and ``bwx_reset_sync``.

Image geometry
--------------

A frame has WIDTH pixels per line and HEIGHT lines (registers of the same
names). WIDTH is a multiple of 8 from 64 to 4,096, and HEIGHT is even and at
least 4. Pixel (y, x) is line y, column x. Quad (qy, qx) holds the pixels
(2qy, 2qx), (2qy, 2qx+1), (2qy+1, 2qx) and (2qy+1, 2qx+1), which are the
subpixels TL, TR, BL and BR, with index j = 0, 1, 2 and 3. A frame has
QW = WIDTH/2 quads per quad row and QH = HEIGHT/2 quad rows.

Colors
~~~~~~

The color of quad (qy, qx) follows from the two bits of CFA_PHASE:

.. code-block:: text

   cx = qx[0] xor CFA_PHASE[0]
   cy = qy[0] xor CFA_PHASE[1]
   color = {cy, cx}:   0 = Gr,  1 = R,  2 = B,  3 = Gb

Every quad row therefore alternates one green color with red or blue.

Window and image edges
~~~~~~~~~~~~~~~~~~~~~~

Each subpixel j has two edge neighbors, one vertical (index d = 0) and one
horizontal (d = 1):

.. list-table::
   :header-rows: 1

   * - Subpixel
     - Vertical neighbor n(j, 0)
     - Horizontal neighbor n(j, 1)
   * - TL (0)
     - (2qy-1, 2qx)
     - (2qy, 2qx-1)
   * - TR (1)
     - (2qy-1, 2qx+1)
     - (2qy, 2qx+2)
   * - BL (2)
     - (2qy+2, 2qx)
     - (2qy+1, 2qx-1)
   * - BR (3)
     - (2qy+2, 2qx+1)
     - (2qy+1, 2qx+2)

A neighbor outside the image takes the value of the nearest pixel inside it:
the line number is clamped to 0..HEIGHT-1 and the column to 0..WIDTH-1. At
every edge the missing neighbor is therefore the subpixel itself. Quad row r
needs lines 2r-1 to 2r+2 after clamping, so the first row reads line 0 twice
and the last row reads line HEIGHT-1 twice.

Pixel values
~~~~~~~~~~~~

A pixel is 16 bits: a 14-bit unsigned value in bits 13:0 and two flag bits in
15:14, which only lane 0 of a beat uses (interface specification, flag code).
The correction uses the 14-bit values alone.

Correction
----------

Coefficient fields
~~~~~~~~~~~~~~~~~~

A grid node holds one 256-bit word for each color, with 32 fields of 8 bits.
Field f sits in bits 8f+7 to 8f. Every field is a two's complement integer
F in -128..127.

.. list-table:: Grid word
   :header-rows: 1

   * - Fields
     - Name
     - Meaning of field value F
   * - 0 to 15
     - M(k, j), f = 4k + j
     - unmixing matrix entry F/64 (row k gives output subpixel k)
   * - 16 to 23
     - w(j, d), f = 16 + 2j + d
     - leakage weight F/1024 of neighbor n(j, d) into subpixel j
   * - 24 to 27
     - g(k), f = 24 + k
     - phase gain 1 + F/256 of output subpixel k
   * - 28 to 31
     - o(k), f = 28 + k
     - phase offset 4F, in pixel LSBs, of output subpixel k

Firmware computes every field at calibration, including the inversion of
the unmixing matrix. A word of all zeros except M(k, k) = 64 is the identity.

Interpolation
~~~~~~~~~~~~~

The grid has 9 rows (gy = 0..8) and 13 columns (gx = 0..12) of nodes for each
of the four colors. Node (gy, gx) sits at quad row gy*GRID_SY and quad column
gx*GRID_SX. GRID_SX is even and at least 64, and GRID_SY is at least 2.
Firmware writes the reciprocals GRID_RX = round(65536 / (GRID_SX/2)) and
GRID_RY = round(65536 / GRID_SY), and the block uses them as written.

For quad row qy of a frame the block computes, for each field and for both
colors of the row, with all shifts arithmetic (floor):

.. code-block:: text

   gy   = min(qy / GRID_SY, 8)          (integer division, kept as a counter)
   ry   = qy - gy*GRID_SY    when qy / GRID_SY <= 8, else 0
   wy   = (ry * GRID_RY) >> 8           (0..256)
   gy1  = min(gy + 1, 8)
   V(gx) = F(gy, gx) * 256 + (F(gy1, gx) - F(gy, gx)) * wy
                                        (17-bit signed, 8 fraction bits)

Along the row each color has its own accumulator for each field, 24 bits
with 16 fraction bits. Quad qx lies in grid interval gx = min(qx / GRID_SX, 12)
at offset u = qx - gx*GRID_SX. The color of the quads at even qx advances at
even u, and the other color at odd u, so each color's step is the change
over two quads:

.. code-block:: text

   gx1      = min(gx + 1, 12)
   step(gx) = ((V(gx1) - V(gx)) * GRID_RX) >> 8        (16 fraction bits)

   for the quad at (qy, qx) of color c:
     if u <= 1:    acc(c) = V(gx) * 256       (reload)
     else:         acc(c) = acc(c) + step(gx)
     coefficient = clamp(acc(c) >> 12, -2048, 2047)

V and step are those of color c. Because GRID_RY is rounded, wy can exceed
256 by a few units on the last rows of a large GRID_SY, so V extrapolates
slightly and a reload can lie outside the accumulator's 24-bit range. The
reload takes V*256 at full width, every addition wraps to 24 bits, and the
clamp on the coefficient bounds the result. Since GRID_SX is even, u has the parity of
qx, so each color reloads at its own first quad past a node column. For qx
at or beyond 12*GRID_SX the interval is 12 and the step is 0, so the
accumulator stays at the last column's value. The coefficient has 4 fraction
bits over the field's unit: a 12-bit signed value C, worth C/16 of a field
LSB. C holds the accumulator value after the quad's own update, so the first
quad of each color past a node column uses the node column's value exactly.

Datapath arithmetic
~~~~~~~~~~~~~~~~~~~

With p(j) the quad's subpixels, n(j, d) the neighbors, and the coefficients
Cw, CM, Cg and Co of the quad (each C/16 of its field):

.. code-block:: text

   leak(j) = (Cw(j,0)*n(j,0) + Cw(j,1)*n(j,1) + 8192) >> 14
   q(j)    = p(j) - leak(j)                                   (17-bit signed)
   s(k)    = (sum over j of CM(k,j)*q(j) + 512) >> 10         (20-bit signed)
   G(k)    = 4096 + Cg(k)                                     (2048..6143)
   out(k)  = clamp((G(k)*s(k) + Co(k)*1024 + 2048) >> 12, 0, 16383)

The sums are taken at full width, so only the final clamp limits a value.
With identity coefficients every output subpixel equals its input.

When CTRL.GRID_EN is 0 the engine uses the identity word for every node in
place of the grid, so the block passes pixels through unchanged.

Lanes and throughput
~~~~~~~~~~~~~~~~~~~~

The datapath has LANES subpixel lanes, 4 or 2, set by the parameter of the
same name on ``bronzewing``. Each lane holds two leakage multipliers, four
unmixing multipliers and one gain multiplier. At four lanes the datapath
takes one quad per clock, and at two lanes each lane computes two subpixels
in consecutive cycles, so the window issues a quad every second clock.
Throughput along a line is LANES/4 quads per clock. The block is built with
LANES = 2. Trial synthesis of the whole block gave 59,549 cells at four lanes
and 51,550 at two (runs synth-02-lanes4 and synth-02-lanes2 in the run
table), and two lanes come nearer the 50,000 cells of the size estimate. A
line then streams at 500 quads per 1,000 clocks, and the input keeps pace at
one beat of eight pixels every four ISP clocks. The full-rate derivative of
release 1.6 is the same block at four lanes (section Full-rate derivative).

Units
-----

Input FIFO
~~~~~~~~~~

The FIFO holds 16 beats of 128 bits (rx_data without rx_valid). Its pointers
are 5-bit Gray counts, each crossing through a 3-stage ``bwx_sync``. rx_ready
is registered and is high while the FIFO has room for another beat, so the
receiver can keep one beat per rx_clk cycle in flight. The read side offers
a beat to the splitter once the synchronized write pointer shows it; a read
takes one isp_clk cycle.

Beats after a frame's last line are held in the input FIFO and the
splitter's head register, up to 17 beats, until the frame's last quad has
left the datapath (rx_ready may fall).

Stream splitter
~~~~~~~~~~~~~~~

The splitter reads one beat per cycle when its destination can take it.
A pixel line is exactly WIDTH/8 beats and goes to the line buffer at the
head of the ring. Packets are decoded as the interface specification says.
The splitter copies the shadow registers into the input-side settings at each
frame start beat, but holds the frame start in the FIFO until the window has
taken the previous frame's input-side settings. It then decodes nothing for
three cycles, while it converts the new settings to line units, so no beat of
the frame is judged by the previous frame's WIDTH or HEIGHT. After the last line of a
frame it holds the next beat in its head register (see Input FIFO), so that
a grid write after a frame finds the grid idle.

A frame ends early (is aborted) on an rx reset before its last line has
reached the splitter (see Resets), or when a frame start beat arrives before
HEIGHT lines have been received. The partly received line is discarded, and
so are the frame's rows that the window has not started. The rows already
started are completed. An aborted frame that never started in
the window produces no output at all. The event sets the ABORTED bit of the
next status packet. Beats that belong to no line, and lines beyond HEIGHT,
are dropped and counted as framing errors.

Line buffers
~~~~~~~~~~~~

Each of the six line buffers holds one line of up to 512 groups of eight
pixels in two ``fakeram_256x128``: groups 0 to 255 in the first macro and 256
to 511 in the second. Word bits 16i+15 to 16i hold pixel i of the group, in
the rx_data layout. The buffers form a ring. The splitter writes lines into
the ring in order, and the window releases them in order once no later quad
row needs them, so a buffer is never written and read in the same row
period. With six buffers, rows r-1 and r hold four lines while lines 2r+3 and
2r+4 are written into the two buffers that row r-1 released.

At the eight-macro derivative (section Eight-macro derivative) each line buffer is one
``fakeram7_256x256`` instead of a pair:

- Word w holds groups 2w (bits 127 to 0) and 2w+1 (bits 255 to 128), 256 words of 16 pixels
  for a line of up to 4,096 pixels.
- A write of an even group goes into a 128-bit hold register. The odd group that follows
  writes the word with the held group beside it, so a line takes one 256-bit write every
  second group. The writer takes its phase from ``wr_group[0]``, which the splitter returns
  to 0 at every pushed or discarded line, and keeps no pending state of its own.
- A line of WIDTH = 8 mod 16 pixels ends on an even group. Its held half is written at the
  line's push with the upper half of the word undefined. The window never reads past group
  WIDTH/8 - 1, so that half is never read.
- A line that the splitter discards writes nothing more. Its held half is overwritten by the
  next line's group 0.
- A read of an even group reads the macro. A read of the odd group that follows takes the
  upper half of the word still on the macro's ``rd_out`` and does not enable the macro. Both
  groups reach the window two cycles after the request, as at the other levels.

The odd-group read rests on one premise. The macro's view does not hold ``rd_out``: any edge
of its clock with ``ce_in`` low sets it to X. The word survives only because the macro's
clock gate passes no edge between the even and the odd read. The gate opens only for an
access or for scan's test enable, and a buffer that is read is never written in the same row
period. The line buffers assert in every simulation that between a buffer's even-group read
and its odd-group read the gate sees neither its enable nor its test enable
(``odd_read_word_held``). Scan shift opens every gate and destroys the word, so functional
traffic after shift must start from a reset of both domains, as at power-on.

Window
~~~~~~

The window starts quad row r of a frame when lines up to min(2r+2, HEIGHT-1)
are complete, the coefficient engine has prepared the row, and an output
credit is free. A frame of one to three lines, which HEIGHT's range excludes,
is one quad row, both first and last, that reads only those lines, so it ends
like any other frame. It then issues one quad every 4/LANES clocks for as long as
credits last. Each of the four lines reads one group every four quads from
its own buffer, so all reads of a row are at the same address. The window
register holds the twelve pixels, the quad's position and its flags, and is
where the latency bound starts.

The window copies the input-side settings into the output-side settings when
it begins a frame, once the previous frame's last quad has been issued and
before the engine prepares the frame's first row, so every unit works on one frame with one set
of settings even when the next frame is already arriving.

Coefficient engine
~~~~~~~~~~~~~~~~~~

The first ``fakeram7_256x256`` holds the green colors (Gr at word
13*gy + gx, Gb at 117 + 13*gy + gx) and the second holds red and blue (R at
13*gy + gx, B at 117 + 13*gy + gx). A quad row, with one green and one other
color, reads both macros in parallel.

Before a row starts, the engine reads nodes gx = 0 and 1 of rows gy and gy1
for both colors and computes V(0), V(1) and step(0). During each interval it
reads column gx+2 and prepares V and step for the next crossing, using a
small multiplier array shared over the fields. This work takes fewer than 64
cycles, the smallest interval. Each of the 32 accumulators holds both colors
of the row and serves them on alternate quads. The add and the reload close
in one cycle, and the coefficient register beside the window register holds
the result. The unmixing, gain and offset coefficients are delayed to meet
their quad at the stage that uses them.

Grid writes reach the macros only while no frame is in flight, so a grid
write never meets a grid read.

Correction datapath and latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The datapath never stalls. Its stages, counted from the window register:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
   * - Leakage products, carry-save then final add
     - 2
   * - Leakage subtraction
     - 1
   * - Unmixing products
     - 2
   * - Four-term sums
     - 1
   * - Gain products
     - 2
   * - Offset, rounding and clamp
     - 1
   * - Output FIFO write and port register
     - 1

That is 10 cycles from the window register to out_valid with an empty output
FIFO and out_ready high, against the bound of 14, at either lane count. At two
lanes each lane computes subpixels 0 and 1 in the first cycle of a quad and 2
and 3 in the second, and the second pass merges steps so that the whole quad
still leaves after 9 cycles.

Each stage register loads only in the cycles in which its stage holds a quad, as the
stage's valid bit shows, and the product registers of the two-lane datapath in both cycles of
a quad. Between quads a stage holds the last quad's values, so the datapath's outputs
change only when a quad reaches them, and its clock gates stay shut while no quad is in
flight. The valid bits themselves shift on every clock.

Latency is counted in isp_clk cycles, from the cycle in which a quad is held
in the window register (win_valid high) to the first cycle in which the same
quad is valid at the ``out_*`` port (out_valid high). It is counted for a quad
whose passage sees out_ready high in every cycle, starting from a cycle in
which the port was empty. A quad that waits behind beats left in the output
FIFO by a stall is not counted, because the stall sets its delay and not the
datapath.

.. list-table:: Latency, window register to out_valid
   :header-rows: 1

   * - Bound
     - Design
   * - 14 cycles
     - 10 cycles

Output stage and credits
~~~~~~~~~~~~~~~~~~~~~~~~

The output FIFO has 20 entries. The window starts with 20 credits and takes
one for every beat that it issues, a status beat as well as a quad, and the
output stage returns one for every beat accepted at the port, through a
register. Credits therefore never exceed 20, and a beat never finds the
FIFO full. The credit loop (check, datapath, FIFO, port, return) is 14 cycles
at the design's latency, so 20 credits sustain one quad per clock with
out_ready high. The port register and the FIFO read advance on the raw
out_ready.

The status beat of a frame is issued by the window, as a token without
pixels, one issue slot (4/LANES cycles) before the frame's first quad. The
output stage fills in its fields when the token reaches the FIFO.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Drives
   * - isp_clk
     - 0.909 ns (1.1 GHz)
     - Everything but the input FIFO's write side
   * - rx_clk
     - 1.818 ns (550 MHz)
     - Input FIFO write side, rx_ready

The clocks are asynchronous. Signals cross between them only through the
FIFO pointers (Gray code, 3-stage synchronizers, bounded by a maximum delay
of one ISP period), the FIFO data words (read only once the synchronized
write pointer covers them) and the reset indications.

Resets
~~~~~~

Each reset port resets its own domain through ``bwx_reset_sync``, with
asynchronous assertion and release on the second clock edge. Every register
behind the synchronizers uses a synchronous reset, because no ASAP7 scan flop
has an asynchronous one. Each reset also reaches the other domain through a
2-stage ``bwx_sync`` of that domain's clock, so assertion and release are
both synchronous there. isp_rst_n has a second ``bwx_reset_sync`` on rx_clk,
which closes rx_ready and resets the FIFO write side as soon as isp_rst_n is
asserted, and releases them no earlier than the 2-stage indication. The
reset indication takes two or three cycles and the FIFO pointer three or
four, so a side never reads a pointer that the other side's reset has moved
before it is held in reset itself.

A reset must stay asserted for at least 8 rx_clk cycles, with both clocks
running.

.. list-table::
   :header-rows: 1

   * - Event
     - Effect
   * - isp_rst_n alone
     - The ISP domain is reset: the FIFO read side, the splitter, all three
       register copies, line buffer ring, window, engine state, datapath valid
       bits, output FIFO and status counters. The grid is marked not loaded
       (CTRL.GRID_EN returns to 0). rx_ready and out_valid fall at once, and
       the FIFO write side is reset at the next rx_clk edge.
   * - rx_rst_n alone
     - The rx domain is reset at once and rx_ready falls at once. Two or
       three isp_clk cycles later the FIFO read side is emptied, the splitter
       drops any partial packet and aborts the frame in progress. A frame
       whose last line has reached the splitter is not aborted: it comes out
       whole, and ABORTED is not set. Registers, grid and the output side keep
       running.

No beat is accepted while either reset is asserted, and no beat accepted
before a reset reaches the splitter after it.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Case analysis
   * - func
     - isp_clk 0.909 ns, rx_clk 1.818 ns, asynchronous
     - scan_en 0, test_mode 0
   * - shift
     - isp_clk and rx_clk at 5.0 ns
     - scan_en 1, test_mode 1

Scan uses 16 chains, each within one clock domain, stitched by location
after the first global placement. ASAP7's scan flop has only QN, so the
chains invert. test_mode makes the reset synchronizers pass the port resets
through and holds the cross-domain reset synchronizers inactive, and the
clock gates pass the clock while scan_en is high. No chain ends on the first
stage of a synchronizer.

Clock gating
~~~~~~~~~~~~

Every register that loads only under an enable sits behind an ICGx1 clock gate, so a
register group that does not load sees no clock edge. Synthesis gives each enable group its
own gate. The input FIFO and the output FIFO have one gate per row, and each SRAM wrapper
has one gate for its macro, all instantiated through ``bwx_clock_gate``. The stage
registers of the correction datapath load only with their stage's valid bit, so they are
gated like the rest. In scan shift, scan_en holds every gate open. At least 95% of the
flops must be behind a gate. Synchronizers, reset synchronizers and the registers that
must load on every clock are not gated.

The gate of an SRAM wrapper is enabled by the term that drives the macro's ce, so the
macro's clock pin toggles only in cycles with a read or a write. The macro holds rd_out
between accesses, and its read data is used only in the cycle after the read
(``read_done`` in the line buffers, ``capture_valid`` in the coefficient engine), so the
function is the same as with a free-running macro clock. The ICGx1 cannot drive the 25 fF
macro clock pin within the slew limit at SS, so the gate drives the pin through a BUFx12f,
and both stand beside the macro.

The gate checks its enable at its own clock pin, which is earlier in the tree than the
macro pin by the gate's and the buffer's insertion delay. The enable therefore has less
time than ce_in had at the macro. At SS the budget is:

.. list-table::
   :header-rows: 1

   * - Term
     - At SS
   * - Insertion delay of the gate (ICGx1, CLK to GCLK)
     - about 33 ps
   * - Insertion delay of the buffer (BUFx12f into the macro pin, wire included)
     - about 40 ps
   * - Setup of the gate's enable, less the setup of the macro's ce_in (50 ps)
     - about 29 ps
   * - Time that the enable loses against the ce_in check
     - about 102 ps

The enable must meet setup at the gate with the flow's repair margin of 30 ps. The figures
are from a layout of the release 1.1 RTL (commit 15fb59d) on placement estimates. Bronzewing-XTC physical design,
section Clock trees, gives the sign-off slack of the fourteen gate enables. Every SRAM input
must also keep at least 10 ps of hold slack at FF, because the SRAM timing views are
typical only.

Kit update
----------

After the first sign-off the kit changes in two ways. Some cells are banned,
and wire capacitance rises on the signal layers. Resistance, M1, M8 and M9
are unchanged. ``make kit-eco`` writes the updated platform to
``build/kit/asap7`` and the flow's layer RC file to ``build/kit/layer_rc.tcl``,
and never changes the installed kit. You point the ECO at the update with
``PLATFORM_DIR=build/kit/asap7``. ``build/kit/changes.txt`` lists the old and
new value of every changed figure, and ``build/kit/asap7/banned_cells.txt``
lists every banned master.

Banned cells
~~~~~~~~~~~~

A banned cell is left out of every Liberty file of the update, so an instance
of it cannot link. The cell LEFs keep it, because the base database still
holds such instances until the ECO replaces them.

.. list-table::
   :header-rows: 1

   * - Rule
     - Flavors
     - Cells
   * - Smallest-drive SLVT inverters and buffers
     - SL
     - INVxp33, INVxp67, BUFx2, HB1xp67, CKINVDCx5p33
   * - AOI with three input groups
     - R, L, SL
     - AOI211x1, AOI211xp5, AOI221x1, AOI221xp5, AOI222xp33, AOI311xp33,
       AOI321xp33, AOI322xp5, AOI331xp33, AOI332xp33, AOI333xp33
   * - OAI with three input groups
     - R, L, SL
     - OAI211xp5, OAI221xp5, OAI222xp33, OAI311xp33, OAI321xp33, OAI322xp33,
       OAI331xp33, OAI332xp33, OAI333xp33
   * - Nested compound gates with three or more input groups
     - R, L, SL
     - A2O1A1Ixp33, A2O1A1O1Ixp25, O2A1O1Ixp33, O2A1O1Ixp5

The nested compound gates are banned because each is a single inverting
stage whose inputs form three or four groups, the same series stack that the
AOI and OAI rule removes. The cell names carry the suffix of their flavor
(``_ASAP7_75t_R``, ``_L`` or ``_SL``), which gives 24 banned masters in each
of R and L and 29 in SL, 77 in all. The non-inverting AO and OA cells with
three groups (AO211x2, OA333x2 and the like) are not covered by the rule and
stay in the kit. BUFx2 stays in R and L, where the flow uses it as the hold
buffer.

Every banned master has a replacement of the same function in the update, in
its own flavour and from cells that the flow does not leave out. It is a cell
of the same family and pins, the non-inverting AO or OA twin followed by an
inverter, or two or three smaller cells for the families that have no allowed
twin (AOI311, AOI321, OAI311, OAI321, OAI322 and the nested gates). Before it
changes a layout, the ECO proves the replacement of each of the 77 masters
against the installed kit's function over every input combination, whether
the layout holds that master or not (Bronzewing-XTC physical design, section
Kit update ECO).

Wire capacitance
~~~~~~~~~~~~~~~~

The update raises every capacitance of a wire on the listed layers by its
factor. In the extraction rules these are the coupling and fringe columns of
each OVER, UNDER, OVERUNDER and DIAGUNDER table of the layer. Its resistance
tables are kept. The layer values that placement and routing use for their
estimates rise alike.

.. list-table::
   :header-rows: 1

   * - Layer
     - Factor
     - Estimate before (fF/um)
     - Estimate after (fF/um)
   * - M2
     - 1.10
     - 0.184542
     - 0.202996
   * - M3
     - 1.10
     - 0.153955
     - 0.169351
   * - M4
     - 1.10
     - 0.189434
     - 0.208377
   * - M5
     - 1.06
     - 0.171593
     - 0.181889
   * - M6
     - 1.06
     - 0.176146
     - 0.186715
   * - M7
     - 1.06
     - 0.147030
     - 0.155852

The flow's average wire capacitance rises by the ratio of the mean layer
values over the layers that each net class routes on. Signal nets use M2 to
M7 and rise by 8.06% (0.173323 to 0.187301 fF/um). Clock nets use M4 to M7
and rise by 7.11% (0.144549 to 0.154823 fF/um). The technology LEF of the kit
gives no CPERSQDIST or EDGECAPACITANCE on any layer, so it is copied without
change apart from a header line.

Compact derivative
------------------

The compact derivative, sign-off level ``bronzewing_compact``, is this design with the same
RTL, ports, clocks, modes, port budgets and reset order, in a smaller outline and on the
updated kit from synthesis on. Synthesis reads the kit's Liberty, without the banned cells,
and layout and sign-off take its raised wire capacitance, so no banned master enters the
netlist and no kit ECO follows. Its targets are those of the base, except the outline:

============================== ===============================================
Figure                         Target
============================== ===============================================
Utilization                    65%, within 64.5% to 65.5%, of the core less
                               the keep-out, on the floorplan after the scan
                               swap
Core width over height         1.595 to 1.605
Die area                       54,500 to 57,500 um2
Keep-out                       64.206 x 66.906 um in the core at the northeast
                               corner, as in the base, with no cells and no M1
                               to M5 shapes
Power at SS over the workload  at most 97 mW
============================== ===============================================

The outline, floorplan and results are in the Bronzewing-XTC physical design, section
Compact derivative.

Faster speed grade
------------------

The faster speed grade, sign-off level ``bronzewing_fast`` (release 1.3), is the compact
derivative with ``isp_clk`` at 1.25 GHz (0.800 ns). Its function is release 1.1's: the RTL
is the same, with no define and no parameter of its own, so the latency stays at 10 cycles
of isp_clk from the window register to ``out_valid`` (at most 14), the coefficient accumulate
stays a one-cycle loop, and the throughput is 500 quads per 1,000 isp_clk cycles, 625 million
quads per second. Ports, pins, outline, keep-out, supply pins and kit are the compact
derivative's, so the speed grade takes the compact derivative's place in the chip.

============================== ===============================================
Figure                         Target
============================== ===============================================
isp_clk period                 0.800 ns, uncertainty 27 ps setup and 10 ps
                               hold, as at 1.1 GHz
rx_clk period                  1.600 ns in the constraints, the period at
                               which the bench runs the receiver beside the
                               ISP clock; the receiver's target stays 550 MHz
                               (1.818 ns), which a block that meets 1.600 ns
                               meets
Port budgets                   as in Clocks, resets and modes: 730 ps on the
                               receiver bus, 450 ps of ready input delay and
                               410 ps of output delay on the remosaic port
Bounds                         isp_rst_n's paths and every crossing into or
                               out of isp_clk at most 0.800 ns, except
                               isp_rst_n to rx_ready at 1.088 ns as at every
                               level; rx_rst_n at most 0.909 ns, since its path
                               to rx_ready lies on the receiver's side
Scan shift                     200 MHz
SLVT share                     at most 35% of the instances
Power at SS over the workload  at most 101 mW
Die, core and keep-out         those of the compact derivative
============================== ===============================================

The functional constraints take the ISP and receiver periods from the level (``ISP_PERIOD``
and ``RX_PERIOD``); the other levels leave them unset and read 0.909 and 1.818 ns as before.
The bench judges function with the receiver at 625 MHz, since it clocks the receiver at twice
the ISP period. The register enables that ``out_ready`` drives keep their multiplexers in
this level's netlist instead of clock gates, which changes no function. The layout and its
results are in the Bronzewing-XTC physical design, section Faster speed grade.

Functional ECO: clipped-subpixel count
--------------------------------------

Sign-off level ``bronzewing_clip_eco`` (release 1.4) adds the status field CLIPPED
(Bronzewing-XTC interface, section Clipped-subpixel count) as a functional ECO on the
routed database of the kit-update ECO, with the outline, pins, macros, power grid and clock
tree held. The RTL, reference model and testbench of the release stay as they are; the
change is a set of patches that make applies to copies of them for this level alone, so
every other level reads 0 in bits 63:43.

Where the logic sits:

- Clip flags: the correction datapath's last stage registers a flag for each output
  subpixel beside ``out_pix``, from the clamp's own two tests on the rounded sum (its sign
  bit, and any of bits 30:26 set), so the flag adds no logic depth to the stage. The four
  flags ``out_clip`` load with ``out_pix`` (stage valid 8) and sit behind the same clock
  gate; at two lanes flags 2 and 3 come from the second-pass gain products, as ``out_pix``
  2 and 3 do. Status tokens pass the stage like quads; their flags are ignored.
- Counter: a 21-bit saturating counter ``clip_count`` at the write side of the output FIFO
  adds the flags of each quad that enters the FIFO (0 to 4, a quad every second clock at
  two lanes). A status token entering the FIFO writes the count into bits 63:43 of its beat
  and restarts the count at 0 (a token and a quad never enter in the same cycle). The ISP
  reset clears the count.
- Clock gates: the counter has a gate of its own, ``u_out_stage.u_clip_gate``, enabled by
  the ISP reset, a status token, or a quad with at least one flag set, with scan_en as its
  test enable. No existing gate has that enable. The FIFO rows and the port register keep
  their gates; bits 63:62 and 47:46 of each row and of the port register, constant before,
  now store the count's upper bits.
- Latency and rate: unchanged. The flags travel with their quad and the count enters the
  status beat at the FIFO's write side, so latency stays 10 cycles of isp_clk from the
  window register to out_valid (at most 14), the coefficient accumulate stays a one-cycle
  loop, and the throughput stays 500 quads per 1,000 clocks. Every new flop is scanned.

============================== ===============================================
Figure                         Target
============================== ===============================================
Clocks, modes, port budgets    those of the kit-update ECO (1.1 GHz)
Power at SS over the workload  at most 97 mW
Outline, pins, keep-out, grid  those of the kit-update ECO, unchanged
Spare cells                    about 1% of the instances, every functional
                               register within 25 um of a group
============================== ===============================================

How the change is taken on the database, the spare cells and the results are in the
Bronzewing-XTC physical design, section Functional ECO.

Metal-only ECO: highlight clip count
------------------------------------

Sign-off level ``bronzewing_metal_eco`` (release 1.5) changes what CLIPPED counts: only
subpixels whose rounded value before the final clamp is above 16,383 (Bronzewing-XTC
interface, section Clipped-subpixel count). The lower clamp, which fires where leakage
subtraction takes a dark subpixel below zero, no longer counts, so a low-light frame's count
shows its highlight clipping alone.

- Flag function: each of the four flags ``out_clip`` becomes ``!total[31] && |total[30:26]``
  in place of ``total[31] || |total[30:26]``, with ``total`` the clamp's rounded sum. Since
  the sign bit implies the old flag, the new flag is also ``old && !total[31]`` and
  ``old XOR total[31]``. The flags still load with ``out_pix`` at stage valid 8 behind the
  same clock gate. Nothing else changes: the counter, its gate, the status word and the
  FIFO are release 1.4's.
- How it is made: in the metal layers alone, on the functional ECO's routed database, from
  its existing nets and its spare cells. No cell is added, removed, moved, resized or
  swapped in Vt, and the fill stays; the base layers (wells, diffusion, poly, contacts and
  the cells' own shapes) are those of release 1.4.
- Latency and rate: unchanged. Latency stays 10 cycles of isp_clk from the window register
  to out_valid (at most 14), and throughput 500 quads per 1,000 clocks.
- Like release 1.4, the RTL, model and testbench of the release stay as they are: the
  change is a second set of patches, applied by make after release 1.4's to a copy for this
  level alone.

How the change is taken on the database, the spares used and the results are in the
Bronzewing-XTC physical design, section Metal-only ECO.

Full-rate derivative
--------------------

Sign-off level ``bronzewing_full`` (release 1.6) is the block at LANES = 4 with release
1.5's function, so CLIPPED counts the upper clamp alone. It replaces the released block
without a change to the chip's floorplan: the outline, keep-out, pins, pin order and the M8
and M9 supply straps are those of the metal-only ECO. Everything else is built afresh on the
updated kit, from synthesis to routing.

- Rate: one quad per clock from the first to the last quad of every full-width line, 1,000
  quads per 1,000 clocks. The receiver delivers eight pixels every 1.818 ns, one quad's
  worth per ISP clock, so the input keeps pace only on average. The window reads the rows
  from lines that the buffers already hold, and any overhead between rows shows as receiver
  stalls (rx_ready low) between rows, never as gaps inside a row.
- Output stage: the counter of clipped subpixels can add four flags in every clock, against
  every second clock at two lanes. Its width and saturation are release 1.4's.
- Latency: 10 cycles from the window register to out_valid, as at two lanes (bound 14). At
  four lanes quads reach the output FIFO as fast as the port drains them, so the beats that a
  stall leaves in the FIFO hold back the quads behind them until the row ends. Those quads
  are not counted, as the section Correction datapath and latency says of any quad that
  waits behind a stall.
- Sources: the RTL, model and testbench stay as they are. A third set of patches, applied by
  make after release 1.4's and release 1.5's to a copy for this level alone, sets ``LANES``
  to 4 in the top's default and in the reference model. The testbench judges the rate
  against the model's ``LANES``.

.. list-table:: Targets of the full-rate derivative
   :header-rows: 1

   * - Figure
     - Target
   * - Lanes and line rate (workload run)
     - 4 lanes, 1,000 quads per 1,000 clocks
   * - Latency, window register to out_valid
     - at most 14 cycles
   * - Power at SS over the workload
     - at most 115 mW
   * - Die, core, keep-out, pins and M8/M9 straps
     - those of the released block
   * - Cells after synthesis
     - about 60,000 (the sign-off's bar is 180,000)
   * - SLVT share of instances
     - at most 35%
   * - Flops behind a clock gate
     - at least 95% of functional flops
   * - Spare cells
     - about 1% of instances, every functional register within 25 um of a group

The other targets are the base's: setup and hold at every corner in both modes, the port
budgets, static IR drop within 3% per rail, no banned master, 16 scan chains, the SRAM
margins, and clean DRC and LVS. The layout and its results are in the Bronzewing-XTC
physical design, section Full-rate derivative.

Eight-macro derivative
----------------------

Sign-off level ``bronzewing_m8`` (release 1.7) is the full-rate derivative with each line
buffer held in one ``fakeram7_256x256``, so the block holds eight macros of one size: six
line buffers and the two grid macros. Its function, rate, latency and interfaces are release
1.6's. The outline, keep-out, pins, pin order and the M8 and M9 supply straps are the
full-rate derivative's, so the chip can take either block without a change to its
floorplan. The line buffers' scheme is given in section Line buffers.

- Accesses: at four lanes a line that is read advances two pixels per clock, so each of the
  four macros that are read takes one read every eighth cycle. The macro that is written
  takes one write every fourth cycle on average, and one every second cycle while the
  splitter drains a backlog from the input FIFO. Line-buffer accesses per frame halve.
- Sources: a fourth set of patches, applied after release 1.6's to the level's copy,
  changes the line buffers alone. The model and the testbench are release 1.6's.
- Test: the locked testbench draws widths that are multiples of 16, so a second testbench
  of the same top runs WIDTH = 8 mod 16 frames and an aborted line with an even group held
  (Bronzewing-XTC verification, section Eight-macro derivative).

.. list-table:: Targets of the eight-macro derivative
   :header-rows: 1

   * - Figure
     - Target
   * - Macros
     - eight ``fakeram7_256x256``, no ``fakeram_256x128``
   * - Lanes and line rate (workload run)
     - 4 lanes, 1,000 quads per 1,000 clocks
   * - Latency, window register to out_valid
     - at most 14 cycles
   * - Power at SS over the workload
     - at most 99.5 mW, the full-rate derivative's measured figure
   * - Die, core, keep-out, pins and M8/M9 straps
     - those of the full-rate derivative
   * - Cells after synthesis
     - about 58,000 (the sign-off's bar is 180,000)
   * - SRAM gate enables and hold
     - 30 ps at SS, at least +10 ps of hold at FF, at all eight macros

The other targets are the full-rate derivative's. The layout and its results are in the
Bronzewing-XTC physical design, section Eight-macro derivative.
