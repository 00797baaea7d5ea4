Bronzewing-XTC verification
===========================

The block is verified at its ports by one self-checking testbench, written
from the specification and scored against the bit-exact reference model.
Equivalence proofs, a few checks of the project's own and the sign-off
command cover the netlists and the layout. This document lists what each
part covers and what it leaves out. Figures name the run that gave them.

Reference model
---------------

The model (package ``bwx_model_pkg``) computes every output beat from the
input stream alone: register and grid packets, framing, edge clamping, the
interpolation with its incremental accumulators, the datapath arithmetic and
the predictable status fields. It is checked at the start of every run
against hand-computed cases (identity pass-through, a floored leakage term,
gain, offset and an interpolation ramp).

Testbench runs
--------------

The testbench (``bronzewing_tb``) drives the receiver and remosaic ports,
checks every quad of every complete frame against the model, and watches
the ports for transfers during reset. Each run has a watchdog and ends with
BENCH PASS or BENCH FAIL.

.. list-table::
   :header-rows: 1

   * - Run
     - What it exercises
   * - test=workload
     - Full grid load, two frames of 4,096-pixel lines at the full input
       rate, out_ready high. Prints the lane count and the line rate and
       gives the activity for power.
   * - test=stalls
     - Random out_ready with single-cycle drops and long stalls (DR-1, DR-2)
   * - test=ramp
     - Linear ramps of every field across the grid columns (DR-3)
   * - test=isp_reset, test=rx_reset
     - Each reset alone in mid-frame and inside a grid packet, with a beat
       offered in the first cycle after release (DR-4, S-2)
   * - test=shadow
     - Register write inside a frame with out_ready low across the blanking
       (DR-5)
   * - test=reset_phases (two seeds)
     - Resets at random phases inside trains of beats, port monitors
       (DR-6, S-2)
   * - test=edges
     - Widths 64 and 4,096, heights 4 and 6, strong leakage at all four edges
   * - test=grid_in_frame
     - Grid writes inside frames, packets between lines, bad packets,
       framing errors, aborts, and two pending aborts of one frame parity
   * - test=status_credits
     - Many short frames with stalls of 40 cycles and more (S-1)
   * - test=mixed
     - CFA phases, grid spacing 64, rx drift, random input gaps, a frame
       with GRID_EN at 0 and quad rows past the last node row

The sign-off command ran the bench, coverage and mutants on the two-lane
RTL. Lines and branches reached 99.3% and 98.6% of the RTL, and 99.4% and 99.0%
on the clock-gated RTL of commit 38bd853 (run rg-bench-3). The workload
measured 500 quads per 1,000 clocks along every full-width line with two
lanes, against the goal of 250 per lane.

Latency
-------

The latency bound of the specification (section Correction datapath and
latency) is checked in two places, because the testbench sees only the ports
and the window register lies inside the block.

The assertion ``latency_bound`` in ``bronzewing`` checks the bound in every
testbench run on the RTL. It reads the window's credit count, which gives the
number of beats in flight, and compares it with the beats that left the
window register in the last 16 cycles. A beat holds its credit until two
cycles after the port takes it, and credits come back in issue order, so the
comparison fails exactly when some beat takes more than 14 cycles to reach
out_valid. The assertion is evaluated in each cycle in which out_ready has
been high for the last 18 cycles and the port was empty 16 or 17 cycles
before, because then no beat waits in the output FIFO. It checks the bound
and prints no figure. A count added to a scratch copy of commit f3c2d88 found
that condition true 16 cycles after 16,381 of the 16,384 quads of
test=workload (the last three fall after the run ends), 7,616 of 8,192 in
test=stalls and 980 of 1,024 in test=status_credits.

``make check-latency`` measures every quad. It runs the testbench on the RTL
in the simulator with two probes bound in (``tests/latency_probe.sv``), one
at the window register and one at the port, and matches the beats in order.
A quad is judged when out_ready stayed high from the issue of the oldest beat
in flight ahead of it until the quad reached the port. A quad that waits
behind beats left in the output FIFO by a stall is not judged, because the
stall sets its delay. Each run fails when a judged quad exceeds 14 cycles,
when the beats leave out of order, or when no quad was judged. The sign-off
command does not allow a testbench to reach inside the design, so the probes
are not part of the sign-off runs.

