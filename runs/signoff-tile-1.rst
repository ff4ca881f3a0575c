signoff-tile-1: whole sign-off of pea_tile
==========================================

A whole run of the sign-off command on the routed tile of route-1, after the
ECO's port buffers got nets of their own names (the first attempt stopped in
the netlist reader on ``port_buffer_feed_bcast_14_``, which named a wire and a
cell). Run with ``-j 6`` and ``--record``; it took about eight minutes with
the kit's extra DRC rules left out (``[decks] extra_rules = false``, as a
release does above 10,000 cells). The first attempt with the extra rules ran
for over an hour on one core and was stopped.

Verdict::

    SIGNOFF PASS pea_tile: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

Figures::

    synth_cells=13598  die_area_um2=7.8839e+05  core_area_um2=7.6931e+05  cell_area_um2=2.7578e+05
    setup_slack_ns=0.04694  hold_slack_ns=0.080035  power_mw=30.587  wire_length_um=1.6662e+06

Notes from the report::

    rtl    not a full proof: 220 of 5114 compare points rest on 20000 random cycles
           (g_row[0].u_pe.product_ii[10] and others: the multipliers)
    drc    the kit's extra rules were not run; density was not checked
    mutants survivors 23, 96, 110: tile pipeline valid bits never reset (see the
           specification's known weaknesses)

Not judged by this run: the 68% utilization target (34% here, open in
signoff/pending), flat timing with the top, and the tile's own power ratios,
which the project's scripts measure at the top.
