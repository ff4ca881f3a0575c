Gooding-PEA integration notes
=============================

``pea_top`` is delivered as a hard block of 8,299.68 x 763.56 um (6.34 mm2)
for the baseband chip. It holds the four ``pea_tile`` instances and the twelve
SRAMs, so the chip places one macro and connects its ports, two supplies and
two clocks. This note covers what the chip team needs beyond the interface
document: the views, the physical boundary, the clocks and the open items.

Hand-off views
--------------

``make handoff`` writes the views of the routed design into
``build/handoff/`` from the last routed databases of both levels. Each timing
view is written in a session of its own, with only that corner's libraries
loaded, because a session with several corners gives every view the slow
corner's clock-to-output delays and hides hold misses one level up. The
views leave out the input drivers of the block's constraints, so the chip's
own drivers are not counted twice.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``pea_top.gds``
     - the layout, with the tiles and the kit's SRAM cells merged in
   * - ``pea_top.lef``
     - the abstract: outline, pins and obstructions
   * - ``pea_top.v``, ``pea_tile.v``
     - the routed netlists, with scan and the clock trees; ``pea_top.v``
       instantiates ``pea_tile`` four times
   * - ``pea_top_slow.lib``, ``pea_top_typ.lib``, ``pea_top_fast.lib``
     - timing models at 1.08 V 125 C, 1.20 V 25 C and 1.32 V -40 C (the SRAMs
       at -55 C, the kit's fast corner for them)
   * - ``pea_top_CORNER.spef``, ``pea_tile_CORNER.spef``
     - the extracted parasitics, scaled per corner as sign-off scales them
       (wire capacitance x1.12 slow, x0.88 fast)
   * - ``pea_top_func.sdc``, ``pea_top_shift.sdc``
     - the block's constraints for each mode, with the mode switches and
       port budgets resolved
   * - ``pea_tile.*``
     - the tile's GDS, LEF, Liberty and parasitics, needed only for flat
       timing across the block

The timing models leave out path exceptions that use ``-through`` or ``-to``,
such as the bounds on the crossings between ``clk`` and ``clk_ring``, so they
are tighter than the block's own constraints on those paths.

Physical boundary
-----------------

The block routes on Metal2 to TopMetal1. Its supplies ``VDD`` and ``VSS`` are
horizontal TopMetal2 stripes of 2.2 um across the whole width, 20 of each,
VDD and VSS alternating 18.9 um apart. The chip's grid connects to them from
above. The static IR drop inside the block is 0.21% with ideal supplies at
those stripes (run signoff-top-4), against the 1.5% share of the 3% budget
that the block is given.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - layer
   * - ``s_axis_*``
     - west
     - Metal3
   * - ``m_axis_*``
     - east
     - Metal3
   * - ``clk``, ``clk_ring``, ``rst_n``, ``rst_ring_n``, ``op_*``,
       ``ring_*``, ``scan_*``
     - south, in the 120 um gap at the centre of the SRAM row
     - Metal2

The GDS has no metal or Activ fill. The kit's global density rules fail on
the tile's GDS as delivered (Activ, Metal1 to Metal5, TopMetal1 and TopMetal2
under their minimum, run density-tile), so fill must be added at chip assembly, over the block
as over the rest of the die. Sign-off ran the kit's DRC deck without its
extra rules and without the density rules.

Clocks and budgets
------------------

``clk`` runs at 153.6 MHz (6.51 ns) in ``func`` mode and ``clk_ring`` at
25 MHz. In ``shift`` mode both run at 50 MHz. The mean insertion delay of
``clk`` inside the block is 2.84 ns at the slow corner (1.30 ns fast), and
that of ``clk_ring`` 0.77 ns (run signoff-top-4). The block's port budgets are
given against the mean clock arrival at its port registers, so the chip's
tree should deliver ``clk`` to the pin early by that insertion delay. The
input and output delays in the SDC files then hold as written.

The two clocks have no fixed phase. Every crossing between them passes a
synchronizer handshake inside the block, and the resets are released through
their own synchronizers, so the chip needs no timing relation between
``clk``, ``clk_ring``, ``rst_n`` and ``rst_ring_n``.

Test
----

``scan_mode`` and ``scan_en`` are 0 in functional use. The block has nine
scan chains, ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 7 are clocked by
``clk`` and each passes through one of its tile's two chains. Chain 8 holds
the 95 flops of the ring and is clocked by ``clk_ring``. The chains are
between 1,568 and 1,999 flops long; their order is in the netlist.

Open items
----------

The block gives SIGNOFF PASS at both levels (runs signoff-tile-3 and
signoff-top-4), but three items stay open in ``signoff/pending``. The tile
is 36% utilized against the 68% target, so the block is taller than planned.
The layout flow's own timer reads the tile 8 ps short where sign-off reads it
30 ps clear. The GDS has no fill, as described above. The README lists the status at each commit.