.. list-table:: make check-latency on commit f3c2d88
   :header-rows: 1

   * - Run
     - Quads judged
     - Not judged (after a stall)
     - Largest latency
   * - test=workload
     - 16,384
     - 0
     - 10 cycles
   * - test=stalls, seed 1
     - 7,626
     - 566
     - 10 cycles
   * - test=status_credits, seed 9
     - 979
     - 45
     - 10 cycles

The fault ``tests/faults/deeper_pipeline.patch`` adds five stages to the
correction datapath and keeps every output value. The sign-off command's
fault check plants it and expects the bench to fail. With the patch applied
to a copy of commit 8d94ae9, all 12 sign-off runs failed on
``latency_bound``. ``make check-latency-fails`` applies the same patch, and
the workload then passes its data checks while every quad takes 15 cycles.

The assertion ``ring_index_bound`` in ``bwx_window`` checks on every clock of every bench
run that the line-buffer tail and the four ring indices that the window reads lb_first
and lb_parity with stay below 6, where synthesis warns (SV-276) that simulation and the
netlist could part. The fault ``tests/faults/ring_index_past_end.patch`` wraps the ring
at seven. With it applied, the workload and stall tests failed on ``ring_index_bound``
(run sg-faults), and the sign-off command's fault check expects the bench to fail.

Mutants
-------

The mutant check caught 28 of 30 mutants in its draw over all modules and 19
of 20 in control logic, on release 1.0 and again on the clock-gated RTL of
commit 38bd853 (run rg-mutants) and of release 1.1 (sign-off run signoff-07). Three
survivors remain, the same in all, and no
legal input can make them visible at the ports:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no test can catch it
   * - ``u_regs.out_width[2]`` inverted
     - The inverted output also feeds the register's hold path, so the bit
       toggles every cycle after a copy. The window samples WIDTH once, two
       cycles after the copy, where the two inversions cancel.
   * - Clock pin of output FIFO row 1's clock gate inverted
     - The row then loads its beat half a cycle early with the same value.
       A row is never read in the cycle it is written, because the credits
       keep the FIFO from filling, so only timing changes.
   * - ``u_coef_engine.interval_end`` stuck at 0 in the quad-parity logic
     - The term matters only for GRID_SX = 1, which the interface
       specification rules out (GRID_SX is even and at least 64).

Two more mutants of run rg-mutants were proved equivalent and are not counted. One of
them loads 1 into stage 8 of the flag shift in ``bwx_correct`` whenever stage 7 holds no
quad, where the clock-gated RTL keeps the old value. No later stage reads that value, so
only the switching differs.

Own checks
----------

Each check below was seen to fail once on a bad input, which its make
target rebuilds.

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - Fails on
   * - Floorplan: utilization, keep-out, pin sides, macro orientation,
       routing layers, unit areas and boxes
     - ``make check-floorplan``
     - ``make check-floorplan-fails`` (a cell moved into the keep-out, a keep-out size
       other than 64.206 x 66.906 um, and a DEF without the keep-out's M5 blockage)
   * - No banned master in the ECO, or in the derivative's final layout
     - ``make check-banned``, ``make LEVEL=compact check-banned``
     - ``make check-banned-fails`` (an AO211 or AO221 turned into its banned AOI twin)
   * - Placed design: unconstrained endpoints, unmatched constraints,
       illegal macros, unconnected supply pins
     - ``make check-placed``
     - ``make check-placed-fails`` (a false path to a pin that does not
       exist)
   * - Equivalence of the placed netlist with the RTL, in the functional
       mode
     - ``make equiv``
     - ``make equiv-fails`` (two inputs of one gate swapped)
   * - Equivalence of the routed netlist with the RTL, in the functional
       mode
     - ``make equiv-routed``
     - ``make equiv-routed-fails`` (two inputs of a register bank gate
       swapped, which ends without a proof)
   * - SLVT share of instances, at most 35%
     - ``make check-slvt``
     - ``make check-slvt-fails`` (a netlist with every second cell SLVT)
   * - Four-state simulation of a netlist: no control output unknown after
       reset
     - ``make check-reset-x``
     - ``make check-reset-x-fails`` (the D pin of the out_valid flop left
       open)
   * - Scan shift through every chain of the routed netlist
     - ``make check-scan``
     - ``make check-scan-fails`` (one flop skipped in chain 9)
   * - Latency of every quad from the window register to out_valid, on
       the RTL
     - ``make check-latency``
     - ``make check-latency-fails`` (five extra correction stages)

Each of these checks runs at the derivative's level too (``make LEVEL=compact TARGET``), and
``make signoff`` runs them there after the derivative's sign-off. In run
bronzewing_compact-01 the sign-off ran the locked testbench on the RTL (16 of 16) and on the
derivative's netlists (gatesim 24 of 24), coverage (99.4% of lines, 99.0% of branches) and the
mutants (28 of 30, 19 of 20, the same three survivors), since the RTL and the bench are those
of release 1.1.

The speed grade (``LEVEL=fast``) runs them too. In run bronzewing_fast-02 the sign-off ran the
locked testbench with isp_clk at 0.800 ns and, as the bench derives it, rx_clk at 1.600 ns, on
the RTL (16 of 16) and on the speed grade's netlists (gatesim 24 of 24), coverage (99.4% of
lines, 99.0% of branches) and the mutants (28 of 30, 19 of 20, the same three survivors).
The RTL has no change and no define of its own, so the two fault patches apply unchanged and
both fail the bench there as at the other levels (faults 3 of 3, with the banned-cell case).
Its netlist differs by the 89 output-stage registers that keep their enable multiplexers,
which gatesim and the sign-off's RTL comparison cover.

