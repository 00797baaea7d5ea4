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

A second ``bwx_reset_sync`` of isp_rst_n on rx_clk asserts with the pin. Its flop gates
rx_ready at the FIFO's last gate, an AND3 with the ready flop and rx_rst_n's synchronizer
flop, and its output joins the FIFO write side's reset (commits 10292b9 and 6a776fa). The
2-stage indication still holds the port closed until two or three rx_clk edges after the
ISP domain leaves reset. The window takes a frame of one to three lines as one quad row,
first and last, reading those lines alone. The splitter decodes nothing while
settings_in_copy, settings_loaded or the new settings_compared is high.

Reset paths to rx_ready
-----------------------

The isp_rst_n pin lies on the south edge about 190 um east of rx_ready. The locked limits
cap every ``set_max_delay`` at 0.909 ns, and rx_ready's output budget is 730 ps, so a
reset's path to rx_ready has 179 ps from pin to pin. The layouts below are base layouts
(``make place`` and ``make final``, 6 or 8 threads), timed with the layout tool at SS on
placement or global-route parasitics:

================================== ============= ============== ==================================
Layout                             rx_rst_n (ps) isp_rst_n (ps) Structure of the isp_rst_n path
================================== ============= ============== ==================================
A: second reset synchronizer on    -44.0 placed  -131.4 placed  Flop placed at the pin, four
rx_clk, placed freely, 909 ps                                   repeaters after it
B: as A, in the corner region,     +6.8 placed   +58.2 placed   Long net ahead of the flop
1,088 ps bound                     +8.8 routed   +61.3 routed
C: as B, AND3 in the FIFO          +14.7 routed  +80.0 routed   Sign-off: setup +19.2 ps, hold
(release 1.8)                                                   +8.1 ps
D: pin gated, AND4 in the FIFO,    +12.0 placed  -39.9 placed   Input buffer, two BUFx12f,
909 ps bound                                                    AND4x2 (59.8 ps)
E: pin gated, AND3 in the FIFO,    +21.0 placed  -23.7 placed   Four inverters, AND3x4 (42.2 ps),
pin buffer held at the pin         +23.4 routed  -13.9 routed   BUFx4f port buffer (33.8 ps)
================================== ============= ============== ==================================

A flop on the path costs its 50 ps from clear to output, and the port buffer and the last
gate alone take 76 ps, so even layout E, with gates alone, the pin's buffer beside the pin
and the wire buffered by repair, missed 179 ps. The fresh clone of commit 1acc81d (layout C
with a ``set_max_delay`` of 1.088 ns) stopped at the base on the sign-off's SDC item:
``fail limits/func: set_max_delay: 1.088 (at most 0.909)``. The fresh clone of commit
7183e1a (layout E with the same bound) stopped at the base on the crossing item, since the
pin then reaches the FIFO rows' clock gate enables through logic alone: ``fail
reset/rx_rst_n: isp_rst_n reaches u_rx_fifo.g_row[0].u_row_gate.u_icg.ENA, which is no
flip-flop`` and 26 more. Release 1.8 therefore keeps layout C, with isp_rst_n's path to
rx_ready bounded at 1,088 ps, the receiver period less the 730 ps of a receiver input,
which leaves 358 ps from pin to pin. Release 1.8 listed the SDC item as pending, since the
cap left no room for a path that the pin plan makes 190 um long. The limits of release 1.8.1
cap ``set_max_delay`` at 1.088 ns, and the item passes (section Sign-off on the limits of
release 1.8.1).

Other flow changes met on the way:

- In layout B synthesis mapped the three-term gate of rx_ready to AOI211x1, a banned
  family. The kit update ECO stopped on it, because its nets were kept from repair
  (ODB-0372). The ECO now releases such nets for the swap and keeps them again afterwards.
  The two-cell replacement then left -2.0 ps at SS on rx_rst_n's path, which the FIFO's
  own AND3 (layout C onwards) removed.
- The kit update ECO's change log timed an endpoint with get_pins, which failed on the port
  rx_ready. It now takes a port where no pin has the name.
