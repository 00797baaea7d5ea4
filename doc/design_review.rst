Design review
=============

The plan was reviewed against the requirements before design work. Each row
below is a case that the plan got wrong, worked through step by step, with the
fix that the specification now carries and the bench run or flow step that
covers it. Runs are named as the sign-off command names them
(``test=NAME``). No requirement was eased.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With out_ready registered before the port register advances, a
       single-cycle drop of out_ready loses one quad and sends the next one
       twice. Waiting for the registered ready on every beat halves the rate.
     - high
     - The port register and the output FIFO read advance on the raw
       out_ready. A registered copy of accepted beats only returns credits.
     - test=stalls (every quad checked in order under random out_ready);
       setup on the out_ready path in the func mode
   * - DR-2
     - A 16-entry output FIFO is shorter than the credit loop (credit
       check, datapath, FIFO, port, credit return), so a line runs at 941
       quads per thousand clocks.
     - high
     - The output FIFO and the credit count are 20, longer than the loop of
       14 cycles at the design's latency.
     - test=workload (FIGURE line_quads_per_kclk); test=stalls (no credit
       stall while out_ready stays high); FIFO overflow assertion in the
       output stage
   * - DR-3
     - An accumulator that serves two colors on alternate quads but adds a
       per-quad step reaches only half the node difference before the
       reload, and an odd spacing reloads one color a quad off its node.
     - medium
     - GRID_SX is even, each color's step is the change over two quads, and
       each color reloads at its own first quad past the node column.
     - test=ramp (linear field ramps across the grid columns, checked
       against the model)
   * - DR-4
     - Resetting only the read pointer on an ISP reset makes the read side
       see old entries as new and replay them.
     - high
     - Each reset reaches the other side of the FIFO as well, so either
       reset empties both sides before any read.
     - test=isp_reset and test=rx_reset (mid-frame and inside a grid
       packet, with a beat in the first cycle after release)
   * - DR-5
     - Settings that take effect at the next input frame start are applied
       to the previous frame's last rows when that frame is still being
       corrected.
     - medium
     - Input-side settings are copied at the input frame start, output-side
       settings when the window begins the frame.
     - test=shadow (register write inside a frame, out_ready low across the
       blanking)
   * - DR-6
     - Port flops reset synchronously behind the synchronizers keep rx_ready
       and out_valid high at the first edge after a reset is asserted.
     - medium
     - rx_ready is gated after its flop by both resets, each from the
       asynchronously asserted output of a reset synchronizer of rx_clk,
       and out_valid by the ISP reset from its own synchronizer. Each of
       these paths is timed with a bound (case S-2 below).
     - test=reset_phases (port monitors at random reset phases); the
       stream testbench's test=reset_port (isp_rst_n at several phases of
       rx_clk, no beat taken while it is low)
   * - DR-7
     - An IR budget derived at 0.7 V (21 mV) gives about 23 mV of drop at
       the slow corner's 0.63 V, over the 3% limit of 18.9 mV.
     - medium
     - Power and drop are taken at SS, and the strap pitches are derived for
       18.9 mV with SS currents.
     - Sign-off ir check at SS with the macro powers of the requirements
       (run signoff-03: 4.0 mV, 0.64%)
   * - DR-8
     - Overlapping floorplan regions put the coefficient engine and the
       output stage inside the datapath's region.
     - medium
     - The regions were redrawn without overlap, with the datapath around
       the keep-out's west and south sides.
     - The floorplan check reports each unit's cell area and bounding box
       and fails on a cell inside the keep-out
   * - DR-9
     - The plan's utilization (core less keep-out) and the sign-off
       command's (whole core) differ by the keep-out's share, so the frozen
       outline was ambiguous.
     - medium
     - The plan's definition is the target. The floorplan check prints both
       figures.
     - The floorplan check, which fails off 54% by more than half a point
       once the outline is frozen

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S-1
     - If a status beat returned a credit that it never took, the credit
       count would grow by one a frame and a long stall would overflow the
       output FIFO.
     - high
     - The status beat is issued by the window as a token that takes a
       credit and a FIFO entry like a quad. Credits never exceed 20.
     - test=status_credits (many frames, out_ready low for 40 cycles or
       more); FIFO overflow assertion in the output stage
   * - S-2
     - An asynchronously asserted reset driving logic that stays live in
       the other clock domain (the splitter on an rx reset, rx_ready into a
       running receiver on an ISP reset) is sampled apart by its flops and
       can go metastable.
     - high
     - The reset of the other domain arrives through a 2-stage synchronizer
       of the destination clock, so it asserts and releases synchronously.
       The FIFO pointers cross through 3 stages, so the reset indication
       is never later than the pointer that the reset moved. rx_ready and
       the FIFO write side are the exception: a reset synchronizer of
       rx_clk closes them at once on an ISP reset, because the port must
       take nothing while the logic behind it is in reset. That fall is
       asynchronous to the receiver, as for rx_rst_n, so the path is timed
       (358 ps from pin to pin), the model holds the arc, and the
       integration notes ask for the reset from a register of rx_clk where
       the fall must come at a known edge.
     - test=rx_reset, test=isp_reset and test=reset_phases; the crossing
       check of the sign-off command on the netlist

