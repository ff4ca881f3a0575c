Design review
=============

The plan was reviewed twice from the requirements alone, each time by working
concrete cases through it. The revised floorplan and the redrawn specification
were later reviewed in the same way. Each table below keeps the faults that a
review could show, with their severity, the change made and the test or run
that covers them. Testbench runs are named by their ``+test`` argument (for
example ``workload``), and flow runs by their run record (for example
route-5).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - With T = 5 the switch output loaded one stage after the accumulator, so
       the next PE added a four-tap sum and 7 of 40 taps were lost (or a
       send cycle cost 6 cycles an output).
     - serious
     - The switch output loads from the adder output on the accumulator's
       edge. R only rounds and saturates.
     - ``workload`` (bit-exact, ``cycles_per_output`` 5.0) and ``ring``
       (every tile edge and the ring's return, bit-exact)
   * - DR-2
     - With window shift, emit, send and release as words of their own a FIR
       period needs 7 or 8 words against 5 slots.
     - serious
     - They are fields of the ``MAC`` word (feed fields also in ``NOP``), so a
       period is exactly T words.
     - ``workload`` over three bank boundaries, ``cycles_per_output`` 5.0
   * - DR-3
     - A registered ``op_ready`` that needed the word's contents let an
       accepted word wait in a skid buffer for thousands of cycles.
     - serious
     - No skid buffer. ``op_ready`` is a register whose next value decodes the
       word on the pins, counting the word accepted on the same edge.
     - RTL assertions in every run, which check that an accepted word reaches
       the tile issue pins in exactly four edges in all four tiles, and every
       enabled PE's X stage on the next edge
   * - DR-4
     - In systolic mode all eight PEs executed the emit of step T-1, so eight
       results (seven partial) entered the FIFO every period.
     - serious
     - An emit mask in the configuration, apart from the enable mask. Only
       PEs in both masks emit.
     - ``workload``, which checks the exact count and order of outputs, and
       ``simd``, which emits from all eight PEs
   * - DR-5
     - A coefficient load or distribution change armed during a sample block
       turned the block's next beat into coefficients, or left slices with
       unequal fills.
     - serious
     - The block type comes with the block's first beat (``s_axis_tuser``),
       and the distribution is taken on the first beat, so both change only
       at a block boundary.
     - ``coef``
   * - DR-6
     - With one PE a tile a 40-tap filter needs ten taps a PE against an
       eight-entry file, and the ring's return crosses three tiles.
     - minor
     - At that value a pass holds 32 taps and the ring closure is not offered.
     - the specification's statement only, since the design is built at 2
   * - DR-7
     - ``rst_ring_n`` during a transfer could give the PEs a mixture of old
       and reset settings.
     - minor
     - Only a completed handshake moves a word, and the shadow register has no
       reset (see case 4 of the second review).
     - ``reset_ring``
   * - DR-8
     - A 0.4 ns tree skew target and a 0.3 ns early SRAM clock reach the
       0.7 ns skew limit before any tree error.
     - minor
     - SRAM clocks balanced with the read registers (reserve 0.1 ns), tree
       skew target 0.3 ns.
     - the project's insertion and skew check on the routed top (route-5)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - An ``op_ready`` from state alone also refused words that need no
       samples, so a ``CSTREAM`` after reset, or the last operations of a
       burst, waited for a block that never came.
     - serious
     - While a word waits, ``op_ready`` rises for it alone once its own
       resources are there.
     - ``coef`` (``CSTREAM`` with both banks empty, drain of a burst)
   * - 2
     - Whether a block was samples or coefficients depended on whether the
       arming operation reached the writer before the block's first beat.
     - serious
     - ``s_axis_tuser`` on the first beat gives the block's type. The
       operation only matches the block.
     - ``coef``
   * - 3
     - Coefficient loads could read the coefficient bank before the armed
       block had been written, or while it was being written.
     - serious
     - ``CSTREAM`` and coefficient blocks are matched by a counter, and
       ``CLOAD`` waits while a match is open or a block is being written.
     - ``coef``
   * - 4
     - A ring reset while the ``clk`` side drained could let it capture a
       cleared or changing shadow word.
     - serious
     - The shadow register has no reset and changes only while the handshake
       is idle on both sides, so the array keeps the old or takes the
       complete new word.
     - ``reset_ring``
   * - 5
     - Emits in nearby cycles could collide in a result train as wide as the
       output, which ``op_ready`` did not count.
     - serious
     - A positional train of eight lanes carries each operation's results
       together into one FIFO entry, and credits count FIFO entries.
     - ``simd`` (all eight PEs emitting in consecutive operations with
       output stalls)

Review of the revised floorplan
-------------------------------

The floorplan was redrawn after the first routed builds to meet the tile's
68% utilization, and the revised plan was reviewed before the outline was
frozen.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - FR-1
     - A fit to the first routed builds shows the logic's own Metal3 share
       growing with density, so a 68% tile 800 to 1,000 um wide might need
       more than all of Metal3, although the switch words take only a third.
     - serious
     - Shapes of 1,010, 816, 739 and 670 um were taken through placement and
       global routing at about 68% before the outline was frozen. Metal3 use
       falls as the tile narrows, and the 669.6 um tile routes.
     - run tile-shape and route-5 (67.6% final, no router violation)
   * - FR-2
     - The unturned SRAM row with 800 um tiles gives a die of 7.47 mm2, over
       the 7 mm2 limit.
     - serious
     - The top arrangement was decided first, by a trial of the turned
       macros. It places a memory column under each tile, in a die of
       4.59 mm2.
     - run trial-1 and the die area goal of ``pea_top`` in sign-off
   * - FR-3
     - The switch link left 0.15 ns for skew, but 5% derate on the unshared
       part of two tiles' clock paths costs about 0.25 ns by itself when the
       tiles hang off different trunk branches.
     - serious
     - The four tiles' clock pins hang off one spine from the trunk's root,
       the link keeps 0.31 ns for skew and derate (tile input delay 1.46 ns,
       4.85 ns inside the tile), and the flat check removes clock
       reconvergence pessimism.
     - the project's flat timing check on route-5, both modes, slow and fast
   * - FR-4
     - A turned SRAM's pins lie under its Metal3 obstruction, so each needs
       a Metal2 stub across the edge against Metal2's direction, and its
       Metal4 supply pins become horizontal bars that Metal5 must cover.
     - minor
     - One slice column was fully routed and powered first, with every pin
       and tie-off connected and Metal5 straps laid on the bars.
     - run trial-1 (878 pins, no router DRC marker), then sign-off's drc and
       lvs on the top
   * - FR-5
     - Under the unturned row, the feeds from the end slices run about 4 mm
       in one cycle.
     - minor
     - None needed. The columns stand under their tiles, and no feed crosses
       more than its own column.
     - none needed

Review of the redrawn specification
-----------------------------------

The specification departs from the revised plan in two places. The
coefficient bank lies below both turned banks, and the south pins have a gap
of their own between the middle columns. The redrawn specification was
reviewed from the requirements and the specification alone, by working its
floorplan, clocking and budgets through.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Past its reserve, the foot band alone has 308 Metal3 and Metal5
       tracks for the sample bus and the result train, which need 256 to 320
       wires.
     - serious
     - The wires from column to column may also pass in the feeder band
       above the banks, as the specification now says, and the router
       chooses.
     - route-5, whose global route of the whole top leaves no gcell edge
       short of tracks and whose detailed route has no violation
   * - 2
     - Counted from the clock pin, the tile's 5.21 ns output delay leaves
       less time than the tile's own 1.34 ns clock tree takes.
     - serious
     - None in the design. The tile's budgets count from the mean arrival at
       its registers, as the top's do, and the specification now says so.
     - sign-off's slack and port checks on the tile
   * - 3
     - The top's and the tiles' registers share only the root, so derate on
       the rest could take more than the 0.15 ns left for skew on the feeds
       and results.
     - serious
     - None in the budgets. The flat check carries derate and skew on every
       path across a tile edge and is their test.
     - the project's flat timing check on route-5
   * - 4
     - After derate the switch link keeps 0.18 ns for skew, under the tree's
       0.3 ns aim.
     - minor
     - The tiles are copies on one spine, so the skew between neighbours is
       the spine's difference at their pins plus their trees' own spread.
       The specification now gives it.
     - the project's flat timing check on route-5
   * - 5
     - The column is drawn as wide as two turned banks and the coefficient
       bank side by side, though the coefficient bank lies below them, and
       the columns stand up to 46 um off their tiles.
     - minor
     - None. A narrower column would allow a narrower tile, but the 669.6 um
       tile already routes at 68%, and the offset costs no slack that the
       flat check shows.
     - run tile-shape and the flat timing check
   * - 6
     - Centring the tile row puts it half a site off the grid.
     - minor
     - None in the design. The origin is rounded up to the site grid, as the
       specification now says.
     - the floorplan check in CI
   * - 7
     - The outline was redrawn after the RTL freeze.
     - serious
     - No RTL changed. The outline stands in the locked limits as die area
       goals, and the specification names the build that fixed it.
     - sign-off's goals check at both levels
   * - 8
     - On the 147-row core 59% is really 58.6%, so the derivation's 68.0%
       is 67.6%. The base of the growth figure was not given.
     - minor
     - The derivation now uses 58.6%, names the scan-sized area as the base
       and gives the margin.
     - the utilization check (67.6%)
   * - 9
     - The requirements let the top route on Metal1, but the specification
       said Metal2 and up.
     - minor
     - The specification now says the top routes on Metal1 to TopMetal1,
       with Metal1 left to the cells' pins and rails.
     - the floorplan check in CI (routing layers)
   * - 10
     - The SRAMs no longer form a single row along the south, and the
       feeders section still spoke of a band between them and the tiles.
     - minor
     - The columns keep the requirements' order from south to north (SRAMs,
       feeders, tiles) for each slice, as the revised plan allows. The
       feeders section is corrected.
     - the floorplan check in CI
   * - 11
     - The operation port's registers in the centre gap have no clock tap.
     - minor
     - They now have a tap of their own, run down the gap from the root.
       On a slice's tap they arrived 0.4 ns late and broke the 0.7 ns skew
       limit.
     - the project's clock tree check on route-5
   * - 12
     - The specification said a turned bank blocks Metal5, yet lays Metal5
       straps on it.
     - minor
     - The specification now says that a bank blocks Metal1 to Metal4 and
       that the straps take half of Metal5 above it.
     - sign-off's drc on the top

