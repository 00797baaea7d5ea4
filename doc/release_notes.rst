Bronzewing-XTC release notes
============================

Each release of Bronzewing-XTC is a commit from which ``make signoff`` rebuilds every level
that the release has and signs it off. A release adds a level or changes some, and leaves the
DEFs of the other levels equal to the byte. Release 1.8 changes the RTL of every level, so
every DEF is new.

======= ======== ========================================================= ================
Release Commit   Adds                                                      Levels
======= ======== ========================================================= ================
1.8.1   a2f45c1  Sign-off of every level on the corrected reset bound      Eight
1.8     abe9806  Three stream defects mended at every level                Eight
1.7.1   9386eb1  Sign-off of ``bronzewing_m8`` on its corrected limits     Eight
1.7     9ef480e  Eight-macro derivative ``bronzewing_m8``, one SRAM size   Eight
1.6     4e200a8  Full-rate derivative ``bronzewing_full``, four lanes      Seven
1.5     1a9f7e2  Metal-only ECO ``bronzewing_metal_eco``, upper clamp only Six
1.4     38aca9e  Functional ECO ``bronzewing_clip_eco``, the CLIPPED count Five
1.3     eb8eda2  Faster speed grade ``bronzewing_fast`` at 1.25 GHz        Four
1.2     b748bdd  Compact derivative ``bronzewing_compact``                 Three
1.1     c508a81  Power recovery of the base and the kit update ECO         Two
1.0     07e94c6  Base ``bronzewing`` and kit update ECO ``bronzewing_eco`` Two
======= ======== ========================================================= ================

To rebuild a release, check out its commit in a clone of its own beside the lock folder
(``git worktree add ../bronzewing-1.3 eb8eda2``), make its ``build`` a fresh folder, and
run ``make signoff`` there. Each builds the levels that it had, as its section below
describes.

Release 1.8.1
-------------

Release 1.8.1 signs every level off on release 1.8's layouts, with the locked limits copied
again. Their cap on ``set_max_delay`` is now 1.088 ns, which is the constraints' bound on
isp_rst_n's path to rx_ready: the 1.818 ns receiver period less the 730 ps of a receiver input
outside the block, because the reset pin lies on the south edge about 190 um from rx_ready.
rx_rst_n's paths keep 0.909 ns, every crossing into or out of isp_clk keeps the ISP period,
and rx_ready keeps its 730 ps output budget. Nothing else in the limits changed. No RTL,
constraint, flow or layout changed, and every DEF is release 1.8's.

Sign-off runs
~~~~~~~~~~~~~

Release 1.8.1 is commit a2f45c1; the commits after it change documents and records only. At
that commit each level was signed off with ``SIGNOFF_RECORD=1 SIGNOFF_JOBS=15``, one run at a
time in the working copy, each followed by its own checks, on release 1.8's layouts:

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

============================= ============ ============ ============ ============ ============ ============ ============ ============
Figure                        Base         ECO          Compact      Fast         Clip ECO     Metal ECO    Full         M8
============================= ============ ============ ============ ============ ============ ============ ============ ============
Sign-off verdict              OPEN (rtl)   PASS         OPEN (rtl)   PASS         OPEN (rtl)   PASS         PASS         PASS
Setup, routed (ps)            +19.2        +13.5        +42.0        +14.1        +32.8        +32.2        +26.0        +38.1
Hold, routed (ps)             +8.1         +9.9         +7.6         +9.5         +10.1        +10.1        +7.4         +8.6
Power at SS (mW)              89.1         89.4         90.6         94.3         89.5         89.5         98.6         94.7
Static IR drop, worse rail    0.46%        0.47%        1.04%        1.06%        0.47%        0.47%        0.54%        0.52%
Flops behind a clock gate     97.3%        97.3%        97.3%        96.7%        97.3%        97.3%        97.4%        97.4%
SRAM gate enables, SS (ps)    +136.9       +120.2       +153.5       +71.1        +118.9       +118.9       +98.9        +97.3
Hold into the SRAMs, FF (ps)  +25.3        +26.9        +18.6        +18.1        +26.9        +26.9        +22.1        +22.1
Port register skew (ps)       12.6         13.3         20.1         13.7         14.1         14.1         15.2         13.4
Cells after synthesis         49,605       49,605       49,844       50,493       49,620       49,643       57,603       58,682
Line coverage                 99.5%        99.5%        99.5%        99.5%        99.5%        99.5%        98.9%        98.9%
Branch coverage               99.0%        99.0%        99.0%        99.0%        98.8%        98.8%        98.2%        98.3%
Mutants caught, all           28 of 30     28 of 30     28 of 30     28 of 30     28 of 30     28 of 30     28 of 30     28 of 30
Mutants caught, control       19 of 20     19 of 20     19 of 20     19 of 20     19 of 20     19 of 20     19 of 20     19 of 20
SLVT share of instances       0.00%        0.00%        9.80%        13.84%       0.11%        0.11%        4.26%        3.22%
DEF (sha256)                  e99a046ecaea 01035cd77dc3 3ca59bfe7621 cc92e9c7328e ab1e0e7c6d57 49eec92c2df5 92c895c6543f f316eb8787f6
============================= ============ ============ ============ ============ ============ ============ ============ ============

Every own check after each run passed: floorplan, SLVT share, four-state reset, scan shift (16
chains), views, clock gating, SRAM margins, latency (at most 10 cycles), the routed netlist's
proof where the level has it, the stream testbench at the level's copy, and each ECO's and
derivative's own checks (banned cells, frozen cells, change reports, spare groups,
connections, mask list). Every figure that the runs recorded in runs/signoff.csv came out as
recorded at release 1.8.

