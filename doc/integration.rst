Gooding-PEA integration notes
=============================

``pea_top`` is delivered as a hard block of 2,747.04 x 1,398.60 um
(3.84 mm2) for the baseband chip. It holds the four ``pea_tile`` instances
and the twelve SRAMs, so the chip places one macro and connects its ports,
two supplies and two clocks. The figures below are those of release 2.3,
the compact top with spare cells (levels ``pea_tile_spares`` and
``pea_top_spares``, run release-7), unless a run is named. Release 2.3 is
release 2.2 with the stream input's hold mended and the top laid out again,
and release 2.2 is release 2.1 with six faults of the top's RTL mended; the
outline, pins, budgets and tile are release 2.1's. Release 2.1 added spare groups in both levels for metal-only changes
(see Spare cells) to release 2.0, whose ports, budgets and tile are those
of release 1.2 on a new outline.

Outline and pins
----------------

The tiles stand in a row along the north, and the SRAMs upright in four rows
along the south, with a 328 um passage through all four rows at the centre
of the south edge. The block routes on Metal1 to TopMetal1 (signal wires on
Metal2 and up) and leaves TopMetal2 to its supply stripes. Pins are on the
die edge; y counts from the south edge and x from the west edge.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - layer
     - place
   * - ``s_axis_tdata[63:0]``, ``s_axis_tuser``, ``s_axis_tvalid``,
       ``s_axis_tlast``, ``s_axis_tready``
     - west
     - Metal3
     - two tracks apart, y 690.48 to 746.76 um (the feeder band)
   * - ``m_axis_tdata[63:0]``, ``m_axis_tvalid``, ``m_axis_tlast``,
       ``m_axis_tready``
     - east
     - Metal3
     - two tracks apart, y 690.90 to 746.34 um (the feeder band)
   * - ``clk``
     - south
     - Metal2
     - x 1,373.76 um, the centre of the edge
   * - ``op_data[31:0]``, ``op_valid``, ``op_ready``, ``rst_n``
     - south
     - Metal2
     - west of ``clk``, x 1,222.08 to 1,369.44 um
   * - ``clk_ring``, ``rst_ring_n``, ``ring_*``, ``scan_en``,
       ``scan_mode``, ``scan_in[8:0]``, ``scan_out[8:0]``
     - south
     - Metal2
     - east of ``clk``, x 1,379.52 to 1,524.00 um

Supplies
--------

``VDD`` and ``VSS`` are horizontal TopMetal2 stripes of 2.2 um across the
whole width, alternating 18.9 um apart, which the chip's grid joins from
above. Inside, TopMetal1 straps (alternating 37.8 um apart) carry them down
to the cells' Metal1 rails,
to the tiles' Metal5 stripes and, through Metal5 straps, to the SRAMs'
Metal4 supply pins; both ``VDD!`` and ``VDDARRAY!`` of each SRAM are tied to
``VDD``.

The 3% static IR-drop budget is split as 1.5% in the tile and 1.5% at the
top, since the drops add. With ideal supplies at the TopMetal2 stripes the
top drops 0.18% (``VDD``; ``VSS`` 0.17%) and the tile 0.11% in sign-off's
analysis, so the chip's own grid may take up to 1.5% on its way to the
stripes.

The block carries decap cells, placed before detailed routing where its
cells switch: 191 pF in each tile and 906 pF in the top outside the tiles
(22,943 ``sg13g2_decap_8`` at 35.5 fF and 5,104 ``sg13g2_decap_4`` at
17.9 fF, typical corner), 1,670 pF in all. The spare stage took out the
decaps under its groups, 9.0 pF in each tile and 20.4 pF in the top (56 pF
in all). The compact top has 40% fewer free
rows than release 1.2's, which held 1,188 pF. With the capacitance that its
idle cells, wires, n-well and grid bring (about 1,850 pF, release 1.2's
estimate, not made again), the block holds about 3,520 pF between ``VDD``
and ``VSS``. At full load it draws 131.5 mW in sign-off's power run (SRAMs
included), 110 mA at 1.2 V, and switches 713 pC in each cycle. If half of
that is drawn in the first nanosecond after the clock edge, the block's own
capacitance holds the droop to about 101 mV (8.4%, against 8.5% in release
2.2, 8.3% in release 2.0 and 7.8% in release 1.2). For 5% the chip must
bring about 146 pC within that nanosecond (149 pC for release 2.2, 128 pC
for release 1.2),
from its own decap or capacitors next to the block, besides the mean
current. The derivation is in the specification (Decoupling, under
Power). No dynamic IR-drop analysis was run.