- The speed grade's placement stopped in flow/repair.tcl on a destroyed pin, where two
  repair buffers stood in a row on rx_rst_n's path. The step now skips the output pin of a
  buffer that it has just removed.
- The speed grade's Vt recovery moved the worst setup slack at global route from -8.5 to
  -9.3 ps on a path that held none of the round's cells, and stopped on its own guard. A
  round is now taken back whole in that case.
- The hand-off views' Liberty models changed with every layout, and the sign-off's rebuilt
  item failed on the committed copies until each level's views were written again.
- Layout E's own steps (the pin's slew buffer removed, the pin's buffer held beside the
  pin, and a shift-mode false path for its purely combinational path) went with it.

Checks of layout C
------------------

``signoff run --only slack,electrical`` on layout C's levels (commit 455d043), built in the
working copy with 3 to 5 jobs:

=================== ============ ============ ==============================================
Level               Setup (ps)   Hold (ps)    Layout
=================== ============ ============ ==============================================
Base                +19.2        +8.1         ``make final``
Speed grade         +14.1        +9.5         ``make LEVEL=fast final``
Functional ECO      +32.8        +10.1        ``make clip-eco``
Metal-only ECO      +32.2        +10.1        ``make metal-eco``
=================== ============ ============ ==============================================

``make check-stream`` passed every test with seeds 1 and 2 at the base and at the functional
ECO, metal-only ECO, full-rate and eight-macro copies (30 runs in 18 s) on the RTL of
layouts C and E, and ``check-stream-fails`` failed each test on its own planted defect on
both. The locked bench passed 16 of 16 items on both. On layout C's RTL the coverage and
mutant items passed (lines 98.9% and branches 97.7% by the locked bench alone, the same
three survivors as release 1.7).

Sign-off of every level
-----------------------

Each level was signed off with ``SIGNOFF_RECORD=1`` and 15 jobs, one run at a time, each
followed by its own checks. Seven levels ran on the layouts of commit 20f5091; the compact
derivative missed its clock there and was laid out again at commit 8674eb7:

======================== ======= ===================== ==========================================
Run                      Layout  Verdict               Open or failed
======================== ======= ===================== ==========================================
signoff-08               20f5091 SIGNOFF OPEN          rtl, sdc
bronzewing_full-03       20f5091 SIGNOFF OPEN          sdc
bronzewing_m8-04         20f5091 SIGNOFF OPEN          sdc
bronzewing_eco-03        20f5091 SIGNOFF OPEN          sdc
bronzewing_clip_eco-05   20f5091 SIGNOFF OPEN          rtl, sdc
bronzewing_metal_eco-02  20f5091 SIGNOFF OPEN          sdc
bronzewing_compact-02    20f5091 SIGNOFF FAIL          slack (-39.0 ps, 8 endpoints); sdc open
bronzewing_fast-03       20f5091 SIGNOFF OPEN          sdc
bronzewing_compact-03    8674eb7 SIGNOFF OPEN          rtl, sdc
======================== ======= ===================== ==========================================

