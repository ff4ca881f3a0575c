compact-route-1 to -5: the compact top to GDS and sign-off
==========================================================

These runs took arrangement A of the shape study (run compact-shape) from
synthesis of the patched sources to GDS (``make compact-gds``, 8 threads)
and ran the whole sign-off of ``signoff/pea_top_compact.toml`` and the own
checks (``make compact-own-checks``) on the result. Two more arrangements, C
and D, were taken to GDS beside them to see whether the macro arrangement
was what limited the routing.

compact-route-1: TopMetal1 the bottleneck (commit bb34eca)
----------------------------------------------------------

The flow closed detailed routing with no violation, but took 30 minutes, 6 in
the first detailed route and 22 in the two ECO rounds, whose incremental
routes needed up to 40 passes for a handful of TopMetal1 spacing markers
over rows 2 and 4. Sign-off failed three items:

::

    FAIL  slack   setup/func/slow_1p08V_125C: -0.33955 ns, u_slice0.read_word1[30]$_DFF_P_/Q to u_slice3.feed_bcast[30]$_DFF_P_/D
    FAIL  electrical   slew/func/slow_1p08V_125C: 36 pins over; worst _11478_/A 3.205 ns (at most 0.8)
    FAIL  clocks  slew/func/typ_1p20V_25C: 182.37 ps (at most 150), u_slice0.feed_coef[28]$_DFF_P_/CLK; 60 of 8204 pins over

All three came from detours. ``u_slice0.read_word1[30]`` has pins 260 um
apart across rows 2 and 3 and was routed 1,346 um; the net into ``_11478_``
crosses row 4 in 160 um and was routed 1,029 um. The detailed router's
markers clustered over rows 2 and 4 on TopMetal1, the one layer that crosses
a row. The top's supply straps stood on TopMetal1 every 18.9 um (each supply
every 37.8 um, as in release 1.2), so a signal track at 3.28 um was lost next
to each strap and only about three quarters of the layer was free. The
clock slew came from a leaf of four coefficient read registers at the west
end of channel 1 driven by an ``sg13g2_inv_2`` 350 um away (379 um of wire).

Arrangements C and D
--------------------

C put the banks of rows 3 and 4 at the row ends (``flow/compact/shape_c.mk``)
and D put the coefficient banks of rows 1 and 2 against the centre passage
(``flow/compact/shape_d.mk``). C routed in 14.5 minutes but slice 0's read
words, now at the west end, reached slice 3's broadcast feed 0.705 ns late
(the router's own parasitics). D's second ECO round ended with 563 routing
markers and -1.579 ns, and its final extraction refused the shorts. So the
arrangement was not what held A back, and A stayed.

compact-route-2: half the TopMetal1 straps (commit b5e5698)
-----------------------------------------------------------

The TopMetal1 straps went to 75.6 um a supply (37.8 um apart), and the clock
tree's leaf clusters to 100 um. The whole flow then took 7 minutes, and
sign-off's slack, clock and routing items passed:

::

    PASS  slack        45 of 45 items passed
    PASS  clocks       16 of 16 items passed
    FAIL  electrical   slew/func/slow_1p08V_125C: 10 pins over; worst remap22355/A2 1.656 ns (at most 0.8)
    PASS  ir           static drop 0.19% (VDD), 0.17% (VSS)

The ten slew misses are again detours, now fewer (the worst: 952 um of wire
for 180 um across row 4). Of the own checks all passed but the clock tree:

::

    FAIL  clk: 14410 flops, 12 memory clock pins, insertion 1.992 to 3.191 ns (limit 5.10), skew 1.199 ns (limit 0.70)

99% of the arrivals lie between 2.07 and 2.45 ns. The late ones are slice
2's bank 1 read registers behind the second copy of their clock gate. The
tree's hook had placed that copy at its registers' centre in channel 1,
where the middle rows were full of the SRAMs' hold buffers, and the
legalizer moved it 540 um in two steps, the first after it had been given
slice 3's tap, so its subtree hung 1.25 mm from a far leaf.

compact-route-3 and -4: a second ECO round, wider channels
----------------------------------------------------------

Route-3 ran the flow's design ECO round (the repair on extracted wires) a
second time, to repair what the first round's routing had detoured; it was
a 4-thread trial in a folder of its own, and its figures were not kept.
Route-4 (commit f320923) kept the second round, added three cell rows to
each channel for the hold buffers (13 rows) and took four from the feeder
band (58 rows), so the die grew 7.56 um to 2,747.04 x 1,398.60 um
(3.842 mm2). The tree's hook now legalizes the gates and their copies before
it gives them a tap. Timing, slew and the clock tree then passed, and the
own clock check read a skew of 0.503 ns. Sign-off failed one item:

::

    FAIL  parasitics   slow_1p08V_125C: 1 of 32954 loaded nets have no or partial parasitics (unrouted or open?): net10948

Its extracted network was in two pieces: the driver and three loads in one,
two loads in the other. The second round's antenna repair and routing had
left the net open without a routing marker.

compact-route-5: open nets routed again (commit 748eac7)
---------------------------------------------------------

A last ECO step (``flow/reroute_opens.tcl``) extracts the routed top as
sign-off does, takes every net whose driver is only partly annotated, tears
up its wires, routes it again and extracts once more; it stops the flow if
any net is still open. It found the one net:

::

    [INFO FLW-0978] 1 nets extracted in pieces: net10948

The whole flow from synthesis to GDS took 7.5 minutes. Sign-off (with
``--record``) and the own checks passed:

::

    SIGNOFF PASS pea_top_compact: 30 passed; not applicable: frozen, rebuilt, faults, record
    7 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - figure
     - route-1
     - route-2
     - route-4
     - route-5
   * - die area
     - 3.821 mm2
     - 3.821 mm2
     - 3.842 mm2
     - 3.842 mm2
   * - flow to GDS, 8 threads
     - 30 min
     - 7 min
     - 7.5 min
     - 7.5 min
   * - sign-off setup slack, func slow
     - -0.340 ns
     - met
     - met
     - +0.279 ns
   * - sign-off slew misses
     - 36
     - 10
     - 0
     - 0
   * - sign-off clock slew misses (typical)
     - 60 pins
     - 0
     - 0
     - 0
   * - own clock skew, slow corner
     - not run
     - 1.199 ns
     - 0.503 ns
     - 0.503 ns
   * - open nets
     - 0
     - 0
     - 1
     - 0

Sign-off's slack on route-5: ``func`` slow +0.279 ns setup and +0.282 ns
hold, fast +2.027 and +0.100 ns; ``shift`` slow +2.201 and +0.282 ns, fast
+3.163 and +0.100 ns. The static drop and the power figures of the release
are in run release-4.

Not run: arrangements C and D with the halved straps; route-3's figures.