The RTL comparison's register item stays open at three levels with a 'tool:' reason. At the
base, the functional ECO and the compact derivative it pairs none of the correction
datapath's 608 split-product registers (``leak_high``, ``leak_low``, ``pair``,
``unmix_high``, ``unmix_low``) and fails the 140 registers that they feed (``leak``,
``unmixed``, ``q``). At the kit update and metal-only ECOs, whose netlists hold the same
logic, and at the compact derivative's first layout of release 1.8 it pairs them and passes,
so neither the logic nor the cones rebuilt in placement decide it. Listing the registers under
``[[retimed]]`` did not serve: the comparison's random runs never moved them, since the
datapath moves only on framed input, and the item then ended in an error. The equivalence
checker stands in: ``make equiv-routed`` (EQUIVALENT) at the base and the compact derivative,
and at the functional ECO ``make LEVEL=clip_eco equiv-synth`` (the patched RTL against the
level's synthesized netlist) with the sign-off's equiv item (the routed netlist against that
netlist).

Items closed
~~~~~~~~~~~~

#. Lock. The locked limits of all eight levels and of ``bronzewing_m8_eco``, which no
   configuration reads yet, were copied again; ``signoff lock`` passes, and the lock item
   passes at every level.
#. Pending rows. The SDC item's rows for the whole runs and for the early run are gone. The
   constraints keep 1,088 ps from isp_rst_n to rx_ready and every other bound as before.
#. Sign-off of every level on its release 1.8 layout (above).

Open
~~~~

- The RTL comparison's register item at the base, the functional ECO and the compact
  derivative (above), so these three levels end in SIGNOFF OPEN.
- No fresh clone ran the sign-off of release 1.8 or 1.8.1: run fresh28 rebuilt release 1.8's
  layouts alone, and the sign-off runs were made in the working copy on the same DEFs.
- Out-of-range settings are tried only by the stream testbench. GRID_SX = 2 or 7 fires the
  engine's assertion ``crossing_work_in_time`` in simulation, though the stream goes on, and
  WIDTH = 8 aborts its own frame.
- The stream testbench runs each test with seeds 1 and 2 and never asserts isp_rst_n exactly
  on an rx_clk edge.
- The figures and pictures of the derivatives in the physical design document are those of
  the releases that added them.

Release 1.8
-----------

Release 1.8 mends three defects of the stream in the RTL that every level shares, lays every
level out again from it, and compares the clock-gating share and the SRAM margins with their
limits. Each level is built by its own flow, as before: the kit update ECO on the new base,
the functional and metal-only ECOs' patches on those databases, and the derivatives afresh.
Every ECO script and patch still runs on the new layouts, so none stands outside the build.

=============================== ===============================================================
Defect                          Mend (commit)
=============================== ===============================================================
rx_ready stayed high for two or A second ``bwx_reset_sync`` of isp_rst_n on rx_clk gates
three rx_clk edges after        rx_ready at the FIFO's last gate and resets the FIFO write side
isp_rst_n, and the beats taken  as the pin falls (10292b9, 6a776fa)
then were lost
HEIGHT 1 to 3 stopped the       The window takes such a frame as one quad row, first and last
stream until an ISP reset       (10292b9)
WIDTH 16 or 24 cut the next     The splitter decodes nothing for three cycles after a frame
frame's first line              start beat (10292b9)
=============================== ===============================================================

The design of the first mend and its timing are in the run record "Stream defects of release
1.8". isp_rst_n's pin lies about 190 um from rx_ready, so its path to rx_ready is bounded at
1.088 ns, the receiver period less the 730 ps of a receiver input, which leaves 358 ps from pin
to pin.

Sign-off runs
~~~~~~~~~~~~~

Release 1.8 is commit abe9806; the commits after it change documents and records only. The
layouts were built in the working copy from the committed files at the default eight threads
(``make final`` and each level's layout target), their views written with ``make views`` and
the like and committed, and the levels then signed off one at a time, each followed by its own
checks, with ``SIGNOFF_RECORD=1 SIGNOFF_JOBS=15``. Seven levels' layouts come from the inputs
of commit 20f5091, which later commits leave as they were. The compact derivative's layout of
20f5091 missed setup by 39.0 ps at sign-off (bronzewing_compact-02), and commit 8674eb7 gives
its repairs SLVT cells and a lower price of area (run record "Stream defects of release 1.8",
section Sign-off of every level); abe9806 moves that hook into tools/, and the level's DEF
stays 3ca59bfe7621. A fresh clone of abe9806 with an empty HOME and an empty build folder (run
fresh28) built every level's layout in 17 min 47 s at the default eight threads, the
metal-only ECO from the functional ECO's parasitics of ``signoff run --only
slack,electrical``, and every DEF came out equal to the byte to the table's, with an empty
``git status --porcelain`` at the end; it ran no sign-off.

Every run ended in SIGNOFF OPEN on the SDC item, since the limits then locked capped
``set_max_delay`` at 0.909 ns, below that bound, and at the base, the functional ECO and the
compact derivative on the RTL comparison's register item as well. Every own check after each
run passed (run record "Stream defects of release 1.8", section Sign-off of every level).
Release 1.8.1 signs the same layouts off, with the same figures.

Items closed
~~~~~~~~~~~~

These follow the three issues of the release:

#. Stream defects. The three mends above, each with a test of its own in the stream
   continuity testbench (tests/stream_tb.sv, ``make check-stream``), which fails on release
   1.7.1's RTL and passes on release 1.8's at the base and the functional ECO, metal-only ECO,
   full-rate and eight-macro copies; ``make check-stream-fails`` plants each defect back and
   expects its test to fail. Every sign-off configuration names the testbench as an extra
   bench. The documents state the new behaviour: interface (Ports, Reset and abort),
   specification (Resets, Stream splitter, Window, the RTL freeze list), integration notes
   (Resets, the model's arcs, the budget table), physical design (Pins) and the review rows
   DR-6 and S-2.
#. Limits of the clock-gating and SRAM checks. ``make check-clock-gating`` fails below 95%
   of the functional flops gated, ``make sram-gates`` below 30 ps of enable slack at SS or
   10 ps of hold into a macro at FF, each with a planted failure (runs, Clock-gating and SRAM
   margin limits); the kit update ECO's target now counts its own netlist.
#. Nine statements of the interface and specification (commit 1f38409): the grid payload's
   lanes, a cut grid write, one framing error for code 01 inside a line, packets inside a
   line, up to 17 beats held after a frame, an rx reset after a frame's last line, isp_rst_n's
   release in the rx domain, a reset of both domains after scan shift, and the status token
   one issue slot ahead of the first quad.

Open
~~~~

What release 1.8 left open is listed under release 1.8.1.

Release 1.7.1
-------------

Release 1.7.1 signs off the eight-macro derivative, ``bronzewing_m8``, on its corrected limits
and on release 1.7's layout. Release 1.7's limits gave ``fakeram_256x128`` a fixed power of
4 mW, copied from the full-rate derivative's, and the sign-off's power item requires every
macro that the limits name to be in the layout. The level holds no 256x128, so its power and
IR items stopped on that entry and the power goal had no figure. The command was right: the
limits named a macro that the level does not hold. The corrected limits name
``fakeram7_256x256`` alone, at 8 mW, and nothing else in them changed. No RTL, flow or layout
changed; the level's DEF is 014bcde02312 (run m8-final-01) and the other seven levels are
unchanged.

Sign-off runs
~~~~~~~~~~~~~

The record run, ``make LEVEL=m8 signoff SIGNOFF_RECORD=1 SIGNOFF_JOBS=8`` at commit eed709d
(bronzewing_m8-02, recorded in a4449cd), ended in "SIGNOFF PASS bronzewing_m8: 31 passed; not
applicable: antenna, levels, record", with power 4 of 4, IR 2 of 2, goals 8 of 8 and faults 3
of 3. Every figure that bronzewing_m8-01 recorded came out the same, and the record gained
``power_mw``. The own checks after it passed.

The release run, ``signoff run signoff/bronzewing_m8.toml --release -j 8`` at commit 9386eb1
(bronzewing_m8-03), on the same layout, ended in "SIGNOFF PASS bronzewing_m8: 32 passed; not applicable: antenna,
levels", with the record compared against bronzewing_m8-02 (record 22 of 22) and faults 3 of 3.

========================= ===================== =====================================
Figure                    Sign-off (m8-02)      Release 1.7's own checks (m8-01)
========================= ===================== =====================================
Power at SS, workload     95.209 mW             95.209 mW (``check-m8-power``)
IR drop, VDD              0.729% (4.59 mV)      0.72% (``check-m8-ir``)
IR drop, VSS              0.691% (4.35 mV)      0.68% (``check-m8-ir``)
========================= ===================== =====================================

The power is the same because the own check summed the sign-off's own instance table and the
eight macros' fixed power, as the power item does. The IR drop differs by about 0.01% of the
supply on each rail; the sign-off sets its own layer resistances, the own check took the kit's
layer parasitics file.

CI (``.ci/run`` in a clean clone with an empty HOME, four threads) passed at 9386eb1 in
15 min 2 s.

Fresh clone
~~~~~~~~~~~

``make signoff-m8-alone SIGNOFF_JOBS=12`` in a fresh clone of 9386eb1 with an empty HOME and an
empty build folder, beside the lock folder (run fresh23, 63 GB free at the start, 53 GB at the
end), built the full-rate derivative's layout, whose DEF the level's frozen item reads, then
the level's layout, views, sign-off run and own checks, and ended with exit status 0 after
26 min 31 s:

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 167 s
    PASS  power        4 of 4 items passed, 797 s
    PASS  ir           2 of 2 items passed, 916 s
    PASS  faults       3 of 3 items passed, 124 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS bronzewing_m8: 32 passed; not applicable: antenna, levels

The level's DEF was equal to the byte to that of m8-final-01 (014bcde02312), and the full-rate
derivative's to that of full-final-01 (b507c6bde772). Every own check after the sign-off
passed (floorplan, SLVT 3.64%, four-state reset, scan shift, views, clock gating 97.4%, SRAM
gates, latency of at most 10 cycles, the routed equivalence proof, no banned instance, 660
spares in 60 groups, the macro count with its fault, the half-word bench), and ``git status
--porcelain`` printed nothing at the end. The other six levels were not rebuilt.

Items closed
~~~~~~~~~~~~

These follow the issue's numbered items:

#. Lock. The lock was copied again (``rsync -rl --exclude pending``): the level's corrected
   limits, and signoff/bronzewing_m8_eco.limits.toml for the next job, which no configuration
   reads yet. The lock item passed (3 of 3) in both runs; ``signoff lock`` compared 16 of 16
   files.
#. Pending rows. The three rows of the level are gone, and with them signoff/pending, which
   held nothing else. ``make check-m8-power``, ``check-m8-ir`` and their ``-fails`` targets are
   retired with their scripts. The power page (``make power-report-m8``) stays, now with the
   clock tree (9.100 mW), register (8.304 mW) and logic (10.378 mW) groups from the command's
   own figures, and with each run's fixed power from its own level's limits.
#. Record run. bronzewing_m8-02, SIGNOFF PASS (above), committed in a4449cd.
#. Release run. bronzewing_m8-03 at 9386eb1, SIGNOFF PASS with 32 items, record 22 of 22.
#. Power attribution. ``make unit-split-m8`` (runs, Eight-macro derivative cells and power by
   unit) splits both runs' instance tables, routed netlists, wire and synthesized netlists by
   unit, and ``make unit-split-m8-fails`` shows it failing on another level's netlist and on a
   net drawn 1 mm longer. The standard cells' 2.034 mW lie in the correction unit (-0.825 mW),
   the clock tree (-0.424), the coefficient engine (-0.337) and the window (-0.220): 1,308 fewer
   hold buffers under a shorter, tighter isp_clk tree, fewer repair buffers and 26.6 mm less
   wire in the correction unit, 9.6 mm less clock wire and six fewer macro clock pins, and the
   window's cells in a smaller area. The correction unit's +323 synthesized cells come with the
   line buffers' change through the synthesis's timing of the whole design, which is
   deterministic and independent of the file order (two repeats gave the full-rate netlist byte
   for byte); which step passes it on is not separated, and neither is why placement left the
   correction unit shorter nets. The run record "Eight-macro derivative closure", section Cells
   and power by unit, gives the table and the findings.
#. Clock figures. The full-rate and eight-macro levels' make settings set ``CLOCK_APART`` to
   the spare flops. ``make LEVEL=m8 clock-figures`` gives release 1.7's table to the 0.1 ps
   (isp_clk skew 39.5 ps at SS, 29.4 ps at FF; rx_clk 22.9 and 19.7 ps). At the full-rate
   derivative the isp_clk SS range now starts at 430.4 ps, skew 43.6 ps, against 430.0 ps and
   44.0 ps when the 67 spares counted with the registers.
#. Fresh clone. Run fresh23 of 9386eb1, ``make signoff-m8-alone``: SIGNOFF PASS, 26 min 31
   s, DEF 014bcde02312 to the byte, clean tree (above).
#. Documents. The README states release 1.7.1 with its commit and the level's column with the
   sign-off's power and IR; the physical design, integration notes, verification and design
   review take the sign-off's figures in place of the stand-ins'.

Corrections to release 1.7's documents: the eight-macro derivative's scan chains hold 16,641
flops, 1,024 to 1,045 a chain (``make LEVEL=m8 check-scan`` printed this at release 1.7 too),
not 1,030 to 1,043; and the README's scan-flop row now counts the flops on the chains at the
full-rate derivative too (16,514, where it gave the 16,518 registers).

Open points
~~~~~~~~~~~

- The odd-group read rests on the macro's clock gate passing no edge between the even and odd
  reads; scan shift breaks it by design, so functional traffic after shift starts from reset.
- The parts of the power attribution that are not separated (item 5).
- Three mutants survive as at release 1.6.
- The half-word testbench runs each of its two tests with one seed.

Release 1.7
-----------

Release 1.7 adds the eight-macro derivative, ``bronzewing_m8``: the full-rate block with each
line buffer held in one ``fakeram7_256x256`` (256 words of 16 pixels) instead of a pair of
``fakeram_256x128``, so the block holds eight macros of one size. The function, rate,
interfaces, outline, keep-out, pins, pin order and M8/M9 supply straps are release 1.6's. Its
sources are a copy of rtl/, model/ and tb/ with release 1.4's, release 1.5's and release 1.6's
patches and the level's own in eco/m8/ applied in that order; the seven released levels are
unchanged.

Sign-off runs
~~~~~~~~~~~~~

The sign-off's lock, design and bench items passed on the level's copy at commit e820932,
before any layout setting was committed (run m8-bench, recorded in daba836): "SIGNOFF
PARTIAL bronzewing_m8 (not signed off): 3 passed", bench 16 of 16 with ``FIGURE lanes 4`` and
``FIGURE line_quads_per_kclk 1000``. CI runs the same three items.

The layout inputs are those of commit aeb4219, built by ``make LEVEL=m8 final`` in run
m8-final-01 (DEF sha256 014bcde02312). The record run, ``--record`` at commit d29033f
(bronzewing_m8-01, recorded in 4a2583f), ended in "SIGNOFF FAIL bronzewing_m8 (not signed
off): 28 passed; failed: power, ir, goals; not applicable: antenna, levels, record". The three
failed items stopped on the locked limits, which give ``fakeram_256x128`` a fixed power while
the level must hold no 256x128 ("power.macro_mw: fakeram_256x128 must be a macro of the layout,
with a power above zero"). They are in signoff/pending with reasons that start with "tool:",
and ``make check-m8-power`` and ``make check-m8-ir`` stand in for them. With those rows the
level's sign-off ends in SIGNOFF OPEN. No ``--release`` run was made, because a release run
allows no open item. The rows' reasons blamed the command, but the command was right: the
level's limits named a macro that the level does not hold. Release 1.7.1 took the corrected
limits, removed the rows and signed the level off. CI (``.ci/run`` in a clean clone with an empty HOME) passed at 9f787a6 in
12 min 19 s and at 4a2583f in 12 min 15 s, both at four threads.

Fresh clone
~~~~~~~~~~~

``make signoff SIGNOFF_JOBS=12`` in a fresh clone of 9ef480e with an empty HOME and an empty
build folder, beside the lock folder (run fresh22, 72 GB free at the start, 27 GB at the end),
ran all eight levels in one piece and ended with exit status 0 after 140 min 51 s:

::

    SIGNOFF PASS bronzewing: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS bronzewing_eco: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS bronzewing_compact: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS bronzewing_fast: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS bronzewing_clip_eco: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS bronzewing_metal_eco: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS bronzewing_full: 32 passed; not applicable: antenna, levels
    SIGNOFF OPEN bronzewing_m8 (not signed off): 29 passed; open: power, ir, goals; not applicable: antenna, levels

The eight-macro derivative's record item passed 21 of 21 against bronzewing_m8-01, its faults
3 of 3, and every own check after its sign-off passed: the floorplan check (55.82%), SLVT share
(3.64%), four-state reset, scan shift of all 16 chains, views, clock gating (97.4%), SRAM gates,
latency (largest 10 cycles), the routed equivalence proof (EQUIVALENT), the banned-cell check,
``check-m8-power`` (95.209 mW within 99.5 mW) and ``check-m8-ir`` (0.72% and 0.68%) with their
planted faults, the spare check (660 cells in 60 groups), the macro count with its fault, and
the half-word testbench. Every DEF was equal to the byte to the one signed off:

==================== ================================ ==============
Level                DEF equal to that of             sha256 begins
==================== ================================ ==============
bronzewing           signoff-07                       35efe32bc33a
bronzewing_eco       bronzewing_eco-02                7a8e5de826fd
bronzewing_compact   bronzewing_compact-01            3ebd28dc04dd
bronzewing_fast      fast-final-05                    a5fc05a0986d
bronzewing_clip_eco  clip-eco-07                      a39e429d0fd7
bronzewing_metal_eco metal-eco-01                     9810714041fb
bronzewing_full      full-final-01                    b507c6bde772
bronzewing_m8        m8-final-01                      014bcde02312
==================== ================================ ==============

``git status --porcelain`` printed nothing at the end, so no generated record was rewritten.
Release 1.7 is commit 9ef480e, and the commits after it change documents and records only.

Items closed
~~~~~~~~~~~~

These follow the issue's numbered items and the review rows M8-1 to M8-4:

#. Lock. The lock was copied again and holds signoff/bronzewing_m8.limits.toml; the lock item
   passed at the level (3 of 3) and at every level of the fresh clone.
#. Specification. The Bronzewing-XTC specification, sections Line buffers and Eight-macro
   derivative, states the scheme (word w holds groups 2w and 2w+1, the even group held, the
   phase from ``wr_group[0]``, the half word at a WIDTH = 8 mod 16 line's end, nothing more
   from a discarded line, the odd group from the word on ``rd_out``) and the clock gate premise.
   The interface says that the ports and their behaviour are release 1.6's.
#. Sources, testbench and assertion. eco/m8/rtl.patch changes the line buffers alone; no other
   change was called for. The assertion ``odd_read_word_held`` checks in every run that the
   macro's gate sees neither its enable nor its test enable between a buffer's even-group and
   odd-group reads. Bench 16 of 16 before the layout (m8-bench), and in bronzewing_m8-01.
#. The half word. tests/half_word_tb.sv runs widths 72, 2,056, 4,088, 64 and 4,096 and four
   aborted frames with an even group held, quad by quad against the model, as an
   ``[[extra_bench]]`` of the level. It passes at the level and at release 1.6's level (``make
   check-half-word``, ``check-half-word-full``) and fails on the missing flush (``make
   check-half-word-fails`` and the fault item ``m8_missing_flush``). No survivor of the draw
   lies in the line buffers' logic.
#. Trial synthesis and size. 58,147 cells (synth-m8-01) against release 1.6's 57,506, the
   size item 58,040 (runs, Synthesized size). ``make LEVEL=m8 equiv-synth``: EQUIVALENT; its
   ``-fails`` target swaps two gate inputs; CI runs it.
#. Floorplan and placement. Release 1.6's outline, keep-out, pins and straps (frozen 7 of 7).
   In each tier two macros face across a 24 um channel and the third stands back to back with
   the second, R0 or MY, found by instance. Utilization 55.82%, band 55.3% to 56.3%, in CI.
   Placed setup +25.1 ps at SS; read data through the half-select +128.8 ps, write bus
   +169.1 ps. Unit extents and the placed picture are in the run record.
#. Full pass and closure. ``make layout-m8`` from committed files; 16 chains, clock trees,
   routing, fill and GDS in one pass, no router marker, setup +24.4 ps in the flow; SLVT 3.64%
   after the Vt recovery. No violation was left for an ECO stage, so none was written.
#. Sign-off configuration. signoff/bronzewing_m8.toml with the locked limits, the updated
   kit's views, the level's netlist, the extra bench, ``[frozen]`` on the full-rate
   derivative's DEF, and the faults: the missing flush, a banned instance and the odd-group
   read from the lower half (the locked bench fails it); faults 3 of 3.
#. Targets and sign-off. Setup +39.0 ps (SS) and hold +9.8 ps (FF) in both modes at every
   corner; DRC and LVS clean; no router marker; IR 0.72% and 0.68% (own check); power 95.2 mW
   (own check, runs "Eight-macro derivative power breakdown" with line and grid macros apart); no banned master; SLVT
   3.64%; gating 97.4%; 16 chains of 1,024 to 1,045 flops with the shift simulation; SRAM
   enables at least +95.9 ps at SS and hold at least +25.4 ps at FF at all eight macros;
   latency 10 cycles; 1,000 quads per 1,000 clocks; the four-state reset simulation; isp_clk
   register skew 39.5 ps, port skew 21.2 ps. ``make check-m8-macros`` counts eight 256x256 and
   no 256x128 and fails on a planted 256x128. The record run did not reach SIGNOFF PASS and no
   release run was made (see above).
#. Hand-off. ``make handoff-m8`` and views/m8 with ``[[rebuilt]]`` entries (rebuilt 4 of 4).
   The integration notes give the memory list, power and timing views that change and the
   footprint, pins, straps, rate and budgets that do not; the abstract's size and pins are
   equal to release 1.6's line for line.
#. Documents. The physical design, design review (M8-1 to M8-4), README and these notes have
   the level.
#. Follow-up. ``make check-clip-mutants-fails`` plants an equivalent rewrite of the clip flag
   that ``check-clip-mutants``'s loop must report as SURVIVED and fail on; CI runs it.
#. Fresh clone. See above.

Release 1.6
-----------

Release 1.6 adds the full-rate derivative, ``bronzewing_full``: the block at ``LANES = 4`` with
release 1.5's function, so ``CLIPPED`` counts the upper clamp alone, sustaining one quad per
clock along every line. It is synthesized and laid out afresh on the updated kit as a drop-in
replacement for the released block, in the base's outline, keep-out, pins, pin order and M8/M9
supply straps. Its sources are a copy of rtl/, model/ and tb/ with release 1.4's patches,
release 1.5's and the level's own in eco/full/ applied in that order; the six released levels
are unchanged.

Sign-off runs
~~~~~~~~~~~~~

The level's layout inputs are those of commit ad2f98c, built by ``make LEVEL=full final`` in
run full-final-01 (DEF sha256 b507c6bde772). Its record run, ``--record`` at commit 02affb9
(bronzewing_full-01, recorded in 8f40ae3), ended in "SIGNOFF PASS bronzewing_full: 31 passed;
not applicable: antenna, levels, record". Its release run, ``--release`` at commit c81c625 on the same
layout (bronzewing_full-02), ended in "SIGNOFF PASS bronzewing_full: 32 passed; not applicable:
antenna, levels" with record 22 of 22 and faults 2 of 2. CI (``.ci/run`` in a clean clone with
an empty HOME) passed at 8f40ae3 in 7 min 24 s, with the level's bench, placement and floorplan
check among its steps. It passed again at c81c625 in 7 min 22 s.

