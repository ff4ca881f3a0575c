Gooding-PEA interface
=====================

``pea_top`` is the complex multiply-accumulate array of the baseband chip.
Samples come in and results go out on 64-bit AXI4-Stream ports, the sequencer
sends operations on a 32-bit valid/ready port, and a serial register ring sets
the mode, the switch sources and the PE masks. This document specifies what is
seen at those ports and at the ports of the hardened tile ``pea_tile``, fully
enough to build a testbench without reading the RTL.

Array and numbering
-------------------

The eight processing elements (PEs) form a mesh of two rows and four columns.
PE(r, c) is in row r (0 is north) and column c (0 is west). Column c is tile c.
The PE number is ``n = 4r + c``, and masks and tables below are indexed by it.

The serpentine chain visits PEs at positions p = 0 to 7 in this order:

====  ===  ===  ===  ===  ===  ===  ===  ===
p     0    1    2    3    4    5    6    7
PE    0,0  0,1  0,2  0,3  1,3  1,2  1,1  1,0
n     0    1    2    3    7    6    5    4
====  ===  ===  ===  ===  ===  ===  ===  ===

Data formats
------------

A complex word is 32 bits in Q1.15. The real part is in bits 31:16 and the
imaginary part in bits 15:0, both two's complement.

The accumulators hold 40-bit two's-complement values in the scale of a product
of two Q1.15 numbers (Q10.30 with 2^-30 as the least bit). A Q1.15 value ``v``
enters that scale as ``v * 2^15``, sign-extended.

A result is the accumulator rounded half-up to Q1.15 and saturated, for each
component::

    r = floor((acc + 2^14) / 2^15)
    r = min(max(r, -32768), 32767)

The rounding add does not wrap, so the largest accumulator values saturate to
32767. The accumulating add wraps in 40-bit two's complement. Products are
exact 32-bit values.

Ports of ``pea_top``
--------------------

Every output is driven by a register. Inputs are sampled on the rising
edge of the clock given in the table.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - clock
     - function
   * - ``clk``
     - 1
     - in
     -
     - core clock, 153.6 MHz
   * - ``rst_n``
     - 1
     - in
     - async
     - reset of the ``clk`` domain, active low
   * - ``clk_ring``
     - 1
     - in
     -
     - ring clock, 25 MHz, asynchronous to ``clk``
   * - ``rst_ring_n``
     - 1
     - in
     - async
     - reset of the ``clk_ring`` domain, active low
   * - ``s_axis_tdata``
     - 64
     - in
     - clk
     - stream in, two complex words a beat, the earlier in bits 31:0
   * - ``s_axis_tvalid``
     - 1
     - in
     - clk
     -
   * - ``s_axis_tlast``
     - 1
     - in
     - clk
     - ends a block
   * - ``s_axis_tuser``
     - 1
     - in
     - clk
     - block type (0 samples, 1 coefficients)
   * - ``s_axis_tready``
     - 1
     - out
     - clk
     -
   * - ``m_axis_tdata``
     - 64
     - out
     - clk
     - results, two a beat, the earlier in bits 31:0
   * - ``m_axis_tvalid``
     - 1
     - out
     - clk
     -
   * - ``m_axis_tlast``
     - 1
     - out
     - clk
     - last beat of a packet
   * - ``m_axis_tready``
     - 1
     - in
     - clk
     -
   * - ``op_data``
     - 32
     - in
     - clk
     - operation word
   * - ``op_valid``
     - 1
     - in
     - clk
     -
   * - ``op_ready``
     - 1
     - out
     - clk
     -
   * - ``ring_in``
     - 1
     - in
     - clk_ring
     - serial data in
   * - ``ring_out``
     - 1
     - out
     - clk_ring
     - serial data out, to the next block of the ring
   * - ``ring_shift``
     - 1
     - in
     - clk_ring
     - shift one bit
   * - ``ring_update``
     - 1
     - in
     - clk_ring
     - copy the shift register to the array
   * - ``scan_en``
     - 1
     - in
     -
     - scan shift enable
   * - ``scan_mode``
     - 1
     - in
     -
     - test mode, with every clock gate open
   * - ``scan_in``
     - 9
     - in
     -
     - chains 0 to 7 on ``clk``, chain 8 on ``clk_ring``
   * - ``scan_out``
     - 9
     - out
     -
     - chain outputs

