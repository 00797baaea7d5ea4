Frozen outline
==============

Run ``outline-01`` in ``runs.csv`` took the frozen RTL from synthesis to GDS with
``make final`` at the outline that ``scripts/outline.py`` gives for 54% utilization. It was
built in a scratch build folder with 8 threads. For comparison, the same netlist was also
taken to GDS at the first outline (303.048 x 189.000 um) in a second scratch folder. That
comparison run is not kept in ``runs.csv``.

Areas at the floorplan
----------------------

The areas were read from the floorplan DEF of ``make floorplan`` at the first outline,
after the scan swap and before placement, with every instance counted::

    outline: .../layout/floorplan.def: 59341 instances
      standard cells     10003.8 um2 (taps 257.7 um2)
      macros             22439.8 um2
      core estimate   15/14 x 32443.6 / 0.54 = 64372.2 um2, 320.9 x 200.6 um

The core is snapped to 743 rows of 0.27 um and 8 sites of 0.054 um a row, which keeps it
at exactly 1.6:1. The keep-out is rounded up to whole sites and rows (1,189 sites by
248 rows), and its lower edge sits 54 nm above the row boundary. The script scales the
tap area with the core and picks the row count nearest 54%. At the new outline the floorplan
check reads::

    core                 320.976 x 200.610 um, 64391.0 um2
    keep-out in the core     4295.8 um2
    standard cells          10022.6 um2 (taps included, 276.4 um2)
    macros                  22439.8 um2
    utilization               54.02 % of the core less the keep-out
    over the whole core       50.41 % (the sign-off figure)

The taps went from 8,836 to 9,479 cells, close to the script's estimate of 289.7 um2
(276.4 um2 measured). Running the script again on the new floorplan gives the same outline.

Results
-------

Timing is that of the final database with its extracted parasitics and the functional
constraints (``constraints/func.sdc``), at the SS and FF corners.

=============================== ======================= =======================
Figure                          First outline           ``outline-01``
=============================== ======================= =======================
Die (um)                        307.368 x 193.320       325.296 x 204.930
Die area (um2)                  59,420.4                66,662.9
Utilization at the floorplan    60.70%                  54.02%
Over the whole core             56.64%                  50.41%
Setup, SS (ps)                  +14.05                  +16.47
Setup, FF (ps)                  +91.98                  +92.53
Hold, SS (ps)                   +24.50                  +30.82
Hold, FF (ps)                   +7.93                   +9.95
Global route overflow           0                       0
Route violations                0                       0
Standard cells after route      74,479                  73,301
Standard-cell area (um2)        11,475.2                11,299.6
Worst static drop on VDD, SS    15.3 mV                 18.2 mV
=============================== ======================= =======================

At the first outline the worst setup path at SS was a register in ``u_correct`` at
+14.05 ps. At the new outline the worst is the reset path to rx_ready (+16.47 ps of its
179 ps), and the worst register path of ``u_correct`` has +30.06 ps. The worst hold at FF
moved from an SRAM write-data pin to a scan input in ``u_splitter``.

Not checked
-----------

The sign-off command was not run on ``outline-01``, so the shift mode, the clock and port
skew checks, LVS and the command's own IR drop are open. The flow's own grid analysis
reads a worst drop of 18.2 mV on VDD at SS, against 15.3 mV at the first outline and a
limit of 18.9 mV. The cause of the rise was not traced. The clock trunk of isp_clk still ends 94.5 um above the core's south edge,
inside the middle band (84 to 116.6 um) but 6 um below its centre.