Power recovery review
---------------------

The plan of release 1.1 was reviewed before its design work. Its rows cover the
clock gating of the SRAM macros and of the remaining registers, and the power
arithmetic.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - PR-1
     - A gate beside the macro clock pin that drives the pin itself is the
       smallest gate of the wrapper, which gives the 25 fF pin about 190 ps of
       delay and a 370 ps slew at SS, over the 320 ps limit, at all fourteen
       macros. To keep the macro's arrival, the gate's clock pin must move
       about 190 ps earlier, and its enable, the term that drives ce, loses
       that time against a path with about 100 ps of setup today. The plan
       also had the gate latch its enable half a cycle early, which is not how
       this cell works.
     - high
     - The gate drives the macro through a BUFx12f beside the pin. The
       enable's budget is the gate's and the buffer's insertion delay plus the
       gate's setup (Bronzewing-XTC specification, section Clock gating), and
       must meet the flow's 30 ps margin at SS.
     - The clock-gating checks of the fourteen SRAM gates in the sign-off's
       timing at SS, func mode; the slew check at the macro clock pins; the
       clock figures of the rebuilt SRAM balance; hold of at least +10 ps at
       every macro input at FF (Bronzewing-XTC physical design, section Clock
       trees)
   * - PR-2
     - The 95% gating share cannot be reached under the plan's own rules.
       Synchronizers (38 flops) and registers that load every cycle (1,053,
       of which 844 are the correction datapath's stage registers) stay
       ungated, 1,091 in all, so at most 93.1% of 15,742 flops could be gated.
     - medium
     - The datapath's stage registers load only with their stage's valid bit
       and are gated, which leaves about 250 flops ungated by their nature.
       The 95% target stands.
     - ``make check-clock-gating`` on the release 1.1 netlist, by unit, with
       each ungated group and its reason (Bronzewing-XTC physical design,
       section Clock gating); the bench on the changed RTL
   * - PR-3
     - The power breakdown cannot close. The sign-off adds the locked
       per-instance macro power (64 mW in all) to the Liberty power, so 64 mW
       of the 107.3 mW in the macros is fixed, and only about 43 mW is
       clock-pin energy that gating can cut. The plan implied a larger margin
       than the 6 mW or so that SRAM gating alone leaves under the 97 mW
       target.
     - low
     - The plan states the fixed 64 mW, budgets against the 65.7 mW that the
       design can move, and keeps the 97 mW target.
     - The power by group of release 1.0 and release 1.1 from the sign-off's
       power report, with each macro's share of cycles with ce asserted
       (Bronzewing-XTC power breakdown, generated by ``make power-report``)

Compact derivative review
-------------------------

The plan of release 1.2, the compact derivative, was reviewed before its design work. Its
rows cover the power grid under the buses that cross the macros, the keep-out, the outline
limits and the floorplan scripts that the base shares.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CD-1
     - The plan sent the line-buffer buses over the macros on M5 to M7 and kept the M6 and
       M7 straps there only where signals allowed. Over a macro M4 and below are
       obstructed and M5 and M7 run vertically, so M6 is the only east-west layer, and it
       also joins the macros' M5 straps to the mesh. A 25 to 50 um corridor cleared of M6
       straps leaves about 55 um between feeds, and the M5 strap of a 256x128 macro then
       drops about 40 mV against the 18.9 mV limit.
     - high
     - The M6 and M7 straps over every macro keep the base's 5.4 and 10.8 um pitch, and no
       strap is removed for a bus. Buses over the macros use the M6 tracks between the
       straps, and the band between the tiers carries the rest.
     - The sign-off's ir check at SS on VDD and VSS of the derivative (run
       bronzewing_compact-01: 5.1 and 5.2 mV); the global-route overflow (none) and the congestion map over the line-buffer
       tiers before detailed routing (Bronzewing-XTC physical design, section Compact
       derivative)
   * - CD-2
     - Taken as a fifth of the new width by a third of the new height, the keep-out would
       shrink to about 60.7 x 63.1 um out to the die edges, while the chip's process
       monitor and its analog routes were given 66.366 x 69.066 um by the integration
       notes of release 1.1. A monitor placed to the base's opening would run into the
       derivative's M1 to M5 obstruction.
     - medium
     - The derivative keeps the base's keep-out of 64.206 x 66.906 um in the core, and the
       outline arithmetic uses it.
     - ``make LEVEL=compact check-floorplan`` (keep-out size, its corner and its M1 to M5 and
       placement blockages, no cell inside, utilization within 64.5% to 65.5%), seen to fail
       on a cell moved into the keep-out (``make LEVEL=compact check-floorplan-fails``); the
       derivative's abstract against its DEF (``make check-views-compact``)
   * - CD-3
     - The limits held only a die-area ceiling of 57,500 um2, which admits any aspect ratio
       (293.6 x 195.8 um at 1.5:1) and an outline at about 62.8% utilization.
     - medium
     - The locked limits bracket the die at 54,500 to 57,500 um2 and hold the core at 1.6:1
       (width over height 1.595 to 1.605). The 65% band stays the project's own check.
     - The sign-off's goals ``die_area_um2`` and ``core_aspect`` (run bronzewing_compact-01); the
       floorplan check's utilization band
   * - CD-4
     - The floorplan scripts held the base's coordinates (scan pins at core x = 283 to
       301 um, the isp pins at 186 to 197 um, the array at 35 um, the grid pair at 200 um).
       The scan pins would end past the new die edge, and editing the scripts for the
       derivative would move the base's floorplan, which the ECO's frozen check and the
       release 1.1 records compare against.
     - low
     - The pin, macro and clock-trunk coordinates are settings of each level, in
       ``flow/config.mk`` with the base's values and in ``flow/compact.mk`` for the
       derivative.
     - ``make signoff`` from a fresh clone, which rebuilt the base DEF and the ECO's DEF
       equal to the byte to those of signoff-07 and bronzewing_eco-02, with the ECO's
       frozen check passing (Bronzewing-XTC release notes, section Release 1.2)

