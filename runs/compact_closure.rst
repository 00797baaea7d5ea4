Closure of the compact derivative
=================================

The derivative was laid out from its first synthesis at the frozen outline (run record
"Compact outline"), with the base's flow and the settings of ``flow/compact.mk``. Each run
below is in ``runs.csv``. Timing is that of the flow's final report at SS, and of the
sign-off where a sign-off run is named.

Runs
----

===================== ======= ===================================================== ======================
Run                   Commit  Change                                                Result
===================== ======= ===================================================== ======================
compact-outline-01    888bbd4 First layout at the frozen outline                    +19.6 ps, no overflow
compact-try1          888bbd4 Whole sign-off, not recorded                          FAIL rtl
compact-final-02      1fb10cb Placement repair keeps the synthesized logic          +18.0 ps
compact-try2          1fb10cb Whole sign-off, not recorded                          ERROR in mutants, drc
compact-final-03      92cff37 Synthesis optimised over the unit borders             -54.6 ps
compact-place-04      92cff37 As above, with a guide region for u_correct           -183.3 ps at placement
bronzewing_compact-01 2316c89 Layout of compact-final-02, rebuilt to the same bytes SIGNOFF PASS
===================== ======= ===================================================== ======================

The guide region of compact-place-04 was never committed, and commit d37da69 reverted
92cff37. Each flow result is the final report's worst setup slack at SS.

Register comparison after placement repair
------------------------------------------

compact-try1 passed every item but one: the register-by-register comparison of the routed
netlist with the RTL failed on 140 registers of ``u_correct`` (``leak`` and ``leak_high``),
and 608 registers found no partner, while the equivalence proof of the routed netlist
against the synthesized one passed, and so did ``make LEVEL=compact equiv-routed``::

   FAIL  rtl          5 of 6 items passed, 887 s
         fail registers: 140 of 15149 registers' next states differ from the RTL: u_correct.leak[0][0], ...

The routed netlist held 647 ``remap`` cells, which the base's has none of. The placement
repair of ``flow/repair.tcl`` had rebuilt them::

   repair_timing -repair_tns 100 -setup -verbose
   [INFO RSZ-9903] Rebuilt 102 cones of logic; ...

The stock flow passes ``SKIP_PIN_SWAP`` to the stages after placement only, so this repair
runs without ``-skip_pin_swap``. In the base it met the clock after sizing and rebuilt
nothing; here it had a larger miss to repair. The fix is ``PLACE_REPAIR_ARGS = -skip_pin_swap`` in
``flow/compact.mk``, which ``flow/repair.tcl`` adds to that repair. The base's command is
unchanged and its final DEF kept its bytes. compact-final-02 then had no ``remap`` cell, and
compact-try2 passed the comparison (7 of 7 items). Its mutants and DRC items stopped with
errors when the disk filled during the run, so that run is not used.

Synthesis over the unit borders
-------------------------------

Synthesis with ``set_keep_hierarchy -across`` gates the 64 per-field flags of the coefficient
engine (tools notes, section Synthesis log of release 1.2). On that netlist, compact-final-03
missed setup by 54.6 ps at SS (225 endpoints after repair at the clock tree). The worst path
started at ``u_correct/unmixed[11]`` at x = 60 um and ended at ``u_correct/gain_high[0][18]`` at
x = 260 um, with 200 um of buffered wire along the middle band. Global placement had put 9,180
of the 13,950 cells of ``u_correct`` into the west band and the first channels (x = 0 to 60 um)
and most of the rest east of the grid pair, where compact-final-02 has 80% of them between
x = 145 and 264 um.

compact-place-04 guided ``u_correct`` into an inclusive region east of x = 140 um and below
the keep-out (``UNIT_GUIDES``). The legalizer then moved 994 cells that are not in the
group out of the region, the scan port buffers, the output stage and 395 cells of the
coefficient engine, by up to 176 um, and placement ended at -183.3 ps. The setting was
reverted (commit d37da69), and the derivative keeps the borders, as the base does.

Release layout
--------------

With the borders kept and the placement repair fixed, ``make LEVEL=compact final`` rebuilt
the layout of compact-final-02 to the same DEF (sha256 3ebd28dc04dd). At global route it had
no overflow (16.9% of the tracks used, M6 at 20.1%) and +16.3 ps of worst setup slack; the
detailed router left no violation, and the flow's final report read +18.0 ps. The sign-off
figures are those of bronzewing_compact-01 (run record "Whole sign-off runs", section
Release 1.2):

=================================== ===================================================
Figure                              bronzewing_compact-01
=================================== ===================================================
Setup, SS                           +20.0 ps, rx_rst_n to rx_ready; +27.5 ps between
                                    registers (``u_correct/unmixed[71]`` to
                                    ``gain_high[1][19]``)
Hold, FF                            +8.2 ps, ``u_coef_engine/vertical_product[54]`` to a
                                    scan input
Static drop, SS                     5.2 mV (0.82%) on VSS, 5.1 mV on VDD
Power at SS over the workload       88.9 mW
=================================== ===================================================

Not run: DRC on the windows that the sign-off's draw left out, see the README's open points.
