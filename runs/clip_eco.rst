Functional ECO
==============

The clipped-subpixel count (Bronzewing-XTC specification, section Functional ECO:
clipped-subpixel count) was taken on the routed database of the kit-update ECO (run eco-06,
signed off as bronzewing_eco-02, DEF sha256 7a8e5de826fd) by ``make clip-eco``. The stage
``flow/clip_eco.tcl`` applies the patch that ``scripts/clip_patch.py`` finds, places, clocks
and stitches the new cells, lays the spare groups, routes the changed nets, repairs timing at
the raised capacitance and fills. The change table is runs/clip_eco_changes.rst.

Equivalence trial
-----------------

Before the layout work, one trial of the sign-off's equivalence (run clip-equiv-trial,
``signoff run runs/trials/clip_eco_equiv_trial.toml --only equiv``) compared the released
kit-update ECO's netlist with the compact derivative's synthesized netlist, which is the same
RTL synthesized on the updated kit and so holds the correction datapath's product trees in
another form:

::

   PASS  equiv        6 of 6 items passed, 51 s
     registers: 15757 of 15757 registers' next states proved equal to the synthesised netlist
     macros:    2202 of 2202 macro inputs proved equal to the synthesised netlist

No point was left undecided (points.txt empty), so the proof does accept the other form. The
patch was synthesized as the plan chose all the same, on the installed kit with the base's
settings, and with the operator choices of a repeat of the base's synthesis, so that the
logic the patch leaves alone keeps the base's form as far as a synthesis of the whole design
allows (run size record, section Functional ECO).

How the patch is found
----------------------

``clip_patch.py`` simulates both netlists, the patched synthesis (flat) and the kit-update
ECO's database netlist, over 2,048 random cycles from the same values of every register, macro
output and input port, and compares the signature of every register input, clock gate
enable, macro input and output port. Register names match but for the cell kind that
synthesis appends. Where they differ, or the register is new, each net that the point needs
is taken from the database if a database net has the same signature, shows both values at
least 24 times, and is proved equal to it over every value of the two nets' joint support:
exhaustively where the support has 16 inputs at most, otherwise by a SAT run of Yosys's ABC
(``iprove``) on the miter of the two cones, cut at registers, macro outputs and ports. An
undecided or refuted run counts as no proof. Otherwise the gate is copied and its inputs are
resolved the same way. Gates that the rewired inputs leave without a load are removed.
``make check-clip-sat-fails`` shows the SAT proof refuting a planted pair that differs on one
input value in 262,144.

======================================== ======
Patch (run clip-eco-07)                  Count
======================================== ======
Register inputs rewired                  441
  FIFO row bits 63:43, 20 rows           420
  Port register bits 63:43               21
Registers added (4 flags, 21 counter)    25
Clock gates added                        1
Gates copied from the new netlist        202
Nets taken from the database, proved     123
  of them by SAT (support over 16)       25
Pairs refuted by SAT, gates copied       3
Tie cells removed (split constants)      80
Dead gates removed                       102
======================================== ======

The plan expected new storage for bits 63:62 and 47:46 in each row and in the port register.
This database keeps those registers (the synthesis keeps every register of the RTL), each
held low by a tie cell of its own, so the patch rewires them and removes their ties; no
constant net is shared between two of them.

Runs
----

============== ======= ================================================ ============================================
Run            Commit  Change                                           Result
============== ======= ================================================ ============================================
clip-eco-01    e5ce5c6 First run of the stage                           stopped at fill: DPL-0050, no SLVT filler
clip-eco-02    e5ce5c6 SLVT fillers                                     SS +30.0 ps after repair; sign-off
                                                                        clip-try1 FAIL structure: 107 undriven pins
clip-eco-03    b54dee5 Loads of reused nets counted before removal      clip-try2 FAIL clocks: counter's clock pins
                                                                        at 131.6 ps (limit 60); check-clip-connections
                                                                        FAIL: the counter's clear on the wrong reset
clip-eco-04    5d1bc0b test_mode and scan_en drawn at random, clock     SS +26.5 ps; bronzewing_clip_eco-01 FAIL
                       buffer after the counter's gate                  gatesim, equiv, rtl (out_clip[1] and 178
                                                                        FIFO and port bits), power, ir, goals
