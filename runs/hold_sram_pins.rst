Hold at the SRAM inputs and setup margin for the kit update
===========================================================

Run signoff-03 passed with +2.7 ps of hold at FF into ``wd_in`` of a line-buffer macro,
whose timing view is typical only. Runs ``final-03`` to ``final-05`` in ``runs.csv`` built
the layout from the frozen netlist with ``make final`` (8 threads), and the paths below
come from the layout tool's timer with the final SPEF at FF and the functional constraints.

Cause
-----

The write-data registers of the line buffers sit on early leaves of the isp_clk tree, and
the latest macro was clocked 32 ps after the registers' mean. The macro's hold time is a
fixed 50 ps from its typical view, so the launch had to beat a capture edge 61 ps later
than its own, through an inverter and one buffer::

    170.6  clock network delay (propagated)      launch, write_data[5]
     36.4  207.0 ^ write_data[5]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
     16.6  233.6 v rebuffer3994/Y (BUFx6f_ASAP7_75t_R)
     56.8  290.5 v g_buffer[3].g_half[0].u_sram.u_ram/wd_in[5]
    231.7  clock network delay (propagated)      capture, macro clk
     50.0  284.6   library hold time
            5.8   slack (MET)                     (sign-off: 2.7 ps)

The register's placement was not the cause: its wire to the nearest macro is one
buffered branch of a bus that reaches all twelve line-buffer macros, and setup at every
macro input kept about 100 ps at SS.

Fix
---

- ``flow/post_cts.tcl`` now clocks each macro about 10 ps ahead of the registers' mean. It
  follows the tree from the macro's leaf up to the root, feeds the macro's BUFx16f from
  the net whose arrival lands nearest the target, and places the buffer beside that net's
  driver. A first try left the buffer at the leaf and hung a long branch on the upper net,
  which widened the register spread at SS from 32 to 55 ps and cost 7 ps of setup
  (``final-03``). Beside the driver, the spread returned to 32 ps (``final-04``).
- ``flow/layout.sdc`` gives the macro clock pins 25 ps of hold uncertainty in the flow,
  15 ps over the block's, so that repair leaves the typical-only views a margin. The
  sign-off constraints are unchanged.
- The setup repair margin rose from 15 to 30 ps (``final-05``), so that the base keeps
  room for the kit update's wire capacitance. It added about 580 instances.

Results
-------

================================ ========== ========= ========= =========
Figure (flow timer, final SPEF)  final-02   final-03  final-04  final-05
================================ ========== ========= ========= =========
Hold at SRAM inputs, FF          +5.8 ps    +14.2 ps  +20.2 ps  +22.1 ps
Setup, isp_clk, SS               not read   +11.8 ps  +25.4 ps  +39.0 ps
Setup, rx_rst_n to rx_ready, SS  +18.8 ps   +15.5 ps  +16.4 ps  +20.2 ps
isp_clk register spread, SS      not read   54.6 ps   31.8 ps   31.8 ps
================================ ========== ========= ========= =========

``signoff run --only timing`` on ``final-05`` (run ``base-timing``) passed with setup
+20.7 ps and hold +9.6 ps, the latter at scan-in pins of ordinary registers. With the
sign-off's FF parasitics, the SRAM inputs read +22.2 ps of hold.

The rx_rst_n to rx_ready path
-----------------------------

The worst setup path stays the reset bound to rx_ready (179 ps from port to port). Its
six cells lie inside the 15 x 15 um region at the south-west corner that the floorplan
finds by query (see "Reset path to rx_ready at placement"), within 20 um of both pins,
and its wires take about 5 ps of its 159 ps. The path does not cross the die, so no
placement change can gain much there: the flop's set-to-output arc (48 ps), the input
and output buffers (22 and 31 ps) and three gates make up the rest. A 10% rise in M2 to M4
capacitance adds well under 1 ps to it.
