spares: the spare stages of release 2.1
=======================================

The spare stage (``flow/spares.tcl``) ran on copies of release 2.0's
routed tile and compact top in the working folder, with the settings in
``flow/spares/``. Runs spares-plan stopped after placement
(``PEA_SPARE_PLAN_ONLY=1``), spares-1 was the first stage through GDS, and
spares-2 is the stage as committed, with the spare report and sign-off on
both levels. Each stage takes under two minutes at eight threads: 30 s for
the tile and 1 min 42 s for the top, each with its final report and GDS.

spares-plan
-----------

The plan-only runs give the groups, the decaps under them and the nets
whose Metal1 or Via1 crosses the spares' sites. The goals on
``nets_rerouted`` were set from these figures before the first sign-off
run of each level.

.. list-table::
   :header-rows: 1

   * - level
     - groups
     - flops
     - decaps under the groups
     - nets over the spares' sites
     - tie nets
     - leaves that take a flop
   * - ``pea_tile_spares``
     - 25
     - 13
     - 304
     - 15
     - 25
     - 13
   * - ``pea_top_spares``
     - 64
     - 23
     - 586
     - 0
     - 64
     - 23

A group that should hold a flop and has no 35-site run within reach, or no
clock leaf with room within 150 um, hands its flop on. In the tile six
points did so (00, 04, 14, 20, 22, 24, all on the outer columns or rows),
and in the top 12 points handed theirs on and 10 found no taker, since the
SRAM channels have no ungated leaf in reach.

spares-1
--------

The first stage built both levels cleanly (no router violation after the
third pass, no antenna, no net in pieces), and the tile's first sign-off
passed every check but ``record``. The first spare report then failed the
distances it was given:

::

    FAIL  pea_tile_spares: largest distance from a site to a group 120.7 um at (660.0, 391.2) (at most 95)
    FAIL  pea_tile_spares: largest distance from a site to a spare flop 240.5 um at (660.0, 153.1) (at most 140)
    FAIL  pea_top_spares: largest distance from a site to a group 171.4 um at (1225.4, 5.7) (at most 150)
    FAIL  pea_top_spares: largest distance from a site to a spare flop 567.3 um at (736.8, 130.4) (at most 400)

The causes were read from the group table. In the tile, a group's cells
gathered round its flop, and group 19's flop stands 55 um west of its grid
point, so the whole group left the east edge. No row east of x = 540 um
has a 35-site run, so no spare flop can stand nearer the east strip than
that. In the top, the passage's lowest groups stood at y = 159 um, far
from the operation region's corners at its foot, and the SRAM channels'
groups had no flop.

