Gooding-PEA specification
=========================

Gooding-PEA is the complex multiply-accumulate array of the baseband chip. Eight
processing elements (PEs) in a mesh of two rows and four columns run channel
filters, FFT butterflies and beam-weight matrix products on 16-bit I/Q samples.
The array runs at 153.6 MHz (6.510 ns), five clocks per sample at 30.72 Msps,
and is built in IHP SG13G2 as two levels: ``pea_tile``, hardened once and placed
four times, and ``pea_top``, which holds the four tiles, twelve SRAMs and the
feeders between them.

Everything visible at the ports, the operation word and the ring's register map
are in the interface document (Gooding-PEA interface). This document explains
how the array is built and why, and derives its sizes and margins. The switch
model, the complex format and the twin-bank buffering follow "The ManArray
Embedded Processor Architecture", sections 2 and 3.

Overview
--------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - PEs
     - 8 (``PES_PER_TILE`` = 2, four tiles)
   * - complex MACs a cycle
     - 8 (four 16x16 products each)
   * - accumulators
     - 40 bits a component, round half-up and saturate to Q1.15
   * - sample banks
     - 8 x 256 x 64 bits (two a slice), 4,096 complex samples
   * - coefficient banks
     - 4 x 256 x 32 bits
   * - coefficient file
     - 8 entries of 32 bits in flops, in each PE
   * - core clock
     - ``clk``, 153.6 MHz
   * - ring clock
     - ``clk_ring``, 25 MHz, asynchronous
   * - scan shift
     - 50 MHz, nine chains at the top

A 40-tap complex FIR runs in systolic mode with five taps in each PE and gives
one output every five cycles, which is exactly the sample rate.

The sizing parameter ``PES_PER_TILE`` in ``pea_pkg`` may be 1 or 2. The design
is built and verified at 2. At 1 the mesh is 1 x 4, a pass holds at most 32
taps, and the ring closure is not offered, since its return would cross three
tiles in one cycle. At 1 the chain runs PE(0,0) to PE(0,3) at positions 0 to
3, with one window each. Bit 1 of a ``CLOAD``'s ``rows`` has no effect. The
configuration bits of PEs 4 to 7 are kept and read back, and have no effect.

Processing element
------------------

A PE holds an eight-entry coefficient file, a complex multiplier, two 40-bit
accumulators and a registered switch output. Every PE executes the same
operation on the same edge. The pipeline has four stages.

.. list-table::
   :header-rows: 1

   * - stage
     - registers
     - work
   * - X
     - sample and coefficient operands
     - operands load only for a ``MAC`` in an enabled PE, so they hold
       otherwise (operand isolation)
   * - M
     - four 32-bit products, sample, broadcast word
     - four signed 16 x 16 multiplies
   * - A
     - accumulators, switch output (two copies)
     - source mux and a three-input 40-bit add per component
   * - R
     - 32-bit result
     - round half-up to Q1.15 and saturate

The switch output loads on the accumulators' edge, from the adder output or
from the operation's sample. A neighbour can therefore add a finished sum on the
very next edge, which is what makes the systolic chain run at one period per T
operations. The switch path is the tile's critical path: the neighbour's
switch output register, the tile pins, the 20 um channel, the receive mux, the
source mux and the 40-bit add into the accumulator all fit in one cycle. Each
PE keeps one copy of its switch output register near the east edge of the tile
and one near the west edge, so that the wire before the channel is short on
both sides.

A 40-tap sum of Q1.15 products stays below 2^37 in magnitude, so the 40-bit
accumulator cannot wrap in the FIR. Wrap is possible only with long chains of
large sums, and then it is two's complement.

Modes of the array
------------------

In systolic mode partial sums pass along the serpentine chain PE(0,0),
PE(0,1), PE(0,2), PE(0,3), PE(1,3), PE(1,2), PE(1,1), PE(1,0). PE(0,0) can
take PE(1,0)'s output through its south input, which closes the chain into a
ring inside the west tile. Each PE selects its switch input from north, south,
east, west or the broadcast by its configured source.

A FIR with T taps in each PE works as follows. The PE at chain position p holds
taps Tp to Tp+T-1. A partial sum enters the PE, takes T products in T cycles
(the first added to the switch input, the rest to the PE's own accumulator)
and leaves through the switch output at the last step. So every PE finishes
one output every T cycles, and the chain gives one output every T cycles. The
PE at position p needs sample x[N - (T+1)p - j] at step j of period N. The
slices keep a chain of eight windows of T+1 samples, one for each PE, that
follows the serpentine through the slices. At each period window p+1 takes
entry T of window p, and window 0 takes one new sample from tile 0's bank.
Because the chain carries the history, one read pointer walks the banks and
blocks join without overlap.

For T = 5 and x[0] read by the priming ``NOP``, the PE at position 2 uses x[N-12] to
x[N-16] in period N, so its window holds x[N-12] to x[N-17], and entry 5
(x[N-17]) moves on to position 3 at the next shift, where it becomes x[(N+1)-18].

In SIMD mode every PE works on its own data with the same operation. Each
slice reads one 64-bit word a cycle, one sample for each PE of its tile. The
switch then serves neighbour exchange (FFT butterflies) or the broadcast.

Feeders
-------

The top holds the feeders between the SRAMs and the tiles: in each memory
column, between its banks, in the foot band under them and in the feeder band
above them.

.. list-table::
   :header-rows: 1

   * - unit
     - place
     - job
   * - ``pea_stream_in``
     - west end
     - AXI4-Stream slave, skid buffer, block type and distribution, bank
       ping-pong, sample bus to the four slices
   * - ``pea_slice`` (x4)
     - under each tile
     - bank writer, bank reads, read registers at the SRAM pins, window chain
       segment, coefficient bank, issue and feed registers, result collection
   * - ``pea_op_port``
     - centre
     - operation port, decoder, flow control, read pointer
   * - ``pea_ring``
     - centre
     - serial ring on ``clk_ring``, shadow register, handshake to ``clk``,
       active configuration
   * - ``pea_stream_out``
     - east end
     - result train, output FIFO of eight operation vectors, packing,
       AXI4-Stream master

Operation pipeline
~~~~~~~~~~~~~~~~~~

Every PE executes an accepted operation on edge 5, the same edge in all tiles,
and once accepted an operation never waits. This fixes the pipeline.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
     - place
   * - 0
     - accepted into the port register
     - op pins, south centre
   * - 1
     - decoded
     - ``pea_op_port``
   * - 2
     - slice register, bank address to the SRAM pins
     - each slice, up to 1.1 mm from the centre
   * - 3
     - SRAM captures the address
     - each slice's SRAM column
   * - 4
     - read registers capture DOUT, windows shift, tile issue pins
     - each slice
   * - 5
     - PE operand registers (X)
     - every PE
   * - 8
     - PE results (R)
     - every PE

All flow control is in ``op_ready``. It is a register whose next value comes
from the array's state and from a few gates that decode the word on
``op_data``. The decode serves two purposes. It lets the port count the word
that is accepted on the same edge, so the margin is exactly one word, and it
lets a word that needs no missing resource pass while ``op_ready`` would
otherwise be low (an operation that reads no bank is never held by an empty
bank). The resources are the bank under the next read, output FIFO entries,
the coefficient bank and the configuration transfer.

Results
~~~~~~~

The results of one operation travel together on a positional train of eight
32-bit lanes, one for each PE, and enter the output FIFO as one entry. The FIFO
holds eight entries, and an emitting operation takes one FIFO credit when it is
accepted, so the train never collides and the FIFO never overflows, whatever
the emit mask. The output side packs two results a beat in PE order.

Memories
--------

Each slice has two ``RM_IHPSG13_1P_256x64_c2_bm_bist`` sample banks (512
complex samples each) and one ``RM_IHPSG13_1P_256x32_c2_bm_bist`` coefficient
bank. The stream writer fills one bank of each slice while the array reads the
other. A block's type comes with the block (``s_axis_tuser`` on its first
beat), so the front end, not a race between two ports, decides whether a block
is samples or coefficients. The SRAMs are used only through the wrappers
``pea_sram_256x64`` and ``pea_sram_256x32``. BIST inputs are tied inactive,
the bit masks are tied to all ones and ``A_DLY`` is tied to 1.

The SRAM read path binds the top. At the slow corner, clock to DOUT is 5.04 to
5.29 ns at small loads (kit Liberty), 5.55 ns with the 5% late derate, leaving
about 0.5 ns of the 6.31 ns budget (period less setup uncertainty) for setup
and wire. So every SRAM output goes straight into a read register placed at
its pins. The SRAM clock pins are balanced with the read registers, and an
early SRAM clock is a reserve of at most 0.1 ns. DIN, ADDR and the enables
need hold buffers. The SRAM's hold time on DIN is about 1.05 ns at the slow
corner (up to 1.22 ns at large slews) and 0.41 ns at the fast corner, and on
ADDR about 0.85 ns at the slow corner.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - drives
   * - ``clk``
     - ``clk``
     - 6.510 ns (func), 20 ns (shift)
     - everything but the ring
   * - ``clk_ring``
     - ``clk_ring``
     - 40 ns (func), 20 ns (shift)
     - the register ring