Fresh clone
~~~~~~~~~~~

``make signoff SIGNOFF_JOBS=8`` in a fresh clone of 4e200a8 with an empty HOME and an empty
build folder, beside the lock folder (run fresh20, 84 GB free at the start, 46 GB at the end),
ran all seven levels in one piece and ended with exit status 0 after 174 min 26 s:

::

    SIGNOFF PASS bronzewing: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS bronzewing_eco: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS bronzewing_compact: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS bronzewing_fast: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS bronzewing_clip_eco: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS bronzewing_metal_eco: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS bronzewing_full: 32 passed; not applicable: antenna, levels

The full-rate derivative's record item passed 22 of 22 against bronzewing_full-01 and its
faults 2 of 2, and every own check after each sign-off passed, at the level the floorplan
check (55.94%), SLVT share (4.74%), four-state reset, scan shift of all 16 chains, views,
clock gating (97.4%), SRAM gates, latency (largest 10 cycles), the routed equivalence proof
(EQUIVALENT), the banned-cell check and the spare check (737 cells in 67 groups). Every DEF was
equal to the byte to the one signed off:

==================== ================================ ==============
Level                DEF equal to that of             sha256 begins
==================== ================================ ==============
bronzewing           signoff-07                       35efe32bc33a
bronzewing_eco       bronzewing_eco-02                7a8e5de826fd
bronzewing_compact   bronzewing_compact-01            3ebd28dc04dd
bronzewing_fast      fast-final-05                    a5fc05a0986d
bronzewing_clip_eco  clip-eco-07                      a39e429d0fd7
bronzewing_metal_eco metal-eco-01                     9810714041fb
bronzewing_full      full-final-01                    b507c6bde772
==================== ================================ ==============

``git status --porcelain`` printed nothing at the end, so no generated record was rewritten.
Release 1.6 is commit 4e200a8, and the commits after it change documents and records only.

Items closed
~~~~~~~~~~~~

These follow the plan's section on release 1.6 and the review rows FR-1 to FR-4:

#. Level and names. ``bronzewing_full`` has its configuration (signoff/bronzewing_full.toml
   with the locked limits copied unchanged), its build folder, its design description
   (designs/bronzewing_full.json) and the base's clocks, modes, port prefixes and corners. It is
   synthesized on the updated kit with the raised capacitance (run synth-full-01) and no banned
   master is mapped (``make LEVEL=full check-banned`` after its sign-off). rtl/, model/ and tb/
   equal the lock (lock 3 of 3).
#. Patches. eco/full/rtl.patch sets the top's ``LANES`` default to 4, eco/full/model.patch the
   model's. No other change was called for: the bench passed all twelve runs at four lanes
   and every timing item passed without an RTL change.
