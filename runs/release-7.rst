release-7: release 2.3 from a clean clone
=========================================

Release 2.3 is commit ``5268ca7``: release 2.2 with the stream input's hold
(run repair-2) and the top laid out again. It was cloned into an empty
folder, with ``build/`` linked to an empty folder, and ``make signoff
SIGNOFF_FLAGS=--release`` was run: synthesis of the tile and of the mended
top, the layouts of the tile and the compact top to GDS, the spare stages
of both levels, the sign-off command on ``pea_tile_spares`` and
``pea_top_spares`` with the release bars, the own checks on the top with
spares, the spare report and the RTL checks. It took 36.0 minutes, with the stricter antenna run (antenna-6) on the
working folder beside it.
``make handoff`` and ``make check-handoff`` then ran on the same build.

The top is a new layout. Release 2.2's flow ran on the mended RTL with five
mends that the first layouts of the mended top called for (run repair-2):
the scan stitch may swap a flop between a slice's halves, the ECO stage
keeps the plain fill in while its tree repair runs, and the design rounds
size up late or steep memory clocks and steep clock leaves, repair setup
with 0.05 ns in hand and repair slew once more after their own routing. The
tile's RTL did not change, and its final DEF, views and sign-off figures
equal release 2.2's. The final DEFs of all four layouts equal those of the
working folder's build, on which the top's figures were recorded
(record-2) and the stricter antenna run made (antenna-6).

Verdicts
--------

::

    SIGNOFF PASS pea_tile_spares: 30 passed; not applicable: macros, rebuilt, levels, faults
    SIGNOFF PASS pea_top_spares: 32 passed; not applicable: rebuilt, faults
    7 passed, 0 failed                      (make spares-own-checks)
    0 failed                                (make spare-report: each level at the typical and fast corners)
    PASS  reset structure: 0 flops with an asynchronous reset from rst_n reach controls of storage it keeps (84 pins traced)
    PASS  elaboration at PES_PER_TILE = 1 and 2: 0 findings
    PASS  hand-off files                    (make handoff, make check-handoff, 67 s)
    PASS  hand-off timing views
    PASS  spare list /work/release23/build/handoff/pea_top_spares.csv

The views' netlists match the proven ones (32,540 and 17,139 instances,
with 909 and 475 antenna diodes more), the top's Liberty views are within
0.025 ns of flat timing at every corner, and the spare list holds the 861
and 338 spares.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.2 (run release-6)
     - release 2.3
   * - synthesized top, cells / registers
     - 16,650 / 8,218
     - 16,668 / 8,218
   * - sign-off setup / hold, tile
     - +0.289 / +0.077 ns
     - +0.289 / +0.077 ns
   * - sign-off setup / hold, top, ``func`` slow
     - +0.319 / +0.326 ns
     - +0.097 / +0.239 ns
   * - sign-off setup / hold, top, ``func`` fast
     - +2.116 / +0.105 ns
     - +2.044 / +0.070 ns
   * - sign-off setup / hold, top, ``shift`` slow
     - +1.463 / +0.326 ns
     - +1.551 / +0.239 ns
   * - sign-off setup / hold, top, ``shift`` fast
     - +2.898 / +0.105 ns
     - +2.924 / +0.070 ns
   * - flat setup / hold, ``func`` slow (own)
     - +0.289 / +0.311 ns
     - +0.095 / +0.238 ns
   * - flat setup with grounded fill, ``func`` / ``shift`` (own)
     - +0.256 / +1.460 ns
     - +0.038 / +1.547 ns
   * - clock insertion, slow / fast (own)
     - 2.06 to 2.42 / 0.83 to 1.01 ns
     - 2.19 to 2.78 / 0.88 to 1.11 ns
   * - clock skew, slow / fast (own)
     - 0.360 / 0.175 ns
     - 0.594 / 0.228 ns
   * - power full / half / idle, standard cells (own)
     - 112.97 / 72.16 / 5.78 mW (63.9%, 5.1%)
     - 112.03 / 71.23 / 5.30 mW (63.6%, 4.7%)
   * - power, sign-off
     - 132.42 mW
     - 131.45 mW
   * - flops behind clock gates, tile / top
     - 98.9% / 96.6%
     - 98.9% / 96.6%
   * - the top's rows
     - 61.3%
     - 60.9%
   * - spares in the top: groups, cells, flops
     - 64, 864, 32
     - 64, 861, 29
   * - largest distance to a group / a spare flop, top
     - 150.1 / 506.4 um
     - 157.9 / 565.7 um
   * - cells moved / removed, top
     - 0 / 0
     - 0 / 0
   * - nets rerouted (goal 348), top
     - 252
     - 243
   * - decap taken out, top
     - 651 cells, 21.3 pF
     - 618 cells, 20.4 pF
   * - decap outside the tiles
     - 890 pF
     - 906 pF
   * - static IR drop, tile / top (sign-off)
     - 0.11% / 0.17%
     - 0.11% / 0.18%
   * - clock-pin slew, top, typical (sign-off)
     - 105.0 ps
     - 125.1 ps

The top's setup margin fell from +0.319 to +0.097 ns. Its worst paths run
from the output stream's read pointer through a long buffer chain that
the timing repair built to the 256 work registers, and with the grounded
fill they lose 0.057 ns (+0.038 ns). The skew rose from 0.360 to 0.594 ns:
release 2.2's tree was never evened by the ECO stage (every round was
undone) and came out well by its placement, while this layout's tree gave
0.932 ns before the repairs. The hold margin is set by a broadcast feeder
to the scan input of slice 3's ``train_out_last`` (+0.070 ns fast).

For four of the top's flop spots the spare stage found no free clock leaf in
reach and no neighbouring group to take the flop (one in release 2.2), so
the top holds 29 spare flops and the farthest site from one is 566 um,
within the report's 600 um.

CI (``.ci/run`` on a clean clone with an empty ``HOME``) passed 12 of 12
steps in 16.0 minutes on ``afe51d2``, the commit that adds these records.
On release 2.2's commits it took 12.1 minutes; the top's ECO stage now
keeps the tree repair's rounds and repairs setup in each design round, and
the time of each step was not compared.

The mutant check's default draw kept one survivor at the top (the
coefficient wrapper's read enable during a write, listed before) and three
in the tile (missing resets of pipeline valid bits, listed before). Branch
coverage at the top is 265 of 267, the two else arms of the operation
port's coefficient handshake, as before.

Not run for this release: ``make signoff`` at another mutant seed, dynamic
IR drop, DRC with the kit's extra and density rules, and any metal-only
change on the spares.
