release-6: release 2.2 from a clean clone
=========================================

Release 2.2 is commit ``a7017b7``: release 2.1 with six faults of the top's
RTL mended (run repair-1). It was cloned into an empty folder, with
``build/`` linked to an empty folder, and ``make signoff
SIGNOFF_FLAGS=--release`` was run: synthesis of the tile and of the mended
top, the layouts of the tile and the compact top to GDS, the spare stages
of both levels, the sign-off command on ``pea_tile_spares`` and
``pea_top_spares`` with the release bars, the own checks on the top with
spares, the spare report and the RTL checks. It took 29.6 minutes, with the
stricter antenna run (antenna-5) on the working folder beside it. ``make
handoff`` and ``make check-handoff`` then ran on the same build: the
views' netlists match the proven ones (32,687 and 17,139 instances, with
909 and 475 antenna diodes more), the top's Liberty views are within
0.025 ns of flat timing at every corner, and the spare list holds the 864
and 338 spares.

The top is a new layout, not an ECO on release 2.1's. The same flow and
settings that built release 2.1 ran on the mended RTL, so the compact
outline, macros, pins and power grid are release 2.1's, and the cells,
tree and wires are new. The tile's RTL did not change, and its final DEF,
views and sign-off figures equal release 2.1's. The final DEFs of all four
layouts equal those of the working folder's build (repair-layout-1), on
which the top's figures were recorded (record-1) and the antenna run made.

Verdicts
--------

::

    SIGNOFF PASS pea_tile_spares: 30 passed; not applicable: macros, rebuilt, levels, faults
    SIGNOFF PASS pea_top_spares: 32 passed; not applicable: rebuilt, faults
    7 passed, 0 failed                      (make spares-own-checks)
    0 failed                                (make spare-report: each level at the typical and fast corners)
    PASS  reset structure: 0 flops with an asynchronous reset from rst_n reach controls of storage it keeps (84 pins traced)
    PASS  elaboration at PES_PER_TILE = 1 and 2: 0 findings
    PASS  hand-off files                    (make handoff, make check-handoff, 46 s)
    PASS  hand-off timing views
    PASS  spare list /work/release22/build/handoff/pea_top_spares.csv

The first working run (repair-layout-1) failed only sign-off's ``record``
check: the count of excepted endpoints was 400 against release 2.1's
recorded 392, just over its 2%. The top was signed off once more with
``--record`` (record-1) and the figures committed before this run.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1 (run release-5)
     - release 2.2
   * - synthesized top, cells / registers
     - 16,555 / 8,204
     - 16,650 / 8,218
   * - sign-off setup / hold, tile
     - +0.289 / +0.077 ns
     - +0.289 / +0.077 ns
   * - sign-off setup / hold, top, ``func`` slow
     - +0.278 / +0.245 ns
     - +0.319 / +0.326 ns
   * - sign-off setup / hold, top, ``func`` fast
     - +2.027 / +0.100 ns
     - +2.116 / +0.105 ns
   * - sign-off setup / hold, top, ``shift`` slow
     - +2.201 / +0.245 ns
     - +1.463 / +0.326 ns
   * - sign-off setup / hold, top, ``shift`` fast
     - +3.163 / +0.100 ns
     - +2.898 / +0.105 ns
   * - flat setup / hold, ``func`` slow (own)
     - +0.278 / +0.245 ns
     - +0.289 / +0.311 ns
   * - flat setup with grounded fill, ``func`` / ``shift`` (own)
     - +0.201 / +2.197 ns
     - +0.256 / +1.460 ns
   * - clock insertion, slow / fast (own)
     - 1.97 to 2.47 / 0.83 to 1.01 ns
     - 2.06 to 2.42 / 0.83 to 1.01 ns
   * - clock skew, slow / fast (own)
     - 0.503 / 0.179 ns
     - 0.360 / 0.175 ns
   * - power full / half / idle, standard cells (own)
     - 112.00 / 71.16 / 5.36 mW (63.5%, 4.8%)
     - 112.97 / 72.16 / 5.78 mW (63.9%, 5.1%)
   * - power, sign-off
     - 131.39 mW
     - 132.42 mW
   * - flops behind clock gates, tile / top
     - 98.9% / 96.9%
     - 98.9% / 96.6%
   * - the top's rows
     - 60.7%
     - 61.3%
   * - spares in the top: groups, cells, flops
     - 64, 855, 23
     - 64, 864, 32
   * - largest distance to a group / a spare flop, top
     - 155.3 / 570.9 um
     - 150.1 / 506.4 um
   * - cells added / moved / removed, top
     - 791 / 0 / 0
     - 800 / 0 / 0
   * - nets rerouted (goal 348), top
     - 240
     - 252
   * - decap taken out, top
     - 586 cells, 19.4 pF
     - 651 cells, 21.3 pF
   * - decap outside the tiles
     - 891 pF
     - 890 pF
   * - static IR drop, tile / top (sign-off)
     - 0.11% / 0.17%
     - 0.11% / 0.17%

The thinnest ``shift`` margin is new: ``ring_update``, with its 16 ns input
budget at the 20 ns ring clock of that mode, reaches the ring's
``repeat_open`` register through the repeat window's next-state logic at
+1.463 ns. The slow-corner hold slack is set by ``u_op_port.decoded_mac``
to the drain counter (+0.326 ns). The skew fell to 0.360 ns with the new
placement; we did not trace it further.

With the new placement the spare stage found free leaves for 32 of the
top's 64 groups (23 in release 2.1), so the largest distance from a site
to a spare flop fell to 506 um. The channels' groups still hold no flop.
The spare flops' worst typical-corner clock slew is 95.2 ps
(``spare_05_dff``); the level's worst is 105.0 ps, at a read register.

The mutant check's default draw kept one survivor at the top (the
coefficient wrapper's read enable during a write, listed before) and three
in the tile (missing resets of pipeline valid bits, listed before).

Not run for this release: ``make signoff`` at another mutant seed, dynamic
IR drop, DRC with the kit's extra and density rules, and any metal-only
change on the spares.