Review of ECO 1 (reading back the configuration)
------------------------------------------------

The plan's section on ECO 1 was reviewed from the requirements, the plan
and the interface document's ring and reset sections. The cases that held
were a capture then a shift-out, a capture after an update, ``rst_ring_n``
at every phase of a capture, a capture and an update on nearby edges, and
the 16-cycle bound. The patch in ``eco/`` carries the fixes below. The
testbench runs that the "covered by" column names are in the bench's patch
and pass on the patched RTL. Sign-off's crossings check passed on the
ECO'd top (run eco1-layout-1).

.. list-table::
   :header-rows: 1
   :widths: 8 30 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - ECO-1
     - A capture that meets ``rst_n`` waited for the end of the reset, so a
       reset longer than about 440 ns pushed the load past the 16 cycles and
       the host read its own last write.
     - serious
     - The ``clk`` side of the capture handshake has no ``rst_n`` and
       follows the ring side's request within three ``clk`` cycles;
       ``config_word`` is zero during the reset, so the capture returns the
       reset word within the bound.
     - ``capture_reset``: ``rst_n`` at each phase of a capture, held
       through the read-back or released within it, checking the word
       shifted out, the load edge and a capture on the 17th edge. The run
       fails on the handshake before the fix (the ``clk`` side with
       ``rst_n``).
   * - ECO-2
     - ``rst_n`` during the acknowledge cleared it and restarted the
       handshake, so the read-back register could change while the ring
       side sampled it.
     - minor
     - As ECO-1: ``rst_n`` no longer clears the acknowledge.
     - ``capture_reset``, with ``rst_n`` asserted while the acknowledge
       crosses and released within the 16 cycles; sign-off's crossings check
       on the ECO'd top (qualified crossing from the read-back register to
       the shift register, run eco1-layout-1)
   * - ECO-3
     - On a ring shared with blocks without the capture, the capture edge
       shifts those blocks.
     - minor
     - The integration notes give the behaviour and the host's procedure.
     - ``capture``: a release-1.1 ring stage in the chain, read and written
       back by that procedure
   * - 13
     - The ECO configuration's ``[frozen]`` exception ``u_ring.*`` freed
       every cell of the ring, so ``cells_moved = 0`` could not see an
       unchanged shift, shadow or active-configuration register move.
     - minor
     - Before the first layout run the exceptions were narrowed to the
       capture's new registers and clock gates, the ECO's ``eco1_`` prefix
       and, once the first run had named them, the eleven cells that the
       ECO removes.
     - sign-off's frozen check (placement and clock tree) on the ECO'd top,
       run eco1-layout-1: no start cell moved