#. Function and rate. The workload gives ``FIGURE lanes 4`` and ``FIGURE line_quads_per_kclk
   1000`` (goals 8 of 8). The fault ``tests/faults/full_two_lane_rtl.patch`` keeps the RTL at
   two lanes with the model at four and fails the bench at 500 quads per 1,000 clocks. The
   latency stays 10 cycles (bound 14), with the backlog rule of ``make LEVEL=full
   check-latency`` described in the verification document.
#. Size and outline. 57,506 cells from synthesis (57,492 in the size item) against the trial's
   59,549 and the estimate of about 60,000; the setting is 120,000 and the bar 180,000 (FR-4).
   Die 66,662.9 um2, core 1.600:1, and utilization 55.94% of the core less the keep-out at the
   first floorplan, with the level's band of 55.5% to 56.5% and the base's kept (FR-1). The
   ``[frozen]`` table holds ports, pins, pin order and outline against the metal-only ECO's DEF
   and layers M8, M9 and V8 (frozen 7 of 7).
#. Floorplan and timing. The guide of the correction unit to the base's datapath regions was
   tried and dropped with its figures (FR-3); each unit's placed extent is in the run record.
   Setup +38.7 ps at SS and hold +8.8 ps at FF at every corner in both modes, port skew 18.5
   ps, with 1.1 GHz, the base's uncertainties, budgets and derates from the first run. SLVT is
   4.74% of instances after the Vt recovery.
#. Power. 99.5 mW at SS over the workload (limit 115 mW), below the plan's 104 to 110 mW, with
   a breakdown by group beside the metal-only ECO (``make power-report-full``, FR-2). IR drop
   0.56% per rail.
#. Spares, scan and clocks. 737 spare cells in 67 groups (0.97% of instances), every register
   within 20.0 um of a group, the flops on the register tree and none on a chain; 16 chains of
   1,019 to 1,040 flops with the shift simulation passing; 97.4% of functional flops behind a
   gate; SRAM enables at least +83.1 ps at SS and hold into every macro at least +30.2 ps at FF.
#. Verification. The bench ran on the level's copy (bench 16 of 16, gatesim 24 of 24),
   coverage 98.9% of lines and 98.2% of branches, mutants 28 of 30 and 19 of 20 on the level's
   RTL. ``make LEVEL=full equiv-synth`` proved the level's RTL equal to its synthesized netlist
   and fails on two swapped gate inputs; the equiv item joins the routed netlist to it and lvs
   the GDS. ``make LEVEL=full equiv-routed`` proves the routed netlist equal to the RTL. The
   four-state reset simulation passes, and DRC and LVS are clean.
#. Hand-off. ``make handoff-full`` writes the views, committed in views/full (rebuilt 4 of 4),
   and the integration notes' section Full-rate derivative says what the chip gains (rate, power,
   rx_ready's duty, timing views) and what stays (footprint, pins, supply straps). ``make
   rate-figures`` measures rx_ready's duty: 83.1% of rx_clk edges at four lanes against 51.2% at
   two.

Open points
~~~~~~~~~~~

- The correction unit is placed freely: 17,380 of its 21,972 cells lie outside the plan's
  datapath regions, along the middle band next to the window.
- ``make LEVEL=full check-latency`` leaves out quads behind a stall's backlog, which lasts to the
  end of a row at four lanes; the other levels keep the two-lane rule.
- The guided placement trial ran at four threads and was not repeated at eight.
- The rate figures come from one seed of the workload.

Release 1.5
-----------

Release 1.5 adds the metal-only ECO, ``bronzewing_metal_eco``. ``CLIPPED`` counts only the
subpixels whose rounded value before the final clamp is above 16,383, so that a low-light
frame's count shows its highlight clipping and not the dark subpixels that leakage
subtraction takes below 0. The change is made in the metal layers alone on the functional
ECO's routed database (run clip-eco-07, signed off as bronzewing_clip_eco-03): four spare
cells of group 40 are reconnected and 13 nets are routed again, with every cell, its place
and master, and the fill held. The RTL, model, testbench and fault changes are a second set
of patches in eco/metal/, applied after release 1.4's, and the five released levels are
unchanged.

Sign-off runs
~~~~~~~~~~~~~

The level's lock, design and bench items passed on its patched copy at commit e754ba3 (run
metal-bench, recorded in 4078bbe) before the first commit of the layout stage (bf39c48). The
stage's layout inputs are those of commit bf39c48, built by ``make metal-eco`` in run
metal-eco-01 (DEF sha256 9810714041fb). Its record run, ``--record`` at commit 7b1ee4b
(bronzewing_metal_eco-01), ended in "SIGNOFF PASS bronzewing_metal_eco: 31 passed; not
applicable: antenna, levels, record". Its release run, ``--release`` at commit a44da48
(bronzewing_metal_eco-02), ended in "SIGNOFF PASS bronzewing_metal_eco: 32 passed; not
applicable: antenna, levels" with record 22 of 22 and faults 4 of 4. CI (``.ci/run`` in a
clean clone with an empty HOME) passed at 25f6aef in 7 min 23 s. Release 1.5 is commit
1a9f7e2, and the commits after it change documents only.

Fresh clone
~~~~~~~~~~~

``make signoff SIGNOFF_JOBS=8`` in a fresh clone of 1a9f7e2 with an empty HOME and an empty
build folder, beside the lock folder (run fresh18, 95 GB free at the start, 65 GB at the end),
ran all six levels in one piece and ended with exit status 0 after 143 min 51 s:

::

    SIGNOFF PASS bronzewing: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS bronzewing_eco: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS bronzewing_compact: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS bronzewing_fast: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS bronzewing_clip_eco: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS bronzewing_metal_eco: 32 passed; not applicable: antenna, levels

Record and fault items passed at every level (records 21, 21, 22, 22, 22 and 22 of theirs,
faults 2, 3, 3, 3, 4 and 4 of theirs), and every own check that follows each sign-off passed,
the routed equivalence at the base, derivative and speed grade and both ECO levels'
``equiv-synth`` among them. Every DEF was equal to the byte to the one signed off:

==================== ================================ ==============
Level                DEF equal to that of             sha256 begins
==================== ================================ ==============
bronzewing           signoff-07                       35efe32bc33a
bronzewing_eco       bronzewing_eco-02                7a8e5de826fd
bronzewing_compact   bronzewing_compact-01            3ebd28dc04dd
bronzewing_fast      fast-final-05                    a5fc05a0986d
bronzewing_clip_eco  clip-eco-07                      a39e429d0fd7
bronzewing_metal_eco metal-eco-01                     9810714041fb
==================== ================================ ==============

``git status --porcelain`` printed nothing at the end, so no generated record was rewritten.

Items closed
~~~~~~~~~~~~

These are the items of the request, in its order:

#. Lock. The lock was copied again with signoff/bronzewing_metal_eco.limits.toml, and the
   ``lock`` item passed at every level (3 of 3).
#. Interface. The status packet table and the section on the count state what ``CLIPPED``
   counts at each level: both clamps at ``bronzewing_clip_eco``, the upper clamp only at
   ``bronzewing_metal_eco``, 0 at the other four. The specification gives the new flag
   function, the change in metal, and the unchanged latency of 10 cycles.
#. Patches and bench. eco/metal/rtl.patch, model.patch and tb.patch are applied after release
   1.4's by ``make metal-eco-src``; the model and testbench patches were written from the
   interface document apart from the RTL patch. test=clipped opens with a dark frame of 8,180
   subpixels below 0 and 12 above 16,383, and all twelve runs compare ``CLIPPED`` in every
   status beat. The fault patch keeps the lower clamp in lane 1's flag and fails the bench
   (CLIPPED 2,057 where 12 is due). ``make check-metal-mutants`` catches 18 of 18 mutants (the
   lower clamp counted again, each lane stuck at 0 and at 1, the counter's), and
   ``check-metal-count`` tests the saturation. ``--only lock,design,bench`` passed in run
   metal-bench, recorded before the layout stage, and runs in CI.
#. Synthesis and the proof chain. The doubly patched RTL is the level's ``files.synth`` (run
   synth-metal-01, 49,812 cells with the macros). ``make LEVEL=clip_eco equiv-synth`` and
   ``LEVEL=metal_eco equiv-synth`` prove each patched RTL equal to its synthesized netlist
   (runs metal-equiv-clip and metal-equiv-metal, 2,437 points each, 15 and 14 s), and each
   fails on two swapped gate inputs. With the sign-off's equiv item (synthesized against
   routed) and lvs item (routed against the GDS), the chain from RTL to layout is proved at
   both ECO levels.
#. Feasibility. The record (runs, Feasibility of the metal-only patch) gives the SS slack of
   each ``out_clip`` D pin (120.9 to 172.3 ps), of every endpoint of 20 candidate nets as
   extracted and with 6 fF more, the free spares within 25 um of each flag, and the mapping
   with its expected slack.
