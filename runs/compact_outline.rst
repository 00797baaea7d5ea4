Compact outline
===============

Run ``compact-outline-01`` in ``runs.csv`` sized the derivative's outline with
``scripts/outline.py`` at 65% utilization of the core less the keep-out, on the floorplan DEF
of ``make LEVEL=compact floorplan``. It was laid out at once and frozen there.

Areas at the floorplan
----------------------

The first floorplan stood at the plan's estimate, a core of 682 rows by 5,456 sites
(294.624 x 184.140 um). The script read it after the scan swap, with every instance counted,
and kept the base's keep-out of 64.206 x 66.906 um in the core::

   $ python3 scripts/outline.py build/bronzewing_compact/layout/floorplan.def --config flow/compact.mk \
       --target 65 --keepout 64.206 66.906
     standard cells      9975.2 um2 (taps 248.4 um2)
     macros             22439.8 um2
     core estimate   32415.0 / 0.65 + 4295.8 = 54165.0 um2, 294.4 x 184.0 um
     core            5448 sites x 681 rows, 294.192 x 183.870 um
     keep-out        64.206 x 66.906 um in the core
     utilization     about 65.09 %
     die             298.512 x 188.190 um, 56177.0 um2

Of the row counts near the estimate, 681 rows bring the utilization nearest 65%; 682 rows
give 64.9%. The core keeps 8 sites a row, so it is exactly 1.6:1. The keep-out is rounded up
to 1,189 sites by 248 rows, and its lower edge sits 54 nm above a row boundary, as in the
base.

Snapped outline
---------------

=============================== ============================= ==============================
Figure                          Compact derivative            Base (release 1.1)
=============================== ============================= ==============================
Core                            294.192 x 183.870 um          320.976 x 200.610 um
Core grid                       5,448 sites by 681 rows       5,944 sites by 743 rows
Core width over height          1.600                         1.600
Die                             298.512 x 188.190 um          325.296 x 204.930 um
Die area                        56,177.0 um2                  66,662.9 um2
Keep-out in the core            64.206 x 66.906 um            64.206 x 66.906 um
Keep-out to the die edges       66.366 x 69.066 um            66.366 x 69.066 um
``KEEPOUT_AREA`` (die)          232.146 119.124 298.512       258.930 135.864 325.296
                                188.190                       204.930
Core less the keep-out          49,797.3 um2                  60,095.2 um2
=============================== ============================= ==============================

The die is 15.7% smaller than the base's and lies within the locked 54,500 to 57,500 um2.

The floorplan check on the frozen outline (``make LEVEL=compact check-floorplan``) reads::

   core                 294.192 x 183.870 um, 54093.1 um2
   keep-out in the core     4295.8 um2
   standard cells           9975.0 um2 (taps included, 248.2 um2)
   macros                  22439.8 um2
   utilization               65.09 % of the core less the keep-out
   over the whole core       59.92 % (the sign-off figure)
   keep-out             64.206 x 66.906 um in the core, 66.366 x 69.066 um to the die edges
   keep-out blockages   M1, M2, M3, M4, M5, PLACEMENT
   check_floorplan: passed

The taps fell from 9,479 cells in the base to 8,511. Running the script again on the frozen
floorplan gives the same outline.
