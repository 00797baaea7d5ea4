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
