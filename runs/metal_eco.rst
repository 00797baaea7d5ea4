Metal-only ECO
==============

At the metal-only ECO level (``bronzewing_metal_eco``) CLIPPED counts only the subpixels whose
rounded value before the final clamp is above 16,383 (Bronzewing-XTC interface, section
Clipped-subpixel count). The level's sources are release 1.4's RTL, model and testbench with
release 1.4's patches and then the level's own, applied by ``make metal-eco-src`` to a copy
under build/bronzewing_metal_eco/src.

Lock, design and bench (run metal-bench)
----------------------------------------

The run was made at commit e754ba3 on a fresh patched copy, before any layout stage of the
level was committed::

    signoff run signoff/bronzewing_metal_eco.toml --only lock,design,bench --out build/signoff/metal-bench -j 4

It passed with these lines:

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 10 s
    PASS  bench        16 of 16 items passed, 51 s
    SIGNOFF PARTIAL bronzewing_metal_eco (not signed off): 3 passed; not run: coverage, mutants, ...

Every run compares CLIPPED in every status beat with the patched model, and 148 status beats
were checked with none left unknown. The lower clamp fires in every run, so a flag that still
counts it would show in each of them. In test=clipped a dark frame of 1,024 x 8 pixels under
leakage subtraction drives 8,180 subpixels below 0 and 12 above 16,383 (three in each lane).
The testbench counts both from the image, checks them against the model and expects 12 in the
status beat that follows.

The table gives the subpixels of the checked frames of each run that the lower and upper clamps
took, as the testbench reports them at the end of the run.

.. list-table::
   :header-rows: 1

   * - Run
     - Status beats checked
     - Below 0 (not counted)
     - Above 16,383 (counted)
   * - test=workload
     - 3
     - 3,537
     - 2,866
   * - test=stalls +seed=1
     - 5
     - 1,540
     - 1,647
   * - test=ramp +seed=2
     - 3
     - 2
     - 0
   * - test=isp_reset +seed=3
     - 6
     - 526
     - 467
   * - test=rx_reset +seed=4
     - 6
     - 782
     - 942
   * - test=shadow +seed=5
     - 5
     - 333
     - 251
   * - test=reset_phases +seed=6
     - 25
     - 227
     - 238
   * - test=clipped +seed=11
     - 49
     - 13,796
     - 73,932
   * - test=edges +seed=7
     - 5
     - 21,480
     - 5,698
   * - test=grid_in_frame +seed=8
     - 18
     - 157
     - 132
   * - test=status_credits +seed=9
     - 17
     - 244
     - 173
   * - test=mixed +seed=10
     - 6
     - 2,989
     - 2,659

The fault item of the level (lane 1's flag counting the lower clamp again) was not part of this
run. Applied by hand to a scratch copy, it fails test=clipped with ``status beat 1 has CLIPPED
2057, expected 12``, the dark frame's 12 plus the 2,045 subpixels of lane 1 below 0.

Synthesis and the proof chain
-----------------------------

The doubly patched RTL was synthesized as the functional ECO's is (run synth-metal-01, runs,
Size: 49,812 cells with the macros, 15,768 registers). Each link from RTL to layout is proved at
both ECO levels:

.. list-table::
   :header-rows: 1

   * - Link
     - Functional ECO
     - Metal-only ECO
   * - Patched RTL to synthesized netlist
     - ``make LEVEL=clip_eco equiv-synth``, run metal-equiv-clip: equivalent, 2,437 points
     - ``make LEVEL=metal_eco equiv-synth``, run metal-equiv-metal: equivalent, 2,437 points
   * - Synthesized netlist to routed netlist
     - equiv item of bronzewing_clip_eco-03 and -04
     - equiv item of bronzewing_metal_eco-01 (6 of 6)
   * - Routed netlist to layout
     - lvs item of bronzewing_clip_eco-03 and -04
     - lvs item of bronzewing_metal_eco-01 (7 of 7)

Each proof of the first link is seen to fail on a copy of its netlist with two gate inputs
swapped (``equiv-synth-fails``). The run record "Equivalence of the ECO levels' synthesized
netlists" has the commands and times. This closes release 1.4's inconclusive proof of the routed
functional ECO against its RTL by another route: RTL to synthesized netlist by the project's
proof, and that netlist to the routed one by the sign-off's.

Feasibility
-----------