The two clocks are asynchronous. They meet only in ``pea_ring``, through
four-phase handshakes with a ``pea_sync`` in each direction. The word that
crosses is held in a shadow register that changes only while the handshake is
idle on both sides and that has no reset, so neither clock's reset can corrupt
a word in transfer. A transferred word takes effect between operations, after
the port has drained the pipeline, so every PE changes mode on the same edge.

``rst_n`` resets the ``clk`` domain and ``rst_ring_n`` the ring. Each is
asserted asynchronously and released through ``pea_reset_sync``, and
``rst_n`` is registered once more in each tile. A reset of one domain leaves
the other running. What each keeps is listed in the interface document.

The modes are ``func`` and ``shift``. Shift is scan shift at 50 MHz with
``scan_en`` = 1 and ``scan_mode`` = 1. Scan is full scan with mux-D scan
flops, inserted by the flow. Each tile has two chains. The top has eight
``clk`` chains, two for each slice, each passing through its tile's chains,
and one ``clk_ring`` chain.

Clock gates are ``sg13g2_slgcp_1`` behind ``pea_clock_gate``, open while
``scan_en`` is 1. Resets are held inactive while ``scan_mode`` is 1. At least
90% of the flops sit behind clock gates: a root gate at each tile's clock pin, a
gate for each PE, and gates for each register group (coefficient entry,
operands, products, accumulators, switch outputs, results, windows, read
registers, FIFO entries, sample bus stages, result train, operation pipeline
data, configuration). Only valid bits, state machines, counters and port
registers run free. A disabled PE stops at its PE gate, and an idle array stops
every tile at its root gate.

Floorplan
---------

The outline is a rectangle. The four tiles stand in a row along the north, and
under each tile stands a column with its slice's three SRAMs and feeders. The
stream input enters on the west edge, the stream output leaves on the east
edge, and the operation port, ring, scan, clocks and resets sit in a gap at
the centre of the south edge. The outlines below are those of releases 1.0
and 1.1, unchanged since route-5.

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - die area
     - core (um)
     - core area
   * - ``pea_tile``
     - 669.6 x 563.22
     - 0.377 mm2
     - 660.0 x 555.66
     - 0.367 mm2
   * - ``pea_top``
     - 2,783.04 x 1,648.08
     - 4.587 mm2
     - 2,773.44 x 1,640.52
     - 4.550 mm2

Tile
~~~~

Utilization is the standard-cell area of the final tile, fill and decap
cells excluded, over its core area, read from the final database. It must be 68% within one
point. The outline is fixed at the floorplan, before scan, the tree and the
repairs, so it is derived from the synthesized area and the growth that the
layout adds:

- The synthesized tile is 192,106 um2, or 215,037 um2 with every flop counted
  at the size of its scan twin.
- From there to the final tile, area grew by 29.6% in the 2 mm tile of
  route-4 and by 15.3% in the narrow tile of route-5, whose shorter wires
  need fewer repeaters.
- The floorplan therefore aims at 59% of the core with the scan-sized area,
  which gives about 68% at the end. The core is the fewest whole rows of
  3.78 um that hold that: 147 rows of 660 um, which the scan-sized area
  fills to 58.6%, and 58.6% x 1.153 = 67.6%. Route-5 ends at 67.6%.
- Growth is counted from the scan-sized area. Below 14.3% the tile would end
  under 67%; one more point at the floorplan (60%) failed global routing in
  the shape study, so the outline has about one point of margin each way.

The width comes from the switch wiring. The four 80-bit switch words enter and
leave at the east and west edges and each PE's adder sits between them, so
every upright cut through the tile carries about 320 switch wires on the
horizontal layers, Metal3 and, for short hops, Metal1. At 0.42 um they take
134 um of Metal3 height, a quarter of a 556 um core. A narrower tile also
shortens the logic's own horizontal wires. The shape study (run tile-shape)
took outlines of 1,010, 816, 739 and 670 um through placement and global
routing: at about 68%, Metal3 use fell from 78% at 816 um to 63% at 670 um,
and the tracks over the router's reserve from 4,434 to 541. With a lighter
reserve the 670 um tile ends global routing with 9, and no edge short of
tracks. The narrowest width that a memory column allows is 661.44 um (below),
so the tile core is 660 um and the die 669.6 um with margins of 4.8 um. The
channels between tiles are 19.68 um, the widest multiple of the 0.48 um site
grid within 20 um.

The switch pins are on Metal3 on the east and west edges, matched bit for bit
in height, so that tile t's east outputs face tile t+1's west inputs across
the channel. Row 0's bits are in the north half and row 1's in the south half.
All other pins are on Metal2 on the south edge, facing the slice below. The
tile routes on Metal1 to Metal4 with its supply pins on Metal5 (Metal1
followpins, Metal4 straps, Metal5 stripes), and Metal3 and Metal4 keep a tenth
of their tracks in reserve at global routing.

Each PE's 80 switch output registers of one side are held in a strip 50 um
wide at the edge that they drive, so that the output budget is not spent
crossing the tile. Other cells stay out of the strips, so they are kept
narrow. Until release 1.0 they were 120 um wide: cells stood in only 710 of
the tile's 952 bins of 20 um, which had 12.4% of their sites free, and 71%
of the free sites lay in empty strips at the sides. At 50 um and a placement
density of 0.72 (0.76 before) the logic spreads over 904 bins with 31.2% of
their sites free, so the decap cells can stand among the PEs (Decoupling,
under Power). The figures are read from the globally routed tile before the
decaps go in.

Top
~~~

Each slice's column is 661.44 um wide: bank 0 turned R90 at the west side,
bank 1 turned MXR90 at the east side (each 118.78 um wide once turned, 119.04
um on the site grid), both with their pins facing the middle, and the
coefficient bank (416.64 um) upright in MX at the foot, pins north, with 3.36
um between memories for the kit's buried-layer spacing. The turned banks start
72 um above the coefficient bank. A bank blocks Metal1 to Metal4 over its
footprint, and the Metal5 straps on its supply bars (below) take half of
Metal5 above it, so wires from column to column pass in this foot band, under
the turned banks, or in the feeder band above them. The turned-macro trial
(run trial-1) routed one column with all 878 memory pins connected and no
router DRC marker: each pin is reached by a Metal2 stub across the bank's
edge. In route-5 the global route of all four columns ends with no gcell edge
short of tracks.

The width is that of the four columns, 3.84 um between the two columns of each
half and a 120 um gap at the centre for the south pins: 4 x 661.44 +
2 x 3.84 + 120 = 2,773.44 um of core. The tile row above is 4 x 669.6 + 3 x 19.68 =
2,737.44 um wide and is centred, its origin rounded up to the 0.48 um site
grid. The columns stand 22 to 46 um off the centres of their tiles. The height
is the coefficient bank (118.78 um), the foot band (72 um), the turned banks
(784.48 um), a feeder band of 100 um under the tiles and the tile (563.22 um):
1,638.48 um, or 434 rows, 1,640.52 um of core. The die is 4.59 mm2, inside the
7 mm2 limit.

Cells keep 4 um from every macro: at a turned bank's pin edge the bank's
n-well overhangs its outline by 0.225 um, and the kit asks for 1.8 um of
p-well to the cells' n-well. The read registers stand at their SRAM's pins:
three rows above the pins of a coefficient bank, and beside a turned bank's
pins in the row that each pin faces. The operation port's cells stand in the
centre gap and the ring's in the middle of the feeder band. The stream pins
are on Metal3 at the height of the foot band; the south pins are on Metal2 in
the centre gap.