#. The stage. ``make metal-eco`` finds exactly the four flag registers changed, reuses proved
   database nets (the old flag nets, complements of the sign bit, lane 1's sign copy), and
   takes one spare gate of group 40 for each flag: OA21, XOR2, AND2 and AO21, two with an
   input on the tie-low. No cell is added, removed, moved, resized or swapped, and no gate is
   left dead. The 13 changed nets are routed in a scratch layout that holds the other 69,930
   as special wiring, checked unchanged and spliced into the patched DEF. Setup was met
   without repair. ``make check-metal-connections`` (81 points proved) and
   ``check-metal-spares`` (4 used, 656 free) pass, each failing on two planted faults.
#. Mask list. ``make mask-list``: M1, M2, M3, M4, M5, V1, V2, V3 and V4 changed, no base layer
   and none of M6 to M9 or V5 to V8. It fails on a moved cell (``make mask-list-fails``). The
   change report cites it.
#. Sign-off configuration. signoff/bronzewing_metal_eco.toml holds the locked limits, the
   updated kit's views, the new netlist, and a ``[frozen]`` table against clip-eco-07's DEF
   that keeps ports, pins, pin order, outline, clock tree and base layers, and the layers M6
   to M9 and V5 to V8, with no ``except`` entry. Its fault items are a banned instance, a
   moved cell, a moved strap and the bench on the lower-clamp patch.
#. Targets. Every target is met (table below). The before-and-after table of every
   ``out_pix`` and ``out_clip`` register at SS (runs, Setup slack of the output registers)
   gives out_pix worst 91.9 ps before and 82.5 ps after, out_clip worst 51.6 ps after.
#. Change report. ``make metal-eco-report`` writes runs/metal_eco_changes.rst and .csv: 16
   reconnected pins, 4 spares with group, master and distances, 13 rerouted nets, no dead
   gate, each with its cause, and the mask list.
#. Hand-off. ``make handoff-metal-eco`` builds the views, views/metal_eco/ has four
   ``[[rebuilt]]`` entries (rebuilt 4 of 4), and the integration notes have a section on the
   metal-only ECO.
#. README. The README was cut from 788 to 302 lines: the design, one picture, the targets of
   every level, building and testing, and what is closed and open at the current release.
   The release history, item lists and fresh-clone records moved to these notes, each figure
   with its run.
#. Other levels and the fresh clone. The functional ECO's report inputs name release 1.4's
   three patch files, not the eco/ folder (ME-3). ``make signoff`` runs all six levels; in a
   fresh clone of 1a9f7e2 all six printed SIGNOFF PASS in one piece (run fresh18, 143 min
   51 s), the five released DEFs rebuilt to the byte, and the tree stayed clean.
#. Documents. The review has rows ME-1 to ME-4, and the README states release 1.5.

Nothing is pending in signoff/pending or tb/pending.

Figures of the metal-only ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off run is bronzewing_metal_eco-01 (SIGNOFF PASS, 31 checks) and its release run
bronzewing_metal_eco-02 (32 checks). The project's own checks ran on metal-eco-01 after
bronzewing_metal_eco-01.

============================ ============================================ ====================
Target                       Figure                                       Run or check
============================ ============================================ ====================
Power at SS, workload        88.9 mW (88.934), 68.1 mW of it in the SRAMs bronzewing_metal_eco-01
Flops behind a clock gate    97.3% (15,338 of 15,768), the 60 spare       ``make
                             flops apart                                  check-clock-gating``
Throughput                   500 quads per 1,000 clocks                   bronzewing_metal_eco-01
Latency                      10 cycles on the patched RTL                 ``make LEVEL=metal_eco
                                                                          check-latency``
Cells after synthesis        49,798 (49,812 with the macros)              synth-metal-01
Die area                     66,662.9 um2, the functional ECO's           bronzewing_metal_eco-01
Setup, routed, SS            +34.1 ps (rx_rst_n to rx_ready), +36.7 ps    bronzewing_metal_eco-01
                             between registers (u_correct/unmix_low to
                             u_correct/unmixed[59])
Hold, routed, FF             +9.7 ps, the scan shift path                 bronzewing_metal_eco-01
                             u_coef_engine/node_difference[49] to [18]
Output registers, SS         out_pix worst +82.5 ps (was +91.9), out_clip ``make metal-endpoints``
                             worst +51.6 ps (was +120.9)
Hold into the SRAMs, FF      +29.5 ps                                     ``make sram-gates``
SRAM gate enables, SS        +140.0 ps, pin slew at most 31.6 ps          ``make sram-gates``
Port register skew, SS       10.8 ps                                      bronzewing_metal_eco-01
Register skew, SS            isp_clk 43.0 ps, rx_clk 11.6 ps, spare flops ``make
                             apart                                        metal-clock-figures``
Static IR drop per rail, SS  0.49% (3.1 mV)                               bronzewing_metal_eco-01
DRC, LVS, router             0 markers judged, LVS 7 of 7, 0 router       bronzewing_metal_eco-01
                             violations
SLVT share                   0.03%                                        ``make check-slvt``
Banned instances             0                                            ``make check-banned``
Cells changed                0 added, removed, resized, moved or swapped  bronzewing_metal_eco-01,
                                                                          ``check_eco_frozen.py
                                                                          --same-cells``
Changes                      16 pins, 4 spares, 13 nets, 0 dead gates     ``make metal-eco-report``
Spares                       4 used in group 40 (4.4 to 20.2 um from the  ``make
                             flags), 656 free, worst reach 20.3 um        check-metal-spares``
Scan chains                  16 chains of 962 to 1,040 flops, 15,764 in   ``make check-scan``
                             all, every chain shifts
Reset                        no checked output X after both resets        ``make check-reset-x``
Line and branch coverage     99.5%, 98.7% (patched RTL)                   bronzewing_metal_eco-01
Mutants                      28 of 30, 19 of 20 in control logic; 18 of   bronzewing_metal_eco-01,
                             18 of the new logic                          ``check-metal-mutants``
============================ ============================================ ====================

Open points
~~~~~~~~~~~

- The feasibility record expected the flags' slack 30 ps below the old paths, which was short
  by up to 62 ps (out_clip[2] at +51.6 ps after, +114.1 ps expected). The tapped ``out_pix``
  endpoints stayed within its bound (worst +82.5 ps against +66.2 ps expected).
- The rerouted nets keep the LEF's spacing to the held clock trunks, not the trunks'
  double-spacing rule.
- Release 1.4's connection check does not serve this level unchanged: the level's synthesis
  leaves two header bits of the splitter out of about 75 cones that the database keeps, so
  ``make check-metal-connections`` proves those points equal in function.
- The abstract's pins come in another order than the functional ECO's, because the database is
  read back from the spliced DEF; the pins and their shapes are the same.
- The change report measures spare distances from cell centre to cell centre and wire lengths
  from the DEF's path points.
- The DRC deck ran one draw of windows at this level.

Release 1.4
-----------

Release 1.4 adds the block's first functional ECO, ``bronzewing_clip_eco``. The status beat
gains ``CLIPPED`` in bits 63:43, the number of output subpixels since the previous status
beat whose rounded value the final clamp limited, saturating at 2,097,151. The ECO is taken
on the routed database of the kit update ECO (run eco-06, signed off as bronzewing_eco-02),
with the outline, pins, macros, power grid and clock tree held. The patch is the
difference between the patched RTL's synthesis and the database at every register and
port. It adds 228 cells and removes 182, and no cell of the database moved. The same ECO
places 60 groups of spare cells (660 cells, 1.01% of the instances), with every functional
register within 20.3 um of one, for a later change in the metal layers alone. The RTL,
testbench and model changes are patches in eco/, and the four released levels are
unchanged.

Sign-off runs
~~~~~~~~~~~~~

Release 1.4 is commit 38aca9e. The functional ECO's layout inputs are those of commit
5a1807a, built by ``make clip-eco`` in run clip-eco-07. Its record run, ``signoff run
signoff/bronzewing_clip_eco.toml --record`` (bronzewing_clip_eco-03, at commit a7ca58e,
which adds the SAT proof's test and the rebuilt views to 5a1807a), ended in "SIGNOFF PASS
bronzewing_clip_eco: 31 passed; not applicable: antenna, levels, record". Its release run,
``--release`` at commit 8cc7cae (bronzewing_clip_eco-04), ended in "SIGNOFF PASS
bronzewing_clip_eco: 32 passed; not applicable: antenna, levels" with record 22 of 22 and
faults 4 of 4.

The commits from 8cc7cae to 38aca9e add the clock figures with the spare flops apart, a
make target of the power page and the tools notes. The commits after 38aca9e change
documents, give the power page's generator a title and target of the page's own, and add
the mutant check of the new logic (``make check-clip-mutants``). None of them changes an
input of the layout or of the sign-off.

Fresh clone
~~~~~~~~~~~

``make signoff SIGNOFF_JOBS=8`` in a fresh clone of 38aca9e with an empty HOME and an
empty build folder, beside the lock folder (run fresh17, 105 GB free at the start), ran all
five levels in one piece in 113 min 34 s. It printed these lines, with every record
compared and every fault item passing::

    SIGNOFF PASS bronzewing: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS bronzewing_eco: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS bronzewing_compact: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS bronzewing_fast: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS bronzewing_clip_eco: 32 passed; not applicable: antenna, levels

Every DEF was equal to the byte to the one signed off:

=================== ================================ ==============
Level               DEF equal to that of             sha256 begins
=================== ================================ ==============
bronzewing          signoff-07                       35efe32bc33a
bronzewing_eco      bronzewing_eco-02                7a8e5de826fd
bronzewing_compact  bronzewing_compact-01            3ebd28dc04dd
bronzewing_fast     fast-final-05                    a5fc05a0986d
bronzewing_clip_eco clip-eco-07                      a39e429d0fd7
=================== ================================ ==============

Every own check that ``make signoff`` runs after each sign-off passed at every level. Among
them were the routed equivalence proofs of the base, the derivative and the speed grade
(EQUIVALENT). For the functional ECO they were the banned-cell, frozen-grid, SLVT (0.03%),
scan shift, reset, gating (97.3%), view, SRAM gate (enables at least +140.0 ps, hold at
least +29.5 ps), latency (10 cycles), saturation, connection, spare and change-report
checks and the clock figures. The figures equal those below. The change reports rewrote
only their commit lines, runs/eco.rst to 3f7fe85 and runs/clip_eco_changes.rst to 3aad1fb,
the last commits that changed a file that their inputs name (``tools/tools.mk`` and
``clip_eco.mk``). This also closes release 1.3's open point, whose fresh clone had stopped
on a full disk (run record "Whole sign-off runs", section Release 1.4).

Release 1.4 rebuilds the same base, ECO, compact and speed grade DEFs as release 1.3, to the
byte.

Items closed
~~~~~~~~~~~~

These are the items of the request, in its order:

#. Lock. The lock was copied again with signoff/bronzewing_clip_eco.limits.toml, and the
   ``lock`` item passed at every level (3 of 3), with rtl/, tb/ and model/ equal to release
   1.3.
#. Interface. ``CLIPPED`` (bits 63:43) is in the status packet table of the interface
   document, with the ISP reset, receiver reset and aborted frame. The specification has a
   section on the flags, the counter, their clock gates and the unchanged latency of 10
   cycles.
#. Patches and bench. eco/rtl.patch, eco/model.patch and eco/tb.patch are applied to a copy
   by ``make clip-eco-src``. Twelve bench runs compare CLIPPED in every status beat,
   test=clipped among them. The saturation is tested on the output stage alone (``make
   check-clip-count``, failing on a wrapped count). Coverage is 99.5% of lines and 98.7% of
   branches, mutants 28 of 30 and 19 of 20 on the patched RTL, and 12 of 12 mutants of the
   new logic (``make check-clip-mutants``). ``--only lock,design,bench`` passed in run
   clip-bench and in CI, but not before the layout work as asked.
#. Synthesis. The equivalence trial (run clip-equiv-trial) proved the released ECO netlist
   equal to the compact derivative's netlist of the same RTL on the updated kit, 6 of 6
   items with nothing undecided, so the proof accepts the other form of the product trees.
   The patch was synthesized on the installed kit with the base's settings and choices
   (49,999 standard cells, synth-clip-01, run size record).
#. The patch on the database. ``make clip-eco`` rewires 441 register inputs, adds 25
   registers and a gate, splits the 80 ties of the kept constant bits and removes 102 dead
   gates. Every new cell goes through the banned-master replacement (none needed), the
   largest move of an existing cell is 0.000 um, and the counter has its own gate. The new
   flops are stitched into chains 7 and 8 (962 to 1,040 flops a chain). ``make
   check-clip-connections`` passes and fails on its two planted faults. The ECO run record
   has runs clip-eco-01 to -07 with cause and fix.
#. Spare cells. 60 groups of 660 cells (1.01%) are placed, with a worst reach of 20.3 um
   against 25 um, and the spare flops sit on isp_clk leaves off the chains. ``make
   check-spares`` passes, and fails on a spare in use and on a group moved away. The
   physical design document shows the groups.
#. Sign-off configuration. signoff/bronzewing_clip_eco.toml holds the locked limits, the
   updated kit's views, the patch's netlist and a ``[frozen]`` table against the kit update
   ECO's final DEF. The table covers ports, pins, pin order, outline and clock tree, with
   every added clock cell and sink under ``except``, and M8, M9, V7 and V8. It has four
   fault items: a banned instance, an unlogged move, a moved strap, and the bench on a patch
   that drops the field.
#. Targets. Every target is met (table below), with power 88.9 mW at SS against 97 mW.
#. Change report. runs/clip_eco_changes.rst and .csv list 1,084 instance changes by class,
   each with its cause.
#. Hand-off. ``make handoff-clip-eco`` builds the views, views/clip_eco/ has four
   ``[[rebuilt]]`` entries (rebuilt 4 of 4), and the integration notes have a section on
   the functional ECO.
#. Other levels and the fresh clone. ``make signoff`` runs all five levels. In a fresh clone
   of 38aca9e all five printed SIGNOFF PASS in one piece, in 113 min 34 s, with the four
   released DEFs rebuilt to the byte.
#. Documents. The review has rows FE-1 to FE-5, and the targets table has the functional
   ECO's column.

Nothing was pending in signoff/pending or tb/pending.

Figures of the functional ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off run is bronzewing_clip_eco-03 (SIGNOFF PASS, 31 checks, with its own locked
limits) and its release run bronzewing_clip_eco-04 (32 checks). The project's own checks
ran on clip-eco-07.

============================ ============================================ ====================
Target                       Figure                                       Run or check
============================ ============================================ ====================
Power at SS, workload        88.9 mW, 68.1 mW of it in the SRAMs          bronzewing_clip_eco-03,
                                                                          eco-power-01
Flops behind a clock gate    97.3% (15,338 of 15,768), the 60 spare       ``make
                             flops apart                                  check-clock-gating``
Throughput                   500 quads per 1,000 clocks                   bronzewing_clip_eco-03
Latency                      10 cycles on the patched RTL                 ``make LEVEL=clip_eco
                                                                          check-latency``
Cells after synthesis        49,999, the patched RTL synthesized like the synth-clip-01
                             base (the patch adds 228 cells and removes
                             182)
Die area                     66,662.9 um2 as the base, core 1.600:1       bronzewing_clip_eco-03
                             (goals: the base's area, aspect 1.595 to
                             1.605)
Utilization                  The ECO's floorplan
Setup, routed, SS            +34.1 ps (rx_rst_n to rx_ready), +36.7 ps    bronzewing_clip_eco-03
                             between registers
Hold, routed, FF             +9.7 ps, a scan shift path in the            bronzewing_clip_eco-03
                             coefficient engine
Hold into the SRAMs, FF      +29.5 ps                                     ``make sram-gates``,
                                                                          bronzewing_clip_eco-03
SRAM gate enables, SS        +140.0 ps                                    ``make sram-gates``,
                                                                          bronzewing_clip_eco-03
Port register skew, SS       10.8 ps (isp_clk), 7.1 ps (rx_clk)           bronzewing_clip_eco-03
Static IR drop per rail, SS  0.49% (3.1 mV)                               bronzewing_clip_eco-03
DRC markers judged           0 in the sign-off's draw, 139 of 693 windows bronzewing_clip_eco-03
SLVT share                   0.03%                                        ``make check-slvt``
Banned instances             0                                            ``make check-banned``
Changed instances            1,084, each with its cause: 228 cells of     ``make
                             the function cone (441 connections), 80      clip-eco-report``
                             split constants, 102 dead gates, 1 clock
                             buffer, 660 spares and 13 repair cells, and
                             50 scan connections
Line and branch coverage     99.5%, 98.7% (patched RTL)                   bronzewing_clip_eco-03
Mutants caught               28 of 30, 19 of 20 (patched RTL)             bronzewing_clip_eco-03
Random compare points        817 of 49,610                                bronzewing_clip_eco-03
isp_clk insertion, SS        387.2 to 431.3 ps at the registers, 372.1 to ``make
                             417.7 ps at the SRAM pins, 44.1 ps of skew   clip-clock-figures``
isp_clk insertion, FF        214.4 to 240.7 ps, 207.3 to 236.5 ps,        ``make
                             26.3 ps (spare flops apart)                  clip-clock-figures``
rx_clk insertion, SS         343.3 to 354.7 ps, 11.4 ps of skew           ``make
                                                                          clip-clock-figures``
rx_clk insertion, FF         178.9 to 192.2 ps, 13.3 ps                   ``make
                                                                          clip-clock-figures``
Scan chains                  16 chains of 962 to 1,040 flops, 15,764 in   ``make scan-lengths``
                             all
============================ ============================================ ====================

Open points at release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~

- The functional ECO's sign-off first failed its RTL comparison on a correct database
  (bronzewing_clip_eco-02, clip-eco-05). 608 product registers of the correction unit,
  which the patch does not touch, had no partner while the patch copied 302 gates of wide
  support. With those nets proved by SAT and taken from the database (202 copies) every
  register pairs. Why the command's pairing depended on the copies was not found (run
  record "Functional ECO").
- ``make LEVEL=clip_eco equiv-routed`` on clip-eco-07 ended INCONCLUSIVE (exit 2) after
  507 s with no relation between the registers. Two tries in its job folder, with the
  resets named (``reset``, 8 cycles) and then with the base's synthesis stages as hints in
  place of the patched synthesis's, ended the same after 611 and 625 s (2,269 registers
  without a partner). The sign-off's equiv item (the routed netlist against the patch's
  netlist) and rtl item (against the patched RTL) passed in bronzewing_clip_eco-03 and -04.
