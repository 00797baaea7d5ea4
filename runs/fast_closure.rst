Closure of the faster speed grade
=================================

The speed grade was laid out from the trial's synthesis (run record "Speed grade trial") on
the compact derivative's frozen floorplan, with the settings of ``flow/fast.mk``. Each run
below is in ``runs.csv``. A flow result is the worst setup slack at SS of the flow's final
report, a group's slack that of ``make LEVEL=fast path-groups`` on the final database with the
flow's parasitics, and the skew that of ``make LEVEL=fast clock-figures`` (isp_clk registers at
SS). Runs named ``fast-x`` were built into scratch build folders, with the change given on
make's command line or in the working tree; the change was committed only where the table
says so.

Runs
----

================== ======= ====================================================== ====================================
Run                Commit  Change                                                 Result
================== ======= ====================================================== ====================================
fast-trial-01      2ba5eda Trial: synth-05-fast, placed                           placed +8.0 ps, ideal clocks
fast-final-01      2ba5eda First layout of synth-05-fast to GDS                   +7.0 ps, skew 52.0 ps
fast-try1          2ba5eda Sign-off of fast-final-01, not recorded                FAIL power, ERROR ir
fast-x1            2ba5eda Tree with -max_skew 15 -may_skew 0                     +7.0 ps, the same tree, not used
fast-x2            2ba5eda Band for the out_ready cone and port registers         -1.0 ps, out_ready group -17.7 ps,
                                                                                  skew 43.6 ps
fast-x4            2ba5eda As fast-x2, tree with -max_slew 25                     -21.4 ps, not used
fast-final-02      none    synth-06-fast (out_ready registers ungated), band,     +6.5 ps, skew 34.7 ps
                           rule on the whole tree
fast-final-03      e954886 As fast-final-02, receiver timed at 1.600 ns           +17.6 ps, skew 38.4 ps, SLVT 17.6%
                           (synth-07-fast)
fast-x5            e954886 As fast-final-03, tree without the rule                +13.2 ps, skew 45.8 ps
fast-final-04      b32dfc3 As fast-final-03, Vt recovery after global routing     +16.3 ps, skew 36.4 ps, SLVT 10.2%
bronzewing_fast-01 39bf8da Sign-off of fast-final-04, recorded                    FAIL electrical
fast-final-05      5e0567d As fast-final-04, slew repair of the test_mode nets    +16.8 ps, skew 36.8 ps
bronzewing_fast-02 952a458 Sign-off of fast-final-05, recorded                    SIGNOFF PASS
================== ======= ====================================================== ====================================

fast-final-02 was built from the working tree before commit e954886:
it had the band, the ungated registers and the rule, but timed the receiver at 1.818 ns.
``make LEVEL=fast final`` at b32dfc3 built fast-final-04 (final DEF sha256 e5b1216f656b) to
the same bytes as the scratch run fast-x6 that tried the recovery first. fast-final-05 is the
layout of the speed grade (final DEF sha256 a5fc05a0986d). The figures written to
runs/signoff.csv by bronzewing_fast-01 were taken back, since the run failed.

Sign-off of the trial layout
----------------------------

fast-try1 ran the sign-off command on fast-final-01. Setup and hold passed at every corner
in both modes (42 of 42 slack items): at SS the worst path was rx_rst_n to rx_ready with
+7.6 ps, out_ready to the output stage's clock gate ``clockgate$_9`` had +9.7 ps, and the
worst path between registers +21.3 ps (``u_correct/unmixed[63]`` to ``gain_low[1][22]``);
hold at FF had +9.6 ps. On its parasitics ``make LEVEL=fast sram-gates`` read at least
+112.4 ps of setup at every SRAM gate enable at SS and at least +31.1 ps of hold into every
macro at FF. The power item failed and the drop item could not run::

   FAIL  power        3 of 4 items passed, 1416 s
         fail period/rx_clk: the workload test=workload runs rx_clk at 1.6 ns, and the mode func
         signs it off at 1.818 ns; pass the bench that period in power.workload

The run was stopped before its DRC, mutant and fault items, since the next layout was being
written into the same build folder.

Out_ready and the output stage
------------------------------

In the trial, out_ready's cone stood 35 to 75 um south of its pin, beside the grid pair, and
its path to ``fifo_count`` used 202 ps of the 323 ps. fast-x2 placed the cone (the fan-out
of out_ready to its first registers and clock gates) and the registers that drive the
remosaic port in an inclusive band of 12 x 39.9 um that ends 3 um from the east edge, level
with the pins, where the port buffers stay (``flow/floorplan_fast.tcl``, ``OUT_PORT_BAND``).
At placement the out_ready path went from +78.7 to +105.0 ps and the worst path between
registers from +8.0 to +23.1 ps. With the tree built, out_ready's path to the enable of the
read pointer's clock gate ``clockgate$_5`` missed by 17.7 ps (``make LEVEL=fast path-groups``
on the flow's parasitics; the flow's own final report read -1.0 ps at its worst endpoint): the path took only 97 ps from
the pin, but the gate's clock pin was reached 170 ps ahead of the registers' mean arrival,
from which the port's 450 ps count, and its setup was 62 ps.

The cause is the gate, not the wire. Synthesis therefore leaves the registers that out_ready
enables without a clock gate, with their enable multiplexers (``SYNTH_UNGATED``: the 64 port
data registers, the 20 flags of the read pointer and the five count bits; ``port_valid`` and
``fifo_empty`` had none). Their paths end at the registers' own data pins, at the clock's mean.
In fast-final-04 the out_ready group has +41.7 ps with the flow's parasitics. The gating share
loses those 89 registers (see the sign-off figures).

Correction datapath and coefficient engine
------------------------------------------