The top routes on Metal1 to Metal5 and TopMetal1, its signal wires on Metal2
and up (Metal1 carries the cells' pins and rails), with TopMetal1 straps over
everything and TopMetal2 straps as its supply pins. The coefficient banks
stand upright, and Metal5 straps cross their upright Metal4 supply pins.
Turned, a bank's Metal4 supply pins become horizontal bars 2.81 um wide, so
each bar gets a Metal5 strap laid on it, with Via4 arrays along it and TopVia1
arrays where a TopMetal1 strap of its net crosses. The tiles' Metal5 stripes
are joined from TopMetal1. The static IR-drop limit of 3% is split as 1.5% in
the tile and 1.5% at the top, since the drops add.

The plan's revised floorplan put the coefficient bank between the turned banks
at the foot of the column and the south pins beside a coefficient bank. Here
the coefficient bank lies below both turned banks, so that every bank pin
faces the open column and the side wires can pass under the banks, and the
south pins have a gap of their own between the middle columns.

Clock tree
----------

``clk`` enters at the south centre and rises through the centre gap to a
trunk on Metal5, with double width and spacing, along the middle of the
feeder band. From its root the trunk runs to the two quarter points and on
to the centre of each slice's column, where a leaf tree serves the slice's
SRAMs and flops, and down the centre gap to a tap for the operation port's
registers. Gated subtrees hang under the gates. The result train and the
output FIFO entries run across the whole die, up to 1.8 mm under one gate,
so a gate whose registers spread over more than 500 um is copied, one copy
for each 500 um of the spread, each at the middle of its share; every copy
has the gate's clock, enable and test inputs. The four tiles' clock
pins hang off one spine of their own, a single net along the tile row driven
beside the root from the clock pin's net, so that neighbouring tiles share all of their insertion but
the spine's wire, and the switch links between tiles see only that
difference. The tile's own tree then adds 1.28 ns (slow corner) from its pin
to its registers, and the routed top delays the spine as a whole until the
tiles' registers meet the mean arrival of the top's. ``clk_ring`` has its own
small tree at the centre.

The targets at the slow corner are an insertion delay of about 3.5 ns (limit
5.1 ns) to every flop and SRAM clock pin, and a skew under 0.3 ns (limit 0.7
ns). Release 1.1 meets the limits but not the aim. The project's flat check
reads 2.85 to 3.39 ns and a skew of 0.539 ns over 14,362 flops and 12 SRAM
clock pins, and 1.13 to 1.40 ns and 0.267 ns at the fast corner (run
release-2). The routed top's ECO delays the spine with five buffers, which
brings the tiles' registers to 3.10 to 3.30 ns among the SRAM clock pins
(3.01 to 3.19 ns). What is left is the top's own spread, from a slice's
window register at 2.85 ns to an output FIFO entry at 3.39 ns, which was not
worked on. Each spine buffer is counted at its routed delay (0.10 ns),
because at insertion its wires are not yet routed and it times at half of
that (run route-7). Decaps keep 40 um from the spine driver, because the
ECO puts its buffers there (run decap-1).

Timing budgets
--------------

All figures are at the slow corner with 0.2 ns setup uncertainty and 5% OCV,
so a register-to-register path has 6.31 ns less setup.

.. list-table::
   :header-rows: 1

   * - path
     - estimate
   * - SRAM clock to DOUT into the read register
     - 5.7 to 6.0 ns
   * - switch output to a neighbour's accumulator across a tile edge
     - 4.5 ns
   * - 16 x 16 multiply into the product register
     - 4.4 ns
   * - decoder to a slice register, up to 1.1 mm
     - 0.8 ns
   * - port inputs to the first register
     - 2.6 to 3.3 ns outside, 3.0 ns inside

Port budgets count from the mean clock arrival at the registers, in both
directions, with 0 ns as the minimum delay.

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - budget outside
   * - stream in
     - west
     - 2.6 ns
   * - stream out
     - east
     - 2.9 ns
   * - operation port
     - south centre
     - 3.3 ns
   * - ring
     - south centre
     - 16 ns

The tile's own port budgets split the flat paths that cross its edge, each
within the 6.31 ns that a register-to-register path has at the slow corner.
They too count from the mean clock arrival at the tile's registers, not from
its clock pin, so the tile's own tree (1.28 ns) is not charged to them.

.. list-table::
   :header-rows: 1

   * - path
     - outside the tile
     - inside the tile
     - tile SDC
   * - switch link, tile to tile
     - sending register to pin 1.10, channel 0.05, skew and derate on the
       clock paths that the two tiles don't share 0.31
     - pin through the receive mux and adder to the accumulator 4.85
     - input 1.46, output 5.21
   * - feeds, issue, configuration, reset, scan in
     - top register to pin 2.85, skew 0.15
     - pin to register 3.31
     - input 3.00
   * - results, scan out
     - skew 0.15, top wiring and collection 4.16
     - register to pin 2.00
     - output 4.31

An output budget in the tile's SDC is the part of the period that lies
outside the tile, so the switch output's 5.21 ns leaves the sending tile 1.10
ns from its clock to the pin, and the receiving tile's 1.46 ns input delay is
that 1.10 ns plus the channel and the allowance for the clock. The allowance
covers skew between the two tiles' registers and the 5% early and late
derates on the clock paths that they don't share. With the tiles on one
spine those are each tile's own tree of about 1.3 ns, so derate takes about
0.13 ns of the 0.31 ns and leaves 0.18 ns for the skew between two
neighbouring tiles' registers. The tiles are copies, so that skew is the
spine's difference at their clock pins (0.03 ns) and their trees' own
spread. The flat timing check reads the links with clock reconvergence
pessimism removed, so the shared trunk and spine cost nothing, and it is
what holds the links. In release 1.1 the worst path across a tile edge has
+1.095 ns of setup and +0.475 ns of hold slack at the slow corner, and
+0.125 ns of hold slack at the fast corner (run release-2).

Sizes
-----

The plan estimated 22,000 cells a tile and 27,000 in the top. The first
synthesis of the full-size RTL gave these counts of logic cells, without
buffers and ties:

.. list-table::
   :header-rows: 1

   * - level
     - planned
     - first synthesis
     - flops
   * - ``pea_tile``
     - 22,000
     - 13,811
     - 1,568
   * - ``pea_top``
     - 27,000
     - 15,067
     - 8,077

``PES_PER_TILE`` stays at 2, the top of its range, which comes nearest the
estimate; at 1 a tile would hold about half as many cells. The design is still
below the estimates, so the planned sizes are corrected to 14,000 cells a tile
and 15,000 in the top. The plan's figure is 11,000 cells a PE;
synthesis gives about 6,900, of which 784 are flops, and the top's large
register groups (windows, output FIFO, result train) are plain flops with
small muxes. Nothing was
added to reach a size and no function was cut. Scan adds 12% to the tile's
synthesized area, and the clock tree and timing repair another 15%
(route-5).

Power
-----

Standard-cell power comes from the testbench's activity on the routed
netlists of release 1.1, with extracted parasitics at the typical corner
(1.20 V, 25 C), over the steady part of each run (run release-2). The
netlists leave the decap cells out, so their leakage (0.044 mW for the
62,645 cells) is added to each run. Half load is the ``half`` run, with four
of the eight PEs masked. Idle is the configured array with the clock running
and no traffic.

.. list-table::
   :header-rows: 1

   * - load
     - standard cells
     - share of full load
     - SRAMs (estimate)
   * - full (``workload``)
     - 113.0 mW
     - 100%
     - 3.4 mW
   * - half (``half``)
     - 72.3 mW
     - 64.0% (limit 70%)
     - 2.1 mW
   * - idle (``idle``)
     - 5.6 mW
     - 4.9% (limit 15%)
     - 0.6 mW

Of the flops, 98.9% in the tile (1,558 of 1,576) and 97.2% in the top
(7,924 of 8,153) sit behind a clock gate, against the 90% asked for. The
SRAM figures rest on the kit's Liberty power tables of the SRAM macros at
the typical corner, an abstract model of their arrays, so they are
estimates. At idle most of the standard-cell power (4.1 mW) is the clock
network, which keeps running up to the clock gates while the array waits.

Decoupling
~~~~~~~~~~

The cells draw most of each cycle's charge in a burst after the clock edge.
For about the first nanosecond, before the package and the chip's grid can
respond, that charge comes from the capacitance between ``VDD`` and ``VSS``
on the die: the cells that are not switching, the n-well, the held signal
wires, the grid and the decap cells. We size against two cases, the whole
cycle's charge in the burst (worst case) and half of it (typical, since the
clock network and the registers take half of the standard-cell power and
switch at the edge), and against a droop of 5% (60 mV) and 10% (120 mV) of
1.2 V.

At full load a level switches Q = P / (V f) in every cycle. With sign-off's
power run of release 1.1 this is 134.2 pC for a tile (24.73 mW, 20.6 mA) and
717.2 pC for the block with its tiles and SRAMs (132.19 mW, 110.2 mA).

The kit's decap cells are pairs of long-channel gates across the rails.
``scripts/decap_capacitance.py`` measures each cell's capacitance with
ngspice from its subcircuit in the kit's standard-cell CDL and the kit's MOS
corner models (AC analysis at 10 MHz, 1 V on ``VDD``):

.. list-table::
   :header-rows: 1

   * - cell
     - sites
     - typical (1.20 V, 25 C)
     - slow (1.08 V, 125 C)
     - fast (1.32 V, -40 C)
   * - ``sg13g2_decap_8``
     - 7
     - 35.5 fF
     - 33.8 fF
     - 36.9 fF
   * - ``sg13g2_decap_4``
     - 4
     - 17.9 fF
     - 17.1 fF
     - 18.6 fF

