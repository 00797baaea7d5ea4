Equivalence of the ECO levels' synthesized netlists
===================================================

Each ECO level synthesizes a patched copy of the RTL, and its patch is taken from that
netlist. The proof below shows that the synthesized netlist has the function of the patched
RTL at the functional ECO (``clip_eco``, release 1.4) and at the metal-only ECO
(``metal_eco``, release 1.5). The equivalence checker runs it as ``make equiv`` does for the
base, guided by the level's own synthesis stages, on 4 threads and with a budget of 1,800 s.

Running the proofs
------------------

You run the proof of a level and its planted fault as follows::

    make LEVEL=clip_eco equiv-synth
    make LEVEL=clip_eco equiv-synth-fails
    make LEVEL=metal_eco equiv-synth
    make LEVEL=metal_eco equiv-synth-fails

``equiv-synth`` passes only when the proof ends as equivalent (exit status 0). A proof that
runs out of budget or finds no relation between the registers ends with exit status 2 and
fails the target. ``equiv-synth-fails`` swaps two inputs of one gate in a copy of the netlist
(``tests/cases/swap_gate_inputs.py``) and passes only when that copy ends in a difference
(exit status 1).

The synthesized netlist has no scan chains, because they are stitched in layout, and it ties
scan_out low as the RTL does. Unlike the base's proof, the port is therefore kept and
compared, and neither scan_en nor test_mode is held, so test mode is proved as well.

Results
-------

Runs metal-equiv-clip and metal-equiv-metal ran the four targets on commit 5ba935e, with the
netlists that ``make LEVEL=clip_eco synth`` and ``make LEVEL=metal_eco synth`` had left up
to date (sha256 85f0c404b188 and 79ef8119c965). The times are those of the make target.

================= ====================== ===================================== ========
Run               Target                 Result                                Time
================= ====================== ===================================== ========
metal-equiv-clip  ``equiv-synth``        equivalent, exit status 0             15.7 s
metal-equiv-clip  ``equiv-synth-fails``  difference at rx_ready, exit status 1  58.5 s
metal-equiv-metal ``equiv-synth``        equivalent, exit status 0             13.6 s
metal-equiv-metal ``equiv-synth-fails``  difference at rx_ready, exit status 1  53.7 s
================= ====================== ===================================== ========

Every proof compared 2,437 points and left none open: the 82 output bits (scan_out among
them), the 2,202 pins of the 14 SRAM macros, and 153 register inputs of the reference.
Nothing was undecided.

The fault targets ended with their own lines::

    swap_gate_inputs: _3272_ (AO21x1_ASAP7_75t_R): A1 rd_valid and B _2156_ swapped in build/bronzewing_clip_eco/tests/synth_swapped.v
    equiv-synth-fails: difference found, as expected

    swap_gate_inputs: _3236_ (AO21x1_ASAP7_75t_R): A1 rd_valid and B _2156_ swapped in build/bronzewing_metal_eco/tests/synth_swapped.v
    equiv-synth-fails: difference found, as expected

The swapped gate is the first AO21 of ``bwx_rx_fifo``, on the read side of the FIFO, and the
difference shows at rx_ready within 9 clock frames.

As a further check, the functional ECO's netlist was run against the metal-only ECO's RTL,
whose clip flag counts the upper clamp only. That proof was not decided (exit status 2, no
relation between the registers, 113 s), so it did not pass, though it named no difference.

What the proof leaves out
-------------------------

The registers are free, so the proof compares the function at the ports and macro pins and
not register by register. Glitches on the clocks and resets are not looked for, because two
clocks are listed (isp_clk and rx_clk). A clock gate of the netlist may stand for the enable
of its flops, and an x of the RTL, such as the reads of ``lb_parity`` and ``lb_first`` past
entry 5, may take any value. The macros are compared at their pins only.
