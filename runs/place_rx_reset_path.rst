Reset path to rx_ready at placement
===================================

Runs ``place-01`` to ``place-07`` in ``runs.csv`` placed the synthesized design at
303 x 189 um and timed it at the SS corner with ``make timing`` (ideal clocks, placement
parasitics, 5% derates, the locked uncertainties).

Cause
-----

The worst endpoint of ``place-01`` was the output rx_ready, in the path group of the
reset ports' ``set_max_delay``. The assertion of rx_rst_n must reach rx_ready within
909 ps less the receiver's 730 ps output budget, so the path has 179 ps from port to port.
It runs through the input buffer, the reset synchronizer's test-mode multiplexer, the
FIFO's gating of wr_ready and the output buffers::

    Startpoint: rx_rst_n (input port)
    Endpoint: rx_ready (output port clocked by rx_clk)
      0.0    0.0 ^ input external delay
     24.3   27.8 ^ input2018/Y (BUFx6f_ASAP7_75t_L)
     44.0   86.0 v _1874_/Y (OA222x2_ASAP7_75t_L)
     50.2  163.1 v _1876_/Y (AO21x2_ASAP7_75t_L)
     29.8  192.9 ^ u_rx_fifo/_3265_/Y (NOR2x2_ASAP7_75t_L)
     40.6  255.9 ^ rebuffer11709/Y (INVx8_ASAP7_75t_L)
          258.1   data arrival time
          179.0   data required time
          -79.1   slack (VIOLATED)

rx_rst_n sat at the west end of the south edge and rx_ready in the middle of the west
edge, and the few gates between them were pulled towards the FIFO's write control, which
serves the whole rx_data bus. The wire between the two pins cost most of the miss.

Fix
---

rx_ready and rx_valid moved to the south end of the west edge, next to rx_rst_n
(``place-02``). Then the cells between the two ports, found in the floorplan step as the
fan-out of rx_rst_n that is also fan-in of rx_ready, went into a 15 x 15 um inclusive
region at the south-west corner together with the rx reset synchronizer (``place-05``).
A region for the whole west band (FIFO, splitter, registers), as the floorplan table
draws it, was tried in ``place-04`` and dropped: it pulled the FIFO's control to the
middle of the band, away from both pins, and with the corner region as well
(``place-06``) detailed placement failed (DPL-0036).

Runs ``place-03`` to ``place-06`` share one netlist (59,541 cells), so they differ only
in the floorplan.

======== ======================================= ============= ============ =========== =========
Run      Floorplan                               rx_ready (ps) isp_clk (ps) rx_clk (ps) TNS (ps)
======== ======================================= ============= ============ =========== =========
place-01 rx_ready mid-west (57,913-cell netlist) -79.07        -36.90       +573.56     -1,070.31
place-02 rx_ready south-west (59,757 cells)      +21.51        +27.26       +573.26     0
place-03 rx_ready south-west                     -45.97        -43.02       +570.41     -315.41
place-04 and west-band region                    -255.47       -65.68       +535.79     -3,073.35
place-05 and corner region instead               +14.37        +8.97        +560.31     0
place-06 both regions, detailed placement failed
place-07 as place-05 (59,549-cell netlist)       +17.67        +26.27       +546.42     0
======== ======================================= ============= ============ =========== =========

The worst isp_clk paths of ``place-05`` are in the correction datapath's gain stage
(``u_correct/gain_low[1][22]``, +8.97 ps). ``place-07`` keeps the floorplan of
``place-05`` on a netlist from the final synthesis script, which no longer bars the
unused falling-edge flops.

Not checked
-----------

- OpenSTA times no path through the clear pins of the reset synchronizer's flops (its
  preset and clear arcs are off by default), so the timed path goes through the
  test-mode multiplexer. The true assertion path, through the clear of
  ``u_rx_reset_sync``, was not timed in these runs.
- Hold is not judged before the clock tree, and nothing was routed.
- The result moves by some 40 ps on the isp_clk paths from one netlist to the next
  (``place-02`` against ``place-03``), so the margin at placement is thin.
