Design review
=============

The plan was reviewed twice from the requirements alone, each time by working
concrete cases through it. The table keeps each fault that was shown, its
severity, what was changed and the test or run that covers it. Runs are the
testbench runs named by their ``+test`` argument.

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
     - ``workload`` (bit-exact, ``cycles_per_output`` 5.0); ``ring`` (every
       tile edge and the ring's return, bit-exact)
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
     - RTL assertions, active in every run: acceptance to the tile issue pins
       in exactly four edges in all four tiles, and issue to every enabled
       PE's X stage on the next edge
   * - DR-4
     - In systolic mode all eight PEs executed the emit of step T-1, so eight
       results (seven partial) entered the FIFO every period.
     - serious
     - An emit mask in the configuration, apart from the enable mask. Only
       PEs in both masks emit.
     - ``workload`` checks the exact count and order of outputs; ``simd``
       emits from all eight PEs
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
       The design is built at 2.
     - the specification's statement; no run, since the design is built at 2
   * - DR-7
     - ``rst_ring_n`` during a transfer could give the PEs a mixture of old
       and reset settings.
     - minor
     - Only a completed handshake moves a word, and the shadow register has no
       reset (see also case 4 below).
     - ``reset_ring``
   * - DR-8
     - A 0.4 ns tree skew target and a 0.3 ns early SRAM clock reach the
       0.7 ns skew limit before any tree error.
     - minor
     - SRAM clocks balanced with the read registers (reserve 0.1 ns), tree
       skew target 0.3 ns.
     - the project's insertion and skew script on the routed top (not run
       yet: the top is not routed)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - ``op_ready`` from state alone also refused words that need no samples:
       a ``CSTREAM`` after reset, or the last operations of a burst, waited
       for a block that never came.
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