In functional use ``scan_en`` and ``scan_mode`` are 0. The chains are stitched
during layout, and the RTL drives ``scan_out`` low.

The operation port follows the same AXI4-Stream handshake as the two streams.
Note that the array relies on a source holding ``op_data`` and ``op_valid``
until the transfer (see `Flow control`_).

Configuration ring
------------------

The ring is a 45-bit shift register on ``clk_ring``. On a rising edge with
``ring_shift`` = 1 it shifts towards the most significant bit::

    sr <= {sr[43:0], ring_in}

``ring_out`` is ``sr[44]``, so a host sends the most significant bit first and
moves a whole word through in 45 shifts. Several blocks can be chained through
``ring_out`` and ``ring_in``.

On a rising edge with ``ring_update`` = 1 and ``ring_shift`` = 0, the shift
register is copied into the shadow register and a transfer to the ``clk``
domain starts. A transfer ends within 16 ``clk_ring`` cycles, drain included,
unless ``rst_n`` holds it (see Resets), and a host must leave at least 16
``clk_ring`` cycles between updates.

.. list-table:: Configuration word
   :header-rows: 1

   * - bits
     - field
     - values
   * - 0
     - ``mode``
     - 0 SIMD, 1 systolic
   * - 1
     - ``distribution``
     - 0 every slice takes every beat, 1 beat i goes to slice i mod 4
   * - 4:2
     - ``taps``
     - T - 1, where T (1 to 8) is the number of taps a PE holds in systolic
       mode
   * - 12:5
     - ``enable``
     - bit n enables PE n
   * - 20:13
     - ``emit``
     - bit n lets PE n emit results
   * - 44:21
     - ``source``
     - switch input of PE n in bits 21+3n to 23+3n (0 north, 1 south,
       2 east, 3 west, 4 broadcast, 5 to 7 read zero)

A neighbour that does not exist (north of row 0, south of row 1, west of
column 0, east of column 3) reads zero. The south input of PE(0,0) is
PE(1,0), which closes the serpentine chain into a ring inside tile 0.