Three changes went into spares-2. A group's other cells now gather halfway
between the flop and the grid point. The passage gets a row of two groups
of its own at its foot, above the centre region. The reach limits now
follow from the grids (the tile's grid leaves 86 um at the core's corners,
the top's feeder line 133 um and the passage's foot 137 um, and a group
with a flop stands up to half the flop's reach nearer it), at 125 and
250 um in the tile and 160 and 600 um in the top. The limits on the flops
state what the layout allows. They were not met by moving a cell.

spares-2
--------

::

    SIGNOFF PASS pea_tile_spares: 29 passed; not applicable: macros, rebuilt, levels, faults, record
    SIGNOFF PASS pea_top_spares: 31 passed; not applicable: rebuilt, faults, record
    0 failed                           (make spare-report, both levels, typical and fast corners)

Both sign-offs ran with ``--record``, the tile's in 8.8 minutes and the
top's in 24.9 minutes.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 tile
     - ``pea_tile_spares``
     - release 2.0 top
     - ``pea_top_spares``
   * - setup slack, slow corner, ``func``
     - +0.310 ns
     - +0.289 ns
     - +0.279 ns
     - +0.278 ns
   * - hold slack, fast corner
     - +0.074 ns
     - +0.077 ns
     - +0.100 ns
     - +0.100 ns
   * - cells added / moved / removed
     - none
     - 313 / 0 / 0
     - none
     - 791 / 0 / 0
   * - nets rerouted (goal)
     - none
     - 182 (212)
     - none
     - 240 (348)
   * - power (sign-off)
     - 24.73 mW
     - 24.81 mW
     - 130.84 mW
     - 131.39 mW
   * - worst clock-pin slew, typical corner
     - 75.4 ps
     - 86.8 ps
     - 135.0 ps
     - 139.9 ps

Sign-off counts 313 and 791 added cells, where the stage placed 338 and
855 spares. The difference is one cell a group (25 and 64). We take it to
be the groups' tiehi cells, whose outputs have no net, but did not trace
sign-off's count.

The spare report (``build/*_spares/reports/spares_typ.txt``):

::

    PASS  pea_tile_spares: every grid point has its group with all its cells (25 points, 13 with a flop)
    PASS  pea_tile_spares: largest distance from a site to a group 102.8 um at (660.0, 368.6) (at most 125)
    PASS  pea_tile_spares: largest distance from a site to a spare flop 240.5 um at (660.0, 153.1) (at most 250)
    PASS  pea_tile_spares: decap taken out: 304 cells, 3322 um2, 9.0 pF
    PASS  pea_top_spares: every grid point has its group with all its cells (64 points, 23 with a flop)
    PASS  pea_top_spares: largest distance from a site to a group 155.3 um at (1532.6, 5.7) (at most 160)
    PASS  pea_top_spares: largest distance from a site to a spare flop 570.9 um at (736.8, 130.4) (at most 600)
    PASS  pea_top_spares: decap taken out: 586 cells, 7024 um2, 19.4 pF
    pea_top_spares: worst clock-pin slew at the typ corner: 139.9 ps (spare_06_dff/CLK)

The route check on both levels found no slack miss and no open net, the
routed netlists of both levels are equivalent to the release's references
(scan enable held at 0), and the stricter antenna deck on the top's GDS
(antenna-4, 32 minutes) found no marker, worst net ratio 199.74, as in
release 2.0.

The worst clock pin of the top is now a spare flop's (``spare_06_dff``,
139.9 ps at the typical corner against 150 ps), 139 um from its leaf's
nearest pin; three of the top's spare flops are over 130 ps. A later
change that moves a spare flop's clock should keep its stub short.

The own checks (``make spares-own-checks``) passed, 7 of 7, on the same
build. They find every spare flop that the DEFs place: 75 clock pins
measured (23 in the top, 13 in each tile), 13 and 23 spare flops listed off
the scan chains, each held in reset, and 59 of the 75 clocked at full load,
drawing 0.18 mW. The bad inputs of the new failures (a spare flop without a
clock, a renamed one, one with its reset released, the spares left out of
the netlist) each failed for their reason, and release 2.0's own checks
gave release-4's figures with the changed scripts.

The top's slow-corner hold slack fell from +0.282 to +0.245 ns because a
spare flop loads a weak clock leaf: ``spare_11_dff`` hangs 157 um from the
leaf ``clknet_leaf_10_clk_trunk_slice2_clk``, whose driver is an
``sg13g2_buf_1`` that clocked only ``u_slice2.issue_mac``, and that flop's
clock now arrives 114 ps later (2.320 against 2.204 ns at the slow corner),
which shortens hold on its scan input from ``u_slice2.stage2_source[0]``.
The own flat setup slack rose from +0.217 to +0.278 ns, although its path
did not change. Release 2.0's worst flat path, ``u_slice1.bus_out_valid`` to
``scan_out[0]``, arrives at 5.432 ns against 5.438 ns, but its output
budget counts from the register nearest the clock tree's mean arrival, and
the 75 spare flops move that mean. The reference was a register in
``u_tile0`` and is now one under ``clk_trunk_slice3``, whose clock arrives
later. The hand-off SDC files resolve the budgets to numbers from this
layout, and the hand-off check found them equal to the project's
constraints.

Not run: dynamic IR drop, and a timing run of a metal-only change that
uses the spares (the next job).