Fill
----

The block is delivered without metal or Activ fill, and the chip fills it
with the rest of the die. Fill must bring every layer to the kit's density
rules over the block as over the rest of the chip: Activ and GatPoly,
Metal1 to Metal5, TopMetal1 and TopMetal2. Without fill the kit's global
density rules fail on the block: Activ, Metal1 to Metal5 under 35%, and
TopMetal1 and TopMetal2 under 25% (run density-tile, on an earlier tile).
Sign-off's timing is extracted without fill.

We measured what fill does to the timing (run fill-1, and again on the
top of release 2.3, run release-7). Both routed levels
were filled with the flow's density fill and the platform's fill rules, and
the fill was drawn as grounded wires so that the extraction counts it.
Grounded fill loads a net more than the chip's floating fill, so the figures
below bound the effect from above. With those rules drawn metal and fill
together reach 30% to 53% per layer over the top, and Metal2 stays 0.1
points under the kit's 35% minimum, so the chip's fill may have to be
denser than this. Scaled by three, the effect leaves positive slack in
``shift`` mode and in hold, but not in ``func`` setup, where the output
stream's work registers lose 0.057 ns to the grounded fill.

.. list-table::
   :header-rows: 1

   * - flat timing, slow corner
     - without fill
     - with grounded fill
     - fill effect scaled by three
   * - ``func`` setup
     - +0.095 ns
     - +0.038 ns
     - -0.076 ns
   * - ``shift`` setup
     - +1.551 ns
     - +1.547 ns
     - +1.539 ns
   * - hold, fast corner
     - +0.071 ns
     - +0.067 ns
     - +0.059 ns

We chose to deliver the block unfilled and to leave the fill to the chip,
because the chip's fill must follow the whole die's density windows anyway.
The figures above are what the fill may take from the block's margins.

Clocks
------

``clk`` runs at 153.6 MHz (6.51 ns) in ``func`` mode and ``clk_ring`` at
25 MHz. In ``shift`` mode both run at 50 MHz. The two clocks have no fixed
phase; every crossing between them passes a synchronizer handshake inside
the block.

