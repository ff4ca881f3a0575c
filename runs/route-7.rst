route-6 and route-7: the tiles' clock spine
===========================================

On route-5 the tiles' registers were clocked about 0.15 ns after the top's,
and the clock skew over every flop was 0.506 ns against the specification's 0.3 ns
aim. The ECO stage holds the tiles' clock spine back with delay buffers
until the tiles' mean clock pin arrival meets its target (the top's mean
register arrival less the tile's own insertion delay). It stopped at its
limit of eight buffers on both routes. Only the top was rebuilt, from its
ECO stage on. The tile is unchanged.

Cause
-----

After each buffer the stage re-extracted the layout with the new nets still
open. That extraction dropped the buffer's delay, so the arrival it read
never moved (1.37 ns at every step on route-5). A probe on the routed
route-5 database showed one ``sg13g2_buf_2`` before the spine driver adding
0.10 ns as inserted and 0.009 ns after such an extraction.

route-6 timed each buffer from its pins alone. The loop now saw 0.05 ns a
stage and again stopped at eight. Routed, each stage took 0.10 ns, because
the buffers were legalized about 45 um from the driver and their wires came
with routing. The tiles ended up 0.25 ns late and skew rose to 0.572 ns.

route-7 counts each stage's routed wire as 0.05 ns more than its delay at
insertion (``PEA_SPINE_WIRE_NS`` in the top's settings, measured on
route-6). It added six buffers and ended 0.059 ns past its target.

Results
-------

Clock insertion at the slow corner, from the project's clock tree check on
the flat layout:

.. list-table::
   :header-rows: 1

   * - figure
     - route-5
     - route-6
     - route-7
   * - spine buffers
     - 8
     - 8
     - 6
   * - tiles' flops
     - about 0.15 ns after the top's
     - 3.61 to 3.79 ns
     - 3.30 to 3.47 ns
   * - every flop and memory clock pin
     - 3.18 to 3.69 ns
     - 3.21 to 3.79 ns
     - 3.20 to 3.66 ns
   * - skew (limit 0.7 ns)
     - 0.506 ns
     - 0.572 ns
     - 0.466 ns
   * - flat func setup / hold, slow
     - +0.034 / +0.244 ns
     - not run
     - +0.034 / +0.148 ns
   * - flat func hold, fast
     - +0.074 ns
     - +0.065 ns (shift)
     - +0.074 ns

The route check on route-7 reads setup +0.476 ns and hold +0.205 ns at the
slow corner and +2.081 / +0.080 ns at the fast one. With the tiles centred,
the skew that is left lies in the top's own tree: its earliest register
(``u_slice1`` lane data, 3.195 ns) and its latest (``u_stream_out`` entry
data, 3.660 ns) set the 0.466 ns. That spread was not worked on, so the
0.3 ns aim is still missed.