Before the stage, ``scripts/metal_feasibility.tcl`` read the setup slack at SS of every
endpoint behind each candidate net on the functional ECO's sign-off parasitics
(bronzewing_clip_eco-04, whose body equals -03's), as extracted and with 6 fF more on the net.
The full record, with every endpoint and every free spare within 25 um of each flag, is the
generated page "Feasibility of the metal-only patch". In short:

==== ========== =============================== ============================= ==================
Lane Flag D ps  Candidate nets (worst endpoint)  Free spares within 25 um       Chosen
==== ========== =============================== ============================= ==================
0    172.3      6 nets, 132.8 ps                 groups 21, 22, 40 (16.1 um)   OA21 of group 40
1    120.9      5 nets, 91.9 ps                  group 40 (4.2 to 5.5 um)      XOR2 of group 40
2    144.1      5 nets, 139.8 ps                 groups 21, 40 (17.9 um)       AND2 of group 40
3    135.9      4 nets, 92.8 ps                  group 40 (7.8 um)             AO21 of group 40
==== ========== =============================== ============================= ==================

Every one of 932 forms and groups kept every endpoint at 0 ps or better with the extra load, so
the choice fell to shared taps, groups, gates and wire. Lane 1 taps only the sign copy that
release 1.4 placed beside its flag; lanes 0, 2 and 3 each tap one complement of the sign bit,
the lightest proved one for its lane. The record gave the flags an expected slack of 90.9 to
142.3 ps and the worst tapped endpoint 66.2 ps.

Stage (run metal-eco-01)
------------------------

``make metal-eco`` at commit bf39c48 (layout unchanged by the later commits, DEF sha256
9810714041fb, GDS e4d501341f0a). The compare found exactly the four flag D pins changed, and
the patch connects four spare cells of group 40. In the scratch layout the 13 changed nets were
the only regular nets among 69,945; the first detailed route left three shorts at the spare group
(two on M2 between new nets, one on M3 against a held net) and the second call cleared them. The
splice found the wiring of all 69,930 held nets unchanged. The stage takes about a minute.

::

    metal-apply: 13 nets changed
    metal-route: 3 violations after call 1
    metal-route: 0 violations after call 2
    metal-splice: the wiring of all 69930 held nets is unchanged
    clip-patch: 0 compare points changed, 0 added     (new netlist against the patched database)

Results
-------

Record run bronzewing_metal_eco-01 (commit bdf2192 and its hand-off views 7b1ee4b): ``SIGNOFF
PASS bronzewing_metal_eco: 31 passed; not applicable: antenna, levels, record``. Figures:
cells added, removed, resized and moved 0, nets rerouted 13, router violations 0, DRC 0.

The output registers at SS (runs, Setup slack of the output registers):

=================================== ========== ==========
Endpoints                           Before ps  After ps
=================================== ========== ==========
Worst out_pix                       91.9       82.5
Largest out_pix loss                           27.3
Worst out_clip (out_clip[2])        144.1      51.6
=================================== ========== ==========

The worst ``out_pix`` register was out_pix[24] before and is out_pix[51] after. The flags lost 49 to 93 ps, more than the record expected (the estimate of 30 ps for a spare
gate and its wire was short for wires of up to 20 um with the raised capacitance), and kept at
least 51.6 ps. The tapped ``out_pix`` endpoints lost at most 27.3 ps, within the record's bound.

The project's own checks after the record run all passed: banned masters none; every cell,
the grid, pins, macros and blockages equal to the functional ECO's (``check_eco_frozen.py
--same-cells``); SLVT 0.03%; 16 chains of 962 to 1,040 flops shift; the four-state reset
simulation; gating 97.3% (15,338 of 15,768); views; SRAM gate enables at least 140.0 ps at SS,
pin slew at most 31.6 ps, hold into every macro at least 29.5 ps at FF; latency 10 cycles;
saturation; both proofs of the first link; connections (81 points proved); spares (4 used, 656
free, worst reach 20.3 um); mask list (M1 to M5, V1 to V4); change report (29 changes, each with
its cause).

What was left unchecked
-----------------------

- The feasibility record's expected flag slack was optimistic by up to 62 ps (lane 2), which
  the sign-off's extraction caught; no flag came near 0 ps.
- Held nets with a non-default rule (the clock trunks) were held at the LEF's spacing against
  the new wires, not at their rule's double spacing; the sign-off's routing item notes the same
  for the whole layout.
- The change report measures spare distances from cell centre to cell centre and wire lengths
  from the DEF's path points, without vias and patches.
