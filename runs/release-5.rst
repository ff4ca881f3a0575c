release-5: release 2.1 from a clean clone
=========================================

Release 2.1 is commit ``4eb9f3c``. It was cloned into an empty folder, with
``build/`` linked to an empty folder, and ``make signoff
SIGNOFF_FLAGS=--release`` was run: synthesis of the tile and of the patched
sources, release 2.0's layouts of both levels to GDS, the spare stages of
both levels, the sign-off command on ``pea_tile_spares`` and
``pea_top_spares`` with the release bars, the own checks on the top with
spares and the spare report. It took 50.7 minutes, with no other run on the
machine but the hand-off check's bad inputs on the working folder for the
first minutes. ``make handoff`` and ``make check-handoff`` then ran on the
same build. Later commits change only documents and run records.

The final DEFs of all four layouts (release 2.0's tile and compact top, and
both levels with spares) equal those of run spares-2 in the working folder,
so the stricter antenna run (antenna-4) and the hand-off checks' bad inputs,
made on that build, stand for this layout.

Verdicts
--------

::

    SIGNOFF PASS pea_tile_spares: 30 passed; not applicable: macros, rebuilt, levels, faults
    SIGNOFF PASS pea_top_spares: 32 passed; not applicable: rebuilt, faults
    7 passed, 0 failed                      (make spares-own-checks)
    0 failed                                (make spare-report: each level at the typical and fast corners)
    PASS  hand-off files
    PASS  hand-off timing views
    PASS  spare list /work/release21/build/handoff/pea_top_spares.csv

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (run release-4)
     - release 2.1
   * - sign-off setup / hold, tile
     - +0.310 / +0.074 ns
     - +0.289 / +0.077 ns
   * - sign-off setup / hold, top, ``func`` slow
     - +0.279 / +0.282 ns
     - +0.278 / +0.245 ns
   * - sign-off setup / hold, top, ``func`` fast
     - +2.027 / +0.100 ns
     - +2.027 / +0.100 ns
   * - sign-off setup / hold, top, ``shift`` slow
     - +2.201 / +0.282 ns
     - +2.201 / +0.245 ns
   * - sign-off setup / hold, top, ``shift`` fast
     - +3.163 / +0.100 ns
     - +3.163 / +0.100 ns
   * - flat setup / hold, ``func`` slow (own)
     - +0.217 / +0.282 ns
     - +0.278 / +0.245 ns
   * - flat setup with grounded fill, ``func`` / ``shift`` (own)
     - +0.194 / +2.197 ns
     - +0.201 / +2.197 ns
   * - clock insertion, slow / fast (own)
     - 1.97 to 2.47 / 0.82 to 1.01 ns
     - 1.97 to 2.47 / 0.83 to 1.01 ns
   * - clock skew, slow / fast (own)
     - 0.503 / 0.183 ns
     - 0.503 / 0.179 ns
   * - power full / half / idle, standard cells (own)
     - 111.64 / 70.84 / 5.23 mW
     - 112.00 / 71.16 / 5.36 mW (4.8%, 63.5%)
   * - power, sign-off
     - 130.84 mW
     - 131.39 mW
   * - flops behind clock gates, tile / top
     - 98.9% / 97.1%
     - 98.9% / 96.9% (spare flops counted)
   * - tile utilization
     - 67.4%
     - 68.4%
   * - the top's rows
     - 60.0%
     - 60.7%
   * - spares, tile / top
     - none
     - 338 cells in 25 groups, 13 flops / 855 cells in 64 groups, 23 flops
   * - cells added / moved / removed, tile / top
     - none
     - 313 / 0 / 0 and 791 / 0 / 0
   * - nets rerouted (goal), tile / top
     - none
     - 182 (212) / 240 (348)
   * - decap, tile / outside the tiles
     - 200 / 911 pF
     - 191 / 891 pF
   * - static IR drop, tile / top (sign-off)
     - 0.11% / 0.17%
     - 0.11% / 0.17%

The top's slow-corner hold slack fell from +0.282 to +0.245 ns because a
spare flop loads a weak clock leaf: ``spare_11_dff`` hangs 157 um from the
leaf ``clknet_leaf_10_clk_trunk_slice2_clk``, whose driver is an
``sg13g2_buf_1`` that clocked only ``u_slice2.issue_mac``, and that flop's
clock now arrives 114 ps later (2.320 against 2.204 ns at the slow corner),
which shortens hold on its scan input from ``u_slice2.stage2_source[0]``.
The own flat setup slack rose from +0.217 to +0.278 ns for another reason. It follows the port budgets' reference register, the register nearest
the clock tree's mean arrival, which the 75 spare flops moved (run
spares-2).

The spare flops: 75 clock pins measured by the own clock check (23 in the
top, 13 in each tile), at 2.059 to 2.322 ns at the slow corner, inside the
range of the other flops. 59 are clocked at full load and draw 0.182 mW.
The scan check lists 13 and 23 of them off the chains, each held in reset.

Release 2.0 from the same clone
-------------------------------

After the release run, ``make signoff-release-2.0 SIGNOFF_FLAGS=--release``
ran on the same build, so no layout stage ran again (37.8 minutes):

::

    SIGNOFF PASS pea_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS pea_top_compact: 31 passed; not applicable: frozen, rebuilt, faults
    7 passed, 0 failed                      (make compact-own-checks)

The compact top's final DEF equals release-4's, and the tile's and
compact top's slack equal release-4's (+0.310 / +0.074 ns and +0.279 /
+0.100 ns).

``make signoff-release-1.2 SIGNOFF_FLAGS=--release`` then ran on the same
clone (59.9 minutes), building release 1.1's top and ECO 1: ``pea_tile``
and ``pea_top_eco1`` gave SIGNOFF PASS and the ECO's own checks passed 7
of 7. ``make signoff-release-1.1`` was not run.

Not run for this release: the stricter antenna run and the hand-off checks'
bad inputs again on this clone (see above), dynamic IR drop, and any
metal-only change on the spares.
