route-2: the top's SRAM read path and pin limits
================================================

route-1 left the top 0.121 ns short at the slow corner on 34 endpoints, with
SRAM outputs loaded to 100 fF (limit 64 fF) and SRAM address slew at 1.09 ns
(limit 0.595 ns). Reading the paths and the placement gave four causes:

- The centre region of the op port and ring acted as a fence for every cell
  outside its group, so the legalizer pushed port buffers, tree and hold
  buffers and read registers out of the middle of the die. The first cell of
  ``op_data`` sat 450 um from its pin.
- The placer pulled read registers up to 480 um from their SRAM outputs, so
  each DOUT drove about 96 fF, which slowed the SRAM itself.
- The ECO's hold buffers on the SRAM address and data landed hundreds of um
  from the SRAM pins, and their wires broke the pins' slew limit.
- The top's scan chains ended on flops whose data is unknown after reset, so
  ``scan_out`` was unknown on the netlists.

Fixes, all in one run: the 640 read registers are fixed in three rows right
above their SRAM pins; the ring's region starts 40 um above the SRAMs and the
op port has its own region beside its pins; the op port's input registers get
clock delay one leaf net at a time; a second ECO pass re-balances the SRAM
clocks against their read registers, repairs hold with 0.03 ns of margin and
repairs slew and load with scan_mode's case analysis lifted; each chain ends on
a flop that reset clears.

.. list-table::
   :header-rows: 1

   * - figure
     - route-1
     - route-2
   * - sign-off setup, func, slow
     - -0.121 ns, 34 endpoints
     - +0.019 ns
   * - sign-off hold
     - +0.103 ns
     - +0.126 ns
   * - SRAM DOUT load, ADDR slew
     - 100 fF, 1.09 ns
     - 7 fF, within limit
   * - flat setup, func, slow (own check)
     - -0.098 ns
     - +0.004 ns
   * - flat insertion and skew, slow (own check)
     - skew 0.907 ns (build of 09:03)
     - 2.67 to 3.27 ns, skew 0.601 ns
   * - SRAM clock ahead of its read registers
     - -0.10 to +0.18 ns
     - -0.017 to +0.098 ns
   * - control outputs unknown after reset (own check)
     - ``scan_out[0..7]``
     - none

Still open after route-2: six tile switch inputs at the top with 0.998 ns of
slew against 0.727 ns, because the tile's view gave ``sw_e_in[31]`` 129 fF of
input load. A repair buffer 770 um inside the tile was the port's only load,
and the ECO took any lone buffer for the port's own. The op_data to op_ready
path keeps only about 0.02 ns.
