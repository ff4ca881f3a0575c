eco1-layout-1: ECO 1 on the routed top of release 1.1
=====================================================

The working copy rebuilt release 1.1's tile and top (both DEFs equal to the
release's), then ran ``make eco-gds``: synthesis of the patched RTL, the cone
plan and the layout ECO from the release's ``5_route.odb``. The whole
sign-off of ``signoff/pea_top_eco1.toml`` (with ``--record``) and the own
checks on the ECO'd top (``make eco-own-checks``) ran on the result. The
scripts are those of commit fcb43a5 (the ECO stage's clock structure); the
later commits before this record change documents only.

What the ECO brought in
-----------------------

The plan compared the release's synthesized top with the patched RTL's by
random-pattern signatures. 204 endpoints differ, all in ``u_ring``; none
outside it. The cones take 51 new registers, one clock gate and 150 gates
(44 ``a22oi`` and 46 inverters of the shift register's input select, 48 ties
of the new registers' unused resets, and the request, busy and enable
logic). The new cells read routed nets of the release wherever one
carries the function they need: the 45 active-configuration outputs, the
shift register's outputs (through the hold buffers that fed its inputs), the
reset and scan enable branches of the ring's registers and the two ring
port buffers.

::

    [INFO FLW-0962] 202 cells added from the plan, 11 dead gates removed
    [INFO FLW-0963] 42 tie cells shared
    [INFO FLW-0966] read-back clock: 6 gates, each with a leaf buffer
    [INFO FLW-0967] 12 clock pins on free leaves
    [INFO FLW-0970] 3 new clk_ring registers in the chain after u_ring.u_sync_acknowledge.stage2$_DFF_PP1_, ...
    [INFO FLW-0970] 48 new clk registers in the chain after u_ring.u_sync_request.stage1$_DFF_PP0_, ...
    [INFO FLW-0971] 171 cells placed, 147 decaps under them removed
    [INFO RSZ-0038] Inserted 32 buffers in 17 nets.
    [INFO RSZ-0033] No hold violations found.
    [INFO FLW-0971] 32 cells placed, 0 decaps under them removed
    [INFO FLW-0973] 327 nets with changed pins

The eleven removed cells are the release's shift-enable, shadow-load and
request gates and the buffers behind them (``_11695_``, ``_11696_``,
``_11700_``, ``_11907_``, ``_18522_``, ``input10538``, ``input10539``,
``load_slew18528``, ``load_slew22483``, ``max_length19014``,
``rebuffer20929``). The two input buffers fed only those gates; the ring
ports keep the buffers that the release's port repair put back. The repair
buffered the select of the 45 input muxes and the new nets that spanned
the ring, and needed no hold buffer.

Sign-off
--------

::

    PASS  crossings    8 of 8 items passed, 112 s
    PASS  equiv        6 of 6 items passed, 196 s
    PASS  frozen       7 of 7 items passed, 379 s
    PASS  routing      6 of 6 items passed, 1148 s
    PASS  lvs          12 of 12 items passed, 1519 s
    PASS  drc          3 of 3 items passed, 1585 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pea_top_eco1: 31 passed; not applicable: rebuilt, faults, record

Sign-off's power run reads 132.26 mW for the top with its tiles and SRAMs
(release 1.1: 132.19 mW), and the static drop is 0.116%, as before.

Figures against the goals
-------------------------

.. list-table::
   :header-rows: 1

   * - figure (sign-off's frozen check)
     - goal
     - measured
   * - cells added
     - at most 250
     - 203
   * - cells moved
     - 0
     - 0
   * - nets rerouted
     - at most 600
     - 463
   * - cells removed, resized
     - (recorded only)
     - 11, 0

Decaps that a new cell covers are not counted as removed cells by the
check; 147 were taken out.

Timing before and after
-----------------------

"Before" is release 1.1's top, rebuilt in this working copy and timed by
sign-off's slack check alone (``--only slack``); "after" is the ECO'd top's
whole sign-off.

.. list-table::
   :header-rows: 1

   * - sign-off slack (ns)
     - before
     - after
   * - func, slow: setup / hold
     - +0.462 / +0.280
     - +0.462 / +0.179
   * - func, fast: setup / hold
     - +2.000 / +0.100
     - +1.995 / +0.077
   * - shift, slow: setup / hold
     - +0.320 / +0.280
     - +0.343 / +0.179
   * - shift, fast: setup / hold
     - +2.501 / +0.100
     - +2.533 / +0.077

The own checks on the ECO'd top (flat, both levels' netlists and sign-off's
extraction):

::

    PASS  flat timing (func, slow corner, ...): setup 0.310 ns (TNS 0.000, 0 endpoints), hold 0.179 ns (TNS 0.000, 0 endpoints)
    PASS  flat timing (shift, slow corner, ...): setup 0.344 ns (TNS 0.000, 0 endpoints), hold 0.179 ns (TNS 0.000, 0 endpoints)
    PASS  flat timing with fill (func, slow corner, ...): setup 0.289 ns, hold 0.162 ns
    PASS  flat timing with fill (shift, slow corner, ...): setup 0.286 ns, hold 0.162 ns
    pass  clk: 14410 flops, 12 memory clock pins, insertion 2.873 to 3.420 ns (limit 5.10), skew 0.547 ns (limit 0.70)
    pass  clk_ring: 98 flops, 0 memory clock pins, insertion 1.015 to 1.311 ns (limit 5.10), skew 0.295 ns (limit 0.70)
    full   test=workload       10370 to 57308     113.062       38.950          55.756  18.356         3.415
    half   test=half            9589 to 40642      72.335       26.178          32.319  13.839         2.095
    idle   test=idle            5130 to 24660       5.622        1.128           0.323   4.171         0.569
    pass  pea_top: 7969 of 8204 flops behind clock gates, 97.1% (at least 90%)
      pass  read-back 0000001fffe0 equals the word written
      pass  chain 3: 1985 flops, 2021 bits checked, 0 wrong, 0 unknown
      pass  chain 8: 98 flops, 3908 bits checked, 0 wrong, 0 unknown
    7 passed, 0 failed

Power rose by 0.06 mW at full load (113.00 to 113.06 mW, standard cells,
typical corner); idle is 5.0% and half load 64.0% of full load. The
read-back part of the four-state run was seen to fail on release 1.1's
layout, where the capture edge is a shift (``make eco-check-x-bad``:
``FAIL  read-back differs: 0000003fffc0, written 0000001fffe0``).

Trials before this run
----------------------

Each of these stopped at a check and was mended in the stage's script.

- The legalizer put 160 new cells up to 600 um away: the ring's cells are a
  group held in the ``centre`` region, which keeps every other cell out.
  New cells now join the group, and their first places are held inside the
  region.
- Four of the release's hold buffers moved by one site: the repairs shift
  neighbours of the cells that they insert. The release's cells are now
  locked for the whole stage, and sign-off's frozen check finds no move.
- The new registers were named with bare brackets, where the database
  escapes a flattened register's brackets, so 122 nets had no full
  parasitics in sign-off's extraction.
- One gate for each half of the ring drove the read-back register's leaf
  buffers, and the read-back clock came up to 1.2 ns after the tree's
  earliest flop (flat skew 1.168 ns against 0.7). The gate leaves had also
  been taken for the ring side's new registers, 0.3 ns early. Each group of
  eight now has its own gate copy and leaf buffer, and registers and gates
  hang on leaves of their own kind.

Pictures
--------

The ring's band between x = 1040 and 1240 um, wires left out:
``doc/pictures/eco1_ring_before.png`` (release 1.1) and
``doc/pictures/eco1_ring_after.png`` (this run). The new cells stand in
rows that held decaps (the striped cells) before.

Not run here
------------

The stricter antenna run on this GDS, the hand-off checks and the release
bars are in the release run's record.