Without decap a tile already holds about 256 pF and the top outside its
tiles about 823 pF. These are estimates from the same measurement on the 25
cell types that make up 93% of the tile's cell area and 98% of the top's
(141 and 393 pF), half the extracted wire capacitance of the 80% of nets
that hold their value (72 and 181 pF), the n-well junction (42 and 225 pF,
from the kit's nearest junction model, uncertain by a factor of about five)
and the grid's straps (2 and 25 pF).

The layout places decap cells in free sites before detailed routing.
``flow/decaps.tcl`` takes 20 um bins in order of their cells' switching
power and fills the gaps of every bin that has any switching power with
``sg13g2_decap_8``, then ``sg13g2_decap_4``, up to 8% of the bin's sites,
which stay free for later ECOs. Since every such bin is filled to the same
reserve, the order decides nothing: the amount of decap in a bin follows its
free sites, not its power. Bins without cells get none, and decaps keep 40 um from the tiles' clock
spine driver, where the ECO puts its delay buffers. An ECO removes the
decaps under each new cell. Utilization keeps its definition, so decap
counts with fill.

.. list-table::
   :header-rows: 1

   * - level
     - decap cells placed
     - decap (typical)
     - sites left free after routing
   * - ``pea_tile``
     - 4,587 ``decap_8`` and 2,097 ``decap_4``
     - 200 pF
     - 25,456 of 202,125 (12.6%)
   * - ``pea_top`` outside the tiles
     - 31,011 ``decap_8`` and 4,898 ``decap_4``
     - 1,188 pF
     - 438,282 of 1,087,527 (40.3%)

The block then holds about 4 x 256 + 823 + 4 x 200 + 1,188 = 3,836 pF.
ECO 1 took out the 147 decaps under its new cells (138 ``decap_8`` and 9
``decap_4``), about 5 pF, so release 1.2's top holds about 1,183 pF outside
the tiles.

.. list-table::
   :header-rows: 1

   * - level and burst
     - charge
     - droop without decap
     - droop with decap
     - decap needed for 5% / 10%
     - charge that the supply must bring within the burst, at 5% / 10%
   * - tile alone, whole cycle
     - 134.2 pC
     - 524 mV
     - 294 mV
     - 1,980 / 862 pF
     - 107 / 79 pC
   * - tile alone, half cycle
     - 67.1 pC
     - 262 mV
     - 147 mV
     - 862 / 303 pF
     - 40 / 12 pC
   * - block, whole cycle
     - 717.2 pC
     - 388 mV
     - 187 mV
     - 10,106 / 4,129 pF
     - 487 / 257 pC
   * - block, half cycle
     - 358.6 pC
     - 194 mV
     - 93 mV
     - 4,129 / 1,141 pF
     - 128 / 0 pC

A tile cannot hold its own burst within either limit from its free sites.
In the block the tiles share the top's decap through the TopMetal1 and
TopMetal2 straps, and the block holds the typical burst to 93 mV (7.8%),
within 10% but not 5%. The chip must bring the rest, about 128 pC within the
first nanosecond for 5%, from decap or capacitors next to the block, on top
of the mean current of 110 mA. These are static estimates: no transient
simulation of the grid was run, and the package is not modelled.

Verification
------------

The reference model in ``model/`` is bit-exact and executes the operation
stream as the interface document defines it. Its generator writes the vectors
in ``tests/cases/``. The top-level testbench in ``tb/`` is self-checking and
was written from this specification and the interface document, not from the
RTL. Its runs are listed in the README.

The project's own scripts cover what the sign-off command does not measure:
scan shift through every chain, a four-state simulation in which no control
output is unknown after reset, flat timing across the hierarchy with and
without the chip's metal fill (grounded, as a bound), clock
insertion and skew over all flops and SRAM clock pins, tile utilization and
channel width, and the three power ratios.

Testbench runs
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
   * - ``workload``
     - 40-tap systolic FIR, T = 5, over three 512-sample blocks, bit-exact,
       ``cycles_per_output`` exactly 5, exact count and order of outputs
   * - ``half``
     - the same load with four PEs disabled (power activity)
   * - ``idle``
     - configured array, clock running, no traffic (power activity)
   * - ``simd``
     - SIMD exchange across every link and tile edge, send sample, broadcast,
       a butterfly stage, all eight PEs emitting back to back under output
       stalls, the rounding band and both saturation limits
   * - ``ring``
     - the serpentine chain with the ring's return, bit-exact; configuration
       and mode changes between and under operations
   * - ``backpressure``
     - random stalls on all three interfaces (two seeds)
   * - ``reset_core``
     - ``rst_n`` alone in mid-traffic and during a transfer, then an access on
       each port in the first cycle after it; ``rst_n`` from 21 to about
       594 ns after an update, held 3 to 7 cycles, where the emitting
       ``MAC`` and ``CLOAD`` words offered as the reset ends run under the
       new word and a capture reads it back
   * - ``reset_ring``
     - ``rst_ring_n`` alone in mid-traffic and during transfers; old or whole
       new configuration, then an access in the first cycle after it
   * - ``coef``
     - a coefficient block and a distribution change armed in mid-block,
       ``CLOAD`` waiting for its block, blocks against loads in flight, a
       ``CSTREAM`` after reset with both banks empty, the drain of a burst;
       a ``NOP`` with ``release`` and no ``read`` 0 to 12 cycles after its
       bank's last beat, after which the next read of that bank waits for
       the whole of its next block; a ``CLOAD`` 2 to 9 edges after a
       one-beat coefficient block's first beat, alone and behind a 29-beat
       block, which loads the block's word; a ``CSTREAM`` matched at once by
       a block written earlier, then a ``CLOAD`` on the next edge while a
       second block over the same addresses is open, which loads the second
       block's word; a one-beat sample block waiting for the bank in use
       (either bank) with a coefficient block of 1 to 7 beats behind it, and
       a ``CLOAD`` offered 1 to 25 cycles after that block's first beat,
       ahead of the reads that release the bank, where every word and both
       blocks are taken, the ``CLOAD`` loads the bank's earlier word and no
       coefficient beat is taken before the release

The capture runs read the active configuration back through the ring. Each read-back shifts the word out through ``ring_out`` and compares it with
the model's word, or with the model's list of allowed words where the
interface leaves the outcome open. Where a run times the load, the word held
before the capture differs from the captured word in bit 44, so the load
shows on ``ring_out``.

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
   * - ``capture``
     - the 40-tap FIR over two 512-sample blocks, bit-exact, with
       ``cycles_per_output`` exactly 5 while captures are read back inside
       the measured window; an update in traffic and a capture on the second
       edge after it, which is a shift while the transfer waits for the
       drain, then a read-back of the updated word; the load on the third or
       fourth ``clk_ring`` edge after the capture edge; updates and second
       captures inside a capture on edges 1, 2, 4 and 5; host shifts on edges
       1 to 6, read back as one of the outcomes that the load-wins rule
       allows; a release-1.1 ring stage (a plain shift register with a
       shadow) between the host and the block, whose word the capture edge
       moves by one bit, read and written back by the integration notes'
       procedure, twice; then an emitting ``MAC`` offered 0 to 9 cycles
       after an update that makes PE 0 emit, which runs under one
       configuration, with a drain of 16 cycles from the last accepted word
       and no result without a FIFO entry while the output is held
   * - ``capture_reset``
     - ``rst_n`` asserted from 1 ns to 19 ``clk`` edges after the capture
       edge, held through the read-back or released within the 16 cycles:
       the reset word or the word before it, and only the word before it
       once three ``clk`` edges have passed, loaded on the third or fourth
       edge; a capture on the 17th edge, which loads the reset word; a
       capture inside ``rst_n``; ``rst_ring_n`` on each of the eight edges
       from the capture edge on, with operations running, then a capture on
       the fifth edge after ``rst_ring_n`` rises, which runs in full, or on
       the third or fourth, which is ignored

Known weaknesses
~~~~~~~~~~~~~~~~

These are listed so that nobody takes them as covered.

- Release 1.2's capture (ECO 1, interface document, configuration ring):
  a ``rst_n`` asserted within a flop's setup window of the read-back
  register's load edge can leave some bits of the old word and some zeros,
  since the reset clears ``config_word`` without a clock. Every register
  that reads ``config_word`` shares this. No run covers it.
- The capture's ``clk``-side flops have no reset (ECO 1). If ``clk`` runs
  and the ring is never reset, they follow whatever the ring side's request
  flop powered up with, so the read-back register and the shift register
  can each take one unwanted load before the ring is idle. The shift
  register's word is unknown in that case anyway until the host writes one.
- The capture runs place updates and second captures inside a capture only
  up to the fifth edge after the capture edge. Those on the sixth to
  sixteenth edge, which the interface document lets act as on an idle ring,
  are not run.
- In the ECO configuration's default draw three mutants survive, none in
  the capture: the coefficient wrapper's read enable and the missing reset
  of ``decoded_read``, both listed below, and the missing reset of slice
  2's copy of ``taps``. Only systolic mode reads ``taps``, and after
  ``rst_n`` that mode needs a configuration transfer, which loads it.
  With ``--seed 3`` the missing reset of the second flop of the transfer's
  acknowledge synchronizer survives. It changes nothing at the ports,
  because the ring's own reset lasts at least two ``clk_ring`` edges, and
  on the first of them that flop takes the first flop's reset value.

- Four mutants of the default draw survive at both levels together and
  change nothing at the ports (run release-7): the coefficient wrapper's
  read enable during a write (no write falls between a ``CLOAD``'s read and
  its execution), and the missing resets of three of the tile's pipeline
  valid bits (every reset lasts at least two clock edges inside the tile
  with the PE clocks running, so the bits reload from cleared stages).
- With ``--seed 2`` a control mutant in ``op_ready``'s "both banks full during
  a transfer" term survives without a test. It lets one more word in when a
  releasing word is taken on the edge at which the transfer request arrives.
  That word runs under the old configuration, which at the ports looks the
  same as a request that crossed one ``clk`` cycle later, so no run can tell
  the two apart.
- With ``--seed 2`` a tile mutant that drops the PE enable from the
  coefficient write (``cload_now``) survives. The PE's own clock gate, enabled
  by the same term, still stops the write, and it could pass only while the
  PE is busy, which a configuration change never meets because it waits for
  the pipeline to drain. The ``coef`` run's loads over disabled PEs show the
  entries hold.
- One branch of the port (``if (!coef_request)``, its else arm) is not
  reached.
- Whether a ring reset cancels a transfer or lets it complete depends on the
  RTL's timing; the cancel path was reached, but no run forces it.
- The bench never drives ``scan_en`` or ``scan_mode``; the project's scan-shift
  simulation covers the chains.
- The clock skew (0.594 ns on the top of release 2.3, 0.360 ns on release
  2.2's) meets its 0.7 ns limit but not the 0.3 ns aim. What is left is the
  top's own tree, from the slices' read registers under the gate copies to
  the output FIFO. On release 2.3's first layout a gate copy's tree of
  one-drive inverters left its registers 0.6 ns late (0.932 ns of skew);
  the ECO stage's tree repair and the design rounds' memory and leaf steps
  mend what they find, so the skew moves from layout to layout. The spine
  ECO counts each buffer's routed wire from one
  measured figure (route-6), not from the layout. In one build with decaps
  the tiles' clocks came out 0.19 ns late (run decap-1); the ECO now clears
  decaps under its new cells and keeps them 40 um from the spine driver, and
  the tiles sit among the SRAM clock pins again, but the whole cause of that
  move was not traced.
- The thinnest flat margin is ``func`` setup at the slow corner, +0.095 ns
  on the output stream's work registers behind the read pointer's decode,
  or +0.038 ns with the chip's fill bounded as run fill-1 does (run
  release-7).
- The block's own capacitance holds the typical supply burst to about 7.8%
  droop, not 5%; the chip's supply must bring the rest (Decoupling).
- In one build the top's ECO stage left two nets routed in two pieces, which
  only sign-off's extraction showed. The cause was not traced; the route
  check now fails on any net extracted in pieces.
- On the compact top the second design ECO round left one net in two pieces
  (run compact-route-4), again with no routing marker; the cause was not
  traced. The flow's last step now routes such nets again and stops if any
  stays open.
- On the compact top every crossing of an SRAM row is on TopMetal1, and the
  routes over rows 2 and 4 are the first to detour when demand grows. A
  change that adds wires across the rows should be judged at global route
  with the shape report (run compact-shape).
- On the compact top the block's own capacitance holds the typical supply
  burst to about 8.3% droop, against 7.8% in release 1.2, so the chip must
  bring about 141 pC (integration notes, Supplies). With the spares' decap
  taken out and release 2.3's power it is 8.4% and 146 pC.
- The tile's spare flops sit behind the root gate and one or two finer
  gates, not the root gate alone, and four of each tile's thirteen see no
  clock edge in the full-load run. A change that needs a free-running
  register in the tile must move the spare's clock to another leaf.
- The top's spare groups in the SRAM channels hold no flop, so a site
  there is up to 566 um from a spare flop, and the tile's east edge is
  241 um from one (Spare cells).
- A spare flop on a leaf with a weak driver delays the release flops on it.
  On release 2.1's top one made a slice flop's clock 114 ps later (run
  spares-2). The stage does not weigh a leaf's driver, and the leaves that
  took a spare flop in release 2.3 were not compared one by one.
- The port budgets count from the register nearest the clock tree's mean
  arrival, which the spare flops move, so any change that adds or removes
  flops moves the reference and the own flat setup slack with it, although
  no path changes (run spares-2).
- The flops that drive the coefficient banks' controls and the coefficient
  files' and windows' write enables reset on a ``clk`` edge from
  ``rst_core_n``, which asserts without a clock. A ``rst_n`` that asserts
  within such a flop's setup window can leave it metastable for that cycle,
  and whether the write of that edge happens is open. The next edge clears
  it, since the reset spans at least two edges.
- While a coefficient block is open, from the edge that takes its first beat
  until its last word is in the bank, ``op_ready`` falls after every word,
  so words are taken at most one every two cycles, ``CLOAD`` or not.
- The cycles from a block's last beat to the word that waits for it
  (interface document, Flow control) were measured outside the bench, in
  about 12 million short runs in SIMD mode with no other traffic on the
  operation port and the stream never idle (run repair-2). No bench run
  checks them.

RTL freeze
----------

The RTL was frozen at commit ``eb97563``. From there on an RTL change needs
a reason from a report, a review or a failing test, and coverage runs in
CI. Since then ``rtl/`` has changed for ECO 1 (release 1.2, folded into the
tree at ``bb2ba7e``) and for faults that a failing test showed: release
2.2's six (run repair-1) and release 2.3's stream input hold (run
repair-2, commit ``698d6a6``). The outlines were redrawn after the freeze,
without an RTL change, to meet the tile's 68% utilization; they are those of
the route-5 build (commit 58636f2) and are listed under Floorplan.

ECO 1
-----

Release 1.2 reads back the active configuration through the ring (interface
document, configuration ring). The change was made as an ECO on release
1.1's routed top, so the tile, the macros, the pins, the outline, the power
grid and every placed cell of release 1.1 stay where they were. The RTL
change is the patch ``eco/rtl.patch`` to release 1.1's ``rtl/``, and
``eco/bench.patch`` adds the capture runs to the bench and the model. Both
patches are now part of ``rtl/``, ``tb/`` and ``model/``, so the ECO's
patches and scripts (``eco/``, ``flow/top_eco1.tcl``,
``tools/top_eco1.mk``) are outside the build. ``make signoff-release-1.2``
runs them at commit ``4eb9f3c``.

The ECO runs in four steps, each a make target.

#. The patched RTL is synthesized with the release's script
   (``eco-synth``).
#. ``scripts/eco_cones.py`` compares that netlist with the release's
   synthesized netlist (``eco-plan``). Every net gets a signature from 4,096
   random patterns on the registers and ports, so restructured logic of the
   same function matches. Only endpoints in ``u_ring`` differ. For each one
   it writes the cone to bring in, reusing a routed net wherever one carries
   the same function and preferring the branch that a ring register already
   reads (a reset or scan enable tree).
#. ``flow/top_eco1.tcl`` runs on the release's ``5_route.odb`` as the flow's
   ``eco1`` variant (``eco-route``). It adds the cone's cells under the
   ``eco1_`` prefix and the new registers under their RTL names, removes the
   gates that are left without loads, places the new cells in the ring's
   region with every cell of release 1.1 locked, and takes out only the
   decaps that a new cell covers. The read-back register gets one gate copy
   and one leaf buffer for each group of eight, and the new gates and
   registers hang on free leaves of the tree of their own kind. The new
   flops join the scan chains of their clock, repairs buffer and size only
   the new nets, and the router rewires what changed.
#. The flow's fill, final report and GDS merge finish it (``eco-gds``).

``signoff/pea_top_eco1.toml`` signs it off against the same locked limits as
the top, with a ``[frozen]`` table against release 1.1's routed top and the
ECO's goals, which were set before the first ECO run.

The capture's ``clk``-side flops (the request's synchronizer, the flop that
marks the request as seen and the read-back register) have no reset. Once
``rst_ring_n`` has been applied with both clocks running, the ring side's
request is 0 and the synchronizer and the seen flop hold 0 within three
``clk`` cycles. The read-back register holds an unknown word until the
first capture, and nothing reads it before then. The project's four-state
reset run shows this on the RTL and on the routed netlists: after the
resets and a configuration update it makes a capture and shifts the word
out, and every bit comes back known and equal to the word written.