Functional ECO
--------------

At the functional ECO level (``bronzewing_clip_eco``) the reference model and the testbench
are patched copies of the locked ones, built by ``make clip-eco-src``. The model keeps each
quad's sum before the final clamp, counts the subpixels below 0 and above 16,383, and holds
the count for the next status beat, saturating at 2,097,151, cleared by the ISP reset and
restarted behind each beat. The scoreboard tells the model which quads of a frame left the
block, so that the count of an aborted frame follows what reached the output. Every run
compares CLIPPED with the model in every status beat, in place of the locked bench's check
that bits 63:43 are 0, and every run ends with a short frame so that the last real frame's
count is checked too. Hand cases at the start of each run check that values rounding to
exactly 0 and 16,383 do not count and that -1 and 16,384 do.

The twelve runs are those of the locked bench, with the second seed of test=reset_phases
replaced by test=clipped, which ends with the same reset-phase rounds. Figures are from the
run logs of the bench item of the sign-off run bronzewing_clip_eco-03 (the patched bench in
Verilator on the patched RTL), whose CLIPPED line of each run gives them.

.. list-table::
   :header-rows: 1

   * - Run
     - Status beats with CLIPPED above 0, of those checked
     - Cases of the count
   * - test=workload
     - 2 of 3
     - Clipping below 0 and above 16,383 in mid-frame
   * - test=stalls
     - 4 of 5
     - out_ready stalls while clipped quads enter the output FIFO
   * - test=ramp
     - 0 of 3
     - Frames with no clipped subpixel
   * - test=isp_reset
     - 2 of 6
     - ISP reset in mid-frame, the first beat after it reads 0
   * - test=rx_reset
     - 5 of 6
     - Receiver reset in mid-frame and its aborted frame
   * - test=shadow, test=mixed, test=status_credits
     - 3 of 5, 4 of 6, 16 of 17
     - Long out_ready lows and stalls across many status beats
   * - test=reset_phases, test=grid_in_frame, test=edges
     - 6 of 25, 4 of 18, 4 of 5
     - Resets at random phases, aborted frames, heavy clipping (largest count 16,211)
   * - test=clipped
     - 18 of 46
     - A uniform grid word whose counts follow from the image alone: a full 4,096 x 8 frame
       (32,768, bit 15), the same less one subpixel landing exactly on 0 (32,767, bits 0
       to 14), a frame of exact edge values (0), six chained 64 x 4 frames whose first and
       last quads clip, out_ready low for 300 cycles in a clipping frame, an ISP reset with
       clipped quads in the FIFO, a receiver reset (500) and a frame cut by the next frame
       start (534)