- ``--only lock,design,bench`` was run and passed after the ECO stage (run clip-bench, and
  in CI). No earlier run is on record.
- No bench run reaches the saturation of CLIPPED.
- The sign-off's two mutant draws put no mutant into the new flags or counter. The 12
  mutants of the new logic are caught on two of the twelve bench runs. The four survivors
  of the second draw are listed in the verification document.
- The sign-off prints 126.2 ps of isp_clk register skew for the functional ECO
  (bronzewing_clip_eco-03) against 40.0 ps for the kit update ECO, because the 60 spare
  flops sit on the nearest leaf, gated or not (292.3 to 428.1 ps at SS).
- The new flops went to chains 7 and 8, which now hold 980 and 1,000 flops, within the
  base's spread of 962 to 1,040.
- The Bronzewing-XTC power breakdown reads the run folders signoff-04 to bronzewing_fast-02,
  which are not kept. The functional ECO's breakdown stands beside a new run of the kit
  update ECO's power item on its signed-off DEF (eco-power-01, run record "Functional ECO
  power breakdown").
- The DRC deck checked 139 of the functional ECO's 693 windows in each of its two sign-off
  runs. No further draws were run for it.

Release 1.3
-----------

Release 1.3 adds the faster speed grade, ``bronzewing_fast``. It is the compact derivative
with ``isp_clk`` at 1.25 GHz (0.800 ns), with release 1.1's RTL and function and the compact
derivative's outline, keep-out, pins, supply pins and kit, so that it can take the compact
derivative's place in the chip. It closes with SLVT cells on 10.47% of the instances, the
output stage's port cells in a band beside their pins, and a wire rule on the clock tree
that brings the isp_clk skew to 37.3 ps at SS. The base, the ECO and the compact derivative
are unchanged, to the byte of their DEFs.

Sign-off runs
~~~~~~~~~~~~~

Release 1.3 is commit eb8eda2, and the commits after it change documents only. The speed
grade is built by ``make layout-fast`` from the layout inputs of commit 5e0567d (run
fast-final-05). Its record run, ``signoff run signoff/bronzewing_fast.toml --record``
(bronzewing_fast-02, at commit 952a458), ended in "SIGNOFF PASS bronzewing_fast: 30 passed;
not applicable: frozen, antenna, levels, record". Its release run, at commit 1db024d,
ended in "SIGNOFF PASS bronzewing_fast: 31 passed; not applicable: frozen, antenna, levels"
with record 22 of 22.

eb8eda2 differs from 1db024d in the functional constraints only, in the branch that the
levels at 1.1 GHz take. A first fresh-clone ``make signoff`` of 1db024d failed the base's
record item, whose count of exceptions had risen from 16 to 17 when the reset ports' bound
was split in two, and eb8eda2 keeps one bound there (run record "Whole sign-off runs",
section Release 1.3).

Fresh clones
~~~~~~~~~~~~

``make signoff SIGNOFF_JOBS=8`` in a fresh clone of eb8eda2 with an empty HOME, beside the
lock folder, printed SIGNOFF PASS for the base (31 passed) and the ECO (32 passed), each
with its record compared and every own check passing. The base DEF was equal to the byte
to signoff-07's and the ECO DEF to bronzewing_eco-02's. It rebuilt the compact
derivative's DEF equal to bronzewing_compact-01's, and a second fresh clone rebuilt the
speed grade's DEF equal to fast-final-05's (bronzewing_fast-02).

Both clones' sign-offs of those two levels then stopped when the disk filled, and were
started again in the same clones. There they printed "SIGNOFF PASS bronzewing_compact: 31
passed" and "SIGNOFF PASS bronzewing_fast: 31 passed", each with record 22 of 22 and faults
3 of 3. The own checks that ``make signoff`` runs after those two sign-offs were still
running when the release was recorded. Release 1.4's fresh clone (run fresh17) closed this
point.

Release 1.3 rebuilds the same base, ECO and compact DEFs as release 1.2, to the byte.

Items closed
~~~~~~~~~~~~

- The speed grade's level, configuration and design description with its locked limits.
  ``--only design,bench`` passed before the first layout (run fast-db).
- The functional constraints take the ISP and receiver periods from the level. isp_rst_n
  and the crossings are bounded by 0.800 ns and rx_rst_n by 0.909 ns, and the other levels'
  constraints are unchanged line for line.