Compact outline
---------------

Release 2.0 is release 1.2's top on a smaller outline, hardened as the level
``pea_top_compact``. Its function is that of release 1.2, synthesized afresh, so the capture's
cells are ordinary cells and its flops are stitched into the chains by the
flow. The
tile is release 1.1's, with its layout and views unchanged. Clocks, modes,
ports, port edges, budgets and the IR split stay as described above. The
top's floorplan, macro and pin positions, power grid, clock trunk, decap and
layout are new.

Release 1.2's height is set by the turned banks that stand in each slice's
column. Outside the tiles and SRAMs its top has about 1.97 mm2 of cell rows
(the 1,087,527 sites under Decoupling), and its cells, about 0.73 mm2 after
global routing, fill about a third of them. The compact outline lays the
SRAMs upright in four rows along the south, which takes out most of that
empty height. The level's locked limits add the outline goal
``die_area_um2`` of at most 3,900,000 um2, 15% under release 1.2. The
figures below are derived from the data flow before any layout run. The
shape study's run record (compact-shape) gives what placement and global
routing make of them.

SRAM rows
~~~~~~~~~

``RM_IHPSG13_1P_256x64_c2_bm_bist`` is 784.48 x 118.78 um upright and
``RM_IHPSG13_1P_256x32_c2_bm_bist`` is 416.64 x 118.78 um. Each has all its
signal pins on one long edge, 346 of them on a sample bank. Neighbouring
macros stand 3.36 um apart (the kit's 3.2 um of p-well between buried
n-layers, rounded up to the 0.48 um site grid), and cells keep a 4 um halo
from every macro, as in release 1.2. A row can hold two sample banks and two
coefficient banks (2,412.32 um). It cannot hold three sample banks, because
they would leave no passage at the centre, so the twelve SRAMs need four
rows.

The rows face each other in pairs, so that one channel of cells serves the
pins of two rows. Row 1 (MX, pins north) faces row 2 (R0, pins south) across
channel 1, and row 3 faces row 4 across channel 2 in the same way. Rows 2
and 3 stand back to back. Each half of a row is packed against the centre
passage. The table lists the rows from the south, each half from the west,
as ``PEA_MEMORY_ROWS`` in the level's settings does.