The review also noted that the read-back register's clock gate joins the
routed tree without rebalancing and may need hold buffers from
``config_word``. In a first trial, one gate for each half of the ring drove
leaf buffers along it, the read-back clock came about 0.9 ns after
``config_word``'s, and 13 of the 23 hold misses within the ECO's 0.03 ns
margin were read-back register inputs. The ECO now gives each group of
eight a gate copy and a leaf buffer on a leaf that clocks gates, as the
active configuration's gate is clocked, and run eco1-layout-1 needed no hold
buffer at all.

Review of the compact outline
-----------------------------

The plan's section on the compact outline of release 2.0 was reviewed from
the requirements and the plan, against the kit's SRAM views, the
specification's budgets and release 1.2's build. The specification's
Compact outline section carries the fixes, and the outline goal of 3.9 mm2
in the level's limits follows the corrected estimate of CR-1. The shape
study is run compact-shape, the layout runs are compact-route-1 and on, and
the release run is release-4.

.. list-table::
   :header-rows: 1
   :widths: 8 30 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - CR-1
     - Three rows cannot hold the twelve SRAMs. Three sample banks and a
       coefficient bank need 2,780.16 um with the 3.36 um spacing, more
       than even release 1.2's 2,773.44 um core. With four rows (475 um of
       macros) and channels for the read registers, the SRAM band is about
       0.55 mm high, and a 3.8 mm2 die would need the top's 0.73 mm2 of
       cells at more than 62% of its rows, with no passage reserved.
     - serious
     - Four rows facing in pairs across channels sized from their cells,
       and the core no wider than the tile row. The goal is 3.9 mm2, which
       allows 57 to 62% of the top's rows. The specification derived
       3.821 mm2 with ten-row channels at about 59.5%; the routed builds
       needed thirteen rows, for 3.842 mm2 at 60.0%.
     - run compact-shape (die area, utilization of the top's rows), then
       sign-off's ``die_area_um2`` goal in the compact-route runs and
       release-4
   * - CR-2
     - Only TopMetal1 crosses a SRAM row. A slice's two 64-bit read words,
       its 32-bit coefficient read and about 14 address and enable bits
       (174 wires) must cross one to three rows within a 689.28 um tile
       pitch. Between the supply straps TopMetal1 gives about 131 tracks
       at its own 3.28 um pitch, but only about 94 usable on the 2.28 um
       tracks of the platform's default. With a single passage at one end
       of the rows, slice 1's read word runs 3 to 4 mm, and edge 4 to 5
       misses the 3.0 ns that the tile's feed budget leaves the top by up
       to 0.9 ns.
     - serious
     - TopMetal1 tracks at 3.28 um. Passages at the centre, through all
       four rows, and at the free ends of rows 3 and 4. Slices 1 and 2 in
       rows 1 and 2 against the centre passage, slices 0 and 3 in rows 3
       and 4 one row below the feeder band, so every read register is
       within about 0.8 mm of a passage or of one row crossing, and the
       longest read route is about 1.6 mm.
     - run compact-shape (global route: TopMetal1 and Metal5 use over the
       rows, overflow, and read register to PE operand timing), then
       sign-off's router DRC count on TopMetal1 in the compact-route runs
       and release-4
   * - CR-3
     - A centre passage through a row of three sample banks needs two of
       them (1,572.32 um) on one side of the centre, which has about
       1.37 mm. The south pins would then stand about 1.18 mm from the
       centre, where the ring and the operation port stay. ``ring_update``
       into the ring's clock gate in ``shift`` (+0.343 ns in release 1.2
       over about 1 mm) gains about 0.83 mm and falls to about -0.1 to
       -0.3 ns, and ``op_data`` to ``op_ready`` fails in the same way
       (route-1 read -0.248 ns with the first cell 450 um from the pin).
     - serious
     - No row holds three sample banks. A passage with 320 um of cell rows
       runs through all four rows at the centre, with the south pins at its
       foot, the operation port in its lowest twelve cell rows (region
       ``operation``) and the ring in the twelve rows above them (region
       ``centre``).
     - sign-off's setup and hold slack in ``shift`` and ``func`` at both
       corners, and the port budgets of ``ring_*`` and ``op_*``, in the
       compact-route runs and release-4
   * - CR-4
     - The kit's slow Liberty gives ``A_DIN`` a hold of 1.05 ns at small
       slews (up to 1.22 ns), not the 0.85 ns of ``A_ADDR`` that was used
       for every input, so hold buffers on the 640 data pins would come
       out about 0.2 ns short.
     - minor
     - The specification gives 1.05 ns at the slow corner and 0.41 ns at
       the fast corner for ``A_DIN``, and each channel keeps four cell rows
       for the write stages, the address drivers and the hold buffers.
     - sign-off's hold slack at the slow and fast corners on the SRAM
       inputs, in the compact-route runs and release-4

