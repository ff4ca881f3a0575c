repair-2: a CLOAD that waited for a block behind a waiting sample block
========================================================================

Release 2.2 was checked at the ports of ``pea_top`` against the interface
document. Its mend of the ``CLOAD`` hold (a coefficient block counts as
open from the edge that takes its first beat) brought a hang that release
2.1 did not have. A one-beat sample block waiting for its bank left room in
the input buffer for the next beat, so the first beat of a coefficient
block behind it was taken and ``coef_begin`` raised. The operation port
counted the block open, and a ``CLOAD`` with every ``CSTREAM`` matched
waited for a block that the writer could start only after the release sent
behind that ``CLOAD``. Nothing was taken again.

Test
----

The ``coef`` run gained ten cases at its end (``cload_behind_samples`` in
``model/gen_cases.py``): a one-beat sample block waiting for the bank in
use (bank 0 in five, bank 1 in five), a coefficient block of 1 to 7 beats
offered behind it, a ``CLOAD`` offered 1 to 25 cycles after that block's
first beat, then the reads that release the bank, reads of the other bank,
reads of the one-beat block and the block's ``CSTREAM``. Every word and
both blocks must be taken, the ``CLOAD`` must load the bank's earlier word,
and the results are compared bit for bit with the model. A new stream
record makes the bench fail if a beat of the later block is taken before
the releasing word is accepted. The test was written from the interface
document, apart from the RTL mend. On release 2.2's RTL
(``rtl/`` of ``07bcd4b``) the run fails at its first case::

    BENCH FAIL coef at 60816 ns: a beat behind a waiting sample block was
    taken before operation 605 freed its bank

and with that check taken out of a copy of the bench, on the stall::

    BENCH FAIL coef at 191635 ns: no transfer for 20000 cycles: operation
    720, stream 2371, ring 78, output 406

On the mended RTL all twelve runs pass in two-state and four-state
simulation, and the ``CLOAD`` of the reported case is taken on the cycle it
is offered.

Mend
----

``pea_stream_in`` now keeps ``s_axis_tready`` low while, on the next edge,
the port register would hold a whole sample block whose bank is not free,
so no beat of a later block is taken until that block goes to its bank. A
coefficient block's first beat is then taken only when it can be written,
and no ``CLOAD`` waits for a block that needs a word sent behind it. The
two other waits of the stream input were read for the same kind of cycle:
a coefficient block waits for the port's grant, which waits only for loads
already in flight, and a sample block waits only at its first beat. The
interface's Stream input says that the blocks behind a waiting sample
block are not taken.

The Flow control figures were measured again outside the bench, in about
12 million short runs on both RTLs (SIMD mode, no other traffic on the
operation port, the stream never idle, block lengths 1 to 40 and the
limits, the waiting word presented at every cycle from 60 before the last
beat to 70 after it):

.. list-table::
   :header-rows: 1

   * - waiting word, block
     - release 2.2
     - mended
   * - read, lone sample block
     - 9
     - 9
   * - ``CSTREAM`` or ``CLOAD``, lone coefficient block
     - 18
     - 18
   * - read / ``CSTREAM`` or ``CLOAD``, behind one close block
     - 17 / 36
     - 17 / 36
   * - read / ``CSTREAM`` or ``CLOAD``, behind two or more
     - 28 / 47
     - 28 / 47
   * - read / ``CSTREAM`` or ``CLOAD``, behind a sample block waiting for
       its bank
     - no bound (grew with the release: 73 / 83 at a release 60 cycles
       late)
     - 9 / 18 (36 and 47 behind two or three coefficient blocks)

The interface had given 28 and 47 for one close block; it now gives both
pairs. The 40-tap FIR still gives exactly one output every five cycles
(bench ``workload``).

Layout
------

The top was synthesized afresh (16,668 cells, 8,218 registers, against
16,650 and 8,218) and laid out by release 2.2's flow as a new run. The
tile's RTL did not change, and its final DEF equals release 2.2's. The
first layouts showed five faults of the flow, each mended from the
reports:

#. The scan stitch stopped (FLW-0922): every flop of slice 0 with a live
   reset fell into the lower half of its chains, so chain 1 had no flop to
   end on. A half without one now swaps its flop nearest the split for the
   other half's nearest one that can end a chain.
#. The own clock check read 0.932 ns of skew (limit 0.7): slice 2's read
   registers came 0.6 ns late behind a gate copy with one-drive
   inverters. The ECO stage's tree repair had been undone in every round
   (DPL-0002, a gap of one to three sites that only plain fill could take,
   and the plain fill was already out), in release 2.2's build too. The
   fill now stays in until the tree is evened, and two rounds are kept.
#. Slice 1's bank 1 clock stayed 0.26 ns late (-0.098 ns on its read
   registers) because its parent was full, and slice 2's SRAM clocks had
   0.639 ns of slew behind a one-drive buffer. The memory step now makes
   the memory's own driver stronger in both cases.
#. A leaf inverter 500 um from its registers gave 150.5 ps of clock slew at
   the typical corner (limit 150). The design rounds now make a leaf
   driver one size stronger where its register clock pins pass 0.17 ns at
   the slow corner.
#. The design rounds repaired only hold and slew, so their clock changes
   left a -0.026 ns setup miss, and a round's own routing detoured an SRAM
   address net to 1.09 ns of slew (limit 0.6). Each round now repairs setup
   with 0.05 ns in hand, and nets still over a limit after its routing get
   one more slew repair and routing.

The ECO stage's key also lacked the memory and port clock scripts that its
rounds source, so a change to them had left the rounds as they were.

.. list-table::
   :header-rows: 1

   * - top with spares, own checks and sign-off's timing groups
     - first layout
     - mended flow
   * - flat setup, func slow
     - -0.046 ns
     - +0.095 ns
   * - clock skew, slow (own)
     - 0.932 ns
     - 0.594 ns
   * - sign-off setup / hold
     - not run
     - +0.097 / +0.070 ns
   * - sign-off electrical and clocks
     - not run
     - pass

Not checked
-----------

The test has no systolic mode, no distribution 1, no coefficient block of
eight beats or more, no gaps or stalls on the ports and no reset in the
middle. The waiting sample block is always one beat, so a longer waiting
block whose beats the buffer takes is not exercised. The bench times the
beat check from the accepted release, not from the bank's release inside
the array. With the ``CLOAD`` two cycles after the coefficient beat,
release 2.2 neither stalls nor gives a wrong result (the ``CLOAD`` is
taken before ``op_ready`` falls), so only the beat check catches that case.
The Flow control sweep had no gaps in ``s_axis_tvalid``, no other operation
traffic, no systolic mode and only some length combinations; no bench run
checks those figures. The flow's new steps were judged on this one layout.
