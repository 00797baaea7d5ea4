RTL compare points left to random simulation
============================================

The sign-off command compares the routed netlist with the RTL register by register. In
run signoff-03 it proved every compare point but 816 of 49,518, which it checked by 64
random runs of 20,000 cycles instead. The points are counted as the 66 outputs, the next
state, clock and reset of each of the 15,750 RTL registers, and the 2,202 macro inputs.

The comparison was run again on its own, on the layout of commit 35cc0eb that signoff-03
signed off::

    signoff run signoff/bronzewing.toml --only rtl --out build/signoff/rtlpts-01 -j 4

    PASS  rtl          7 of 7 items passed, 286 s
            note: not a full proof: 816 of 49518 compare points rest on 20000 random cycles
            (u_coef_engine.step_product_high[10], u_coef_engine.step_product_high[11], ...)

The figures are those of signoff-03. ``rtl/points.txt`` in the output folder lists the 816
points, and every one is a register's next state (14,934 of 15,750 next states were
proved). Outputs, clocks, resets and macro inputs were all proved.

Points by register
------------------

============= ============================= ============================================= ==========
Module        Registers                     Logic in the cone                             Undecided
============= ============================= ============================================= ==========
u_coef_engine vertical_product              9 x 9 products (node difference, row weight)  112 of 144
u_coef_engine step_product_low, _high       18 x 6 products (step difference, GRID_RX)    76 of 84
u_correct     leak_low, leak_high           12 x 7 leakage partial products               120 of 152
u_correct     unmix_low, unmix_high         12 x 8 and 12 x 9 unmixing partial products   272 of 336
u_correct     gain_low, gain_high           13 x 10 gain partial products                 62 of 72
u_correct     leak, q (lanes 2 and 3)       sums of four and five partial products        60 of 94
u_correct     pair, unmixed                 sums of four and six partial products         112 of 200
u_correct     out_pix (lanes 2 and 3)       clamp of two gain partial products            2 of 56
============= ============================= ============================================= ==========

In every product register the four lowest bits were proved and the bits above them were
not. In the sums the low bits of ``pair`` were proved and its top eight bits were not,
while every bit of ``unmixed`` rests on simulation, since each takes the carry out of the
ten bits that the rounding drops. Lanes 0 and 1 of ``q`` (a plain difference) were
proved, as were the coefficient accumulators, the step sums, the FIFOs, the line buffer
and grid macro inputs, and all control logic.

Cause
-----

Synthesis builds each product, and each sum of products up to the next register, as one
tree of radix-4 digits with a single carry network at its end, chosen by timing. Its
estimate report lists them, for example::

    21 bits, sum of product 12 x 9 in digits of radix 4, for speed
    30 bits, sum of 4 rows, for speed

The command's reading of the RTL builds the same products from plain rows of partial
products. The two share almost no inner signals, so its proof has nothing to cut the cone
at, and each upper product bit runs out of the proof's effort. This is the known weakness
of such proofs on multipliers of unlike form, not a fault of the netlist.

The other suspects were ruled out:

- Layout repair. ``signoff run signoff/bronzewing.toml --only equiv --out
  build/signoff/rtlpts-equiv-01 -j 4`` proved all 15,742 next states of the routed
  netlist equal to the synthesized netlist, with nothing left to simulation, so the points
  are already open between the RTL and the synthesized netlist.
- Register policy. The register record of synthesis keeps every RTL register under its
  own name. 160 bits that nothing reads were removed, 96 of them in
  ``u_line_buffers.channel_data``, and none were merged or copied.
- Clock gates. 302 of the 816 points sit behind clock gates, against 13,451 of the 15,742
  registers, so gated registers are, if anything, fewer among them.

Fix
---

No change is needed in the design or the flow. The RTL is frozen, and synthesis has no
setting that picks the form of a product. A trial synthesis with the option that leaves
out the rewrites hardest to prove built the same radix-4 operators (50,248 cells against
50,268), so it was not taken further.

The project's own equivalence proof reads the intermediate stages that synthesis writes,
which lead it through the adder trees. ``make equiv-routed`` now runs that proof on the
routed netlist. On the layout of 35cc0eb it proved the routed netlist equal to the RTL in
the functional mode, in about 20 s with 4 threads, leaving out the 141,730 fill, decap and
tap cells. The 816 points are therefore proved by the project's proof, while the sign-off
command will keep printing its note. ``make signoff`` runs it after the other own checks.
``make equiv-routed-fails`` swaps two inputs of one gate in the register bank of the same
routed netlist. That proof ended without a relation between the registers (not proved,
exit status 2) after its 600 s budget, rather than with a counterexample, so a fault in the
routed netlist shows as a failed proof, not as a named difference.

.. list-table::
   :header-rows: 1

   * - Comparison
     - Points left open
     - Run
   * - Sign-off comparison of the routed netlist with the RTL
     - 816 of 49,518, checked by random runs
     - signoff-03, rtlpts-01
   * - Sign-off comparison of the routed netlist with the synthesized netlist
     - none (15,742 of 15,742 next states proved)
     - rtlpts-equiv-01
   * - Project proof of the routed netlist against the RTL
     - none (equivalent)
     - ``make equiv-routed``
