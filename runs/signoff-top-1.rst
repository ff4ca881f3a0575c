signoff-top-1: first whole sign-off of pea_top
==============================================

A whole run on the route-2 build (commit 9c7562e), with the tile's own run
not yet on the same GDS. Verdict::

    SIGNOFF FAIL pea_top (not signed off): 21 passed; failed: equiv, rtl, structure, crossings,
    drc, lvs, slack, levels, record; open: electrical

.. list-table::
   :header-rows: 1

   * - check
     - what it said
     - cause and fix
   * - structure
     - 13 unread inputs, ``op_data[16]`` to ``op_data[28]``
     - bits 28:16 of the operation word are ignored by every opcode; listed
       under ``[[allow]]`` with that reason
   * - crossings
     - 51 crossings with no entry
     - the ring handshake, both reset synchronizers and the shadow-to-active
       load; each now has its ``[[crossing]]`` entry and reason
   * - equiv, rtl
     - 8 of 4,776 macro inputs differ: ``u_tile*/scan_in``
     - the tiles' scan inputs are tied low in the RTL and join the chains in
       layout; held at 0 under ``[[inserted]]``
   * - drc
     - NBL.c 24, NBL.d 24, NW.b1 12 markers at y = 114 um
     - the SRAMs abutted; neighbouring SRAMs now keep 3.84 um
   * - lvs, levels
     - nothing shows that ``pea_tile`` is clean
     - the tile's own run was not on this GDS; the tile is run first
   * - electrical
     - six tile inputs at 0.998 ns slew against 0.727 ns
     - a repair buffer 770 um inside the tile was ``sw_e_in[31]``'s only
       load; the ECO now puts a port buffer at the pin unless the lone buffer
       is within 40 um
   * - slack
     - nothing fails under the pending row
     - the setup row of route-1 was removed
   * - record
     - no row for ``pea_top``
     - a run with ``--record`` is needed once the top passes

DRC took 32 minutes of the run's 35 with the kit's extra rules left out.
