route-1: both levels through detailed routing
==============================================

The first routed build of both levels, with the tile's tree under its root
gate, the top's Metal5 trunk, leaf trees and ``clk_ring`` tree, antenna
repair, fill and GDS.

Tile utilization
----------------

At the outline derived from 68% utilization (2,044.8 x 166.3 um) the tile
failed global routing with Metal3 at 193% of its capacity. Its horizontal
signal layers are Metal1 and Metal3. The four 80-bit switch words enter and
leave at the east and west edges, and each PE's adder sits between them, so
every upright cut through the tile carries about 320 switch wires. A 166 um
tile has about 395 Metal3 tracks.

.. list-table::
   :header-rows: 1

   * - utilization at the floorplan
     - result
   * - 68%
     - global route fails, Metal3 demand 193%
   * - 50%, 40%, 37%
     - global route fails
   * - 33%
     - routes once Metal1 carries long signals; multiplier paths 1.5 ns worse
   * - 28%
     - routes cleanly with Metal1 for short hops only

The tile is now 2,044.8 x 385.56 um, 34% utilized at the end, and the die
8,299.68 x 763.56 um (6.34 mm2). The 68% target stays open in
signoff/pending. The feeder band grew from 150 to 250 um, since its Metal3 was
also over capacity between 2.5 and 7 mm from the west edge.

Timing
------

Before the flow's parasitics were matched to sign-off's, the flow read the
tile at +0.15 ns where sign-off read -0.35 ns: the platform's RC file gives
vias 2 ohm, the technology LEF 20 ohm, and sign-off scales capacitance by 1.12
at the slow corner. With both matched, the flow's timer reads slightly worse
than sign-off.

.. list-table::
   :header-rows: 1

   * - figure
     - tile
     - top
   * - setup, slow, func (flow)
     - +0.013 ns
     - -0.248 ns
   * - setup, slow, func (sign-off ``--only slack``)
     - +0.073 ns
     - -0.121 ns, 34 endpoints
   * - hold, fast, func (flow)
     - +0.084 ns
     - +0.112 ns
   * - router markers, antenna violations
     - 0, 0
     - 0, 0
   * - flat clock skew, slow (nominal RC)
     - 
     - 0.526 ns (0.859 before the tile pins were delayed)

Worst paths at the top::

    u_slice1.u_bank1 A_DOUT -> read_word1      -0.121 (sign-off)  SRAM clock 0.08 ns late, read registers away from the pins
    op_data[14] -> u_op_port.op_ready           -0.248 (flow)      first cell 450 um from the pin

Sign-off's electrical check also fails on the SRAM pins: A_DOUT loads up to
100 fF against a 64 fF limit and A_ADDR slew 1.09 ns against 0.595 ns.

Not run in this round: a whole sign-off of the top, DRC and LVS of the top.
