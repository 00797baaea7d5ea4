Clock-gating and SRAM margin limits
===================================

``make check-clock-gating`` printed the share of gated flops and ``make sram-gates`` each
macro's enable slack and hold, but neither compared them with the specification's limits:
95% of the flops behind a gate, 30 ps of enable slack at SS and 10 ps of hold into every
SRAM input at FF. The first failed only on a netlist that it could not read or trace, the
second only on a wrong macro count. Commit bf1fbe8 makes each fail below its limit
(``CLOCK_GATING_LIMIT``, ``SRAM_ENABLE_LIMIT``, ``SRAM_HOLD_LIMIT``), and the kit update
ECO's sign-off target now counts its own netlist.

On the base of release 1.8 (commit 20f5091, built in the working copy), with the SS, TT and
FF parasitics of its sign-off run signoff-08:

.. code-block:: text

   clock_gating: passed, 15,323 of 15,750 flops behind a clock gate (97.3%, limit 95%)
   sram_margins: enable slack at SS, least +136.9 ps (u_line_buffers/g_buffer[5].g_half[1].u_sram.u_ram), limit 30 ps: passed
   sram_margins: hold slack at FF, least +25.3 ps (u_line_buffers/g_buffer[2].g_half[1].u_sram.u_ram), limit 10 ps: passed

The planted inputs of the -fails targets, each failing on its own message alone:

==================================================== =============================================
Planted input                                        Result
==================================================== =============================================
One flop's clock on a net with no driver             FAIL, clock net dangling_clock has no driver
The correction unit's 413 clock gates replaced by    FAIL, 81.8% of the flops behind a clock gate,
buffers (``tests/cases/bypass_clock_gates.py``)      below the limit of 95%
SS report with one enable slack set to +29.0 ps      FAIL, enable slack +29.0 ps at SS, below the
                                                     limit of 30 ps
FF report with one hold set to +1.0 ps               FAIL, hold slack +1.0 ps at FF, below the
                                                     limit of 10 ps
No parasitics                                        the report stops
==================================================== =============================================

The SRAM reports give each figure to 0.1 ps and the comparison takes them as printed, so a
true value up to 0.05 ps under a limit would pass. The planted SRAM inputs are edited report
text: they test the comparison, not the timing run that feeds it.
