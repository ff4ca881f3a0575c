route-3: port buffers at the tile pins, SRAMs apart
===================================================

Two faults that the first whole sign-off runs found were fixed in the layout
scripts, and both levels were rebuilt from them.

- The ECO took any lone buffer on an input for the port's own buffer. In the
  tile a repair buffer 770 um inside was ``sw_e_in[31]``'s only load, so the
  tile's view gave that input 129 fF and the top's switch link broke the slew
  limit (0.998 ns against 0.727 ns). A lone buffer now counts only within
  40 um of its pin. The largest switch-input load in the view fell to 43 fF.
- The SRAMs abutted, which broke NBL.c, NBL.d and NW.b1 at each shared edge
  (60 markers). Neighbouring SRAMs keep 3.84 um, inside their halos, and the
  centre gap stays centred (120.3 um, checked by the floorplan check).

.. list-table::
   :header-rows: 1

   * - figure
     - route-2
     - route-3
   * - tile, sign-off setup / hold
     - +0.047 / +0.080 ns (signoff-tile-1)
     - +0.030 / +0.076 ns (signoff-tile-2)
   * - top, flow setup at the slow corner
     - -0.049 ns
     - +0.089 ns
   * - top, electrical (sign-off)
     - six tile inputs over the slew limit
     - pass (signoff-top-2, on the build before the gap was centred)
   * - top, DRC (sign-off)
     - 60 markers
     - pass (signoff-top-2)
   * - flat clock skew, slow (own check)
     - 0.601 ns
     - 0.427 ns, insertion 3.02 to 3.45 ns (build before the gap was centred)

The flow's own route check still reads the tile at -0.008 ns, where sign-off
reads +0.030 ns: it times one extraction scaled per corner.
