release-3: release 1.2 from a clean checkout
============================================

Release 1.2 was built from a clean clone of commit bd45dd9 in an empty
folder (``build/`` a fresh link under ``/var/cache``) with ``make signoff
SIGNOFF_FLAGS=--release``. That rebuilt both levels of release 1.1 from
synthesis to GDS, applied ECO 1 to the routed top (``make eco-gds``), ran the
sign-off command with the release bars on the tile and on the ECO'd top, and
then the project's own checks on the ECO'd top. ``make handoff`` and ``make
check-handoff`` followed on the same build. The whole run took 61
minutes while other runs shared the machine. The first candidate was the
release.

The DEFs of the tile, of release 1.1's top and of the ECO'd top are byte for
byte those of the working-copy build of run eco1-layout-1, on which the
sign-off record was renewed (``--record``) and the stricter antenna run was
made (antenna-2 in the run table: no marker, worst net ratio 199.01, the
same net as release 1.1's). The GDS files differ only in the date in their
header.

Sign-off
--------

::

    pea_tile
    PASS  lvs          8 of 8 items passed, 291 s
    PASS  drc          3 of 3 items passed, 422 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS pea_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    pea_top_eco1
    PASS  crossings    8 of 8 items passed, 89 s
    PASS  equiv        6 of 6 items passed, 189 s
    PASS  frozen       7 of 7 items passed, 342 s
    PASS  drc          3 of 3 items passed, 1526 s
    PASS  lvs          12 of 12 items passed, 1573 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS pea_top_eco1: 32 passed; not applicable: rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1's top (release-2)
     - release 1.2's top (this run)
   * - setup slack (worst mode, slow)
     - +0.320 ns (shift; func +0.462 ns)
     - +0.343 ns (shift; func +0.462 ns)
   * - hold slack (fast)
     - +0.100 ns
     - +0.077 ns
   * - static IR drop
     - 0.116%
     - 0.116%
   * - power in sign-off's run
     - 132.19 mW
     - 132.26 mW, tiles and SRAMs included
   * - synthesized cells (tiles as boxes)
     - 16,369
     - 16,539
   * - ECO: cells added, removed, moved, resized
     - 
     - 203 (goal 250), 11, 0 (goal 0), 0
   * - ECO: nets rerouted
     - 
     - 463 (goal 600)

The tile is release 1.1's, and its figures are those of run release-2.

Own checks and hand-off checks
------------------------------

::

    PASS  flat timing (func, slow corner, ...): setup 0.310 ns (TNS 0.000, 0 endpoints), hold 0.179 ns (TNS 0.000, 0 endpoints)
    PASS  flat timing (shift, slow corner, ...): setup 0.344 ns (TNS 0.000, 0 endpoints), hold 0.179 ns (TNS 0.000, 0 endpoints)
    PASS  flat timing with fill (func, slow corner, ...): setup 0.289 ns (TNS 0.000, 0 endpoints), hold 0.162 ns (TNS 0.000, 0 endpoints)
    PASS  flat timing with fill (shift, slow corner, ...): setup 0.286 ns (TNS 0.000, 0 endpoints), hold 0.162 ns (TNS 0.000, 0 endpoints)
    pass  clk: 14410 flops, 12 memory clock pins, insertion 2.873 to 3.420 ns (limit 5.10), skew 0.547 ns (limit 0.70)
    pass  clk_ring: 98 flops, 0 memory clock pins, insertion 1.015 to 1.311 ns (limit 5.10), skew 0.295 ns (limit 0.70)
    full   test=workload       10370 to 57308     113.062       38.950          55.756  18.356         3.415
    half   test=half            9589 to 40642      72.335       26.178          32.319  13.839         2.095
    idle   test=idle            5130 to 24660       5.622        1.128           0.323   4.171         0.569
    pass  pea_top: 7969 of 8204 flops behind clock gates, 97.1% (at least 90%)
      pass  read-back 0000001fffe0 equals the word written
    pass  pea_top chain 3: 1985 flops, through u_tile1/1, ends at scan_out[3] after u_ring.config_load$_DFF_PP0_
    pass  pea_top chain 8: 98 flops, ends at scan_out[8] after u_ring.shift_reg[32]$_DFF_PP0_
    7 passed, 0 failed

All seven own checks pass on the ECO'd top: flat timing in both modes at
both corners, flat timing with the metal fill, the clock tree, utilization
and channels (67.4%, 19.68 um), power (idle 5.0%, half 64.0% of full load,
98.9% and 97.1% of flops gated), the four-state reset with a capture and
read-back after it (on the RTL and on the routed netlists) and the scan
shift through all 2 + 9 chains, the new flops included. The hand-off checks
pass on the ECO'd top's views: the LEF against the GDS (199 pins, 284
shapes), both netlists against the proven ones, the six parasitics files
against sign-off's extraction (equal to the last digit), the three Liberty
files against flat timing (within 5.8 ps) and both SDC files against the
project's constraints (equal), and the GDS is the one that sign-off read.

Against release 1.1, full-load power rose by 0.06 mW (113.00 to 113.06 mW),
the flat skew from 0.539 to 0.547 ns, and the worst hold slack fell from
+0.100 to +0.077 ns at the fast corner. The slow ``shift``
setup improved from +0.320 to +0.343 ns.

Not checked
-----------

Dynamic IR drop; floating fill and the kit's density windows; sign-off's DRC
ran without the kit's extra rules and without the density rules. The bad
inputs of the hand-off checks were not run again on this build.