Reading back the configuration (from release 1.2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 adds a capture, made as ECO 1 on the routed top of release 1.1
(the RTL change is the patch in ``eco/``; release 1.1 has no capture). No
port is added or removed. At a rising ``clk_ring`` edge:

.. list-table::
   :header-rows: 1

   * - ``ring_shift``, ``ring_update``
     - ring idle
     - transfer or capture in flight
   * - 1, 0
     - shift
     - shift
   * - 0, 1
     - update: copy to the shadow, transfer to ``clk``
     - ignored
   * - 1, 1
     - capture: no shift; the shift register is loaded with the active
       configuration within 16 ``clk_ring`` cycles
     - shift (the update is ignored)

The captured word is ``config_word`` as it stood on one ``clk`` edge between
the capture's request and its acknowledge. With ``clk`` at 153.6 MHz the
shift register is loaded on the third or fourth ``clk_ring`` edge after the
capture edge and the ring is idle again by the eighth; a host waits 16
cycles. A capture never stalls the array: ``op_ready`` and the operations
are not affected.

The host then shifts the word out through ``ring_out`` in 45 shifts, most
significant bit first, shifting in what the ring should hold next (normally
the same word). A host must not shift during the 16 cycles after a capture.
If it does, the shifts before the load move the register's earlier contents
out, the load replaces the whole register with the captured word (the load
wins over a shift on the same edge), and the shifts after the load move the
captured word out; the host cannot tell which of its shifts fell before the
load. While the capture is in flight, a second capture is such a shift and
an update is ignored. The ring is idle again between the sixth and the
eighth edge after the capture edge, and from then on both act as on an idle
ring.

Resets during a capture:

- ``rst_ring_n`` at any phase cancels the capture and clears the shift
  register, as for a transfer. The ``clk`` side follows the cleared request
  within three ``clk`` cycles, inside the ring reset's own two cycles, so the
  first capture that the ring takes after the reset (see `Resets`_) runs in
  full.
- ``rst_n`` neither delays nor restarts a capture. The ``clk`` side of the
  capture (its request synchronizer, the flop that marks the request as
  seen, the read-back register and the acknowledge) has no ``rst_n``, and
  ``config_word`` is all zeros during ``rst_n``, so a capture that meets
  ``rst_n`` returns the reset word, or the word before it, within the same 16
  cycles. The read-back register loads on the third ``clk`` edge after the
  capture edge, so a ``rst_n`` asserted after that edge returns the word
  before it. This differs from a transfer, which waits for the end of
  ``rst_n``. A reset asserted within a flop's setup window of the read-back
  register's load edge is the one case not held to a whole word; it is
  listed among the known weaknesses.

On a ring shared with blocks that have no capture, the capture edge is a
shift in those blocks (see the integration notes, configuration ring).

The ``clk`` side applies a transferred word only between operations. Once it
sees a transfer, ``op_ready`` falls and the port waits until every accepted
operation has left the array (no operation accepted for 16 cycles, counting
the edge that applies the word, which accepts none). The whole word then
takes effect on one edge, and ``op_ready`` rises again.

Operation port
--------------

Bits that the tables below do not list are ignored.

.. list-table:: Opcodes (bits 31:29)
   :header-rows: 1

   * - code
     - name
     - effect
   * - 0
     - ``NOP``
     - feed fields only
   * - 1
     - ``MAC``
     - multiply-accumulate in every enabled PE, with the feed fields
   * - 2
     - ``CLOAD``
     - load one coefficient-file entry from the coefficient bank
   * - 3
     - ``CSTREAM``
     - expect one coefficient block on the stream
   * - 4 to 7
     - reserved
     - none, executed as a ``NOP`` without feed fields

.. list-table:: Feed fields (``NOP`` and ``MAC``)
   :header-rows: 1

   * - bits
     - field
     - effect
   * - 15
     - ``read``
     - read the next word (SIMD) or sample (systolic) from the active bank
   * - 14
     - ``release``
     - return the active bank to the writer, after this operation's read if
       it has one
   * - 13
     - ``shift``
     - shift every window by one entry (systolic mode only)
   * - 11:9
     - ``step``
     - window entry used as the sample operand (systolic mode only). A
       ``step`` above T gives an unknown operand.

.. list-table:: ``MAC`` fields
   :header-rows: 1

   * - bits
     - field
     - effect
   * - 2:0
     - ``entry``
     - coefficient-file entry used as the coefficient operand
   * - 4:3
     - ``source``
     - accumulator source: 0 zero, 1 own accumulator, 2 switch input,
       3 broadcast
   * - 6:5
     - ``send``
     - switch output: 0 hold, 1 load the new sum, 2 load the sample operand,
       3 hold
   * - 7
     - ``emit``
     - PEs in both the enable and emit masks emit the rounded new sum
   * - 8
     - ``last``
     - with ``emit``, the last result of this operation ends an output packet

.. list-table:: ``CLOAD`` fields
   :header-rows: 1

   * - bits
     - field
     - effect
   * - 7:0
     - ``address``
     - coefficient bank address
   * - 10:8
     - ``entry``
     - coefficient-file entry written
   * - 12:11
     - ``rows``
     - bit r selects row r

Execution
~~~~~~~~~

Every enabled PE executes an accepted operation on the same edge, exactly five
``clk`` edges after the edge that accepted it. Disabled PEs do nothing, and
their operands, accumulators, switch output and coefficient file hold.

A ``MAC`` in PE n, with sample operand ``a``, coefficient ``b = file[entry]``
and switch input ``s``, computes::

    src  = 0 | acc | s | broadcast        (by source)
    acc' = src + (a.re*b.re - a.im*b.im) + i*(a.re*b.im + a.im*b.re)

Each component is computed in 40 bits. On the same edge the switch output takes
``acc'`` (send = 1) or ``a * 2^15`` per component (send = 2). A neighbour that
adds this PE's switch output in the next operation sees the new value, so a
partial sum moves one PE per operation with no extra cycle. With emit, the
result is ``round_saturate(acc')``.

The sample operand ``a`` of PE n depends on the mode:

- In SIMD mode it is half r of the word most recently read by slice c (row 0
  takes bits 31:0, row 1 bits 63:32). Before the first read after ``rst_n`` it
  is unknown.
- In systolic mode it is entry ``step`` of window p, where p is the PE's chain
  position.

The broadcast operand of every PE is the sample operand that the mode gives
PE(0,0) in the same operation, whether or not PE(0,0) is enabled, in
accumulator scale. It is the value taken with ``source`` = 3 and
the value that the switch input gives with source code 4.

Windows
~~~~~~~

In systolic mode there are eight windows, one for each chain position, each of
T + 1 entries (0 to T). A ``shift`` moves, in one step, entry j-1 to entry j in
every window, entry T of window p to entry 0 of window p+1, and the most
recently read sample into entry 0 of window 0. The sample that a shift takes
was read by an earlier operation, so when one operation has both ``read`` and
``shift``, the shift uses the previous read. The ``step`` operand is read after
the operation's own shift. After ``taps`` grows, the entries beyond the old T
hold unknown values until enough shifts have filled them.

A FIR of 8T taps, T to a PE, runs one period of T operations for each output::

    step 0:      MAC entry 0, source switch, read, shift, step 0
    step j:      MAC entry j, source accumulator, step j          (0 < j < T-1)
    step T-1:    MAC entry T-1, source accumulator, send sum, emit, step T-1

The last sample of a bank is read together with ``release``. PE(0,0) is
configured to read north (zero), the PE at position p+1 reads from position p,
the emit mask holds only PE(1,0), and chain position p holds its taps in
entries 0 to T-1. A ``NOP`` with ``read`` primes the read register before the
first period. The chain then gives one output every T operations. For example,
a 40-tap filter uses T = 5 and gives one output every five cycles.

Coefficient loads
~~~~~~~~~~~~~~~~~

``CLOAD`` reads ``address`` of the coefficient bank in every slice. In tile c,
the enabled PE of each row selected by ``rows`` writes the word of slice c into
``entry`` of its coefficient file on the execution edge.

Stream input
------------

Each slice has two sample banks (0 and 1) of 256 words of 64 bits and one
coefficient bank of 256 words of 32 bits. The stream carries blocks of samples
or coefficients. A block starts with the first beat after reset, after a beat
with ``s_axis_tlast``, or after a block that reached its length limit.
``s_axis_tuser`` on the first beat sets the block's type and is ignored on
later beats. The ``distribution`` field of the active configuration is taken
on the first beat as well.

.. list-table:: Where beat i of a block is written
   :header-rows: 1

   * - type
     - distribution 0
     - distribution 1
     - length limit
   * - samples
     - word i of the write bank in every slice
     - word floor(i/4) of the write bank in slice i mod 4
     - 256 beats with distribution 0, 1024 with distribution 1
   * - coefficients
     - addresses 2i and 2i+1 of the coefficient bank in every slice
     - addresses 2 floor(i/4) and 2 floor(i/4)+1 in slice i mod 4
     - 128 beats with distribution 0, 512 with distribution 1

In a coefficient beat the word in bits 31:0 goes to the even address.

Sample blocks go to bank 0, bank 1, bank 0 and so on. A sample block waits
until the array has released its bank. Meanwhile the input buffer takes up to
two of its beats, and ``s_axis_tready`` is low for the rest and for the
blocks behind it. A coefficient
block is accepted at one beat every two cycles at most. After reset the first
sample block goes to bank 0 and the array reads bank 0 first.

Bank reads
~~~~~~~~~~

The array reads the bank most recently filled and not yet released, from word
0 (sample 0) on. In SIMD mode a read takes one word in every slice. In
systolic mode a read takes one sample in slice 0, sample k being half k mod 2
of word floor(k/2).

The read pointer counts reads and is not limited by the block's length. A read
past the end of the block returns whatever the bank holds at that address, and
the pointer wraps after word 255 (sample 511). A change of mode between two
releases keeps the count. A ``release`` sets the read pointer to the start of
the other bank.

Flow control
------------

``op_ready`` is a register. It is 1 while the array could accept any word,
counting the word accepted on the same edge. When one of the resources below
is missing for some word, it falls at most one word later.

.. list-table::
   :header-rows: 1

   * - word
     - waits while
   * - every word
     - a configuration transfer is pending
   * - ``read`` set
     - the bank that the read would use is not full
   * - ``release`` set
     - the bank that it returns is not full
   * - ``CLOAD``
     - a ``CSTREAM`` is not yet matched by a complete coefficient block, or a
       coefficient block is being written, which is from the edge that takes
       its first beat until its last word is in the bank
   * - ``CSTREAM``
     - three ``CSTREAM`` words are already unmatched
   * - ``MAC`` with ``emit`` and at least one PE in both masks
     - the output FIFO has no entry left for it after every emitting operation
       already accepted

While ``op_valid`` is 1 and ``op_ready`` is 0, the array decodes the presented
word and raises ``op_ready`` within two cycles once that word's own resources
are there. An operation that reads no bank is therefore never held up by an
empty bank, and an operation that emits nothing is never held up by a full
FIFO. While a resource stays missing, such words are accepted at one every two
cycles, because ``op_ready`` falls again after each of them.

A word that waits for a block is accepted at most 9 cycles (a read) or 18
cycles (``CSTREAM`` or ``CLOAD``) after the block's last beat. A block that
follows others closely waits for them to be written, and then this grows to
17 cycles for a read and 36 for ``CSTREAM`` or ``CLOAD`` behind one block, and
to 28 and 47 behind two or more. The same bounds hold for a block behind a
sample block that waits for its bank.

Each ``CSTREAM`` is matched with one coefficient block, in order, whichever
comes first. A block that completes before its ``CSTREAM`` is accepted still
counts, and at most eight coefficient blocks may complete ahead of their
``CSTREAM`` words.

Results and stream output
-------------------------

An emitting ``MAC`` gives one result for each PE in both masks, in order of PE
number, and the results of later operations follow. Two results make a beat,
and the results of one operation can share a beat with the next operation's.
``m_axis_tlast`` is set on the beat that holds the last result of a ``MAC``
with ``last``. If that result is in bits 31:0, the beat is sent at once with
bits 63:32 zero.

The output FIFO holds the results of eight operations, and the packer and the
output register at least those of a ninth. An emitting operation is accepted at
most once every 2.2 cycles on average, since the eight FIFO credits return
about 18 cycles after they are taken. A FIR with T = 1 or 2 therefore gives an
output every 2.2 or 2.4 cycles. While ``m_axis_tvalid`` is 0, ``m_axis_tdata`` and ``m_axis_tlast``
hold their last value. After ``rst_n`` they are 0.

Requests on one resource
------------------------

.. list-table::
   :header-rows: 1

   * - meeting
     - outcome
   * - a read and the fill of the same bank
     - they cannot meet, because the read waits in ``op_ready`` until the bank
       is full
   * - a coefficient load and a coefficient block
     - the block waits for loads in flight, and loads wait for the block
   * - an emit and a full output FIFO
     - the emitting word waits in ``op_ready``
   * - a configuration transfer and operations in flight
     - the transfer waits for the drain, and new words wait for the transfer
   * - two ``ring_update`` pulses during one transfer
     - the second is ignored
   * - ``rst_ring_n`` during a transfer
     - the array keeps either the old or the complete new configuration,
       never a mixture
   * - ``rst_n`` during a transfer
     - the transfer completes after the reset, with the complete new word
   * - a distribution change and a block in progress
     - the block keeps the distribution of its first beat
   * - a ``CLOAD`` whose coefficient block is on the stream behind a sample
       block that waits for a release sent after the ``CLOAD``
     - forbidden; the array stops
   * - a ``CSTREAM`` sent while three are unmatched, when the next
       coefficient block on the stream is behind a sample block that waits
       for a release sent after that ``CSTREAM``
     - forbidden; the array stops

Resets
------

``rst_n`` and ``rst_ring_n`` are asserted asynchronously and released
synchronously inside the array. Both are held inactive inside the array while
``scan_mode`` is 1.

``rst_n`` clears the ``clk`` domain:

- accumulators and switch outputs, to zero
- the banks, to free and empty, and the read pointer
- the output FIFO and the coefficient-block matching
- the active configuration, to all zeros, so every PE is disabled and nothing
  is emitted

``s_axis_tready``, ``m_axis_tvalid`` and ``op_ready`` are 0 during the reset.
``op_ready`` and ``s_axis_tready`` stay 0 for two to eight cycles after
``rst_n`` rises, and ``op_ready`` stays 0 longer after a reset that meets a
transfer, until the new word is in effect. Coefficient files, windows and SRAM contents are not cleared.
A coefficient block that ``rst_n`` cuts leaves the addresses that it writes
unknown.
The ring, its shift register and its shadow keep running and keep their
contents, so a ``ring_update`` pulse without shifting restores the word still
held in the shift register.

A ``rst_n`` that begins within 16 ``clk_ring`` cycles after an update, or
while that update's transfer or a capture begun within those cycles is in
flight, leaves the complete new word after the reset, and one that begins
more than 17 cycles after the last update leaves the all-zero word. In
between, either word is left. Where the new word is left, the transfer is
repeated and the word takes effect about 20 ``clk`` cycles after ``rst_n``
rises.

While ``rst_n`` is asserted, ``ring_update`` is ignored if the reset leaves
the new word, except on its first three ``clk_ring`` edges, where an update
is taken and its word is the one that takes effect. During any other reset
the first update is taken and its word takes effect after the reset, and
later ones are ignored. A transfer that ``rst_n`` repeats or holds ends by
the 11th ``clk_ring`` edge after ``rst_n`` rises, and ``ring_update`` is
ignored until then.

``rst_ring_n`` clears the shift register, ``ring_out`` and the transfer
handshake. After ``rst_ring_n`` rises, shifts take effect from the third
``clk_ring`` edge, and updates and captures from the fifth. The shadow register is not cleared. The ``clk`` domain keeps
running.

Ports of ``pea_tile``
---------------------

A tile holds PE(0,c) in its north half and PE(1,c) in its south half. Buses
that carry both rows put row r at the offset given. All inputs are driven by
registers in ``pea_top`` (the switch inputs by the neighbour tile's
registers), and every output is a register.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - function
   * - ``clk``, ``rst_n``
     - 1
     - in
     - clock, and reset synchronised at the top and registered once more
       inside
   * - ``scan_en``, ``scan_mode``
     - 1
     - in
     -
   * - ``scan_in``, ``scan_out``
     - 2
     - in, out
     - two chains
   * - ``cfg_source``
     - 6
     - in
     - row r at 3r
   * - ``cfg_enable``, ``cfg_emit``
     - 2
     - in
     - bit r for row r
   * - ``issue_mac``, ``issue_cload``
     - 1
     - in
     - the operation executes on the next edge
   * - ``issue_entry``
     - 3
     - in
     - coefficient entry (``MAC``) or entry written (``CLOAD``)
   * - ``issue_source``, ``issue_send``
     - 2
     - in
     - as in the ``MAC`` word
   * - ``issue_emit``
     - 1
     - in
     -
   * - ``issue_rows``
     - 2
     - in
     - as in the ``CLOAD`` word
   * - ``feed_sample``
     - 64
     - in
     - sample operand, row r at 32r, with the issue
   * - ``feed_coef``
     - 32
     - in
     - coefficient word, with the issue
   * - ``feed_bcast``
     - 32
     - in
     - broadcast word, one cycle after the issue
   * - ``sw_w_in``, ``sw_e_in``
     - 160
     - in
     - switch inputs from the west and east neighbours, row r at 80r
   * - ``sw_w_out``, ``sw_e_out``
     - 160
     - out
     - switch outputs towards west and east (equal copies), row r at 80r
   * - ``res_valid``
     - 2
     - out
     - a result of row r, three cycles after the execution edge
   * - ``res_data``
     - 64
     - out
     - results, row r at 32r

An 80-bit switch word is ``{re[39:0], im[39:0]}``.

.. list-table:: Tile pipeline, counted from the execution edge
   :header-rows: 1

   * - edge
     - registers
   * - 0 (X)
     - operands, coefficient-file write
   * - 1 (M)
     - four products, broadcast word
   * - 2 (A)
     - accumulators and switch outputs
   * - 3 (R)
     - rounded result, ``res_valid``
