release-4: release 2.0 from a clean clone
=========================================

Release 2.0 is commit ``fbd650c``. Commit ``d275fd9`` was cloned into an
empty folder, with ``build/`` linked to an empty folder, and ``make signoff
SIGNOFF_FLAGS=--release`` was run:
synthesis of the tile and of the patched sources, both layouts to GDS, the
sign-off command on ``pea_tile`` and ``pea_top_compact`` with the release
bars, and the own checks on the compact top. ``make handoff`` then stopped
at its last line, because the clean build had no ``build/top/stamp`` folder
for its stamp. Commit ``fbd650c`` makes that folder and changes nothing
else that the build reads (the commit between changes the specification
only), so the clone was brought to it and ``make handoff`` and ``make
check-handoff`` ran on the same build, with no layout stage run again. Other runs shared the machine:
CI on a second clone for the first part, and ``make signoff-release-1.2``
on a third clone throughout. The sign-off took 46.5 minutes.

The compact top's final DEF and netlist equal those of run compact-route-5
in the working folder (the DEFs differ in their header only), so the
stricter antenna run and the hand-off checks' bad inputs, both made on that
build, stand for this layout.

Verdicts
--------

::

    SIGNOFF PASS pea_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS pea_top_compact: 31 passed; not applicable: frozen, rebuilt, faults
    7 passed, 0 failed                      (make compact-own-checks)
    PASS  hand-off files
    PASS  hand-off timing views

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (run release-3)
     - release 2.0
   * - die
     - 2,783.04 x 1,648.08 um, 4.587 mm2
     - 2,747.04 x 1,398.60 um, 3.842 mm2 (goal at most 3.9)
   * - utilization of the top's rows (fill and decap excluded)
     - about 37% (estimate)
     - 60.0%
   * - sign-off setup / hold, ``func`` slow
     - +0.462 / +0.179 ns
     - +0.279 / +0.282 ns
   * - sign-off setup / hold, ``func`` fast
     - +1.995 / +0.077 ns
     - +2.027 / +0.100 ns
   * - sign-off setup / hold, ``shift`` slow
     - +0.343 / +0.179 ns
     - +2.201 / +0.282 ns
   * - sign-off setup / hold, ``shift`` fast
     - +2.533 / +0.077 ns
     - +3.163 / +0.100 ns
   * - flat setup / hold, ``func`` slow (own)
     - +0.310 / +0.179 ns
     - +0.217 / +0.282 ns
   * - flat setup with grounded fill, ``func`` / ``shift`` (own)
     - +0.289 / +0.286 ns
     - +0.194 / +2.197 ns
   * - clock insertion, slow (own)
     - 2.87 to 3.42 ns
     - 1.97 to 2.47 ns
   * - clock skew, slow / fast (own)
     - 0.547 ns
     - 0.503 / 0.183 ns
   * - power full / half / idle, standard cells, typical (own)
     - 113.06 / 72.34 / 5.62 mW
     - 111.64 / 70.84 / 5.23 mW (63.4%, 4.7%)
   * - flops behind clock gates, top / tile (own)
     - 97.1% / 98.9%
     - 97.1% / 98.9%
   * - sign-off power
     - 132.26 mW
     - 130.84 mW
   * - static IR drop (sign-off)
     - 0.116%
     - 0.16% ``VDD``, 0.17% ``VSS``
   * - decap outside the tiles
     - 1,183 pF
     - 911 pF

The ``shift`` setup slack rose from +0.343 to +2.201 ns because the ring
now stands in the centre passage 50 to 100 um from ``ring_update``, and the
clock insertion fell by about 0.9 ns with the shorter trunk.

Stricter antenna run
--------------------

``make antenna-strict`` on the compact top's GDS (the compact-route-5
layout, equal to this one): no marker in the deck's own report, 0 nets at or
over a ratio of 200, worst 199.74 (``net17553`` into a hold buffer).

Release 1.2 from this checkout
------------------------------

``make signoff-release-1.2`` ran in full on a third clean clone of
``d275fd9``, in 56.5 minutes:

::

    SIGNOFF PASS pea_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS pea_top_eco1: 32 passed; not applicable: rebuilt, faults
    7 passed, 0 failed                      (make eco-own-checks)

Release 1.1's top and the ECO'd top, rebuilt from this checkout, have final
DEFs equal to run release-3's but for their headers.

CI
--

``.ci/run`` on a clean clone of ``748eac7`` (the layout of this release,
before the run record commit), with an empty ``HOME``: 10 steps passed and
none failed, in 1,167 s (19.5 min) while this release's first part and
the antenna run shared the machine.

Not run or open
---------------

The capture runs place updates and second captures only up to the fifth
edge after a capture. Shape C and D were not taken further once A met its
targets. No dynamic IR-drop analysis was run. The decap of 911 pF leaves
8.3% droop for the assumed supply burst, and the chip must bring about
141 pC (integration notes, Supplies).
