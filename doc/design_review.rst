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
     - rx_ready is gated after its flop by the rx reset, and out_valid by
       the ISP reset, both from the asynchronously asserted synchronizer
       outputs. The ISP reset reaches rx_ready through an rx_clk
       synchronizer instead (case S-2 below).
     - test=reset_phases (port monitors at random reset phases)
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
       is never later than the pointer that the reset moved.
     - test=rx_reset, test=isp_reset and test=reset_phases; the crossing
       check of the sign-off command on the netlist
