place-1: both levels through placement
======================================

The first full-size placement of both levels, at the slow corner with scan
flops, clock gates, 5% derates, 0.2 ns setup uncertainty and ideal clocks.
The top was placed against the timing view and LEF of the placed tile.

Without a repair step at placement the tile missed on two paths:

- The configuration input to the switch output register, -0.67 ns.
  ``cfg_source`` arrived at 3.0 ns and went through the receive mux and the
  40-bit add. In the committed RTL the receive selects are registered where they enter the
  tile, which takes the decode off the switch path.
- The 16 x 16 multiply into the product register, -0.24 ns, about 6.1 ns for
  the stage against the plan's 4.4 ns.

A setup repair after global placement (flow/place_repair.tcl) closed both.

.. list-table::
   :header-rows: 1

   * - level
     - WNS before repair
     - WNS after
     - TNS after
   * - ``pea_tile``
     - -0.67 ns
     - -0.026 ns
     - -0.026 ns
   * - ``pea_top``
     - not recorded
     - +0.080 ns
     - 0

Worst paths after repair::

    pea_tile  sw_w_out[73] (output)   required 1.100  actual 1.126  -0.026
    pea_tile  sw_w_out[119] (output)  required 1.100  actual 1.095   0.005
    pea_top   u_tile1/2/3 sw_w_in[28] (switch link into the next tile)  0.080

The tile's remaining miss is the west copy of a switch output register, whose
path to its pin is budgeted at 1.10 ns. Both levels are inside the 5% target
(-0.33 ns). Hold, the fast corner, the clock tree and routing were not run in
this round.
