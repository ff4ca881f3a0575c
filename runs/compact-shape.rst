compact-shape: shape study of the compact top
=============================================

Two arrangements of the SRAM rows were taken through synthesis of the
patched sources, placement, the clock tree and global routing at full size
with the routed tile's views, at 8 threads for arrangement A and 4 for B.
Both have the outline of the specification's Compact outline section
(2,747.04 x 1,391.04 um, 3,821,243 um2) and differ only in which slices
stand in which rows. Arrangement A puts slices 1 and 2 in rows 1 and 2 next
to the centre passage and slices 0 and 3 in rows 3 and 4. B swaps the pairs
(``flow/compact/shape_b.mk``). The figures come from ``make
compact-shape-report`` (``flow/shape_report.tcl`` on ``5_1_grt.odb``, slow
corner, wires estimated from placement, propagated clocks, and the router's
own congestion report), and the maps from ``scripts/congestion_map.py``.
Rounds a2 and b2 ran the scripts of commit 903b531, a3 those of bb34eca, and a1
and b1 those of 903b531 without its channel blockages and layer budgets.

First round (a1, b1): channels full of slice logic
--------------------------------------------------

With release 1.2's layer budgets (Metal2 0.65, Metal3 0.5, above 0.15) and
free channels, both arrangements overflowed badly: 8,831 tracks for A and
5,652 for B. The congested gcells lay along the channels (Metal3 and Metal5
run along them) and over the rows on TopMetal1, the only layer that crosses
a row. The congestion report named the nets: ``u_slice1.operand``,
``u_slice1.window`` and read words. The placer had pulled the slices' window
and operand logic into the channels and the free row ends, between the read
registers and the tiles, so the channels carried that logic's wires as well
as the read words going along to the passages.

::

    a1  (417.6, 417.6) - (424.8, 424.8)  capacity:22 usage:34 congestion:12
        srcs: ... u_slice1.operand[10] ... u_slice1.read_word0[20] ... u_slice0.read_word0[26]

Second round (a2, b2): soft blockages and lighter budgets
---------------------------------------------------------

The channels' free rows became soft blockages (the fixed read registers and
the repairs' buffers may still stand there), and the layer budgets were cut
to Metal2 0.4, Metal3 0.25, Metal4 and Metal5 0.1 and TopMetal1 0.05, since
the compact top has a third of release 1.2's free rows to route over. Both
arrangements then overflowed about 1,800 tracks, almost all of it on
TopMetal1 over rows 2 and 3: A 1,781 (1,146 on TopMetal1), B 1,905 (1,173).
A third run of A (a3) took TopMetal1's budget to 0, since that layer holds
only the supply straps, and the overflow fell to 305 tracks, none of them on
TopMetal1.

Results
-------

Slack in ns, slow corner, ``func`` unless named. Item numbers are those of
the specification's table of timing that moves.

.. list-table::
   :header-rows: 1

   * - figure
     - a1
     - b1
     - a2
     - b2
     - a3
   * - utilization of the top's rows
     - 60.4%
     - 60.8%
     - 60.3%
     - 60.1%
     - 60.3%
   * - overflow, tracks (TopMetal1)
     - 8,831 (2,395)
     - 5,652 (1,866)
     - 1,781 (1,146)
     - 1,905 (1,173)
     - 305 (0)
   * - TopMetal1 over the rows / passage
     - 41.3% / 17.5%
     - 43.8% / 15.2%
     - 36.0% / 23.1%
     - 38.6% / 18.1%
     - 43.3% / 21.0%
   * - Metal5 over the rows / passage
     - 14.1% / 28.9%
     - 19.8% / 28.4%
     - 15.1% / 28.9%
     - 19.1% / 29.7%
     - 13.1% / 27.2%
   * - 1 read register to tile feed pins
     - 1.195
     - 1.257
     - 1.068
     - 1.102
     - 1.068
   * - 2 slice address to SRAM ``A_ADDR``
     - 2.184
     - 2.386
     - 2.174
     - 1.577
     - 2.035
   * - 3 ``s_axis`` inputs / write data to ``A_DIN``
     - 1.269 / 3.907
     - 1.373 / 3.502
     - 1.611 / 2.559
     - 1.597 / 3.381
     - 1.611 / 3.285
   * - 4 SRAM ``DOUT`` to read register
     - 0.377
     - 0.430
     - 0.159
     - 0.151
     - 0.159
   * - 5 ``op_*`` inputs / ``op_ready`` output
     - 0.526 / 2.204
     - 0.612 / 2.100
     - 0.454 / 2.172
     - 0.696 / 2.093
     - 0.454 / 2.172
   * - 5 ``ring_update`` in ``shift``
     - 2.333
     - 2.447
     - 2.366
     - 2.411
     - 2.366
   * - 7 hold on ``A_DIN`` / ``A_ADDR``
     - 0.190 / 0.157
     - 0.152 / 0.199
     - -0.035 / 0.029
     - -0.197 / 0.067
     - 0.041 / 0.040

Every moved path met its budget at global route in both arrangements, the
hold misses of a2 and b2 included, which are left to the repair after
routing. Item 6, the clock tree, is read on the routed build. The die area
is the same for both, 2% under the goal, and the rows are at 60%, inside the
plan's 57 to 62%.

Choice
------

We take arrangement A. With the same settings it overflowed less than B
(1,781 against 1,905 tracks), and its read registers reach the tiles with
the more slack (1.068 against 1.102 ns is within noise, but B's worst
``A_DIN`` hold, -0.197 ns on slice 1's coefficient bank, is five times A's).
B puts the outer slices' read words three rows from the feeder band and
used more Metal5 over the rows (19% against 15%) to carry them along. A was
also the arrangement planned, so the specification needs no change of rows.
The third round's settings (soft blockages over the channels, TopMetal1 at
no budget cut) are kept for the full flow.

Pictures: placement of A (a3) and B (b2), ``doc/pictures/compact_shape_a.png``
and ``doc/pictures/compact_shape_b.png``; congestion maps of every round,
``doc/pictures/compact_congestion_a1.png`` and the like, each congested gcell
red by its overflow over the macros.

Not run: B with TopMetal1 at no budget cut, and a third arrangement. The
timing here is at placement estimates on the globally routed database, not
the router's; the routed build's figures are in the compact-route runs.
