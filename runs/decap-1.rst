decap-1 to decap-3: decap cells before detailed routing
=========================================================

Release 1.0 carried no decap cells. The integration notes gave the kit's
decap cells as breaking rule M1.b, but no run had shown it; the cells break
it only when they go in as fill after routing, next to wires that the router
laid over empty sites. These runs put the kit's ``sg13g2_decap_8`` and
``sg13g2_decap_4`` in free sites before detailed routing at both levels
(``flow/decaps.tcl``, the flow's hook before detailed routing), keep plain
fill after routing, and take out plain fill only in the ECO rounds. Each run
rebuilt the working copy from the tile's floorplan.

decap-1: the tile's free sites were in the wrong place
-------------------------------------------------------

The first placement, on release-1's tile, filled only 8,623 of 65,554 free
sites. A map of the tile's 20 um bins showed why: cells stood in 710 of 952
bins, at about 90% in the middle, and 71% of the free sites lay in two empty
strips at the sides. Those strips are the switch output regions, 120 um
wide, which other cells keep out of. A lower placement density alone (0.66)
gave the same map.

The switch strips were narrowed to 50 um, which still holds their 80
registers at about 40%, and the placement density set to 0.72. The logic
then spread over 904 bins with 31.2% of their sites free, and the decaps took
40,541 of 66,072 free sites, with 8% of every bin kept free.

.. code-block:: text

    [INFO FLW-0941] 2101 sg13g2_decap_4 placed
    [INFO FLW-0941] 4591 sg13g2_decap_8 placed
    [INFO FLW-0942] decaps take 40541 of 66072 free sites; 25531 sites (12.6% of 202125) stay free for ECOs

The tile's sign-off on it (build/signoff/tile_decap1) passed every check
but the record, whose setup slack moved from +0.120 to +0.310 ns. DRC and
LVS passed with the decaps in. The top took 30,323 ``decap_8`` and 5,494
``decap_4`` in bins that hold cells, and its sign-off (top_decap1) passed
DRC (1,562 s, against 1,306 s in release-1) and LVS (1,616 s against
1,118 s). It failed only ``levels``, because the tile's run had failed its
record.

decap-2: the spine buffers were pushed away
-------------------------------------------

The project's clock check on decap-1 read a skew of 0.623 ns (0.466 ns in
release-1). The tiles' flops stood at 3.35 to 3.54 ns, 0.19 ns after the
top's mean, although the spine ECO had met its target within 0.034 ns. The
ECO's five spine buffers had been legalized 40 to 60 um from the spine
driver (about 230 um of wire along the chain), where release-1's six stood
within 35 um, because the decaps filled the sites nearby. This is the
weakness that the specification listed for the spine ECO.

Two changes followed. Each ECO round takes out the decaps that a new cell
overlaps, with one decap width to each side (``flow/eco_decaps.tcl``; 721
decaps under 1,970 new cells at the top, 8 under 28 in the tile). That alone
left the spine buffers where they were (decap-2, not timed flat), so the top
also keeps decaps 40 um from the spine driver (``PEA_DECAP_KEEPOUT``).

On decap-3 the spine buffers still stand 40 to 57 um from the driver, since
the logic around it is dense, but closer to each other (about 180 um of wire
along the chain). The tiles' flops came back among the SRAM clock pins. The
shorter chain accounts for a few hundredths of a nanosecond of the 0.17 ns
by which the tiles moved against the SRAM pins; the rest was not traced. The
ECO's other new cells, among them the buffers that even out the top's tree,
no longer had to give way to decaps either.

decap-3: result
---------------

.. list-table::
   :header-rows: 1

   * - figure
     - release-1
     - decap-1
     - decap-3
   * - decaps in a tile / in the top
     - none
     - 6,692 / 35,817
     - 6,684 / 35,909
   * - decap capacitance, block (typical)
     - none
     -
     - 1,989 pF
   * - sites left free, tile / top
     - 32.4% / 62.3%
     - 12.6% / 41.3%
     - 12.6% / 40.3%
   * - tile utilization (decap counts with fill)
     - 67.6%
     - 67.4%
     - 67.4%
   * - tiles' flops, slow
     - 3.30 to 3.47 ns
     - 3.35 to 3.54 ns
     - 3.10 to 3.30 ns
   * - SRAM clock pins, slow
     - 3.27 to 3.43 ns
     - 3.10 to 3.26 ns
     - 3.01 to 3.19 ns
   * - clock skew, slow
     - 0.466 ns
     - 0.623 ns
     - 0.539 ns
   * - flat ``func`` setup / hold, slow
     - +0.120 / +0.204 ns
     - +0.310 / +0.313 ns
     - +0.310 / +0.280 ns

Release-1's flat figures in this table are read with sign-off's extraction
(run fill-1). On decap-3 the tiles sit among the SRAM clock pins again. The
skew that is left is the top's own tree, from a slice's window register at
2.853 ns to an output FIFO entry at 3.393 ns. The top's tree was built anew
on the tile's new views and spreads 0.54 ns where release-1's spread
0.47 ns; that was not worked on.

Not checked: the decaps' effect on dynamic IR drop (no such analysis was
run), and whether the 8% kept free in each bin is enough for a large ECO.

What the script does with the power order
-----------------------------------------

``flow/decaps.tcl`` takes the bins in order of their cells' switching power,
but fills every bin that has any switching power up to the same 8% reserve
of free sites. The order therefore decides nothing: the amount of decap in
each bin follows its free sites, not its power. The specification's decap
section says so; the script is left as release 1.1 built it.
