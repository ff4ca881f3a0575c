release-2: release 1.1 from a clean checkout
============================================

Release 1.1 was built from a clean clone of commit a13589f in an empty
folder (``build/`` a fresh link under ``/var/cache``) with ``make signoff
SIGNOFF_FLAGS=--release``, which rebuilt both levels from synthesis to GDS,
ran the sign-off command at each level with the release bars (the tile
first) and then the project's own checks. ``make handoff`` and ``make
check-handoff`` followed on the same build. The build and the sign-off took
68 minutes, the hand-off views and their checks 2
more. Both levels give SIGNOFF PASS with nothing open, and every own check
and hand-off check passes. The first candidate was the release.

The final DEFs of both levels are byte for byte those of the working-copy
build decap-3, on which the sign-off record was renewed (``--record``) and
the stricter antenna run was made (run antenna-1). Later commits change the
antenna run's make target and its report, documents and run records, none
of which the build reads.

Sign-off
--------

::

    pea_tile
    PASS  electrical   19 of 19 items passed, 112 s
    PASS  lvs          8 of 8 items passed, 356 s
    PASS  drc          3 of 3 items passed, 613 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS pea_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    pea_top
    PASS  electrical   19 of 19 items passed, 218 s
    PASS  lvs          12 of 12 items passed, 1559 s
    PASS  drc          3 of 3 items passed, 1745 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS pea_top: 31 passed; not applicable: frozen, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure
     - ``pea_tile``
     - ``pea_top``
   * - setup slack (worst mode, slow)
     - +0.310 ns
     - +0.320 ns (shift; func +0.462 ns)
   * - hold slack (fast)
     - +0.074 ns
     - +0.100 ns
   * - static IR drop
     - 0.106%
     - 0.116%
   * - power in sign-off's run
     - 24.73 mW
     - 132.19 mW, tiles and SRAMs included
   * - DRC, router violations
     - 0, 0
     - 0, 0
   * - decap cells
     - 6,684 (200 pF)
     - 35,909 (1,188 pF)
   * - synthesized cells
     - 13,599
     - 16,369 (tiles as boxes)

Own checks and hand-off checks
------------------------------

::

    PASS  flat timing (func, slow corner, ...): setup 0.310 ns (TNS 0.000, 0 endpoints), hold 0.280 ns (TNS 0.000, 0 endpoints)
    PASS  flat timing (shift, slow corner, ...): setup 0.320 ns (TNS 0.000, 0 endpoints), hold 0.280 ns (TNS 0.000, 0 endpoints)
    PASS  flat timing with fill (func, slow corner, ...): setup 0.289 ns (TNS 0.000, 0 endpoints), hold 0.223 ns (TNS 0.000, 0 endpoints)
    PASS  flat timing with fill (shift, slow corner, ...): setup 0.246 ns (TNS 0.000, 0 endpoints), hold 0.223 ns (TNS 0.000, 0 endpoints)
    pass  clk: 14362 flops, 12 memory clock pins, insertion 2.853 to 3.393 ns (limit 5.10), skew 0.539 ns (limit 0.70)
    full   test=workload       10370 to 57308     112.998       38.938          55.746  18.314         3.415
    half   test=half            9589 to 40642      72.273       26.166          32.310  13.797         2.095
    idle   test=idle            5130 to 24660       5.569        1.117           0.323   4.129         0.569
    7 passed, 0 failed

All seven own checks pass: flat timing in both modes at both corners, flat
timing with the metal fill, the clock tree, utilization and channels (67.4%,
19.68 um), power (idle 4.9%, half 64.0% of full load, 98.9% and 97.2% of
flops gated), the four-state reset and the scan shift through all 2 + 9
chains. The hand-off checks pass: the LEF against the GDS (199 pins, 284 shapes), both netlists
against the proven ones (902 and 475 antenna diodes more, decaps and fill
left out as intended), the six parasitics files against sign-off's
extraction (equal to the last digit), the three Liberty files against flat
timing (within 5.8 ps) and both SDC files against the project's constraints
(equal). The bad inputs of the hand-off checks were not run again on this
build; the checks' scripts are those of release 1.0, whose run showed each
failing.

Against release-1
-----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release-1
     - release-2
     - why
   * - tile setup, sign-off
     - +0.120 ns
     - +0.310 ns
     - the tile's logic spreads over the core (switch strips 50 um), and the
       repairs sized the multipliers up: their cell delay fell by 0.24 ns
       (runs decap-1, fill-1)
   * - top setup / hold, sign-off
     - +0.426 / +0.080 ns
     - +0.320 / +0.100 ns
     - the top was built anew on the new tile's views; its worst setup path
       is still ``ring_update`` into the ring's clock gate copy in ``shift``
       mode
   * - flat func setup / hold, slow
     - +0.023 / +0.150 ns
     - +0.310 / +0.280 ns
     - the flat check reads sign-off's extraction (+0.120 / +0.204 ns on
       release-1's layout), and the tile's multipliers got faster
   * - flat hold, fast
     - +0.073 ns
     - +0.100 ns
     - the same
   * - flat setup with grounded fill, func / shift
     - not run (+0.117 / +0.386 ns on release-1's layout in run fill-1)
     - +0.289 / +0.246 ns
     - new check
   * - clock insertion, slow
     - 3.19 to 3.66 ns
     - 2.85 to 3.39 ns
     - the top's tree was built anew; the tiles' clocks stay among the SRAM
       clock pins (run decap-1)
   * - clock skew, slow / fast
     - 0.466 / 0.245 ns
     - 0.539 / 0.267 ns
     - the top's own tree spreads wider, from the slices' window registers to
       the output FIFO; not worked on
   * - top power, sign-off
     - 131.19 mW
     - 132.19 mW
     - decap leakage and the new layout
   * - standard-cell power, full / half / idle
     - 113.3 / 72.1 / 6.1 mW
     - 113.0 / 72.3 / 5.6 mW
     - idle's clock network fell from 4.7 to 4.1 mW with the new trees; the
       decaps' leakage (0.044 mW) is now counted
   * - tile utilization
     - 67.6%
     - 67.4%
     - the new placement needed 0.3% less cell area
   * - decap
     - none
     - 200 pF a tile, 1,188 pF in the top
     - new (run decap-1)

Not checked
-----------

Dynamic IR drop; floating fill and the kit's density windows; sign-off's DRC
ran without the kit's extra rules and without the density rules.