These units keep free placement. A region for them was tried in release 1.2
(compact-place-04, run record "Closure of the compact derivative"): the legalizer moved 994
other cells out of a guide region for ``u_correct`` by up to 176 um and placement ended at
-183.3 ps. Here free placement held over the three netlists of this closure (synth-05-fast,
synth-06-fast and synth-07-fast): the correction datapath's worst path had +16.0, +6.5, +17.6
and +16.3 ps in fast-final-01 to -04, the coefficient accumulate, a one-cycle 24-bit loop,
at least +51.9 ps, and the coefficient step products at least +24.8 ps.

Clock tree
----------

The trial's tree had 52.0 ps of skew at SS over the isp_clk registers, above release 1.2's
50.1 ps. Read on the extracted parasitics, the arrivals at the registers spread by 6.6 ps
(one sigma), the arrivals at the inputs of the leaf buffers by 9.7 ps and the leaf stages by
5.7 ps: most of the spread comes from the upper levels, whose wires carried the default rule
on half of the levels only. The tree builder's limits did not move it: fast-x1, with
``-max_skew 15`` and ``-may_skew 0``, built the same tree (28.1 ps of its own skew, 31.6 ps
that it allows for routing), and fast-x4, with ``-max_slew 25``, made the tree 95 ps later
and missed setup by 21.4 ps. ``-apply_ndr full`` puts double width and spacing on every
level above the register nets: on the netlist of fast-final-03 the skew was 38.4 ps with it
and 45.8 ps without it (fast-x5). The SRAM clock gates still hang on the register tree beside
their macros (``flow/post_cts.tcl``), and the rule does not reach the register nets.

The rule takes routing: at global route fast-final-04 uses 19.1% of the tracks (release
1.2: 16.9%), with no overflow after the router's iterations, and the tightest area at 118% of
what detailed routing can fill (2.2% of the die above 100%). The detailed router left no
violation.

Threshold voltage
-----------------

Synthesis took 11.3% SLVT cells, and the repairs after the tree and on the global routes
brought them to 17.6% (fast-final-03). ``flow/vt_recovery.tcl`` runs after global routing,
before detailed routing: in rounds at 200, 150, 110, 80 and 60 ps of slack, each SLVT or LVT
cell whose paths all keep that slack goes to the next higher Vt of the same footprint, and
each swap on or beside a path that then falls under the margin (30 ps, or the worst slack
before recovery if less) is taken back. In fast-final-04 10,019 cells moved up, 2 were taken
back, SLVT fell from 12,080 to 7,003 cells (10.2% of the standard cells) and the worst
setup slack stayed at +14.6 ps on the global routes. The stock recovery of the layout tool
(``repair_timing -recover_power``) recovered nothing here: with a margin it first repaired
setup towards it and then took the whole repair back (run fast-x6, first attempt).

Receiver period
---------------

The locked bench runs the receiver at twice the ISP period, 1.600 ns, and the sign-off computes
the workload's power only at the periods that the mode signs off (fast-try1 above). From
fast-final-03 on, the speed grade's constraints time rx_clk at 1.600 ns (``RX_PERIOD``) in
synthesis, layout and sign-off. That is tighter than the 1.818 ns of the plan and the limits,
which bound the period from above, and a block that meets it meets 1.818 ns. The other
levels still read 1.818 ns.

Slew of the test_mode nets
--------------------------

bronzewing_fast-01 passed every item but one::

   FAIL  electrical   11 of 13 items passed, 322 s
         fail slew/func/SS: 2 pins over; worst rebuffer13472/A 0.3235 ns (at most 0.32), ...

The test_mode inverter of the receiver's reset synchronizer, an INVx1, drove 76 um of wire to
two repair buffers. The flow holds test_mode by case analysis, so the net carried no slew in
the flow's timing (59 ps as the flow read it) and no repair buffered it; the sign-off checks
its slew all the same. fast-x5, without the Vt recovery, had the same driver and wire, so the
recovery was not the cause. ``flow/post_cts_fast.tcl`` repeats the tree's timing repair of
every level and then a repair of slew and capacitance with test_mode's case analysis
released. In fast-final-05 it put five buffers on five nets and resized six cells; the
inverter now drives a buffer beside it, at 37 ps.

Release layout
--------------

bronzewing_fast-02 signed off fast-final-05 (run record "Whole sign-off runs", section
Release 1.3)::

   SIGNOFF PASS bronzewing_fast: 30 passed; not applicable: frozen, antenna, levels, record

Worst setup slack at SS is +20.4 ps (between registers of the coefficient engine), rx_rst_n
to rx_ready +27.4 ps, out_ready to the output stage +42.3 ps and isp_rst_n to out_valid
+122.9 ps; worst hold is +8.4 ps at FF, out_ready to ``fifo_count[3]``. The path groups on the
sign-off's SS parasitics (``make LEVEL=fast path-groups``):

======================== =========
Group                    Slack ps
======================== =========
Correction datapath      +19.6
Coefficient accumulate   +52.7
Coefficient step         +44.8
SRAM gate enables        +57.3
SRAM read paths          +70.7
SRAM inputs              +61.9
out_ready                +42.3
out_valid, out_data      +91.0
isp_rst_n to out_valid   +122.9
rx_rst_n to rx_ready     +27.4
Crossings into isp_clk   +312.4
Crossings into rx_clk    +611.9
======================== =========

The project's script reads the correction datapath at +19.6 ps where the sign-off's own
report lists no register path under +20.2 ps; the script reads the layout tool's timer with
the sign-off's parasitics but not its exact session. No RTL change was needed: the latency is
release 1.1's 10 cycles (``make LEVEL=fast check-latency``), and the coefficient accumulate
stays a one-cycle loop with +52.7 ps.
