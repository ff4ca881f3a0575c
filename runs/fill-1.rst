fill-1: flat timing against sign-off, and what metal fill takes
================================================================

Release 1.0 gave flat ``func`` setup of +0.023 ns at the slow corner, while
the tile's own sign-off timed the same path at +0.120 ns. The block is
delivered unfilled, and the chip's fill adds capacitance that no figure held.
This run found the difference, measured the fill's effect on release-1 and on
the decap-3 build, and traced the worst slow hold path.

Flat timing and sign-off read the tile apart
--------------------------------------------

The worst flat path lay inside a tile (``u_tile3/g_row[0].u_pe.sample_x[1]``
to ``product_ii[30]``, the 16 x 16 multiply), and every stage of it ran 1 to
3% slower in the flat check. The flat check read the flow's final SPEF,
which the router extracts, scaled by 1.12. Sign-off extracts with OpenROAD's
OpenRCX on a DEF of the layout. Both use the kit's one rules file. On
release-1's tile the router's file carries 7 to 8% more capacitance per net
(median ratio 0.932, mean 0.917, over all 17,031 nets). Read from the
database or from the DEF, the router's extraction gives the same file, so
the difference is the extraction engine, not the layout data.

Sign-off's reading is the one the project is judged by, and its engine is the
one the rules file was written for, so the flat check was the side to
correct. It now extracts both levels with OpenRCX on a DEF, as the hand-off
views already did, and so do the tile's timing views that the top is built
against. With that, release-1's flat ``func`` setup reads +0.120 ns, equal
to the tile's sign-off, and its hold +0.204 ns.

One more change was needed: sign-off's extraction writes no network for an
input that nothing reads, and 13 such ports (``op_data[16]`` to
``op_data[28]``) failed the check's count of drivers without parasitics. Only
drivers with loads count now.

The ten worst flat setup paths
------------------------------

``scripts/worst_paths.tcl`` lists them. On both builds they are the PEs'
multipliers, the same three paths in each of the four tile copies, inside the
tile and crossing no level. Their time goes to cells: about 29 levels and
5.5 to 5.8 ns of cell delay, 0.03 to 0.04 ns of wire, and the capture clock
0.06 to 0.11 ns earlier than the launch clock after pessimism removal.

Each path starts at a PE's sample register ``sample_x`` and ends at one of
its product registers. On release-1 all ten start at
``g_row[0].u_pe.sample_x[1]``; on decap-3 at ``sample_x[18]`` (ranks 1 to 4),
``sample_x[2]`` (5 to 8) and ``g_row[1].u_pe.sample_x[17]`` (9, 10).