.. list-table::
   :header-rows: 1

   * - row
     - y (um)
     - orientation
     - west half
     - east half
   * - 1
     - 3.78
     - MX, pins north
     - ``u_slice1.u_coef``, ``u_slice1.u_bank1``
     - ``u_slice2.u_bank1``, ``u_slice2.u_coef``
   * - 2
     - 170.32
     - R0, pins south
     - ``u_slice0.u_coef``, ``u_slice1.u_bank0``
     - ``u_slice2.u_bank0``, ``u_slice3.u_coef``
   * - 3
     - 297.10
     - MX, pins north
     - ``u_slice0.u_bank1``
     - ``u_slice3.u_bank1``
   * - 4
     - 465.16
     - R0, pins south
     - ``u_slice0.u_bank0``
     - ``u_slice3.u_bank0``

Rows 1 and 2 are full. Each half is 416.64 + 3.36 + 784.48 = 1,204.48 um,
which leaves 2,737.44 - 2 x 1,204.48 = 328.48 um at the centre. The east
halves are placed from the core's east edge with their origins rounded down
to the site grid, so the centre passage is 328.16 um between macros and
320.16 um of cell rows inside the halos. Rows 3 and 4 hold one sample bank a
half, against the passage, and leave 420 um free at each end (420.32 um at
the east end). Channel 2 therefore opens at both ends into the feeder band.

The order follows the read words. Slices 1 and 2 feed the two middle tiles,
so their banks stand in rows 1 and 2 next to the centre passage. Their read
words run along channel 1 into the passage and climb its vertical tracks.
Slices 0 and 3 feed the end tiles. Their banks stand in rows 3 and 4, whose
channel lies only one row (118.78 um) below the feeder band, and their read
words cross row 4 on TopMetal1 or leave by the free row ends towards tiles 0
and 3. The coefficient banks read only 32 bits, so they take the ends of rows
1 and 2. Their words cross row 2 on TopMetal1 and rise through the free ends
of rows 3 and 4. Every read register is then within about 0.8 mm of a
passage or of a single row crossing. The longest read route is from slice
1's bank at the west end of channel 1: about 0.8 mm along the channel to the
passage, 0.5 mm up and 0.3 mm to tile 1's feed pins, so we expect 1.5 to
2 mm from read register to tile pin.

Channels and passages
~~~~~~~~~~~~~~~~~~~~~

Each channel holds thirteen cell rows (49.14 um), sized from the cells that
must stand there. Against each of its two banks are three rows of read
registers, and the seven rows in the middle take the sample bus stages, the
address drivers and the hold buffers on DIN and ADDR. The plan before any
layout run gave the middle four rows; the first routed builds filled them
with hold buffers, so that the legalizer moved a clock gate copy 540 um
away (runs compact-route-1 to -4), and three rows were added to each
channel and four taken from the feeder band. The channels' free rows are
soft placement blockages, so that the slices' window logic stays in the
feeder band while the repairs' buffers may still stand there. A sample bank's 64 read
registers are scan flops of about 16.8 um, 1,075 um of row for a 784.48 um
bank, so they need two rows, and the third leaves room for their clock gates
and buffers. The flow fixes each read register in one of the three rows
next to its bank's pin edge. Both sample banks and the coefficient bank of a
slice take DIN from the same sample bus stage (``u_sliceN.bus_out_data``),
and the bit masks are tied, so hold buffers go on 640 data pins (8 x 64 +
4 x 32) and 96 address pins. With the halos and the row grid, channel 1 is
59.10 um between macro edges and channel 2 is 60.62 um.

The centre passage runs through all four rows. The south pins (``clk``,
``rst_n``, ``clk_ring``, ``rst_ring_n``, the operation port, the ring and
scan) sit at its foot, and the clock trunk climbs it from the ``clk`` pin.
The operation port's cells are held in the
passage's lowest twelve cell rows (region ``operation``), because its inputs
keep only about 3.0 ns inside the die, and the ring's in the twelve rows
above them (region ``centre``). The legalizer keeps every other cell out of a
region, so each is sized to its cells (about 150 and 300). The free ends of
rows 3 and 4 are the other passages, 416 um of cell rows wide at each end.

Width and height
~~~~~~~~~~~~~~~~

The core is exactly as wide as the tile row, 4 x 669.6 + 3 x 19.68 =
2,737.44 um, with the tiles in R0 flush with the core top. The side margins
are ten sites (4.8 um) and the top and bottom margins one row (3.78 um), so
the die is 2,747.04 um wide. The height is the stack below, from the south.

.. list-table::
   :header-rows: 1

   * - band
     - height (um)
     - y at its top (um)
   * - margin
     - 3.78
     - 3.78
   * - row 1
     - 118.78
     - 122.56
   * - halo and row grid
     - 5.96
     - 128.52
   * - channel 1, 13 cell rows
     - 49.14
     - 177.66
   * - halo
     - 4.00
     - 181.66
   * - row 2
     - 118.78
     - 300.44
   * - two halos, no cells
     - 8.00
     - 308.44
   * - row 3
     - 118.78
     - 427.22
   * - halo and row grid
     - 7.48
     - 434.70
   * - channel 2, 13 cell rows
     - 49.14
     - 483.84
   * - halo
     - 4.00
     - 487.84
   * - row 4
     - 118.78
     - 606.62
   * - halo and row grid
     - 5.74
     - 612.36
   * - feeder band, 58 cell rows
     - 219.24
     - 831.60
   * - tile row
     - 563.22
     - 1,394.82
   * - margin
     - 3.78
     - 1,398.60

Every cell row and the tile row lie on the 3.78 um grid from the core
bottom. Rows 2 to 4 stand exactly a halo above the cell row or macro below
them, so their origins are off that grid. The core is 368 rows (1,391.04 um)
high, and the die is 2,747.04 x 1,398.60 um = 3.842 mm2, 16.2% under
release 1.2's 4.587 mm2.

Row utilization
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - cell rows outside the tiles and SRAMs
     - size (um)
     - area (mm2)
   * - feeder band
     - 2,737.44 x 219.24
     - 0.600
   * - channels
     - 2 x 2,737.44 x 49.14
     - 0.269
   * - centre passage, outside the channels
     - 320.16 x 510.30
     - 0.163
   * - free ends of rows 3 and 4, outside channel 2
     - (416 + 416.32) x 258.78
     - 0.215
   * - total
     -
     - 1.247

Release 1.2's top cells took about 0.73 mm2 after global routing, about
58.5% of these rows. Every 3.78 um row added to the feeder band adds
0.0104 mm2 of rows and 0.0104 mm2 of die, and five more rows (3.894 mm2,
56.2%) are the most the goal allows. So below about 56% the goal is missed,
and the shape study reads the utilization of the top's rows as well as
congestion. The rows that the flow leaves after cutting them round the
halos come to 1.225 mm2, and the routed top's cells (fill and decap left
out) fill 60.0% of them (run compact-route-4).

Routing over the rows
~~~~~~~~~~~~~~~~~~~~~

Only TopMetal1 crosses a SRAM row. A bank blocks Metal1 to Metal4, and
Metal5 runs along the rows. Over the SRAMs, Metal5 straps 2.6 um wide at a
12.6 um pitch join the banks' Metal4 supply pins. The supply straps on
TopMetal1 are 2.2 um wide, each supply every 75.6 um (37.8 um apart), half
as many as release 1.2's, and those on TopMetal2 stay at 37.8 um a supply.
Every bus from a channel to the logic above either climbs on TopMetal1
between the straps or runs along the channel to a passage. With release
1.2's straps a signal track was lost beside each strap every 18.9 um, and
the router detoured read words by up to 1.3 mm over the rows (run
compact-route-1). TopMetal1's signal tracks are laid at
the layer's own pitch of 3.28 um (1.64 um width and spacing). The
platform's default of 2.28 um puts the tracks so close that a wire on one
blocks its neighbours.

Clock trunk
~~~~~~~~~~~

``clk`` enters at the south centre, and the designed trunk climbs the centre
passage to its root in the feeder band. From there it runs to the two
quarter points and on to four slice taps. The taps now stand under the
tiles' centres, 344.64 um and 1,033.92 um either side of the die's centre
line, because a slice's SRAMs lie in two rows and no longer in a column
under its tile. Each tap's leaf tree serves its slice's flops and SRAM clock
pins. The tile spine, the operation port's tap in the passage and the small
``clk_ring`` tree are as in release 1.2. The limits are unchanged, an
insertion delay of at most 5.1 ns and a skew of at most 0.7 ns over every
flop and SRAM clock pin, with the aims of 3.5 ns and 0.3 ns.

Timing that moves
~~~~~~~~~~~~~~~~~

Seven items of timing change with the compact outline. The table gives what
this arrangement makes of each at the slow corner, and its budget. The shape
study's run record (compact-shape) gives their timing.

