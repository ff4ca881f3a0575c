repair-1: six RTL faults of release 2.1, their tests and mends
================================================================

Release 2.1's top was checked at its ports against the interface document,
at ``PES_PER_TILE`` = 2 and 1, and six faults were found in the top's units
(``pea_op_port``, ``pea_stream_in``, ``pea_ring``, ``pea_slice``,
``pea_top``). We first wrote a test for each on release 2.1's RTL (the
tree's ``rtl/`` once ECO 1's patch was folded in, commit ``bb2ba7e``), saw
it fail, then mended the RTL and saw it pass. The testbench runs were
written from the documents by someone other than the RTL's author.

Faults and tests
----------------

.. list-table::
   :header-rows: 1

   * - fault
     - test
     - on release 2.1
   * - a word taken on the edge that applies a configuration transfer runs
       under two configurations
     - bench, ``capture`` run (first as ``apply_edge``)
     - ``op_ready rose 4 cycles after an accepted word, inside a
       transfer's drain of 16``
   * - a release without a read, taken before its bank's fill notice,
       leaves the released bank marked full
     - bench, ``coef`` run (first as ``release_early``)
     - ``a read was accepted before its bank was full (0 of 8 beats
       taken)``
   * - a ``CLOAD`` taken after a coefficient block's first beat loads the
       old word
     - bench, ``coef`` run (first as ``cload_ahead``)
     - ``output beat 0 is 22b8cc1fca59fa4e, expected 30dae918dad5e3d7, the
       result of a coefficient that a CLOAD took after its block's first
       beat``
   * - ``rst_n`` inside a transfer leaves the all-zero configuration
     - bench, ``reset_core`` run (first as ``reset_transfer``)
     - ``the capture read back 000000000000, expected 0124db021ff1``
   * - ``rst_n`` changes the coefficient SRAM's controls without a clock
     - ``make check-reset-structure``
     - ``FAIL  reset structure: 24 flops with an asynchronous reset from
       rst_n reach controls of storage it keeps (84 pins traced)``
   * - at ``PES_PER_TILE`` = 1 the RTL indexes rows that do not exist
     - ``make check-sizes``
     - ``FAIL  Verilator at PES_PER_TILE = 1: rtl/pea_slice.sv:399:
       SELRANGE``, ``FAIL  Icarus at PES_PER_TILE = 1:
       rtl/pea_slice.sv:375: Index row_in[1] is out of range``, 6 findings

The reset structure check traces back from the coefficient SRAMs' enables
and address, the tile pins that open the coefficient files' entries and
the windows' clock-gate enables, through logic alone, on the synthesized
top. On release 2.1 it named six flops in each slice: ``bus_out_valid``,
``stage2_cload``, ``issue_cload``, ``cfg_enable[0]``, ``cfg_enable[1]`` and
``stage3_shift``. Each check also failed on its own bad input
(``tests/cases/checks``).

Mends
-----

The apply now happens only on an edge with ``op_ready`` low. A word with
``release`` waits until its bank is full. The stream input flags each
coefficient first beat straight to the port, which counts open blocks and
holds ``CLOAD`` while one is open. The ring side sends its shadow again when
``rst_n`` has cleared the word within its repeat window. The flops behind
the kept storage's controls reset on a clock edge. Row-1 code in
``pea_slice`` is under a generate on the parameter.

The first mend of the ``rst_n`` fault still let three to eight words that
need no bank in under the all-zero word before the repeat took effect (the
RTL author's stimulus). A second change holds ``op_ready`` while the ring may
still repeat. ``reset_core`` now offers words as the reset ends and fails on
the first mend (commit ``2eb6fda``)::

    BENCH FAIL reset_transfer at 11047 ns: output beat 0 is df39f0b79fcfdf5b
    last 0, expected 7fff0ce3f55fe9aa last 0, the result of a word offered as
    rst_n ended inside a configuration transfer, which must wait for the new
    word and run under it (record 2)

The sign-off command allows twelve runs in a bench list, so the four new
runs were folded into ``coef``, ``reset_core`` and ``capture``. With each
mend taken out of a copy of the mended RTL, one at a time, its part of the
folded run still fails (fault 2 first on the RTL's own assertion "read or
release of bank 1, which is not full", and on the bench's check with
assertions off).

.. list-table::
   :header-rows: 1

   * - check
     - release 2.1 (``bb2ba7e``)
     - mended (``8dcfb4e`` and later)
   * - bench runs
     - 12 passed, 4 failed (16 runs); 9 passed, 3 failed once folded
     - 12 passed
   * - reset structure
     - 24 flops
     - 0 flops
   * - elaboration at 1 and 2
     - 6 findings
     - 0 findings
   * - synthesized top
     - 16,555 cells, 8,204 registers
     - 16,650 cells, 8,218 registers

The sign-off command's mutant check then reported a survivor in the new
logic, ``coef_pending`` stuck at 0 in the ``op_ready`` term for the edge
after a ``CSTREAM``. The ``coef`` run now sends a ``CSTREAM`` that a block
written earlier matches at once and a ``CLOAD`` on the next edge while a
second block over the same addresses is open. With the mutant in a copy of
the RTL::

    BENCH FAIL coef at 54398 ns: output beat 353 is 210e2e8102712526 last 1,
    expected da5e6367c9122a55 last 1, the result of a coefficient that a
    CLOAD took after its block's first beat (record 354)

Of its eight offsets, the bench's own output compare catches five; the other
three stop on the RTL's assertions first.

Not checked
-----------

The cycles from a block's last beat to the word that waits for it, now given
in the interface document, come from the RTL author's reading of the
pipeline and a stimulus outside the bench; no run checks them. No run
resets the core between the 16 ``clk_ring`` cycles that the interface names
and the 19 of the ring's repeat window. The synchronous resets sample
``rst_core_n``, which asserts without a clock; metastability there is left
to the next edge and not simulated.