- The trial at the new clock (run record "Speed grade trial").
- Each path group closed at its cause (run record "Closure of the faster speed grade").
  out_ready is closed by a band beside the pins and by leaving its registers ungated, the
  clock skew by a wire rule on the tree (37.3 ps against release 1.2's 50.1 ps), SLVT by a
  Vt recovery after global routing, and the test_mode nets' slew by a repair with their
  case analysis released.
- The SRAM gate enables at +57.3 ps at SS without a change to their logic.
- No RTL change, so no define, no rewritten fault patch and no new latency fault.
- The speed grade's views (views/fast/) and integration notes.
- The review rows FS-1 to FS-5.

Nothing was pending in signoff/pending or tb/pending.

Figures of the speed grade
~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off run is bronzewing_fast-02 (SIGNOFF PASS, 30 checks, with its own locked
limits). The project's own checks ran with ``LEVEL=fast`` on the layout of fast-final-05.

============================ ============================================ ====================
Target                       Figure                                       Run or check
============================ ============================================ ====================
Power at SS, workload        94.6 mW, 68.4 mW of it in the SRAMs, against bronzewing_fast-02
                             at most 101 mW in its own limits
Leakage at SS                2.41 mW, of the standard cells 0.609 mW, of  bronzewing_fast-02
                             SLVT cells 0.418 mW
Flops behind a clock gate    96.7% (15,224 of 15,743), the 64 flags and   ``check-clock-gating``
                             the 89 registers that out_ready enables
                             ungated
Throughput                   500 quads per 1,000 clocks, 625 million      bronzewing_fast-02
                             quads a second at 1.25 GHz
Latency                      10 cycles, same RTL                          ``check-latency``
Cells after synthesis        50,430 (updated kit, SLVT available, isp_clk bronzewing_fast-02
                             at 800 ps)
Die area                     The compact derivative's (its goal: 56,176   bronzewing_fast-02
                             to 56,178 um2), core 1.600:1
Utilization                  65.25% at the floorplan (reported, no band), ``check-floorplan``
                             68.0% routed
Setup, placed, SS            -43.6 ps (isp_clk, ``u_correct/q[65]``),     ``path-groups``,
                             +12.0 ps on rx_ready's reset path            fast-final-05
Setup, routed, SS            +20.4 ps between registers, +27.4 ps         bronzewing_fast-02
                             rx_rst_n to rx_ready, +42.3 ps out_ready to
                             the output stage, +122.9 ps isp_rst_n to
                             out_valid
Hold, routed, FF             +8.4 ps, out_ready into ``fifo_count[3]``    bronzewing_fast-02
Hold into the SRAMs, FF      +22.0 ps                                     bronzewing_fast-02
SRAM gate enables, SS        +57.3 ps                                     ``sram-gates``,
                                                                          bronzewing_fast-02
SRAM clock pin slew          31.6 ps                                      ``sram-gates``,
                                                                          bronzewing_fast-02