No bench frame reaches bits 16 to 20 of the field or its saturation, because the largest
frame has 32,768 subpixels. The output stage's own testbench (``tests/clip_count_tb.sv``,
``make check-clip-count``) drives ``bwx_out_stage`` alone with 1,064,745 beats: a count of
2,097,150, the limit reached exactly and passed and then held through stalls, idle cycles and
1,000 more quads, the restart to 0 behind the saturated beat, the clear by the ISP reset,
flags on status tokens and idle cycles ignored, and 20,000 random beats under the credit
limit. ``make check-clip-count-fails`` makes the counter wrap instead and sees the test fail
on the saturated beat.

The sign-off's coverage and mutants ran on the patched RTL and bench (lines 99.5%, branches
98.7%, mutants 28 of 30 and 19 of 20 in control logic, the same three survivors as before).
Neither its draw nor a second draw (seed 2) put a mutant into the flags or the counter, so
``make check-clip-mutants`` writes 12 mutants of the new logic on copies of the patched RTL
(``tests/cases/clip_mutants.py``: lane 2's flag stuck at 0, negative sums let through,
the upper test dropped, the upper test starting at bit 27, the offset ignored, no restart at
the token, no clear at the reset, the token not opening the counter's gate, the token's flags
counted, lane 3 left out of the sum, bit 15 and bit 0 stuck at 0) and runs test=clipped and
test=workload of the patched bench on each, after both pass on the unmutated RTL. It caught
all twelve, bit 15 only in test=clipped, and fails when one survives. Its first version left
only ``total[31]`` out of the lower clamp test, and that mutant survived: the bits 30:26 of a
negative sum within reach are ones, so the upper test flags it as well, and the change is no
mutant of the function. The second draw left four
survivors in the older logic: the bypass input of the ISP reset synchronizer,
``isp_rst_n_in_rx`` in the FIFO's write gate, ``settings_loaded`` in ``last_group``, and
``!port_valid`` in ``port_load``. They are listed as weaknesses; the bench has no new test
for them.