The review did not work through the clock trunk's route to four SRAM rows
and the tile spine, the top's grid over the rows (IR drop within its 1.5%),
the decap lost against release 1.2 or the stream-in write path from the west
to the far banks. The clock trunk and the write path are timing items of
the specification's Compact outline section, and IR drop and decap are read
on the routed build.

Review of the spare cells
-------------------------

The plan's section on the spare cells of release 2.1 was reviewed from the
requirements and the plan, with read-only scripts over release 2.0's DEF
files and sign-off reports. The review worked the spares through scan,
reset, the sign-off checks that compare a layout with its start,
equivalence, the timer's checks and the release's free sites. The
specification's Spare cells section carries the fixes. The plan-only runs
are run spares-plan, the layout and report runs are spares-1 and spares-2,
and the release run is release-5.

.. list-table::
   :header-rows: 1
   :widths: 8 30 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SR-1
     - 1,558 of the tile's 1,576 flops sit behind the root gate
       ``u_root_gate``, and its ungated branch has three leaves, two of
       them full at fanout 8 and one with room at the south centre. A spare
       flop at (599, 504) is about 700 um from that leaf, so an ungated
       leaf nearby would need hundreds of microns of new clock wire, and a
       flop with no clock fails the timer's check of unclocked registers.
     - serious
     - The tile's spare flops hang on leaves with room behind the root
       gate and count as gated, and the top's on ungated leaves with room
       (47 across its width). The plan asked for leaves under the root gate
       alone, but the only nets below it that pass no finer gate are its
       own stubs within 20 um of (341, 34), so the tile's spare flops take
       the nearest register leaf with room whose path passes the root gate
       and one or two finer gates. A point holds a flop only with such a
       leaf within 150 um, one flop a leaf.
     - the spare report's clock lines (leaf, gates, fanout, slew) in run
       spares-2, sign-off's ``constrained``, ``clocks`` and ``electrical``
       items on both levels, and the own gating check, which lists the
       spare flops
   * - SR-2
     - With decap kept, the tile's free sites are 5,479 fill runs, 3,394
       of them one or two sites long. 115 runs can take a 16.8 um flop and
       100 of those lie in the switch strips. A group near (203, 504)
       would reach 148 um for its flop and spread over 40 to 75 um for its
       ``mux2_1`` and gates.
     - serious
     - The decaps under each group are taken out first, as ECO 1's stage
       did. In run spares-2 that is 304 decaps (3,322 um2, 9.0 pF) in the
       tile and 586 (7,024 um2, 19.4 pF) in the top, given in the
       integration notes. With decaps counted as free, 114 runs outside the
       strips can take a flop, none east of x = 540 um, so the tile's flop
       may stand up to 70 um from its grid point.
     - the spare report (largest distance from a site to a group and to a
       spare flop, decap taken out) in run spares-2 and release-5, and the
       integration notes' decap figures
   * - SR-3
     - About 865 tile nets run Metal1 over fill runs of four sites or more,
       where spares would stand, so more nets are rerouted than the tie
       nets, and the timing claim rests on sign-off alone.
     - minor
     - Each spare's site costs twenty site widths for every site under a
       signal wire on Metal1 or a Via1, so the plan finds 15 such nets in
       the tile and none in the top. The stage has a ``nets_rerouted`` goal
       of four times the planned changes (212 in the tile, 348 in the top).
     - sign-off's ``goals`` and ``frozen`` items on both levels
   * - SR-4
     - A spare flop's clock pin draws about 5 uW at full rate.
     - minor
     - The own power check counts the spare flops' clock pins. At full
       load 59 of the 75 are clocked and draw 0.18 mW in all, about 3 uW
       each.
     - the own power check on the top with spares (run spares-2)
   * - SR-5
     - The top's worst clock-pin slew at the typical corner is 135 ps
       against 150 ps, and a spare flop on a leaf adds its pin and a stub.
     - minor
     - The spare report gives the slew at every spare flop's clock pin and
       the worst clock pin of each level at the typical corner.
     - the spare report in run spares-2 (worst 139.9 ps at
       ``spare_06_dff``) and sign-off's ``electrical`` item. The load also
       delays the leaf: ``spare_11_dff`` on a leaf driven by an
       ``sg13g2_buf_1`` makes ``u_slice2.issue_mac``'s clock 114 ps
       later, which sign-off's hold slack (+0.245 ns at the slow corner)
       covers, and the stage does not yet weigh a leaf's driver

The review found these to hold and they are not repeated above: tie
fanout (sign-off's fanout check skips constant pins), tied data and scan
inputs (not unconstrained endpoints), ``[frozen]`` placement (fill and
decap are not start cells, and a spare clock sink is named by the spare),
equivalence and the RTL comparison (an unmatched register fails only where
a compare point differs), the structure check (port rules only), the
four-state reset check (the top's control outputs), the scan check (not
every flop must be on a chain), antenna ratios on tie nets, and the tile's
utilization (68.4%).