Inside the block ``clk`` climbs the centre passage from its pin to a trunk
in the feeder band under the tiles, whose root drives four taps under the
tiles' centres, a tap for the operation port and one spine that all four
tiles' clock pins share. The insertion delay
from the pin to the block's registers and SRAM clock pins is given below
(the project's flat check of the routed block).

.. list-table::
   :header-rows: 1

   * - clock
     - slow corner
     - fast corner
   * - ``clk``, every flop and SRAM clock pin
     - 2.19 to 2.78 ns
     - 0.88 to 1.11 ns
   * - ``clk_ring``
     - 0.55 to 0.60 ns
     - 0.23 to 0.26 ns

The block's port budgets are given against the mean clock arrival at its
port registers, so the chip's tree should deliver ``clk`` to the pin early
by the mean insertion delay; the input and output delays of the SDC files
then hold as written.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - interface
     - ``func`` (outside the block)
     - ``shift``
   * - stream in (``s_axis_*``)
     - 2.6 ns of the 6.51 ns period
     - 2.6 ns of 20 ns
   * - stream out (``m_axis_*``)
     - 2.9 ns
     - 2.9 ns
   * - operation port (``op_*``)
     - 3.3 ns
     - 3.3 ns
   * - ring (``ring_*``)
     - 16 ns of the 40 ns ring period
     - 16 ns of 20 ns
   * - scan (``scan_*``), chains 0 to 7
     - 2.604 ns (held static)
     - 8 ns
   * - scan chain 8 (``clk_ring``)
     - 16 ns (held static)
     - 8 ns

All minimum delays are 0 ns. ``scan_en`` and ``scan_mode`` are 0 in
functional use and are held by case analysis in each mode's SDC.

Resets
------

``rst_n`` resets the ``clk`` domain and ``rst_ring_n`` the ring. Each is
asserted asynchronously and released through its own synchronizer, so the
chip needs no timing relation between the resets and the clocks. A reset of
one domain leaves the other running:

- ``rst_n`` alone clears the accumulators, switch outputs, banks' state,
  read pointer, output FIFO, coefficient-block matching and the active
  configuration. ``s_axis_tready``, ``m_axis_tvalid`` and ``op_ready`` are 0
  while it is asserted, and ``op_ready`` stays 0 for two to eight cycles
  after it. Coefficient files, windows and SRAM contents are kept, and the
  ring keeps running with its contents. The coefficient banks' enables and
  address select, and the write enables of the coefficient files and
  windows, change only on ``clk`` edges, so a coefficient write that the
  reset cuts stops at the first edge. A configuration transfer in progress,
  or an update less than 16 ``clk_ring`` cycles before the reset, completes
  after the reset with the whole new word, and ``op_ready`` stays 0 until
  that word is in effect. A reset that begins more than 17 cycles after the
  last update leaves the all-zero word, and the first update during such a
  reset takes effect after it.
- ``rst_ring_n`` alone clears the ring's shift register, ``ring_out`` and
  the transfer handshake. After it rises, shifts take effect from the third
  ``clk_ring`` edge, and updates and captures from the fifth. The array keeps running and keeps either the
  old or the whole new configuration, never a mixture.

The interface document (Resets) is the full statement.

Reading back the configuration (from release 1.2)
--------------------------------------------------

Release 1.2 adds a capture of the active configuration through the ring
(interface document, configuration ring). The host's procedure:

1. Wait until the ring is idle: 16 ``clk_ring`` cycles after the last update
   or capture.
2. On one ``clk_ring`` edge drive ``ring_shift`` = 1 and ``ring_update`` = 1.
3. Hold ``ring_shift`` = 0 for the next 16 cycles.
4. Shift 45 times and read ``ring_out`` before each edge; the first bit is
   bit 44. Shift in the word the ring should hold afterwards, normally the
   same word, so that a later update does not change the configuration.

``rst_n`` does not hold up a capture; ``rst_ring_n`` cancels it, and the
host starts again once the ring reset has ended.

On a ring shared with blocks that have no capture (release 1.1 of this
block among them), the capture edge is a shift in those blocks but not in
this one. The host then either keeps such blocks on a ring of their own, or
counts the extra shift: on the capture edge every block without a capture
moves by one bit and takes ``ring_in`` from its neighbour, so the host must
rewrite those blocks' words after a capture before it next updates them.

Scan
----

The block has nine scan chains, ``scan_in[i]`` to ``scan_out[i]``, with
mux-D scan flops and clock gates that are open while ``scan_en`` is 1.
Chains 0 to 7 are clocked by ``clk`` and each passes through one of its
tile's two chains (788 flops each); chain 8 holds the ring's flops and is
clocked by ``clk_ring``. The order of the flops is in the netlist. In
release 2.0 the capture's flops are ordinary cells of the synthesized top,
stitched by place like every other flop; its ``clk_ring`` flops are in
chain 8.

.. list-table::
   :header-rows: 1

   * - chain
     - passes through
     - flops
   * - 0, 1
     - ``u_tile0`` chains 0 and 1
     - 1,826 and 1,827
   * - 2, 3
     - ``u_tile1`` chains 0 and 1
     - 1,756 and 1,757
   * - 4, 5
     - ``u_tile2`` chains 0 and 1
     - 1,726 and 1,727
   * - 6, 7
     - ``u_tile3`` chains 0 and 1
     - 1,895 and 1,896
   * - 8
     - none
     - 98

What the chip must add
----------------------

- The chip's supply grid down to the TopMetal2 stripes, within 1.5% of
  static drop, and the part of the supply burst that the block's own
  capacitance does not hold (Supplies).
- Metal and Activ fill over the block to the kit's density rules.
- ``clk`` delivered early by the block's mean insertion delay, and
  ``clk_ring`` from any source at 25 MHz.
- Drivers and loads that meet the SDC files' budgets, and ``scan_mode`` and
  ``scan_en`` tied low in functional use.

Spare cells
-----------

The block carries spare cells for metal-only changes: 25 groups in each
tile and 64 in the top outside the tiles, 338 and 861 cells, placed by the
spare stage on the routed tile and compact top (the specification, Spare
cells, gives the grid and how it was derived). A group holds two
``sg13g2_inv_2``, two ``sg13g2_nand2_1``, two ``sg13g2_nor2_1``, one each
of ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_mux2_1``,
``sg13g2_xor2_1`` and ``sg13g2_buf_2``, its own ``sg13g2_tielo`` and
``sg13g2_tiehi``, and in 13 of the tile's groups and 29 of the top's a
``sg13g2_sdfrbpq_1``. Every spare instance is named ``spare_GG_KIND`` and
every group's tie net ``spare_GG_lo``.

.. list-table::
   :header-rows: 1

   * - level
     - groups
     - spare flops
     - largest distance from a site to a group
     - to a spare flop
     - decap taken out
   * - ``pea_tile`` (each of four)
     - 25
     - 13
     - 103 um
     - 241 um
     - 304 cells, 3,322 um2, 9.0 pF
   * - ``pea_top`` outside the tiles
     - 64
     - 29
     - 158 um
     - 566 um
     - 618 cells, 7,365 um2, 20.4 pF

The hand-off's ``pea_top_spares.csv`` lists every spare with its cell,
place, orientation, group, tie net and, for a flop, its clock leaf. The
tile's spares are listed once, as the tile's own instances, and stand at
the same place within each tile, since all four stand unturned.

Every spare input is tied to its group's tielo, so the spares draw only
leakage. A spare flop is held in reset with its data, scan data and scan
enable low, is in no scan chain, and has its clock pin on a leaf of ``clk``
with room: in the tile a leaf behind the root gate and one or two finer
gates, in the top an ungated leaf. The top's groups in the SRAM channels
hold no flop, since no ungated leaf is in reach there, so a register added
near the channels comes from a group of the feeder band, a row end or the
passage.

A metal-only change cuts the wire from ``spare_GG_lo`` to each spare input
that it uses and joins the pin to its new net on Metal2 and above (up to
Metal4 in a tile, TopMetal1 in the top). An input that must be high goes
to the group's tiehi. A spare flop that is used needs its ``RESET_B`` on the
domain's reset or the tiehi, and its ``CLK`` on a leaf of the clock that it
belongs to within the fanout limit of 8. It is not scan tested unless the
change also stitches it into a chain. A change inside a tile changes the
tile's layout and views, and all four tiles with them, so the top is timed
again with the new views.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff/`` from the routed
databases of both levels, and ``make check-handoff`` checks each of them
once against its source. The table gives the views and how each is
checked. From release 2.0 the views are those of the compact top, and
from release 2.1 those of the top and tile with spares, with the list of
spares. In run release-4 every check passed. The parasitics equalled sign-off's extraction
to the last digit, the Liberty files agreed with flat timing within 5 ps at
every corner, and the SDC files gave the same slack as the project's
constraints at every port.

.. list-table::
   :header-rows: 1

   * - file
     - contents and how it is made
     - checked against
   * - ``pea_top.gds``
     - the layout, with the tiles and the kit's SRAM cells merged in, as the
       flow streams it
     - the file that the top's sign-off read for DRC and LVS (byte for
       byte)
   * - ``pea_top.lef``
     - the abstract (outline, 199 pins on their edges and layers,
       obstructions over every layer the block uses, ``VDD`` and ``VSS`` on
       TopMetal2), written from the routed database
     - the GDS: the outline is the GDS boundary, each pin shape is a
       labelled pin shape of the GDS top cell and none is missing, and all
       metal of the flattened layout lies under the obstructions and pins
   * - ``pea_top.v``, ``pea_tile.v``
     - the netlists written from each level's routed layout (scan, clock
       trees and antenna diodes included, fill and decap cells left out); ``pea_top.v``
       instantiates ``pea_tile`` four times
     - the routed netlists that the equivalence check proved against the
       RTL: the same instances, cells and nets, with only antenna diodes more
   * - ``pea_top_CORNER.spef``, ``pea_tile_CORNER.spef``
     - parasitics of each level, extracted as sign-off extracts them and
       scaled per corner (wire capacitance x1.12 slow, x0.88 fast)
     - sign-off's own extraction at that corner, net by net (total
       capacitance within 0.01 fF or 0.1%)
   * - ``pea_top_slow.lib``, ``pea_top_typ.lib``, ``pea_top_fast.lib``
     - timing models at 1.08 V 125 C, 1.20 V 25 C and 1.32 V -40 C (the SRAMs
       at -55 C, the kit's fast corner for them), each written in a session
       with only that corner loaded
     - the flat timing of the hand-off netlists and parasitics at the same
       corner, port by port (worst setup and hold slack within 25 ps)
   * - ``pea_top_spares.csv``
     - the spares of both levels: instance, cell, place (um) and
       orientation, group, tie net, clock leaf, level
     - the final DEF of each level, spare by spare and field by field,
       with no spare of either database missing from the list
   * - ``pea_top_func.sdc``, ``pea_top_shift.sdc``
     - the block's constraints for each mode, with the mode switches and the
       port budgets resolved to numbers
     - the project's constraints, port by port on the routed top at the slow
       corner (the same slack to 0.5 ps)

The timing models are written from constraints without input drivers, so
the chip's own drivers are not counted twice. They carry no on-chip
variation, so the chip applies its 5% derate to their arcs as to any cell;
the port check above timed them that way. Their setup and clock-to-output
arcs count from the ``clk`` pin and include the block's clock tree, so the
chip times them against the clock at the pin, where the SDC files count the
budgets from a register at the tree's mean arrival (see Clocks). They leave
out path exceptions that use ``-through`` or ``-to``, such as the bounds on
the crossings between ``clk`` and ``clk_ring``, so they are tighter than the
block's constraints on those paths. The resets' bound ignores clock latency,
which a model cannot express, so ``rst_n`` and ``rst_ring_n`` were left out
of the port check and are timed by the SDC alone.

Each view check was also run on a bad input and failed: a moved pin and a
LEF without obstructions, a netlist with one cell swapped, parasitics
without their corner scale, the slow model in place of the fast one, and an
SDC with one budget changed (``tests/cases/checks``).

Known weaknesses
----------------

The specification (Known weaknesses) lists the mutants that survive and what
the testbench does not reach. For integration these matter most:

- The clock skew inside the block is 0.594 ns at the slow corner, within its
  0.7 ns limit but above the 0.3 ns aim.
- The thinnest flat margin is ``func`` setup at the slow corner, +0.095 ns
  without fill and +0.038 ns with the fill's effect bounded as above. A
  slower ``clk`` edge at the pin than the SDC's driver gives can use it up.
- The block's own capacitance holds the typical supply burst to about 8.4%
  droop. No dynamic IR-drop analysis was run.
- Sign-off ran the kit's DRC deck without its extra rules and without the
  density rules, and its ``rtl`` check rests on random cycles for the
  multipliers' compare points.
- The SRAMs' power is an estimate from their Liberty tables at the typical
  corner.
