antenna-1: the stricter antenna run on the top's GDS
=====================================================

The flow puts an antenna diode beside each tile input and beside each gate
that a tile drives, but the tile's abstract carries no antenna values, so
sign-off's antenna check does not see the nets that cross a tile's edge. The
kit's antenna deck counts a diode that joins a net only through a higher
metal as if it protected the lower steps too, so it passes most of them.
``make antenna-strict`` runs a run-time copy of the kit's deck, edited as
the sign-off command's notes for IHP describe, on the top's GDS with the
tiles and SRAMs merged in. A diode then counts only from the metal step at
which it joins. Ratios up to 220 may stand against the deck's 200.

The run also writes every gate's cumulative ratio after TopMetal2, the
largest of its steps in this deck, and ``scripts/antenna_ratios.py`` names
the worst nets through both levels' DEFs, and separately the worst of the
nets that cross a tile's edge (a tile's ports and the top's wires to the
tiles' pins).

Runs
----

.. list-table::
   :header-rows: 1

   * - layout
     - time
     - result
   * - release-1 (commit ``5dbe4e4``)
     - 33 minutes, 3.7 GB
     - no marker of any rule; the gate list was not written yet
   * - decap-3 (commit ``5be6b93``)
     - 45 minutes, 3.5 GB
     - 2,554,796 gates on 82,449 nets, none at or over 200; the deck's own
       report was lost (below)
   * - decap-3 again, after the fix below (commit ``1b2acba``)
     - 44 minutes, 3.7 GB
     - no marker of any rule in the deck's own report, and the same gate
       list

The decap-3 GDS is the release-2 GDS: both levels' DEFs are equal byte for
byte, and the top's GDS differs only in the date records of its 282 cells.

::

    info  2554796 gates on 82449 nets; 0 nets at or over 200, 0 over 220
    worst  1  ratio   199.01  net _03562_ clknet_leaf_14_clk_trunk_slice2_clk net15436  gate in u_slice2.u_gate_stage3.u_cell_copy1 (sg13g2_slgcp_1)
    worst  2  ratio   198.53  ...  gate in u_slice3.cfg_enable\[1\]$_DFF_PP0_ (sg13g2_sdfrbpq_1)
    worst  3  ratio   198.48  net net18663  gate in max_length19924 (sg13g2_buf_2)
    worst 10  ratio   196.00  net u_tile2/net1564  gate in u_tile2/max_length5215 (sg13g2_buf_2)
    info  2402 nets cross a tile's edge to a gate
    edge   1  ratio   195.73  net _00395_  gate in hold23040 (sg13g2_dlygate4sd3_1)
    edge   2  ratio   148.01  net u_slice3.feed_bcast\[31\]  gate in u_slice3.feed_bcast\[28\]$_DFF_P_ (sg13g2_sdfrbpq_1)
    edge   3  ratio   123.45  net u_slice2.feed_bcast\[23\]  gate in u_slice3.cfg_emit\[1\]$_DFF_PP0_ (sg13g2_sdfrbpq_1)
    PASS  no net over an antenna ratio of 220 (worst 199.01)

No net reaches 200, so none needed a fix. The worst net at a tile's edge is
a top net from a tile's pin to a hold buffer at 195.7. The gates that stand
beside a diode read 0 in this deck from the diode's step on, which is why
the tiles' inputs and the gates that the tiles drive do not appear near the
top of the list. Where a gate's cell has several inputs, the report names all
of their nets, since the gate list gives the gate's place and not its pin.

The first run on decap-3 wrote its gate list but not the deck's own report:
KLayout read the relative report path from the layout's folder, could not
write there, printed an error and still exited 0. The target now passes
absolute paths, fails on an error line in the log and on a missing report,
and the run was made again. ``make antenna-strict-bad``
shows the report failing a gate list with a net at 250.

Not checked: the gate-to-pin match within a cell, and the antenna rules on
the poly, contact and via steps beyond what the deck's own report shows.