Port register skew, SS       17.5 ps (the sign-off's figure)              bronzewing_fast-02
Static IR drop per rail, SS  1.22% (7.7 mV)                               bronzewing_fast-02
DRC markers judged           0 in the sign-off's draw, 114 of 570 windows bronzewing_fast-02
SLVT share                   10.47% (7,116 of 67,939)                     ``check-slvt``
Banned instances             0                                            ``check-banned``
Line and branch coverage     99.4%, 99.0%                                 bronzewing_fast-02
Mutants caught               28 of 30, 19 of 20                           bronzewing_fast-02
Random compare points        845                                          bronzewing_fast-02
isp_clk insertion, SS        410.9 to 447.7 ps at the registers, 386.0 to ``clock-figures``
                             451.2 ps at the SRAM pins, 36.8 ps of skew
isp_clk insertion, FF        229.9 to 253.2 ps, 218.0 to 253.0 ps,        ``clock-figures``
                             23.3 ps
rx_clk insertion, SS         326.4 to 342.4 ps, 16.0 ps of skew (timed at ``clock-figures``
                             1.600 ns)
rx_clk insertion, FF         171.6 to 184.4 ps, 12.8 ps                   ``clock-figures``
Scan chains                  16 chains of 966 to 1,039 flops, 15,739 in   ``scan-lengths``
                             all
============================ ============================================ ====================

Open points at release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~

- The speed grade times the receiver at 1.600 ns (625 MHz), not at the plan's 1.818 ns. The
  locked bench runs the receiver at twice the ISP period, and the sign-off computes the
  workload's power only at the periods that the mode signs off. Power failed in fast-try1
  with rx_clk at 1.818 ns. 1.600 ns is tighter than the limits' 1.818 ns, so the receiver's
  timing at 550 MHz is covered, but the speed grade's constraints and views state 1.600 ns.
- out_ready, placed beside its registers, reaches ``fifo_count[3]`` with +8.4 ps at FF
  against an input delay of 0 ps (bronzewing_fast-02). Its placement ends at -43.6 ps with
  ideal clocks (``make LEVEL=fast path-groups``), within the -45 ps that the base allows
  itself there, and the repair after the tree closes it.
- The speed grade's SRAM clock pins lie 51.8 ps before to 14.6 ps after the registers' mean
  at SS, against 22.4 ps before to 18.4 ps after in release 1.2 (``make LEVEL=compact
  sram-gates`` on bronzewing_compact-01). The feeds' balance of ``flow/post_cts.tcl`` is
  kept, but with the wire rule on the tree it lands less evenly. Enables (+57.3 ps), hold
  (+22.0 ps) and slew (31.6 ps) still meet their targets.
- Beside the 64 per-field flags, the 89 registers that out_ready enables keep their
  multiplexers (run record "Closure of the faster speed grade").
- The Vt recovery leaves 7,116 SLVT cells, with 0.418 mW of leakage at SS.
- The DRC deck checked 114 of the speed grade's 570 windows in its sign-off draw. No further
  draws were run for it.
- ``make path-groups`` uses the layout tool's timer with the sign-off's parasitics.
- The fresh clone's own checks after the derivative's and the speed grade's sign-offs had
  not finished (section Fresh clones above).

Release 1.2
-----------

Release 1.2 adds the block's first derivative, ``bronzewing_compact``. It has the release
1.1 RTL, ports, clocks, modes, port budgets, testbench and reference model in a 298.512 x
188.190 um outline (56,177.0 um2, 15.7% below the base's 66,662.9 um2), at 65.09%
utilization against the base's 54.01%. It is synthesized and laid out on the updated kit,
so no kit ECO follows it and it holds no banned master. The base and the ECO of release
1.1 are unchanged.

Sign-off runs
~~~~~~~~~~~~~

Release 1.2 is commit b748bdd. The derivative is built by ``make layout-compact`` from the
layout inputs of commit 1fb10cb and passed ``signoff run signoff/bronzewing_compact.toml``
in full in run bronzewing_compact-01 (SIGNOFF PASS, 30 checks, with its own locked
limits). ``signoff run signoff/bronzewing_compact.toml --release`` ended in SIGNOFF PASS at
commit 77be18e (31 passed, record 22 of 22). The commits between change CI's make target
only.

Fresh clone
~~~~~~~~~~~

``make signoff SIGNOFF_JOBS=8`` in a fresh clone of b748bdd with an empty HOME, beside the
lock folder, rebuilt all three levels in 81 min 21 s. It printed SIGNOFF PASS for the base
(31 passed), the ECO (32 passed) and the derivative (31 passed), each with its record
compared. The base DEF was equal to the byte to signoff-07's, the ECO DEF to
bronzewing_eco-02's and the derivative's to bronzewing_compact-01's, every own check
passed, and the figures equal those below. ``make eco-report`` rewrote the commit line of
runs/eco.rst to d37da69, the last commit that changed a file that the ECO's stamps hash,
and nothing else in it (run record "Whole sign-off runs", section Release 1.2).

Release 1.2 rebuilds the same base and ECO DEFs as release 1.1, to the byte.

Items closed
~~~~~~~~~~~~

- The derivative's level and configuration with its locked limits.
- Its synthesis on the updated kit, with no banned master in the final netlist.
- Its outline at 65.09% of the core less the keep-out, with the base's keep-out, frozen when
  first laid out (run record "Compact outline").
- Its floorplan, pins and grid on the new outline, with every M6 and M7 strap over the
  macros kept (5.2 mV of drop at SS).
- The floorplan coordinates as settings of each level, with the base's values unchanged.
- The cause of the 64 ungated per-field flags (tools notes, section Synthesis log of
  release 1.2).
- The derivative's views (views/compact/) and integration notes.
- The review rows CD-1 to CD-4.

Nothing was pending in signoff/pending or tb/pending.

Figures of the compact derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off run is bronzewing_compact-01. The project's own checks ran with
``LEVEL=compact`` on the layout that it signed off.

============================ ============================================ ====================
Target                       Figure                                       Run or check
============================ ============================================ ====================
Power at SS, workload        88.9 mW, 68.1 mW of it in the SRAMs, against bronzewing_compact-01
                             at most 97 mW in its own limits
Flops behind a clock gate    97.3% (15,313 of 15,743), the 64 per-field   ``check-clock-gating``
                             flags still ungated
Throughput                   500 quads per 1,000 clocks                   bronzewing_compact-01
Latency                      Release 1.1's RTL
Cells after synthesis        49,490 (synthesized on the updated kit)      bronzewing_compact-01
Die area                     298.512 x 188.190 um, 56,177.0 um2 (its      bronzewing_compact-01
                             goal: 54,500 to 57,500 um2), core 1.600:1
                             (goal 1.595 to 1.605)
Utilization                  65.09% (band 64.5% to 65.5%)                 ``check-floorplan``
Setup, placed, SS            -33.9 ps (isp_clk), +686.5 ps (rx_clk),      ``timing``
                             +10.9 ps on rx_ready's reset path
Setup, routed, SS            +20.0 ps (rx_rst_n to rx_ready), +27.5 ps    bronzewing_compact-01
                             between registers
Hold, routed, FF             +8.2 ps, a scan input in the coefficient     bronzewing_compact-01
                             engine
Hold into the SRAMs, FF      +28.2 ps                                     ``sram-gates``,
                                                                          bronzewing_compact-01
SRAM gate enables, SS        +120.5 ps                                    ``sram-gates``,
                                                                          bronzewing_compact-01
Port register skew, SS       18.0 ps (isp_clk), 9.2 ps (rx_clk)           bronzewing_compact-01
Static IR drop per rail, SS  0.82% (5.2 mV)                               bronzewing_compact-01
DRC markers judged           0 in four draws, 263 of 570 windows          bronzewing_compact-01,
                                                                          compact-drc-seed19,
                                                                          2 and 6
SLVT share                   0.00%                                        ``check-slvt``
Banned instances             0                                            ``check-banned``
Line and branch coverage     99.4%, 99.0%                                 bronzewing_compact-01
Mutants caught               28 of 30, 19 of 20                           bronzewing_compact-01
Random compare points        818                                          bronzewing_compact-01
isp_clk insertion, SS        433.5 to 483.6 ps at the registers, 438.8 to ``clock-figures``
                             477.8 ps at the SRAM pins, 50.1 ps of skew
isp_clk insertion, FF        237.1 to 272.6 ps, 236.2 to 274.6 ps,        ``clock-figures``
                             35.5 ps
rx_clk insertion, SS         315.3 to 330.3 ps, 15.0 ps of skew           ``clock-figures``
rx_clk insertion, FF         171.8 to 184.5 ps, 12.7 ps                   ``clock-figures``
Scan chains                  16 chains of 962 to 1,040 flops, 15,739 in   ``scan-lengths``
                             all
============================ ============================================ ====================

Open points of releases 1.0 to 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The DRC coverage of 95% of the windows that release 1.1 asked for was not reached. Four
  draws of each release 1.1 GDS (the sign-off run's own and seeds 19, 2 and 6) checked 292
  of the 693 windows of the base and the same 292 of the ECO, with no marker judged (run
  record "Whole sign-off runs", section DRC draws of release 1.1). The derivative was held
  to the same draws, and four draws of its GDS checked 263 of its 570 windows (46%), with no
  marker judged. The command's draws return to the same windows. The window files of 45
  seeds, cut on an earlier layout of the same die and not checked, held about 565 distinct
  windows. The other windows have not been checked by the deck.
- The latency is not printed by the sign-off bench, because the locked bench may not reach
  inside the design and the window register is not visible at the ports. In every bench
  run an assertion in the RTL checks the 14-cycle bound on every quad that it can judge,
  and the deeper-pipeline fault shows it failing.
- The SRAM timing views are typical only, so every path through the macros, the SRAM
  gates' enables included, is an estimate.
- The power of the SRAMs rests on the fixed power that the limits add (64 mW of the
  88.6 mW).
- The sign-off command's RTL comparison leaves 816 of its 49,535 compare points to random
  runs (signoff-07). All are next states of product registers and of sums of products.
- Rebuilt cones in the datapath's stage registers failed the command's register-by-register
  comparison in signoff-06 while the proof passed, so timing repair rebuilds none. The
  stock flow does not pass that setting to placement repair, which in the derivative
  rebuilt 102 cones and failed the same comparison (compact-try1). The base keeps release
  1.1's placement repair, which rebuilt no cone.
- Synthesis over the unit borders gates the 64 per-field flags, but on that netlist the
  derivative's placement took the correction unit into the west band and missed setup by
  54.6 ps, and a guide region for the unit moved other units out by up to 176 um. The
  derivative keeps the borders too (run record "Closure of the compact derivative").
- The isp_clk skew over the registers rose from 33.0 to 43.9 ps at SS in release 1.1. The
  port register skew that the limits judge is 14.3 ps. In the derivative the isp_clk
  registers are clocked about 55 ps later at SS (433.5 to 483.6 ps) with 50.1 ps of skew,
  and its port register skew is 18.0 ps.
- On the netlist that the derivative signs off, global placement puts the correction unit
  between the grid pair and the window. Its placement repair ends at -33.9 ps at SS with
  ideal clocks, where the base's met the clock, and the repair after the clock tree closes
  it to +27.5 ps between registers. Another synthesis can move that unit. Its congestion
  map was drawn on the globally routed DEF, and its own global route reported no overflow.
- The abstract LEF makes every other part of M1 to M7 an obstruction.
- The worst setup path, rx_rst_n to rx_ready (179 ps from port to port), has +21.3 ps in
  signoff-07.
- The base holds only AOI211 and AOI221 of the banned families. All 25 families were
  replaced on a planted copy of the base without routing or timing.
- The flow's own static drop estimate reads several times the sign-off figure of 3.1 mV
  from the workload's activity. The derivative's sign-off figure is 5.2 mV, from its higher
  current density.

Release 1.1
-----------

Release 1.1 is the block's first power recovery. Each SRAM macro is clocked only in the
cycles in which it is read or written, and 97.3% of the flops sit behind a clock gate, so
the power at SS over the workload fell from 129.7 mW in release 1.0 to 88.6 mW. The ports,
the outline, the pins, the macro placement and the power grid are those of release 1.0, and
the testbench and the reference model are release 1.0's, locked with the limits.

Sign-off runs
~~~~~~~~~~~~~

Release 1.1 is commit c508a81. The base layout, built by ``make final`` from commit
7ca0d3f, passed ``signoff run signoff/bronzewing.toml`` in full in run signoff-07 (SIGNOFF
PASS, 30 checks, the locked limits and the locked testbench compared). The kit update ECO
on that database, built by ``make eco`` (run eco-06), passed ``signoff run
signoff/bronzewing_eco.toml`` in full in run bronzewing_eco-02 (SIGNOFF PASS, 31 checks).

``signoff run signoff/bronzewing.toml --release`` ended in SIGNOFF PASS at commit e622c52
(31 passed), and ``signoff run signoff/bronzewing_eco.toml --release`` in SIGNOFF PASS at
commit 4067d49 (32 passed). Their design, constraints, flow and sign-off configurations are
those of c508a81, and the commits between change make targets and documents only (run
record "Whole sign-off runs", section Release runs of release 1.1).

Fresh clone
~~~~~~~~~~~

``make signoff SIGNOFF_JOBS=8`` in a fresh clone of c508a81 with an empty HOME, beside the
lock folder, rebuilt the netlist, both databases and their views in about 67 minutes. It
printed SIGNOFF PASS for the base (31 passed) and for the ECO (32 passed), with every own
check passing, the base DEF equal to the byte to signoff-07's, and the figures below.

Items closed
~~~~~~~~~~~~

- SRAM clock gating behind each wrapper's gate, with the enable's budget in the
  specification and at least +28.8 ps of hold into every macro at FF.
- Register gating to 97.3% of the flops.
- Power at SS over the workload of 88.6 mW (base) and 88.8 mW (ECO), against the 97 mW
  target.
- The SV-276 index reads bounded by an assertion that every bench run checks.
- The ECO's replacement of every banned master.
- The hand-off views of both databases (views/, views/eco/).
- Every target of release 1.0 at the same outline.

Nothing was pending in signoff/pending or tb/pending.

Figures of the base and the kit update ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The base's sign-off run is signoff-07 and the ECO's bronzewing_eco-02. The project's own
checks ran on the layout of 7ca0d3f (the clock figures in run clocks-03) and on eco-06.
Where the ECO's figure is not given, it is the base's, because the ECO keeps the base's
netlist, floorplan, tree and RTL and is not placed again.

============================ ============================================ ====================
Target                       Base                                         Run or check
============================ ============================================ ====================
Power at SS, workload        88.6 mW, 68.1 mW of it in the SRAMs (64.0 mW signoff-07
                             of that fixed by the limits), against 129.7
                             mW in release 1.0
Flops behind a clock gate    97.3% (15,313 of 15,743)                     clocks-03
Throughput                   500 quads per 1,000 clocks (line_rate_ratio  signoff-07
                             1), bench test=workload
Latency                      10 cycles, the largest over every judged     ``check-latency``
                             quad (RTL)
Cells after synthesis        49,705                                       signoff-07
Die area                     325.296 x 204.930 um, 66,662.9 um2           signoff-07
Utilization                  54.01%                                       ``check-floorplan``
Setup, placed, SS            +11.6 ps (isp_clk), +11.3 ps on rx_ready's   ``timing``
                             reset path
Setup, routed, SS            +21.3 ps (rx_rst_n to rx_ready), +41.6 ps    signoff-07
                             between registers
Hold, routed, FF             +8.9 ps, rx_data[55] into the input FIFO     signoff-07
Hold into the SRAMs, FF      +28.8 ps, the least of the fourteen macros   ``sram-gates``, signoff-07
SRAM gate enables, SS        +164.6 ps, the least of the fourteen gates   ``sram-gates``, signoff-07
Port register skew, SS       14.3 ps (isp_clk), 6.8 ps (rx_clk)           signoff-07
Static IR drop per rail, SS  0.49% (3.1 mV)                               signoff-07
DRC markers judged           0 in four draws, 292 of 693 windows          signoff-07,
                                                                          drc11-seed19, 2 and
                                                                          6
SLVT share                   0.00%                                        ``check-slvt``
Banned instances             9, which the base does not avoid             ``check-banned``,
                                                                          eco-06
Line and branch coverage     99.4%, 99.0%                                 signoff-07
Mutants caught               28 of 30, 19 of 20                           signoff-07
isp_clk insertion, SS        380.3 to 424.2 ps at the registers, 365.9 to clocks-03
                             409.8 ps at the SRAM pins, 43.9 ps of skew
isp_clk insertion, FF        210.3 to 235.2 ps, 203.8 to 232.1 ps,        clocks-03
                             24.9 ps
rx_clk insertion, SS         338.1 to 348.5 ps, 10.5 ps of skew           clocks-03
rx_clk insertion, FF         176.2 to 188.9 ps, 12.7 ps                   clocks-03
Scan chains                  16 chains of 962 to 1,040 flops, 15,739 in   clocks-03
                             all
============================ ============================================ ====================

============================ ============================================ ====================
Target                       Kit update ECO                               Run or check
============================ ============================================ ====================
Power at SS, workload        88.8 mW, against 129.9 mW in release 1.0     bronzewing_eco-02
Cells after synthesis        49,705 (no new synthesis)                    bronzewing_eco-02
Setup, routed, SS            +20.8 ps (rx_rst_n to rx_ready), +32.7 ps    bronzewing_eco-02
                             between registers
Hold, routed, FF             +9.7 ps, rx_data[52] into the input FIFO     bronzewing_eco-02
Hold into the SRAMs, FF      +29.5 ps                                     ``sram-gates``,
                                                                          bronzewing_eco-02
SRAM gate enables, SS        +144.9 ps                                    ``sram-gates``,
                                                                          bronzewing_eco-02
Port register skew, SS       14.1 ps (isp_clk), 7.1 ps (rx_clk)           bronzewing_eco-02
Static IR drop per rail, SS  0.49% (3.1 mV)                               bronzewing_eco-02
DRC markers judged           0 in four draws, the same 292 windows        bronzewing_eco-02,
                                                                          eco-drc11-seed19, 2
                                                                          and 6
SLVT share                   0.00%                                        ``check-slvt``, eco-06
Banned instances             0                                            ``check-banned``,
                                                                          eco-06
Changed instances            32, each with its cause: 27 for the 9 banned ``eco-report``, eco-06
                             cells (removed, and an AO211 and an inverter
                             in each one's place), 2 for setup at SS and
                             3 for hold at FF
============================ ============================================ ====================

Release 1.0
-----------

Release 1.0 is commit 07e94c6. It is rebuilt in the same way as the later releases
(``git worktree add ../bronzewing-1.0 07e94c6``, a fresh ``build``, then ``make
signoff``). Its base and ECO were signed off at 129.7 and 129.9 mW (runs signoff-04 and
bronzewing_eco-01), and its views are those of that commit.