clip-eco-05    abb6a1e Database nets taken only where proved equal      SS +30.0 ps, hold FF +10.5 ps (stage's
                       over their whole support                         extraction); equiv PASS (clip-equiv);
                                                                        bronzewing_clip_eco-02 FAIL rtl: 608
                                                                        product registers without a partner
clip-eco-06    97c0427 No pin swaps in the stage's repair; the          SS +27.3 ps, hold FF +10.5 ps; clip-rtl-a
                       counter's gate clocked from the nearest          (``--only rtl``) FAIL: the same 608
                       existing gate                                    registers without a partner
clip-eco-07    5a1807a Nets of support over 16 inputs proved by SAT     SS +30.0 ps, hold FF +10.5 ps;
                       and taken from the database                      bronzewing_clip_eco-03 SIGNOFF PASS (31
                                                                        passed, record written);
                                                                        bronzewing_clip_eco-04 ``--release``
                                                                        SIGNOFF PASS (32 passed)
============== ======= ================================================ ============================================

clip-eco-01 stopped at fill because repair had swapped cells to SLVT, which the kit-update
ECO never did, and the fill list had no SLVT filler. The SLVT fillers were added.

clip-eco-02's sign-off found 107 input pins of copied gates on nets with no driver. The
removal of dead gates counted only the loads of the rewired register inputs, so a gate whose
output the patch reused lost its old loads and was removed. The loads that new cells put on
database nets are now counted first; 182 cells are removed instead of 343.

clip-eco-03 passed every item up to clocks, which failed on the slew at the counter's 21
clock pins (131.6 ps against 60 ps): the added ICGx1 drove them alone, where the flow's tree
puts a buffer behind every gate. The stage now puts a BUFx6f beside the counter's flops. The
own connection check failed on the same database: the counter's synchronous clear took the
reset synchronizer's flop instead of the output of its test-mode bypass (an AO22). The two
are equal only while test_mode is 0, and the patch held test_mode and scan_en at 0 while it
matched nets, as the sign-off's equivalence does. Both are now drawn at random, which leaves
the comparison unchanged (441 changed, 26 added) and takes the bypass output.

bronzewing_clip_eco-01, the first whole sign-off, failed gatesim on the final netlist in
seven runs ("status beat 1 has CLIPPED 3237, expected 3229" in test=workload), and its
equivalence found 179 registers whose next states differ from the patch's netlist
(``u_correct.out_clip[1]``, ``u_out_stage.port_data[48]`` and more); power, ir and goals
failed with it, since the workload fails on the final netlist. The patch had taken database
nets for nets of the new netlist on equal random signatures alone. Inside the clamp's 32-bit
adder two nets can differ only when a long carry chain propagates, which 2,048 random cycles
never show. A net is now taken only where it is also proved equal to the new netlist's over
every value of the two nets' joint support, which holds 16 inputs at most; 222 nets passed,
the rest were copied (302 gates instead of 198). The equivalence alone then passed
(``--only equiv``, run clip-equiv, 6 of 6 items, 78 s).

