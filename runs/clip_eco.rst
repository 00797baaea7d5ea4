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
least 24 times, and is proved equal to it over every value of the two nets' joint support
(16 inputs at most); otherwise its gate is copied and its inputs are resolved the same way.
Gates that the rewired inputs leave without a load are removed.

======================================== ======
Patch (run clip-eco-05)                  Count
======================================== ======
Register inputs rewired                  441
  FIFO row bits 63:43, 20 rows           420
  Port register bits 63:43               21
Registers added (4 flags, 21 counter)    25
Clock gates added                        1
Gates copied from the new netlist        302
Nets taken from the database, proved     222
Tie cells removed (split constants)      80
Dead gates removed                       120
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
                                                                        bronzewing_clip_eco-02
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

Timing
------

Setup and hold of the stage on its own extraction (flow/clip_eco.tcl, clip-eco-05):

::

   ECO timing, kit-update ECO at the start
     Corner    Setup WNS    Setup TNS     Hold WNS     Hold TNS
     SS          19.8 ps       0.0 ps      33.2 ps       0.0 ps
     FF          94.1 ps       0.0 ps      10.9 ps       0.0 ps
   ECO timing, functional patch applied, before repair
     SS        -121.4 ps   -2284.4 ps     -20.7 ps     -47.8 ps
     FF          94.1 ps       0.0 ps     -20.9 ps     -55.7 ps
   ECO timing, after the functional ECO
     SS          30.0 ps       0.0 ps      33.3 ps       0.0 ps
     FF          97.7 ps       0.0 ps      10.5 ps       0.0 ps

Before repair the counter's inputs missed setup (its sum and saturation, placed beside the
FIFO's write side), and the shift paths into the stitched flops missed hold, since the
counter's own gate clocks them later than their chain neighbours. Repair took 5 cells for
slew, 16 for setup and 13 for hold. No cell that the kit-update ECO placed moved (largest move
0.000 um); 6 of its cells changed master in place (one resize and five Vt swaps, among them the
rx reset synchronizer's second flop, which went to SLVT).

Clocks, scan and spares
-----------------------

The four flags sit on the gate of ``out_pix`` (the nearest of its two leaf nets), and the
counter on its own gate ``u_out_stage/u_clip_gate.u_icg``, clocked from the nearest ungated
isp_clk leaf, with the buffer ``u_out_stage/u_clip_gate.u_icg_buffer``. The 25 new flops
joined the chains at their nearest isp_clk neighbour in a chain shorter than the longest, so
the chains keep 962 to 1,040 flops (chain 8, nearest the output stage, went from 978 to
1,000, chain 7 to 980, chain 13 to 978).

The spare groups lie on a 34 um grid where a register is within 20 um of a grid point, and
where a register is still farther, at that register: 60 groups (23 on the grid, 37 added for
reach), 660 cells, 1.01% of the instances. Each group holds INVx1, BUFx2, NAND2x1, NOR2x1,
AND2x2, OR2x2, XOR2x1, AO21x1, OA21x2 and DFFHQNx1 (RVT), with a TIELOx1 whose net ties
every input. The worst register reach after legalization is 20.3 um (``make check-spares``).
