Stream defects of release 1.8
=============================

Three defects stopped or spoiled the stream at every level. They were reproduced at the ports
of the metal-only ECO (two lanes) and of the eight-macro derivative (four lanes), and each
test of ``tests/stream_tb.sv`` reproduces one of them on the RTL of commit b9facf2.

============= ============================================================================
Test          First error on the RTL of b9facf2 (two and four lanes)
============= ============================================================================
reset_port    rx_ready is 1 at an rx_clk edge while isp_rst_n is low, beat taken and lost
short_height  watchdog: stream stopped after 20000 cycles of case height 2, rx_ready 0
short_width   status beat 1 has ABORTED 1 with no abort, then frame 1 quad row 0 column 7
              wrong (column 12 after WIDTH 24)
============= ============================================================================

Causes
------

isp_rst_n reached the receiver side only through the 2-stage rx_clk synchronizer
``u_isp_reset_to_rx``, so the FIFO's write gate kept rx_ready high for two or three rx_clk
edges after the ISP domain had gone into reset. The beats taken on those edges were flushed
with the write side.

The window waited for three lines before the first quad row, and its last-row test
compared the row with HEIGHT/2 - 2, which wraps below two quad rows. A frame of one to three
lines therefore never ended in the window, window_idle stayed low, and the splitter's hold
after the frame's last line never cleared.

The splitter loads its line units (last_group, last_line) in the cycle after
settings_loaded, the third cycle after a frame start beat, and its last-line compare one
cycle later. It decoded the line's next beats at once, so for two cycles it ended lines by
the previous frame's last_group.

Fix
---

Commit 10292b9 adds a second ``bwx_reset_sync`` of isp_rst_n on rx_clk, whose flop gates
rx_ready and whose output joins the FIFO write side's reset. The window takes a frame of
one to three lines as one quad row, first and last, reading those lines alone. The splitter
decodes nothing while settings_in_copy, settings_loaded or the new settings_compared is
high. Commit 8037818 times the new path and carries it through the flow. Commit 6a776fa
hands the FIFO its two reset gates as two bits.

Reset paths to rx_ready
-----------------------

The new path runs from the isp_rst_n pin, about 190 um east of rx_ready on the south edge,
through the new synchronizer's flop to the FIFO's last gate. The runs below are base
layouts (``make place`` and ``make final``, 6 or 8 threads), timed with the layout tool at
SS on placement or global-route parasitics, and ``signoff run --only slack,electrical`` on
the routed layouts.

=============================== =============== =============== ===========================
Layout                          rx_rst_n (ps)   isp_rst_n (ps)  Note
=============================== =============== =============== ===========================
A: 179 ps bound for both,       -44.0 (placed)  -131.4 (placed) Flop placed at the isp pin,
synchronizer placed freely                                      long wire after it
B: 1,088 ps bound for           +6.8 (placed)   +58.2 (placed)  Sign-off: setup +12.8 ps on
isp_rst_n, synchronizer in the  +8.8 (routed)   +61.3 (routed)  rx_rst_n to rx_ready, hold
corner region                                                   +9.6 ps
C: as B, AND3 in the FIFO       +14.7 (routed)  +80.0 (routed)  Sign-off: setup +19.2 ps,
(6a776fa)                                                       hold +8.1 ps
=============================== =============== =============== ===========================

A 179 ps bound could not hold a 190 um path with a flop in it, so isp_rst_n is budgeted
towards rx_ready like a receiver input: 730 ps outside the block and the receiver's 730 ps
output budget leave 358 ps of the 1,818 ps period (``set_max_delay 1088 -from isp_rst_n -to
rx_ready``). In layout B synthesis mapped the three-term gate of rx_ready to AOI211x1. The
kit update ECO then stopped on it, because AOI211x1 is banned and its nets were kept from
repair (ODB-0372), and once allowed to reconnect them it left -2.0 ps at SS on the
rx_rst_n path with the two-cell replacement. Layout C gives the FIFO the two gates as two
bits, which synthesis maps to one AND3x2 with rx_rst_n's flop on one input. The kit update
ECO then ended at +8.2 ps at SS.

Other flow changes met on the way:

- The kit update ECO's change log timed an endpoint with get_pins, which failed on the port
  rx_ready. It now takes a port where no pin has the name.
- The speed grade's placement stopped in flow/repair.tcl on a destroyed pin, where two
  repair buffers stood in a row on rx_rst_n's path. The step now skips the output pin of a
  buffer that it has just removed.
- The speed grade's Vt recovery moved the worst setup slack at global route from -8.5 to
  -9.3 ps on a path that held none of the round's cells, and stopped on its own guard. A
  round is now taken back whole in that case (rounds at 80 and 60 ps, 7,623 cells); 3,932
  cells still went to a higher Vt.

Checks before the fresh clone
-----------------------------

``signoff run --only slack,electrical`` on the layouts of commit 455d043 built in the working
copy, 3 to 5 jobs:

=================== ============ ============ ==============================================
Level               Setup (ps)   Hold (ps)    Layout
=================== ============ ============ ==============================================
Base                +19.2        +8.1         ``make final``
Speed grade         +14.1        +9.5         ``make LEVEL=fast final``
Functional ECO      +32.8        +10.1        ``make clip-eco``
=================== ============ ============ ==============================================

``make check-stream`` passed every test with seeds 1 and 2 at the base and at the functional
ECO, metal-only ECO, full-rate and eight-macro copies (30 runs in 18 s), and
``check-stream-fails`` failed each test on its own planted defect. The locked bench passed
16 of 16 items at the base, coverage and mutants passed (lines 98.9% and branches 97.7% by
the locked bench alone, the same three survivors as release 1.7).

Not covered
-----------

- isp_rst_n never falls exactly on an rx_clk edge in the tests, because that is a race in a
  simulation without delays. The bound is checked by static timing alone.
- The frames with out-of-range settings are not compared, since their pixels are undefined.
  Only the legal frame after each one is.
- GRID_EN is 0 in the stream tests, so their compare covers framing and routing, not the
  correction arithmetic.
- An out-of-range GRID_SX of 2 or 7 fires the engine's assertion ``crossing_work_in_time``
  on every row in simulation, though the stream goes on and the next frame is right. A
  WIDTH of 8 aborts its own frame, because a one-beat line never ends. Neither was changed.