Speed grade review
------------------

The plan of release 1.3, the faster speed grade, was reviewed before its design work. Its
rows cover the remosaic port's budgets at the faster clock, how an RTL change would be
selected, the fault patches that the other levels plant, the bench's receiver period and the
reset and crossing bounds.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - FS-1
     - Draft limits stated the remosaic budgets as shares of the period (49.5% and 45.1%),
       which at 0.800 ns hold the constraints to 396 and 361 ps instead of the
       requirements' 450 and 410 ps. With 450 ps, out_ready keeps 323 ps from the pin to
       the port register and the output FIFO's read, against 432 ps at 1.1 GHz, and misses
       unless its path is worked on.
     - high
     - The limits hold ``out_*`` at 0.45 and 0.41 ns as at every level. The out_ready cone
       and the port registers are placed in a band beside the remosaic pins, and the
       registers that out_ready enables keep their multiplexers instead of clock gates,
       whose clock pins lie about 170 ps ahead of the registers' mean (out_ready to a gate
       missed by 17.7 ps in run fast-x2). The output stage's RTL and protocol are
       unchanged, so DR-1's behaviour stands.
     - The sign-off's sdc and setup items at SS in func mode (run bronzewing_fast-02:
       out_ready's worst path, below); ``make LEVEL=fast path-groups`` at placement and on
       the final layout (run records "Speed grade trial" and "Closure of the faster speed
       grade"); test=stalls in the bench item
   * - FS-2
     - The plan put an RTL change behind a parameter whose default is release 1.1's RTL.
       The locked bench instantiates the block with no override, and the sign-off
       simulates and compares the design's own RTL, so the bench, coverage, mutants and
       RTL comparison would see the old RTL and a netlist built with the parameter would
       fail the comparison.
     - high
     - A define in the level's own design description would select the change, and the
       parameter would take its default from it. The trial and the closure found no path
       that needs an RTL change, so the speed grade has no define and runs release 1.1's
       RTL, and bench, comparison and synthesis read the same files.
     - ``signoff run signoff/bronzewing_fast.toml --only design,bench`` before the first
       layout (run fast-db, PASS); the rtl item of bronzewing_fast-02; the trial's table
       (run record "Speed grade trial")
   * - FS-3
     - The base and the derivative plant ``tests/faults/deeper_pipeline.patch``, which
       edits the correction unit's latency parameter and clamp lines. A register added
       there would change those lines, so the patch would no longer apply and the released
       levels' fault items would fail with their netlists unchanged.
     - medium
     - The patches would be rewritten with any RTL change, and a fault added that takes the
       fast variant past 14 cycles. With no RTL change the patches apply to every level as
       they are, and the speed grade plants the same two.
     - The fault items of bronzewing_fast-02 (3 of 3); ``make signoff`` from a fresh clone
       with the base, the ECO and the derivative in SIGNOFF PASS and their DEFs equal to
       the byte to signoff-07, bronzewing_eco-02 and bronzewing_compact-01
       (Bronzewing-XTC release notes, section Release 1.3); ``make LEVEL=fast
       check-latency`` (10 cycles)
   * - FS-4
     - The sign-off requires some bench run to apply each clock's period within 1%. The
       locked bench drives the receiver at twice the ISP period, 1.600 ns at the new
       clock, so a design description with rx_clk at 1.818 ns fails the bench item.
     - medium
     - The level's design description gives rx_clk the 1.600 ns that the bench applies,
       with a target of 1.818 ns. The plan then timed the receiver at 1.818 ns, but the
       sign-off computes the workload's power only at the periods that the mode signs off
       (power failed in run fast-try1). The speed grade's constraints therefore time the
       receiver at 1.600 ns, tighter than the limits' 1.818 ns.
     - ``--only design,bench`` on the fast configuration (run fast-db); the power and ir
       items of bronzewing_fast-02; the README and the integration notes, which state that
       the bench runs the receiver at 625 MHz and the constraints time it there
   * - FS-5
     - The constraints bounded both reset ports by one ISP period. Keeping 0.909 ns for
       both lets isp_rst_n reach out_valid 548 ps from pin to pin, so the output can stay
       valid a full 1.1 GHz period after the reset asserts, and the limits' cap of
       0.909 ns also admits crossing bounds above the new period.
     - medium
     - isp_rst_n's paths other than the one to rx_ready, which has 1.088 ns at every level,
       and every crossing into or out of isp_clk are bounded by the ISP period, 0.800 ns,
       and rx_rst_n keeps 0.909 ns in a bound of its own, with the reason beside
       it. The other levels read the same constraints as before (written out by the timer,
       equal line for line) with one bound for both ports, so that their records keep 16
       exceptions.
     - The sdc, constrained and setup items of bronzewing_fast-02, with isp_rst_n to
       out_valid at SS; its ``--record``, which records what the exceptions cover

Functional ECO review
---------------------

The plan of release 1.4, the clipped-subpixel count taken as a functional ECO on the
kit-update ECO's database, was reviewed before its design work. Its rows cover how the patch
is found, how new flops are clocked, how the patch is synthesized, the spare flops and the
width of the count.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - FE-1
     - Bits 63:62 and 47:46 are 0 in every beat, so their storage and port drivers are
       constant. A patch that copies only the cones of added and changed registers leaves
       those pins on their constant, so a frame with 24 clipped subpixels reads 0, or bits
       63:62 follow another bit.
     - high
     - The patch is the difference between the new netlist and the database at every
       register input, clock gate enable, macro input and output port, found by comparing
       the two netlists' signatures over 2,048 random cycles; a database net is reused only
       where it is proved equal, exhaustively or by SAT. In this database the kept
       registers of those bits were each held low by a tie cell of their own (80 in the
       FIFO rows) rather than merged, so the patch rewires their inputs and removes the 80
       ties as split constants. 441 register inputs changed (420 FIFO row bits and 21 port
       register bits, 63:43) and 25 registers and one gate were added.
     - The bench on the ECO's final netlist (gatesim of bronzewing_clip_eco-03 and -04) with counts
       that set bits 0 to 15 of the field; the sign-off's equivalence of the final netlist
       with the patch's netlist; ``make check-clip-connections``, which fails on a row
       register tied low again
   * - FE-2
     - A new flop on the nearest clock leaf or gate takes a neighbour's clock: a row 7 bit
       on row 8's gate captures row 8's beat, a flag on the gate of ``scaled`` loads a cycle
       early, and a counter on the port register's gate misses the quads that enter while
       out_ready is low.
     - high
     - Each new flop's clock is the database net of a register that shares its clock net
       in the new netlist, the nearest of those nets, so the flags sit on the gate of
       ``out_pix``. The counter gets its own gate, ``u_out_stage/u_clip_gate``, on the clock
       net of the nearest existing isp_clk gate, with a clock buffer beside its 21 flops for the clock
       slew limit. The added gate, buffer and sinks are listed under the frozen table's
       exceptions.
     - The equivalence and frozen items of bronzewing_clip_eco-03 and -04; test=stalls and
       test=clipped on the final netlist; ``make check-clip-connections``, which fails on
       an added flop moved to a neighbouring row's gate
   * - FE-3
     - A patch synthesized on the updated kit gives the correction datapath's radix-4
       product trees another form, and a proof that leaves such trees undecided fails the
       level.
     - high
     - One trial of the sign-off's equivalence, the released ECO netlist against the
       compact derivative's netlist of the same RTL on the updated kit, proved every point
       (15,757 registers, 66 outputs, 2,202 macro inputs, 51 s), so the proof accepts the
       other form. The patch follows the plan all the same: the installed kit with the
       base's settings, built like a repeat of the base's synthesis (which gives the base's
       netlist to the byte) so that 136 of 139 operators keep the base's form. New cells
       pass through the kit-update ECO's replacement of banned masters (none was needed).
     - The trial (run clip-equiv-trial, runs/clip_eco.rst); the equivalence and rtl items of
       bronzewing_clip_eco-03 and -04
   * - FE-4
     - A spare flop with a tied clock pin is an unclocked register to the timer, and one
       with an open clock pin fails the structure item.
     - medium
     - Each spare flop's clock is on the nearest isp_clk leaf net, its data input tied and
       its output open, listed among the clock tree's exceptions and counted apart in the
       scan and gating figures.
     - The constrained, structure and frozen items of bronzewing_clip_eco-03 and -04;
       ``make check-spares`` and its planted faults
   * - FE-5
     - A 16-bit count saturates at 0.52% of a 4,096 x 3,072 frame, so frames that clip 1%
       and 40% read the same. No bench frame reaches saturation.
     - medium
     - CLIPPED takes bits 63:43 and saturates at 2,097,151 (16.7% of such a frame). The
       saturation is tested on the output stage alone.
     - ``make check-clip-count`` and its planted wrap; the comparison of CLIPPED with the
       model in every bench run

Metal-only ECO review
---------------------

The plan of release 1.5, the highlight-only clip count taken in the metal layers on the
functional ECO's database, was reviewed before its design work. Its rows cover the load that a
tapped net adds to the output registers, how the spare cells are shared, what rebuilds when the
new patches land, and the level's own faults.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - ME-1
     - The new flag taps the sign bit of a lane's final sum, which also selects that lane's 14
       ``out_pix`` bits. About 6 fF of added wire and pin costs 20 to 75 ps at SS on every load
       of the net, so an ``out_pix`` endpoint could fail while the plan read slack only at the
       flag D pins.
     - medium
     - Before the stage, the SS slack of every endpoint that each candidate net reaches is read
       from the functional ECO's sign-off, as extracted and with 6 fF more on the net; a form
       stands only where every such endpoint keeps 0 ps or better, and forms with fewer taps on
       nets with other loads are preferred. All four flags met this in metal: the worst tapped
       endpoint was expected at 66.2 ps (lane 3) and no fallback to new cells was needed.
     - The feasibility record (runs, Feasibility of the metal-only patch); the before-and-after
       table of every ``out_pix`` and ``out_clip`` register (runs, Setup slack of the output
       registers); the slack item of bronzewing_metal_eco-01 and -02
   * - ME-2
     - Each spare group holds one inverter and one gate of each other kind, with only a tie-low.
       An inverter and a two-input gate per flag would put two flags on one group's single
       inverter, so one flag would go to a farther group and add to ME-1's load.
     - medium
     - The mapping chooses the forms of all four flags together, with no spare used twice and
       the fewest groups first. Proved complements of the sign bit in the database remove the
       inverters, so group 40 serves all four flags with one gate each (OA21, XOR2, AND2, AO21,
       two of them with an input left on the tie-low net). No form needs a tied-high input.
     - The change report's spare table (runs, Metal-only ECO changes) with group, master and
       distances; ``make check-metal-spares`` and its planted faults
   * - ME-3
     - The functional ECO's report inputs named the whole eco/ folder, so adding this level's
       patches there made ``make signoff`` rewrite release 1.4's change report to the new
       commit and left a fresh clone with a dirty tree.
     - low
     - This level's patches lie in eco/metal/, and the functional ECO's make file names its
       three patch files one by one; the functional ECO's change report keeps its commit line.
     - A fresh-clone ``make signoff`` of all six levels followed by ``git status --porcelain``,
       which prints nothing
   * - ME-4
     - The functional ECO's fault patch plants its fault in that level's copy, so reused here it
       leaves this level's bench passing and the fault item fails, and no fault plants the
       change itself.
     - low
     - The level has fault patches of its own against its own copy; one keeps the lower clamp in
       lane 1's flag, and the mutants of the new logic count the lower clamp again and hold each
       lane's flag at 0 and at 1.
     - The bench fault item of bronzewing_metal_eco-01 and -02; ``make check-metal-mutants``
       (18 of 18 caught)

Full-rate derivative review
---------------------------

The plan of release 1.6, the block at four lanes in the released block's outline, pins and
supply straps, was reviewed before its design work. Its rows cover the floorplan check's band,
the power estimate, the placement guides and the size setting.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - FR-1
     - The floorplan check fails outside its band, which defaults to the base's 53.5% to 54.5%,
       and CI runs it at the level, so the level would fail CI at its first landing with a
       utilization of about 56.4%.
     - low
     - The level's band is set in its own make settings around its first floorplan's figure.
       The first floorplan read 55.94%, so the band is 55.5% to 56.5%; the base keeps its own.
     - ``make LEVEL=full check-floorplan`` in CI (55.94%), with its planted faults in
       ``check-floorplan-fails``; run record "Full-rate derivative closure"
   * - FR-2
     - The power estimate left out 1.8 mW of macro leakage and 0.1 mW on the other macro pins,
       so its range of 100 to 106 mW was low.
     - low
     - The breakdown includes every group; 66.1 mW does not depend on the rate and the expected
       range is 104 to 110 mW, with the Vt recovery and the stage registers' gating as levers
       above 110 mW. The first sign-off read 99.5 mW, below the range, so neither lever was
       needed; the ceiling of 115 mW stays.
     - The power item of bronzewing_full-01 and its breakdown by group beside the metal-only
       ECO (runs, Full-rate derivative power breakdown)
   * - FR-3
     - Guides drawn from the first outline estimate would leave the space beside the frozen
       keep-out unused.
     - low
     - The guide is the base's datapath regions at the frozen outline. It made the legalizer
       move 265 cells by more than 20 um and the tree reach its flops up to 320 ps late, and
       setup at global route was -73.9 ps against +30.1 ps free, so it was dropped with its
       figures recorded.
     - The unit extents against the regions and both trials in the run record "Full-rate
       derivative closure"; the placed picture in the Bronzewing-XTC physical design
   * - FR-4
     - The plan called the locked ``cells`` setting of 120,000 the ceiling, while the sign-off
       enforces 1.5 times it.
     - low
     - The plan and the specification state the setting (twice the expected 60,000) and the
       bar of 180,000 that the sign-off derives from it; the project reports the count against
       the estimate.
     - The size record's section on the full-rate derivative: 57,506 cells from synthesis
       beside the trial's 59,549; the size item of bronzewing_full-01 (57,492)

Eight-macro derivative review
-----------------------------

The plan of release 1.7, the full-rate block with each line buffer in one 256x256 macro, was
reviewed before its design work. Its rows cover the premise of the odd-group read, the half
word that the locked bench never reaches, the fault that cannot fail, and the power estimate.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M8-1
     - The plan said the macro holds ``rd_out`` between accesses. The kit's model and the
       bench's model set ``rd_out`` to X at any clock edge with ``ce_in`` low, so the upper half
       read for an odd group survives only if the macro's gated clock has no edge between the
       two reads. An assertion that looks for "no access" between them passes on an edge with
       ``ce`` low, and scan's test enable opens every gate.
     - high
     - The specification states the real premise, and the RTL assertion
       ``odd_read_word_held`` checks that neither the gate's enable nor its test enable is
       asserted between a buffer's even-group read and its odd-group read. Functional traffic
       after scan shift starts from reset.
     - The assertion in all twelve runs of the bench (run m8-bench, bench 16 of 16) and in the
       extra bench; gatesim 24 of 24 in bronzewing_m8-01; ``make LEVEL=m8 check-reset-x`` and
       ``check-scan`` on the routed netlist
   * - M8-2
     - Every width that the locked bench draws is a multiple of 16, so the flush of a half word
       never runs in the sign-off's bench, and mutants drawn there would survive.
     - high
     - A second testbench of the same top (tests/half_word_tb.sv) runs widths 72, 2,056, 4,088,
       64 and 4,096 and four frames aborted with an even group held, and is named as an extra
       bench of the level.
     - ``make check-half-word`` (both runs pass on the level) and ``make check-half-word-full``
       (both pass at release 1.6's level); coverage and mutants of bronzewing_m8-01 with the
       extra bench, no survivor in the line buffers' logic
   * - M8-3
     - The plan asked for a planted fault that keeps the held half across a discarded line.
       The splitter returns the group to 0 at every pushed or discarded line, so the next
       line's group 0 overwrites it and nothing shows at the ports.
     - medium
     - The writer takes its phase from ``wr_group[0]`` and keeps no pending state. The planted
       fault is a missing flush at a line's end instead.
     - The fault item ``m8_missing_flush`` (faults 3 of 3 in bronzewing_m8-01) and ``make
       check-half-word-fails``; the abort run of the extra bench
   * - M8-4
     - The plan took half of the 3.77 mW on macro clock pins as saved, while the per-instance
       table gives 0.86 mW to the grid macros and 2.90 mW to the line buffers.
     - medium
     - The plan derives about 97.5 to 98.5 mW from the per-instance split, with a ceiling of
       99.5 mW, release 1.6's figure.
     - runs "Eight-macro derivative power breakdown" (``make power-report-m8``): line-buffer clock pins 2.908 to 1.454 mW,
       grid 0.859 mW in both, macro leakage 1.805 to 1.031 mW, 95.2 mW in all by the power
       item of bronzewing_m8-02 (release 1.7.1; release 1.7 had the same total from its own
       check, since the power item stopped on limits that named a 256x128)