.. list-table:: release-1, slow corner, ``func`` (sign-off's extraction)
   :header-rows: 1

   * - ranks
     - endpoint, in each of ``u_tile0`` to ``u_tile3``
     - levels
     - skew
     - cells
     - wires
     - slack
   * - 1 to 4
     - ``g_row[0].u_pe.product_ii[30]``
     - 29
     - -0.059
     - 5.753
     - 0.039
     - +0.120
   * - 5 to 8
     - ``g_row[0].u_pe.product_ii[29]``
     - 29
     - -0.063
     - 5.745
     - 0.039
     - +0.126
   * - 9, 10
     - ``g_row[0].u_pe.product_ii[31]`` (``u_tile1``, ``u_tile2``)
     - 28
     - -0.059
     - 5.735
     - 0.037
     - +0.141

.. list-table:: decap-3, slow corner, ``func``
   :header-rows: 1

   * - ranks
     - endpoint, in each tile
     - levels
     - skew
     - cells
     - wires
     - slack
   * - 1 to 4
     - ``g_row[0].u_pe.product_rr[20]``
     - 30
     - -0.113
     - 5.514
     - 0.028
     - +0.310
   * - 5 to 8
     - ``g_row[0].u_pe.product_ir[22]``
     - 26
     - -0.064
     - 5.558
     - 0.026
     - +0.311
   * - 9, 10
     - ``g_row[1].u_pe.product_rr[28]`` (``u_tile3``, ``u_tile2``)
     - 30
     - -0.082
     - 5.539
     - 0.032
     - +0.318

The fix that moved them is the tile's placement (run decap-1). With the
switch strips narrowed, the PEs' logic spread from about 90% over two thirds
of the core to the whole core, and the repairs sized the multipliers up where
room had lacked before: their cell delay fell by about 0.24 ns. No RTL
changed.

Metal fill
----------

``scripts/fill_parasitics.tcl`` fills a copy of each routed level with the
flow's density fill and the platform's fill rules (2 x 5 um shapes on Metal1
to Metal5, 5 x 10 um on TopMetal1 and TopMetal2, 1.0 um from other metal,
4.9 um on the top metals). OpenRCX ignores the fill objects (the tile's SPEF
came out byte for byte the same), so the script redraws every fill shape as
a wire of a new ground net, which the extraction counts. Grounded fill loads
a net more than the chip's floating fill, so the result bounds the effect
from above. On release-1's tile the fill added 2.5% to the total net
capacitance (median net +0.35%, the most +38.7% on ``sw_e_out[3]``), and
3.8% at the top.

The platform's rules do not reach the kit's density. Over the whole block,
read from the GDS (KLayout), with the fill added:

.. list-table::
   :header-rows: 1

   * - layer
     - drawn
     - fill
     - total
     - kit
   * - Metal1
     - 28.8%
     - 0.7%
     - 29.5%
     - 35 to 60%
   * - Metal2
     - 13.8%
     - 9.3%
     - 23.1%
     - 35 to 60%
   * - Metal3
     - 20.5%
     - 6.6%
     - 27.1%
     - 35 to 60%
   * - Metal4
     - 19.7%
     - 9.3%
     - 29.0%
     - 35 to 60%
   * - Metal5
     - 18.6%
     - 18.2%
     - 36.8%
     - 35 to 60%
   * - TopMetal1
     - 13.8%
     - 9.6%
     - 23.3%
     - 25 to 70%
   * - TopMetal2
     - 11.6%
     - 20.3%
     - 31.9%
     - 25 to 70%

That is release-1's block. The check's own ``density`` lines count the SRAMs
by their abstracts, which are nearly solid on Metal1 to Metal4, so they read
high there and must not be taken for the GDS figures. The chip's fill has to
be denser than this fill, so the records scale its effect by three (Metal2
lacks about three times the fill that went in) as a bound. The kit's 800 um
window rules were not checked.

.. list-table:: slack before and after fill, slow corner
   :header-rows: 1

   * - build and mode
     - without fill
     - with fill
     - fill effect scaled by three
   * - release-1, ``func`` (ten worst: -0.003 to -0.004 ns each)
     - +0.120 ns
     - +0.117 ns
     - +0.111 ns
   * - release-1, ``shift`` (ring port to its clock gates)
     - +0.426 ns
     - +0.386 ns
     - +0.306 ns
   * - decap-3, ``func`` (ten worst: -0.020 to -0.021 ns, the last two 0)
     - +0.310 ns
     - +0.289 ns
     - +0.247 ns
   * - decap-3, ``shift`` (ring port to its clock gates)
     - +0.320 ns
     - +0.246 ns
     - +0.098 ns
   * - decap-3, hold at the fast corner
     - +0.100 ns
     - +0.095 ns
     - +0.085 ns

The path lists before and after stand in ``build/checks/own/fill`` of each
run (``make check-fill-timing``). In ``shift`` mode the ten worst paths are
the ring's input to its clock gates and the scan paths, which lose 0.02 to
0.10 ns. A scan output lost 0.196 ns on release-1, most of it in its launch
clock's latency and a smaller pessimism credit, not in its data path.

The worst slow hold path
------------------------

Release-1's record named a removal check from ``u_reset_sync`` to the
operation port's read pointer as the worst slow hold path. That was a
misreading: the flat check printed the worst path of each path group in
turn, and the asynchronous group came first with +1.226 ns. The worst slow
hold path of release-1 was ``op_data[4]`` into
``u_op_port.port_word[4]`` at +0.150 ns, an input with a 0 ns minimum delay.
Port budgets count from the mean clock arrival at the registers, so the
inputs' earliest arrival moves with that mean while the port registers' own
clock stays. Route-7's spine ECO moved the tiles' flops from about 0.15 ns
after the top's registers to among them, and the tiles hold 6,304 of the
14,362 clock pins, so the mean came about 0.07 ns earlier: route-5's
+0.244 ns became +0.148 ns on route-7. The last 0.03 ns of that was not
traced. The flat check now prints the worst path of all groups first. With sign-off's
extraction the same path reads +0.204 ns on release-1 and +0.280 ns on
decap-3.

``make check-fill-timing`` runs this as one of the own checks. With the
late tile clock of the flat check's own bad input
(``tests/cases/checks/late_tile_clock.tcl``) it failed, as it must::

    FAIL  flat timing with fill (func, slow corner, extracted parasitics, propagated clocks): setup -0.862 ns (TNS -180.049, 473 endpoints), hold -1.413 ns (TNS -211.873, 504 endpoints)

Not checked
-----------

Floating fill and the coupling through it, the kit's fill script, and the
density windows. Each level's fill was extracted alone, as sign-off
extracts, so the top's fill above the tiles does not load the tiles' nets.