bronzewing_clip_eco-02, on clip-eco-05, passed 30 items and failed rtl, the sign-off's
comparison of the final netlist with the patched RTL: "608 registers of the RTL have no
partner" (``u_correct.leak_low``, ``leak_high``, ``pair``, ``unmix_low`` and ``unmix_high``),
and 140 registers behind them differed. None of those registers was touched by the patch, and
the kit-update ECO's database, with the same registers, pairs them all (eco-rtl-a, ``--only
rtl`` on bronzewing_eco, 7 of 7 items, on this machine). clip-eco-06 turned off pin swaps in
the stage's repair, as the flow does, and clocked the counter's gate beside an existing gate;
the same 608 registers stayed without a partner. A trial stage with the proof turned off (the
clip-eco-04 reuse, in a scratch tree) paired every register and failed on ``out_clip[1]``
alone, the false match that clip-eco-04 had. So the pairing failed with the copied cones
(302 gates against 198), not with the registers themselves; why the command's pairing of the
product registers depends on them was not found. The proof was then extended past
16 inputs by SAT: 25 wide nets were proved and taken from the database, 3 were refuted (the
clamp adder's nets that random signatures had matched) and copied. The patch copies 202
gates, and clip-eco-07's ``--only rtl`` trial and its sign-off both pair all registers
(817 of 49,610 compare points rest on random cycles, against the kit-update ECO's 816 of
49,535).

Timing
------

Setup and hold of the stage on its own extraction (flow/clip_eco.tcl, clip-eco-07):

::

   ECO timing, kit-update ECO at the start
     Corner    Setup WNS    Setup TNS     Hold WNS     Hold TNS
     SS          19.8 ps       0.0 ps      33.2 ps       0.0 ps
     FF          94.1 ps       0.0 ps      10.9 ps       0.0 ps
   ECO timing, functional patch applied, before repair
     SS        -118.4 ps   -2219.7 ps      16.5 ps       0.0 ps
     FF          94.1 ps       0.0 ps       2.0 ps       0.0 ps
   ECO timing, after the functional ECO
     SS          30.0 ps       0.0 ps      33.3 ps       0.0 ps
     FF          98.6 ps       0.0 ps      10.5 ps       0.0 ps

Before repair the counter's inputs missed setup (its sum and saturation, placed beside the
FIFO's write side). Repair changed 3 cells for slew, 18 for setup and 6 for hold (the
stage's change log); 14 of the setup changes were Vt swaps of cells that the patch had
copied, which the change report counts in the function cone, so it lists 3, 4 and 6 cells in
the repair classes. No cell that the kit-update ECO placed moved (largest move 0.000 um); 5 of
its cells changed master in place (one resize and four Vt swaps, among them the rx reset
synchronizer's flop, which went to SLVT).

The sign-off (bronzewing_clip_eco-03, the same figures in the release run
bronzewing_clip_eco-04) reads +34.1 ps of setup at SS on rx_rst_n to rx_ready, +36.7 ps between
registers (``u_correct/unmix_low[0][2][8]`` to ``u_correct/unmixed[59]``), and +9.7 ps of hold
at FF on a scan shift path in the coefficient engine (``node_difference[49]`` QN to
``node_difference[18]`` SI), at every corner in both modes.

Clocks, scan and spares
-----------------------

The four flags sit on the gate of ``out_pix`` (the nearest of its two leaf nets), and the
counter on its own gate ``u_out_stage/u_clip_gate.u_icg``, whose clock is the clock net of the
nearest existing isp_clk gate (since clip-eco-06; a leaf net had clocked it a gate and a
buffer late), with the buffer ``u_out_stage/u_clip_gate.u_icg_buffer`` before the counter's
21 flops. ``make clip-clock-figures`` on clip-eco-07 reads the functional isp_clk registers at
387.2 to 431.3 ps at SS (44.1 ps of spread; the base's 380.3 to 424.2 ps, 43.9 ps) and 214.4 to
240.7 ps at FF, the macros at 372.1 to 417.7 ps. The 60 spare flops, each on the nearest
isp_clk leaf, gated or not, lie at 292.3 to 428.1 ps at SS; they are the cause of the 126.2 ps
register skew that the sign-off prints (clock_skew), which counts them as registers. The port
register skew that the limits judge is 10.8 ps (isp_clk) and 7.1 ps (rx_clk) at SS.

The 25 new flops joined the chains at their nearest isp_clk neighbour in a chain shorter than
the longest, so the chains keep 962 to 1,040 flops: chain 8, nearest the output stage, went
from 977 to 1,000 and chain 7 from 978 to 980 (``make scan-lengths`` on the stage's chain
order), 15,764 flops in all.

The spare groups lie on a 34 um grid where a register is within 20 um of a grid point, and
where a register is still farther, at that register: 60 groups (23 on the grid, 37 added for
reach), 660 cells, 1.01% of the instances. Each group holds INVx1, BUFx2, NAND2x1, NOR2x1,
AND2x2, OR2x2, XOR2x1, AO21x1, OA21x2 and DFFHQNx1 (RVT), with a TIELOx1 whose net ties
every input. The worst register reach after legalization is 20.3 um (``make check-spares``).
