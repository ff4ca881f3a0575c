release-1: release 1.0 from a clean checkout
============================================

Release 1.0 was built from a clean clone of commit 5dbe4e4 in an empty
folder (``build/`` a fresh link under ``/var/cache``) with ``make signoff
SIGNOFF_FLAGS=--release``, which rebuilt both levels from synthesis to GDS,
ran the sign-off command at each level with the release bars (the tile
first) and then the project's own checks. ``make handoff`` and ``make
check-handoff`` followed on the same build. The whole run took 45 minutes.
Both levels give SIGNOFF PASS with nothing open, and every own check and
hand-off check passes.

Two candidates failed first
---------------------------

.. list-table::
   :header-rows: 1

   * - candidate
     - result
     - cause and fix
   * - a432f5a
     - ``pea_tile`` SIGNOFF PASS with the release bars. ``pea_top`` failed
       ``electrical`` (17 of 19): two pins over the 0.8 ns slew limit, at
       0.815 and 0.803 ns. The first call also stopped, because sign-off
       refuses ``--release`` and ``--record`` in one run.
     - A 1 mm net under the ``scan_mode`` case, which the top's second ECO
       repairs with the case lifted, had been left just under the limit in
       the flow's timer. The repair now keeps a 10% slew margin.
   * - 9ffd49d
     - Not signed off. On the same build in the working copy, sign-off's
       ``electrical`` found nine pins over, the worst at 0.896 ns.
     - With the margin, the repair buffered three nets that tile outputs
       drive, and they came out slower. Those 592 nets are now held from
       that repair. ``electrical`` then passed (19 of 19), and the release
       was started again at 5dbe4e4.

The tile is the same in every candidate and in route-5, and gives the same
figures. CI passed 10 of 10 steps at a432f5a and at 5dbe4e4.

A plain sign-off of the top on the same build with ``--record`` (SIGNOFF
PASS, 30 passed) then renewed the top's figures in ``runs/signoff.csv``,
which the release run had matched within 2% of route-5's.

Sign-off
--------

::

    SIGNOFF PASS pea_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS pea_top: 31 passed; not applicable: frozen, rebuilt, faults
    PASS  electrical   19 of 19 items passed, 265 s
    PASS  lvs          12 of 12 items passed, 1118 s
    PASS  drc          3 of 3 items passed, 1306 s
    PASS  record       18 of 18 items passed, 0 s

.. list-table::
   :header-rows: 1

   * - figure
     - ``pea_tile``
     - ``pea_top``
   * - setup slack (worst mode, slow)
     - +0.120 ns
     - +0.426 ns (shift; func +0.477 ns)
   * - hold slack (fast)
     - +0.046 ns
     - +0.080 ns
   * - static IR drop
     - 0.105%
     - 0.175%
   * - power in sign-off's run
     - 24.54 mW
     - 131.19 mW, tiles and SRAMs included
   * - DRC, router violations
     - 0, 0
     - 0, 0
   * - synthesized cells
     - 13,599
     - 16,369 (tiles as boxes)

Own checks and hand-off checks
------------------------------

::

    PASS  flat timing (func, slow corner, ...): setup 0.023 ns (TNS 0.000, 0 endpoints), hold 0.150 ns
    PASS  flat timing (func, fast corner, ...): setup 2.062 ns (TNS 0.000, 0 endpoints), hold 0.073 ns
    pass  clk: 14362 flops, 12 memory clock pins, insertion 3.192 to 3.657 ns (limit 5.10), skew 0.466 ns (limit 0.70)
    full   test=workload       10370 to 57308     113.329       38.883          55.766  18.680         3.415
    half   test=half            9589 to 40642      72.129       26.012          32.014  14.102         2.095
    idle   test=idle            5130 to 24660       6.144        1.116           0.288   4.739         0.569
    PASS  Liberty pea_top_fast.lib against flat timing at the fast corner: 193 ports, 356 slacks within 0.025 ns; ...
    PASS  parasitics pea_top slow: 34039 nets, total 491.825 pF against 491.825 pF, largest difference +0.0000 fF (-)
    6 passed, 0 failed

All six own checks pass: flat timing in both modes at both corners, the
clock tree, utilization and channels (67.6%, 19.68 um), power (idle 5.4%,
half 63.6% of full load, 98.9% and 97.2% of flops gated), the four-state
reset and the scan shift through all 2 + 9 chains. The hand-off checks pass
for the LEF against the GDS, both netlists against the proven ones, the six
parasitics files against sign-off's extraction (equal to the last digit),
the three Liberty files against flat timing (within 6 ps) and both SDC files
against the project's constraints (equal).

Each view check was then run on its bad input (``make check-handoff-bad``
on the release build). Five of six failed as they must at once. The moved
pin failed the LEF check too (``FAIL  pins: 2 LEF pin shapes not in the
GDS``), but the harness's pattern expected two characters before the pin's
name where the report prints three, so it counted the case as missed. The
pattern was corrected after the release (commit 921cfff) and the case run
again on the same build, where it was caught.

Against the closure runs
------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - route-5 and its sign-off runs
     - release-1
     - why
   * - top setup / hold, sign-off
     - +0.444 / +0.082 ns
     - +0.426 / +0.080 ns
     - the spine ECO (route-7) and the slew repair moved the top's last
       repairs
   * - top power, sign-off
     - 131.76 mW
     - 131.19 mW
     - the same
   * - flat func setup, slow
     - +0.034 ns
     - +0.023 ns
     - the own checks now scale capacitance by 1.12 at the slow corner, as
       sign-off does, where they took 1.11
   * - flat func hold, slow / fast
     - +0.244 / +0.074 ns
     - +0.150 / +0.073 ns
     - the worst slow path is now the removal check from ``u_reset_sync``
       to the operation port's read pointer, whose clock leaves the top's
       second ECO delays; how the spine change moved it was not traced
   * - clock skew, slow
     - 0.506 ns
     - 0.466 ns
     - six spine buffers in place of eight (route-7)
   * - standard-cell power, full load
     - 113.9 mW
     - 113.3 mW
     - the same
   * - tile figures
     - as in release-1
     - as in route-5
     - the tile is unchanged

Not checked
-----------

Sign-off ran the kit's DRC deck without its extra rules and without the
density rules. The SRAMs' power is an estimate from their Liberty tables at
the typical corner. The view checks compare the Liberty files at the ports
only, and leave out ``rst_n`` and ``rst_ring_n``, whose bound ignores clock
latency. The 0.3 ns skew aim is missed.