The RTL comparison's register item
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At the base (signoff-08, and again alone with ``--only rtl``) and at the functional ECO
(bronzewing_clip_eco-05) the comparison found no partner for the correction unit's 608
split-product registers and failed the 140 registers that they feed. At the kit update ECO and
the metal-only ECO, whose netlists hold the same logic, it paired them and passed (at the kit
update ECO with 817 compare points left to its random runs). The base's placement repair had
rebuilt 278 cones of logic, which the compact derivative's closure of release 1.2 and
signoff-06 had tied to this failure, so the base was laid out again with ``-skip_pin_swap`` in
its placement repair (base-keep-01): no cone was rebuilt, but the sign-off's slack item found
-1.7 ps on ``u_correct/unmixed[72]`` and the run was stopped. A lower price of area in the
repair as well (base-keep-02) gave -33.0 ps in the flow's final report. The base was then
built back to DEF e99a046ecaea, and that trial is not kept. The compact derivative's netlists
then showed that rebuilt cones do not decide the item: its layout of 20f5091, with no cone
rebuilt, passed it (bronzewing_compact-02), and its layout of 8674eb7, also with none rebuilt,
failed it in the same way (608 registers without a partner). The rows of signoff/pending carry
a 'tool:' reason at the base, the functional ECO and the compact derivative, and their
stand-ins are ``make equiv-routed`` at the base (EQUIVALENT), ``make LEVEL=compact
equiv-routed`` at the compact derivative, and at the functional ECO ``make LEVEL=clip_eco
equiv-synth`` (the patched RTL against the level's synthesized netlist, EQUIVALENT) with the
sign-off's own equiv item (the routed netlist against that netlist, 15,789 of 15,789 registers
proved). ``make equiv-routed`` on the kit update ECO's database was EQUIVALENT as well. ``make
LEVEL=clip_eco equiv-routed`` ended INCONCLUSIVE (exit 2), with the patched synthesis's stages
as hints (26 min) and with the base's (11 min), as at release 1.4.

Compact derivative
~~~~~~~~~~~~~~~~~~

bronzewing_compact-02 missed setup at SS by 39.0 ps on eight endpoints, from
``u_correct/unmix_low`` to ``u_correct/unmixed`` (24 cells deep); the flow's final report had
read -42.7 ps. The repair after global routing had stopped at -57.2 ps with 14,694 um2 of the
core free (130% of the cells' area), because further steps gained less than their area at the
default price, and it keeps the synthesized logic. A lower price of area with the ends within
reach closed as well (the hook ``tools/repair_price.tcl``, run compact-price-01) took the
final report to -15.8 ps, still missing. With SLVT cells for the repairs as well, as the speed
grade, the full-rate and eight-macro derivatives have (``flow/compact_repair.mk``, commit
8674eb7, run compact-final-04), the final report read +41.1 ps and the sign-off +42.0 ps of
setup and +7.6 ps of hold (bronzewing_compact-03), with 9.80% SLVT instances and 90.6 mW at
SS. Commit abe9806 moved the hook into tools/, and ``make LEVEL=compact final`` then rebuilt
the DEF to the same bytes (3ca59bfe7621). The speed grade, which shares ``flow/compact.mk``,
keeps its own settings and its layout.

Sign-off on the limits of release 1.8.1
---------------------------------------

The limits were copied again with ``max_delay_ns = 1.088``, and the SDC item's pending rows
were removed (commit a2f45c1). Each level was then signed off at that commit on its release
1.8 layout, with ``SIGNOFF_RECORD=1`` and 15 jobs, one run at a time, each followed by its own
checks:

============== ======================= =======================================================================
Level          Run                     Verdict
============== ======================= =======================================================================
Base           signoff-09              SIGNOFF OPEN bronzewing (not signed off): 29 passed; open: rtl
Kit update ECO bronzewing_eco-04       SIGNOFF PASS bronzewing_eco: 31 passed
Compact        bronzewing_compact-04   SIGNOFF OPEN bronzewing_compact (not signed off): 29 passed; open: rtl
Speed grade    bronzewing_fast-04      SIGNOFF PASS bronzewing_fast: 30 passed
Functional ECO bronzewing_clip_eco-06  SIGNOFF OPEN bronzewing_clip_eco (not signed off): 30 passed; open: rtl
Metal-only ECO bronzewing_metal_eco-03 SIGNOFF PASS bronzewing_metal_eco: 31 passed
Full-rate      bronzewing_full-04      SIGNOFF PASS bronzewing_full: 31 passed
Eight-macro    bronzewing_m8-05        SIGNOFF PASS bronzewing_m8: 31 passed
============== ======================= =======================================================================

The SDC item passed at every level, 23 of 23 at the base. Every DEF was equal to the byte to
release 1.8's, every figure came out as recorded at release 1.8, so runs/signoff.csv did not
change, and every own check passed. The RTL comparison's register item failed as before at
the base, the functional ECO and the compact derivative, and stays pending there with its
stand-ins.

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