Own checks of the ECO's database:

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - Fails on
   * - Every register, port and macro pin has the fan-in and fan-out that the patched netlist
       gives it, and each register sits on the gate (or port) that matches its gate there
     - ``make check-clip-connections``
     - ``make check-clip-connections-fails`` (an added flop moved to a neighbouring FIFO
       row's gate, and a row register tied low again as before the patch)
   * - Spare cells tied and unloaded, spare flops on an isp_clk leaf and off the chains, every
       functional register within 25 um of a group
     - ``make check-spares``
     - ``make check-spares-fails`` (a spare in functional use, a group moved away)
   * - Every changed, added, removed or moved instance has a recorded cause, by class
     - ``make clip-eco-report``
     - ``make clip-eco-report-fails`` (a cell moved by one site)
   * - Saturation of CLIPPED on the output stage alone
     - ``make check-clip-count``
     - ``make check-clip-count-fails`` (a counter that wraps)
   * - The bench against 12 mutants of the new flags and counter
     - ``make check-clip-mutants``
     - its own mutants; it fails when one survives, as it did on a change that is no mutant
       (above)
   * - The patch's proof that a database net equals the new netlist's, by SAT where the
       support is wider than 16 inputs
     - every run of ``make clip-eco`` (the patch's log counts proved and refuted pairs)
     - ``make check-clip-sat-fails`` (a tie low against an AND of 18 inputs, which differ on
       one input value in 262,144)

The connection check found a real fault in an early patch: the counter's clear took the
reset synchronizer's flop instead of the output of its test bypass, which gives the same
value only while test_mode is 0, because the patch's net matching held test_mode at 0. The
patch now draws test_mode and scan_en at random like every other input.

Metal-only ECO
--------------

At the metal-only ECO level (``bronzewing_metal_eco``) the model and testbench are release
1.4's patched copies with a second set of patches from eco/metal/, written from the interface
document and built by ``make metal-eco-src``. The model counts only the subpixels above 16,383,
and every run compares CLIPPED with it in every status beat. The lower clamp fires in every
run, so a flag that still counts it fails each of them. test=clipped opens with a dark
1,024 x 8 frame under a grid word of strong leakage (96/1024 from each neighbour, gain 1.0625,
offset -64): 8,180 subpixels round below 0 and twelve bright pixels, three a lane, round to at
least 16,922. The testbench counts both from the image, checks them against the model, and
expects 12 in the next status beat. The run record "Metal-only ECO" gives every run's counts of
both clamps (run metal-bench, which passed lock, design and bench before the layout work).

Checks of the level:

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - Fails on
   * - The bench with lane 1's flag counting the lower clamp again
     - fault item of ``signoff/bronzewing_metal_eco.toml``
     - its own patch (CLIPPED 2,057 where 12 is due)
   * - The bench against 18 mutants: the lower clamp counted again, each lane's flag stuck at 0
       and at 1, and release 1.4's counter mutants
     - ``make check-metal-mutants``
     - ``make check-metal-mutants-fails`` (a planted mutant that changes nothing)
   * - Saturation of CLIPPED on the level's output stage
     - ``make check-metal-count``
     - ``make check-metal-count-fails`` (a counter that wraps)
   * - Patched RTL equal to its synthesized netlist, at both ECO levels
     - ``make LEVEL=metal_eco equiv-synth``, ``LEVEL=clip_eco``
     - ``equiv-synth-fails`` (two gate inputs swapped)
   * - Every register, port and macro pin of the database against the new netlist, the four
       flags always proved in function
     - ``make check-metal-connections``
     - ``make check-metal-connections-fails`` (a flag put back on its old net, a spare input
       tied low)
   * - Spares used only as the patch names them, the others tied and unloaded
     - ``make check-metal-spares``
     - ``make check-metal-spares-fails`` (a free spare in use, a group moved away)
   * - Every pin and net change with its cause, no cell changed
     - ``make metal-eco-report``
     - ``make metal-eco-report-fails`` (a cell moved, a net rerouted outside the list)
   * - No base layer changed between the two ECOs' GDS files
     - ``make mask-list``
     - ``make mask-list-fails`` (a standard cell moved)

Full-rate derivative
--------------------

At the full-rate derivative (``bronzewing_full``) the model and testbench are release 1.5's
patched copies, and the level's own patches in eco/full/ set ``LANES`` to 4 in the top's default
and in the model (``make full-src``). The testbench judges the rate against the model's
``LANES``, so the workload run must report ``FIGURE lanes 4`` and ``FIGURE
line_quads_per_kclk 1000``. In the record run bronzewing_full-01 the sign-off ran the twelve
runs on the RTL (bench 16 of 16) and on the level's netlists (gatesim 24 of 24), coverage
(98.9% of lines, 98.2% of branches) and the mutants (28 of 30, 19 of 20), and the workload
gave 1,000 quads per 1,000 clocks over 20,839 ns.

The RTL assertion ``latency_bound`` holds in every run at four lanes. ``make check-latency``
needs one more rule there. Quads reach the output FIFO as fast as the port drains them, so the
beats that an out_ready stall leaves in the FIFO stay until the row ends, and the quads behind
them wait. The two-lane rule, which judges a quad once out_ready has stayed high since the
oldest beat in flight ahead of it was issued, judged 23 such quads in test=stalls and found them
at 17 cycles. The level passes ``+latency_backlog`` to the probe, which then also leaves out
every quad until the port has had an empty cycle after the stall, as the assertion's own
condition does. The other levels run without it and give the figures above.

.. list-table:: make LEVEL=full check-latency (commit 02affb9)
   :header-rows: 1

   * - Run
     - Quads judged
     - Not judged (a stall or its backlog)
     - Largest latency
   * - test=workload
     - 16,448
     - 0
     - 10 cycles
   * - test=stalls, seed 1
     - 7,448
     - 808
     - 10 cycles
   * - test=status_credits, seed 9
     - 1,038
     - 50
     - 10 cycles

Checks of the level:

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - Fails on
   * - The bench on a copy whose RTL keeps two lanes while the model says four
     - fault item of ``signoff/bronzewing_full.toml``
     - its own patch (500 quads per 1,000 clocks, BENCH FAIL)
   * - Latency with the backlog rule
     - ``make LEVEL=full check-latency``
     - ``make LEVEL=full check-latency-fails`` (five extra correction stages, 15 cycles)
   * - The level's RTL equal to its synthesized netlist
     - ``make LEVEL=full equiv-synth``
     - ``make LEVEL=full equiv-synth-fails`` (two gate inputs swapped)
   * - Spares tied, unloaded, off the chains and within 25 um of every register
     - ``make LEVEL=full check-full-spares``
     - ``make LEVEL=full check-full-spares-fails`` (a spare in use)
   * - rx_ready's duty and the frame times at two and four lanes
     - ``make rate-figures``
     - ``make rate-figures-fails`` (a log without its probe lines)

Every own check of the base runs at the level too (``make LEVEL=full TARGET``), and ``make
signoff`` runs them after the level's sign-off.

Eight-macro derivative
----------------------

At the eight-macro derivative (``bronzewing_m8``) the model and testbench are release 1.6's,
and the level's own patch in eco/m8/ changes the line buffers alone (``make m8-src``). The
sign-off's lock, design and bench items passed on the level's copy before its layout (run
m8-bench at commit e820932, bench 16 of 16, ``FIGURE lanes 4``, ``FIGURE line_quads_per_kclk
1000``), and CI runs them. The line buffers carry the assertion ``odd_read_word_held`` in
every run, which fails when a buffer's odd-group read is not preceded by an even-group read of
the same word with the macro's clock gate closed since, neither enabled nor in test.

The locked testbench draws only widths that are multiples of 16, so a second testbench of the
same top, ``half_word_tb`` (tests/half_word_tb.sv), uses its stimulus and scoreboard package and
the model, and compares every quad:

.. list-table:: make check-half-word
   :header-rows: 1

   * - Run
     - Frames
     - Result at m8 and at release 1.6's level
   * - +test=widths
     - 72, 2,056, 4,088, 64, 4,096 and 72 pixels wide, eight lines each, and the closing frame
     - 7 frames, 20,960 quads, 0 errors
   * - +test=abort
     - 2,056 wide cut after 129 groups by a frame start, 2,056 wide cut after 37 groups, 72 wide
       cut after 5 groups by a line start, 4,088 wide cut after 255 groups with out_ready low,
       each followed by clean frames
     - 10 frames, 26,016 quads, 0 errors

The extra bench is named in the level's sign-off configuration, so the coverage and mutant
items count it (98.9% of lines and 98.2% of branches, 28 of 30 and 19 of 20 mutants in
bronzewing_m8-01). Its three survivors are release 1.6's, and none lies in the line buffers'
logic: survivor 10 is a clock net named through a line buffer's gate and inverted at the
output stage's row gate, which a simulation without delays cannot tell apart.

Checks of the level:

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - Fails on
   * - The bench on a copy whose odd-group read takes the lower half of the word
     - fault item of ``signoff/bronzewing_m8.toml``
     - its own patch (BENCH FAIL)
   * - The half word at a line's end
     - ``make check-half-word``, and the fault item ``m8_missing_flush``
     - ``make check-half-word-fails`` (no write of the held half; X read at frame 0, quad row
       0, column 31)
   * - The level's RTL equal to its synthesized netlist
     - ``make LEVEL=m8 equiv-synth``
     - ``make LEVEL=m8 equiv-synth-fails`` (two gate inputs swapped)
   * - Eight 256x256 and no 256x128 in the routed netlist
     - ``make check-m8-macros``
     - ``make check-m8-macros-fails`` (one line macro put back as a 256x128)
   * - The unit split of the power page: the table, the routed netlist and the routed wire of
       one run agree, the wire to the sign-off's wire_length_um
     - ``make unit-split-m8``
     - ``make unit-split-m8-fails`` (the other level's netlist; one net drawn 1 mm longer)
   * - Spares tied, unloaded, off the chains and within 25 um of every register
     - ``make check-m8-spares``
     - ``make check-m8-spares-fails`` (a spare in use)

Release 1.7 also had its own power and IR checks of the level (``check-m8-power``,
``check-m8-ir``), because the sign-off's items stopped on limits that named a 256x128. Release
1.7.1 took the corrected limits, the sign-off's power and IR items judge the level
(bronzewing_m8-02), and those checks were retired.

The latency probe gives 10 cycles in every judged run at the level (``make LEVEL=m8
check-latency``, with the backlog rule of the full-rate derivative). The clip mutant check of
release 1.4 now has its own planted survivor, ``make check-clip-mutants-fails``, an equivalent
rewrite of the clip flag that it must report and fail on; CI runs it.

Stream continuity
-----------------

The locked testbench sends legal frames and resets only between its drawn phases, so a
second testbench of the same top, ``stream_tb`` (tests/stream_tb.sv), sends what the
interface allows but the locked bench never draws: isp_rst_n asserted inside a train of
packet beats, and frames whose HEIGHT or WIDTH lies outside its range followed by a legal
frame. It drives and checks the ports only, with the level's own model and stimulus
package, at two and four lanes. Every quad and status beat of a legal frame is compared
with the model. A frame with out-of-range settings has undefined pixels and is not
compared, but the legal frame behind it must come out whole and right. A watchdog fails a
case whose stream stops for 20,000 cycles.

.. list-table:: make check-stream
   :header-rows: 1

   * - Run
     - Cases
     - Checks
   * - +test=reset_port
     - After a frame, eight reserved packet beats back to back, with isp_rst_n falling at
       0.02, 0.25, 0.5, 0.75, 0.95 and 0.995 of an rx_clk period and at one drawn phase,
       for ten rx_clk cycles
     - No beat is taken at an rx_clk edge while isp_rst_n is low, every beat is taken in
       the end, and the next status beat counts as bad packets exactly the beats taken
       after the reset
   * - +test=short_height
     - HEIGHT 2 (two lines), 1 (one line and three lines) and 3 (three lines), each with
       the next frame waiting in the FIFO and arriving at the receiver's full rate
     - The next, legal frame comes out whole and right
   * - +test=short_width
     - WIDTH 16 and 24, four lines each, in the same two ways
     - The same

``make check-stream`` runs the three tests with seeds 1 and 2 at the base's RTL (which the
kit update ECO, the compact derivative and the speed grade share) and at the functional
ECO's, metal-only ECO's, full-rate and eight-macro copies, and each level's sign-off
target runs its own copy. Every sign-off configuration names the testbench as an extra
bench, so its coverage and mutant items count it. ``make check-stream-fails`` plants each
defect back into a copy of the RTL (tests/faults/stream_*.patch) and expects its test to
fail on it:

======================= ==============================================================
Fault                   First error of its test
======================= ==============================================================
stream_reset_port       rx_ready is 1 at an rx_clk edge while isp_rst_n is low, beat
                        taken and lost
stream_short_height     watchdog: stream stopped after 20000 cycles of case height 2
stream_short_width      frame 1 quad row 0 column 7: expected ..., seen ...
======================= ==============================================================

isp_rst_n never falls exactly on an rx_clk edge, which would be a race in a simulation
without delays; static timing alone bounds that path. GRID_EN is 0 throughout, so the
compare covers framing and line order rather than the correction arithmetic.

Not covered
-----------

- The frame number's wrap at 4,096 frames is not reached by any run.
- Out-of-range GRID_SX, WIDTH and the other registers are tried only by the frames of the
  stream testbench. A probe outside the tests found that GRID_SX = 2 or 7 fires the
  engine's assertion ``crossing_work_in_time`` on every row in simulation, though the stream
  goes on and the next frame is right, and that WIDTH = 8 aborts its own frame, because a
  one-beat line never ends.
- Packet beats in the middle of a line are allowed and decoded without
  disturbing the line (Bronzewing-XTC interface, section Packets), but no run
  sends them.
- For a frame that ends within a few beats of an rx reset, the bench
  accepts any prefix of whole quad rows and treats the ABORTED bit as
  possible rather than required, because the outcome depends on timing.
- The scan shift check is a zero-delay simulation, so hold on the scan
  paths is left to static timing.
- In the functional mode scan_out carries the last flop of each chain,
  which has no reset, so the reset check skips scan_out on stitched
  netlists.
- At the functional ECO level, the sign-off's coverage leaves the counter's saturating branch
  uncovered, since only the output stage's own testbench reaches it. Frame N's last quad and
  frame N+1's status token never enter the FIFO in adjacent cycles, because the splitter holds
  the next frame until the previous one has left the datapath, so only the token and frame
  N+1's first quad are tested side by side. The count of a frame cut by a receiver reset or
  an abort is scored against the model, not against an image count. The patched bench runs
  in the sign-off's simulator only.
- The latency is checked on the RTL only. The assertion is not part of the
  netlists, and the window register has no name of its own in the routed
  netlist, so the gate-level runs do not check it.
- At the full-rate derivative the latency of a quad that waits behind a stall's backlog is not
  measured, since the backlog, not the datapath, sets its delay. Only seed 1 of the workload was
  measured for the rate figures.