.. list-table::
   :header-rows: 1

   * - path
     - this arrangement
     - budget
   * - read register to the PE operand registers (edge 4 to 5)
     - crosses a channel, a passage and the feeder band. Longest route about
       1.6 mm (slice 1's bank at the west end of channel 1), outer slices
       about 1 mm
     - 2.85 ns from the read register's clock to the tile's feed pin (tile
       input delay 3.00 ns). At about 0.7 ns a mm a 2 mm route fits with
       clock-to-Q and the window mux, and 3 to 4 mm would fail by up to
       0.9 ns
   * - decoder to the slice address register and on to the far bank's
       ADDR (edge 2)
     - slices 0 and 3 have banks in both channels. Their coefficient banks,
       at the west and east ends of channel 1, are about 1.3 mm from the
       decoder
     - a full cycle for each step, the second less the SRAM's address
       setup, with the hold buffers of the last line
   * - stream-in write data to every bank
     - the first register stands at the west pins. The sample bus is
       registered once in each slice, in the order 0 to 3, and both
       channels reach the west core edge. The longest step, slice 1 to
       slice 2 across the passage, is about 1.1 mm
     - 2.6 ns outside the die at the pins, then a full cycle for each step
   * - SRAM clock to DOUT into the read register
     - 5.55 ns with the late derate. The read registers stand in the three
       cell rows next to the pin edge, within about 20 um of their pins,
       and the SRAM clock pins are balanced with them
     - about 0.5 ns of the 6.31 ns left for setup and wire
   * - ``ring_update`` into the ring's clock gate in ``shift``, and
       ``op_data`` to ``op_ready``
     - the port stands within 0.05 mm of its pins and the ring within
       0.1 mm, against about 1 mm for the ring in release 1.2 (+0.343 ns,
       run release-3)
     - ring 16 ns outside in the 20 ns shift period, operation port 3.3 ns
       outside in 6.51 ns
   * - clock trunk and leaf trees
     - about 0.7 mm from the pin up to the root, 1.03 mm from the root to
       an outer tap, and up to about 1.4 mm from slice 1's tap to its
       coefficient bank at the west end of row 1
     - insertion at most 5.1 ns and skew at most 0.7 ns over every flop and
       SRAM clock pin
   * - hold on the SRAM inputs
     - 640 data pins and 96 address pins, with their buffers in the
       channels' middle rows next to the pins
     - ``A_DIN`` holds 1.05 ns at the slow corner (up to 1.22 ns at large
       slews) and 0.41 ns at the fast corner, ``A_ADDR`` about 0.85 ns at
       the slow corner

Decap
~~~~~

The compact top has much less free row area than release 1.2. About
1.23 - 0.73 = 0.50 mm2 of its rows are left to decap, against about 1.24 mm2
in release 1.2, whose top held 1,183 pF outside the tiles. The decap cells go
in by the same rule as before, and the routed top holds 23,062
``sg13g2_decap_8`` and 5,143 ``sg13g2_decap_4``, 911 pF at the typical
corner (run compact-route-5). The integration notes give the charge that
the chip must then bring.

Arrangement B
~~~~~~~~~~~~~

The shape study also takes a second arrangement through placement and global
routing. Arrangement B swaps the pairs and puts the outer slices in rows 1
and 2.

.. list-table::
   :header-rows: 1

   * - row
     - west half
     - east half
   * - 1
     - ``u_slice0.u_coef``, ``u_slice0.u_bank1``
     - ``u_slice3.u_bank1``, ``u_slice3.u_coef``
   * - 2
     - ``u_slice1.u_coef``, ``u_slice0.u_bank0``
     - ``u_slice3.u_bank0``, ``u_slice2.u_coef``
   * - 3
     - ``u_slice1.u_bank1``
     - ``u_slice2.u_bank1``
   * - 4
     - ``u_slice1.u_bank0``
     - ``u_slice2.u_bank0``

Under B, the read words of slices 0 and 3 start three rows below the feeder
band, at the far side of the centre passage from their end tiles. We expect
them to cross three rows on TopMetal1 or to run more than 2 mm. The
arrangement in the tables above (arrangement A) is the one planned, and the
shape study's run record (compact-shape) makes the choice.

Spare cells
-----------

Release 2.1 is release 2.0 with spare cells at both levels, hardened as
``pea_tile_spares`` (module ``pea_tile``) and ``pea_top_spares`` (module
``pea_top``, on the views of the tile with spares). Everything else is
release 2.0's: the function, every release cell in its place, the outline,
pins, clocks, modes and targets. A change found after tapeout can then be
made in the metal layers alone, by wiring spares into the logic. That
change (ECO 2) is the next job and not part of this release.

The spares go in as a stage on each level's routed database, after the
release's own flow, so ``make`` rebuilds release 2.0 first. The stage
(``flow/spares.tcl``) locks every release cell, takes the fill out, places
the groups on the grid below, ties their inputs, hangs each spare flop on a
clock leaf and routes only the new and changed nets. It then repairs
antennas, fills again, and the release's open-net step, extraction and
final report follow. The settings of each level are in
``flow/spares/tile.mk`` and ``flow/spares/top.mk``. Releases 2.0 and 1.2
still build from the same checkout.

Groups
~~~~~~

A group is a small cluster of kit cells placed together.

.. list-table::
   :header-rows: 1

   * - cell
     - in each group
     - used for
   * - ``sg13g2_inv_2``
     - 2
     - a polarity or a reset value
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - gating terms
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - a term added to a decode
   * - ``sg13g2_mux2_1``
     - 1
     - a select
   * - ``sg13g2_xor2_1``
     - 1
     - a compare, or an inversion under control
   * - ``sg13g2_buf_2``
     - 1
     - a repaired net
   * - ``sg13g2_sdfrbpq_1``
     - 1 where the group has room for it (below)
     - a register
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 1 each
     - the group's own ties

A group takes 118 um2 without its flop and 181 um2 with it. Its instances
are named ``spare_GG_KIND``, where ``GG`` is the group's number on its
level's grid and ``KIND`` is ``dff``, ``mux2``, ``xor2``, ``a21oi``,
``o21ai``, ``buf``, ``inv_0``, ``inv_1``, ``nand2_0``, ``nand2_1``,
``nor2_0``, ``nor2_1``, ``tielo`` or ``tiehi``. The group's tie net is
``spare_GG_lo``. Antenna diodes that the stage adds, if any, would be named
``spare_antenna_N`` and belong to no group (the stage added none). The
``spare_`` prefix lets sign-off's exceptions and a later ECO find the
spares by query.

Every input of a spare is tied to its group's ``sg13g2_tielo``, so a spare
draws only leakage and has no floating gate. A spare flop has its reset
(``RESET_B``), data, scan data and scan enable on that net, so it is held in
reset and its output is a known 0. The ``sg13g2_tiehi`` and every output
stand unconnected. Spare flops are in no scan chain. The project's scan
check lists them by name and counts them apart.

Grid
~~~~

Each level's groups stand on a grid of points over bands of free rows. A
point takes its group's cells on the free or decap sites nearest to it,
within 30 um in x and y, at a cost of one site width for each decap site
taken and twenty for each site under a signal wire on Metal1 or a Via1,
which the router would have to move. The decaps under a group are taken
out. No spare may stand in a region (the tile's switch strips, the top's
operation and centre regions) or under a hard placement blockage. The soft
blockages over the top's SRAM channels only steer global placement, so
spares may stand there.

The flop needs 35 free or decap sites in one row. A point in a checkerboard
over each band should hold one, but it must have such a run within a reach
of its grid point and an allowed clock leaf with room within 150 um. A
point that has not hands the flop to the nearest point that has, and the
group's other cells gather halfway between the flop and the point.

In the tile, one band covers the whole core with 5 x 5 points, 132 um
apart in x and 111 um in y (x from 70.8 to 598.8 um, y from 59.3 to
503.9 um). The outer columns lie just inside the switch strips, so that the
strips' sites are in reach. With decap kept, the tile's free sites are
fill runs mostly one or two sites long. With the decaps counted as free,
114 runs outside the strips can take a flop and none of them lies east of
x = 540 um, so the flop may stand up to 70 um from its point.

In the top, the points stand about 150 um apart along the bands of free
rows:

.. list-table::
   :header-rows: 1

   * - band
     - box (um)
     - points
   * - feeder band
     - 4.8, 610.62 to 2742.24, 827.6
     - 18 x 1
   * - SRAM channel between rows 1 and 2, west and east
     - 4.8, 126.56 to 1209.28, 177.66 and 1537.44, 126.56 to 2742.24, 177.66
     - 8 x 1 each
   * - SRAM channel between rows 3 and 4, west and east
     - 424.8, 431.22 to 1209.28, 483.84 and 1537.44, 431.22 to 2321.92, 483.84
     - 5 x 1 each
   * - row ends west and east of rows 3 and 4
     - 4.8, 304.44 to 420.8, 610.62 and 2325.92, 304.44 to 2742.24, 610.62
     - 3 x 2 each
   * - foot of the centre passage, above the centre region
     - 1213.28, 94.5 to 1533.44, 140.0
     - 2 x 1
   * - centre passage
     - 1213.28, 140.0 to 1533.44, 610.62
     - 2 x 3

The top's free rows have long fill runs, so its flop stands within 40 um of
its point. The top's spare flops need an ungated leaf, and the SRAM channels
have none in reach, so the channels' groups hold no flop.

The spare report (``make spare-report``) gives the figures below from the
routed levels (run release-7). It fails on a spare input that is not tied to
its group's tielo, a spare flop without an allowed clock leaf, a grid point
without its group, a group more than 100 um (tile) or 70 um (top) from its
point in x or y, or a site farther from a group or a spare flop than the
level allows. Distances are between centres, from every tenth site of every
row outside hard blockages.

.. list-table::
   :header-rows: 1

   * - level
     - groups
     - spare flops
     - spare cells
     - largest distance from a site to a group
     - to a spare flop
   * - ``pea_tile_spares``
     - 25
     - 13
     - 338
     - 102.8 um (limit 125)
     - 240.5 um (limit 250)
   * - ``pea_top_spares``
     - 64
     - 29
     - 861
     - 157.9 um (limit 160)
     - 565.7 um (limit 600)

By cell, the tile holds 50 each of ``sg13g2_inv_2``, ``sg13g2_nand2_1`` and
``sg13g2_nor2_1`` and 25 of each other gate and tie, and the top 128 and 64.
The tile's largest distance to a group is at its east edge (660.0, 368.6),
where group 19 stands halfway to its flop, and to a flop at the east edge
(660.0, 153.1), since no row east of x = 540 um has room for one. The top's
largest distance to a group is at the corner of the operation region
(1532.6, 5.7), and to a flop in a channel of rows 1 and 2
(1999.2, 130.4). The limits follow from the grids: the tile's grid leaves
86 um at the core's corners, the top's feeder line 133 um at the band's
edges and the passage's foot 137 um at the operation region, and a group
with a flop stands up to half the flop's reach nearer the flop.

Clocks of the spare flops
~~~~~~~~~~~~~~~~~~~~~~~~~

A spare flop needs a clock, because a register without one fails the
timer's check of unclocked registers. Each takes a leaf of its own with
room under the fanout limit of 8.

In the tile, 1,558 of the 1,576 flops sit behind the root gate
``u_root_gate``. Its ungated branch has three leaves, two of them full and
one with room at the south centre, and the nets below the root gate that
pass no finer gate are the root gate's own stubs, within 20 um of
(341, 34). A flop across the tile would need hundreds of microns of new
clock wire to reach either. The tile's spare flops therefore hang on
register leaves with room whose path passes the root gate (89 of the 222
such leaves), the nearest first. Their paths pass one or two finer gates as
well (the PE's gate, and the gate of the registers on the leaf), so a spare
flop runs whenever those registers run. They count as gated. Four of each
tile's thirteen sit on leaves of coefficient-entry gates, which stay shut
in the testbench's full-load run.

In the top, spare flops hang on ungated register leaves of ``clk`` with
room, and count as ungated. Where a flop spot has no such leaf in reach, a
neighbouring group takes the flop, or none does: four spots in release 2.3
and one in release 2.2, so the top holds 29 spare flops (32 in release
2.2). The own power check counts the spare flops' clock pins: at full load
65 of the block's 81 spare flops are clocked and draw 0.20 mW, about 3 uW
each (run release-7).

The slew at every clock pin stays under the 150 ps of the typical corner
(sign-off, run release-7):

.. list-table::
   :header-rows: 1

   * - level
     - worst slew at a spare flop's clock pin
     - worst clock-pin slew of the level
   * - ``pea_tile_spares``
     - 86.8 ps (``spare_08_dff``, 7 loads on its leaf)
     - 86.8 ps (release 2.0: 75.4 ps)
   * - ``pea_top_spares``
     - at most the level's worst
     - 125.1 ps (``u_slice1.read_word1[16]``; release 2.2: 105.0 ps)

Decap taken out
~~~~~~~~~~~~~~~

The decaps under each group are taken out, because the tile's fill alone
cannot hold a group (its free runs are mostly one or two sites long).

.. list-table::
   :header-rows: 1

   * - level
     - decaps taken out
     - area
     - capacitance (typical)
   * - ``pea_tile_spares``
     - 304 (205 ``sg13g2_decap_8``, 99 ``sg13g2_decap_4``)
     - 3,322 um2 of 73,470 um2
     - 9.0 pF of 200 pF
   * - ``pea_top_spares`` outside the tiles
     - 618 (529 ``sg13g2_decap_8``, 89 ``sg13g2_decap_4``)
     - 7,365 um2
     - 20.4 pF of 926 pF

With four tiles the block loses about 56 pF, and holds about
1,670 pF of decap. The integration notes give the charge that the chip must
then bring.

Nets that change
~~~~~~~~~~~~~~~~

The stage's own wires are the groups' tie nets and the spare flops' clock
stubs. The leaves that take a spare flop lose their wires and are routed
again, and the router moves other wires only where a spare's pins need the
room. Because a group avoids sites under signal wires on Metal1, the plan
(run spares-plan) finds 15 nets over the spares' sites in the tile and none
in the top. Sign-off's goal on ``nets_rerouted`` allows four times the
planned changes: 4 x (25 + 13 + 15) = 212 in the tile and 4 x (64 + 23) =
348 in the top. The tops of releases 2.2 and 2.3 plan 64 + 32 and 64 + 29
changed nets and stay within the same goal.

Using a spare in a metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A metal-only change picks the nearest group to the logic that it changes
(the hand-off's spare list gives every spare's place, group, tie net and
clock leaf). For each spare input that the change uses, the wire from
``spare_GG_lo`` to that pin is cut and the pin is joined to its new net.
An input that must be high goes to the group's ``sg13g2_tiehi``. The new
wires run on Metal2 and above, up to Metal4 in the tile and TopMetal1 in
the top, since Metal1 holds the cells and their rails. The spare's output
drives its new loads, and the old net's cut end is left as a stub or taken
out. A change inside the tile is made in the tile's own layout and changes
its views, so the top is timed again with them.

A spare flop's reset, data, scan data and scan enable are cut from the tie
net and joined as the change needs. ``RESET_B`` must go to the domain's
reset (or to the tiehi, for a register without reset), or the flop stays
held at 0. Its clock stays on its leaf, which is a ``clk`` leaf in both
levels: in the tile a leaf behind a finer gate, so the register runs only
when that gate does, and in the top an ungated one. A register on another
clock or gate needs its ``CLK`` moved to such a leaf in reach, within the
fanout limit of 8. A used spare flop is in no scan chain unless the change
also stitches it in (scan data from a chain's flop, its output to the next
flop's scan data, scan enable to the chain's). The flop has an
active-low asynchronous reset only and drive strength 1, so a high-fanout
register needs the group's buffer as well.

Releases
--------

Each release is named by its commit. It was cloned into an empty folder,
rebuilt to GDS at both levels, signed off at both levels with the release
bars and checked by the project's own scripts and the hand-off checks. In
release 1.2 the top that is signed off and handed over is the one after
ECO 1, from release 2.0 the compact top, and from release 2.1 the tile
and top with spares. Releases up to 2.1 are built at commit ``4eb9f3c``,
and release 2.2 at its own commit.
Commits after a release that change only documents, run records or targets
that the build does not read leave the release as it is.

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - what changed
     - run
   * - 1.0
     - ``5dbe4e4``
     - first release
     - release-1
   * - 1.1
     - ``a13589f``
     - decap cells at both levels, the tile's switch strips narrowed to
       50 um so that its logic spreads over the core, flat timing and the
       tile's views read with sign-off's extraction, the timing with the
       chip's metal fill bounded and checked, and a stricter antenna run.
       The function is unchanged.
     - release-2
   * - 1.2
     - ``bd45dd9``
     - ECO 1 on release 1.1's routed top: the capture of the active
       configuration through the ring. 203 cells added, 11 removed, none
       moved, 463 nets rerouted; no port, pin, macro or tile changed. The
       tile and every other cell are release 1.1's.
     - release-3
   * - 2.0
     - ``fbd650c``
     - the top of release 1.2 on the compact outline (level
       ``pea_top_compact``): the SRAMs upright in four rows along the
       south, 2,747.04 x 1,398.60 um (3.842 mm2, 16% under release 1.2).
       Synthesized afresh from the patched sources and laid out from the
       floorplan; the function, ports, budgets and tile are unchanged.
     - release-4
   * - 2.1
     - ``4eb9f3c``
     - spare cells for metal-only ECOs at both levels (levels
       ``pea_tile_spares`` and ``pea_top_spares``), added by a stage on
       release 2.0's routed tile and top: 25 groups (338 cells) in the tile
       and 64 (855 cells) in the top, no release cell moved or removed,
       182 and 240 nets rerouted. The function, outline, pins and targets
       are release 2.0's.
     - release-5
   * - 2.2
     - ``a7017b7``
     - six faults of the top's RTL mended (interface document, Flow
       control and Resets; run repair-1), the top synthesized afresh and
       laid out by release 2.1's flow, spare stage included: 64 groups
       (864 cells, 32 spare flops), none moved or removed, 252 nets
       rerouted. The tile, outline, pins and targets are release 2.1's.
     - release-6
   * - 2.3
     - ``5268ca7``
     - the stream input takes no beat of a later block while a sample block
       waits for its bank, which mends a ``CLOAD`` that waited for a block
       behind that release (run repair-2); the top synthesized afresh and
       laid out by release 2.2's flow with five mends to it (scan stitch,
       tree repair, memory and leaf clocks, setup and slew in the design
       rounds), spare stage included: 64 groups (861 cells, 29 spare
       flops), none moved or removed, 243 nets rerouted. The tile, outline,
       pins and targets are release 2.2's.
     - release-7
