Interface of polar_decoder
==========================

The block decodes one PDCCH candidate at a time. Candidates arrive on the LLR
input as a descriptor beat followed by N/16 beats of channel LLRs, wait in a
queue of eight, and leave on the DCI output as a status beat and, for a
passing candidate, the payload. Software loads the code tables and enables
decoding over the register ring. Everything here is visible at the ports, so a
testbench can be written from this page and the reference model alone.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - south (middle)
     - core clock, 850 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``llr_in_valid``
     - in
     - 1
     - core_clk
     - west
     - input beat valid
   * - ``llr_in_ready``
     - out
     - 1
     - core_clk
     - west
     - input beat accepted when valid and ready are both high
   * - ``llr_in_first``
     - in
     - 1
     - core_clk
     - west
     - beat is a descriptor
   * - ``llr_in_data``
     - in
     - 96
     - core_clk
     - west
     - descriptor or 16 LLRs
   * - ``dci_out_valid``
     - out
     - 1
     - core_clk
     - east
     - output beat valid
   * - ``dci_out_ready``
     - in
     - 1
     - core_clk
     - east
     - output beat taken when valid and ready are both high
   * - ``dci_out_first``
     - out
     - 1
     - core_clk
     - east
     - beat is a status beat
   * - ``dci_out_last``
     - out
     - 1
     - core_clk
     - east
     - final beat of a result
   * - ``dci_out_data``
     - out
     - 64
     - core_clk
     - east
     - status or payload
   * - ``ring_clk``
     - in
     - 1
     -
     - north
     - register ring clock, 200 MHz, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - north
     - ring reset, active low
   * - ``ring_in_valid``
     - in
     - 1
     - ring_clk
     - north
     - ring byte valid
   * - ``ring_in_data``
     - in
     - 8
     - ring_clk
     - north
     - ring byte from the previous node
   * - ``ring_out_valid``
     - out
     - 1
     - ring_clk
     - north
     - ring byte valid
   * - ``ring_out_data``
     - out
     - 8
     - ring_clk
     - north
     - ring byte to the next node
   * - ``scan_en``
     - in
     - 1
     -
     - north
     - scan shift enable, held at 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     -
     - north
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - north
     - scan chain outputs, tied low in the RTL and driven by the last flop of
       each chain in the netlist of the flow, where they also toggle in
       functional mode

Every output is driven from a flop. Every input is registered before it
reaches more than a few gates, except ``dci_out_ready``, which steers the
output beat register directly.

LLR input
---------

A beat moves when ``llr_in_valid`` and ``llr_in_ready`` are high at a rising
edge of ``core_clk``. A candidate is one descriptor beat, with
``llr_in_first`` set, followed by N/16 LLR beats with ``llr_in_first`` clear.

.. list-table:: Descriptor, ``llr_in_data`` on the first beat
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 1:0
     - ``size``
     - DCI size index, selects A, K and the decode order
   * - 3:2
     - ``shape``
     - code shape index 0 to 2, selects N and the frozen mask
   * - 7:4
     - ``log2_n``
     - log2 of the mother code length, 5 to 9
   * - 23:8
     - ``rnti``
     - RNTI that masks the last 16 CRC bits, bit 23 is x0
   * - 39:24
     - ``tag``
     - returned in the status beat
   * - 95:40
     - reserved
     - ignored

LLR j of beat b (j = 0 to 15, b = 0 to N/16 - 1) is channel LLR 16b + j, in
bits 6j+5 to 6j, 6-bit two's complement. A positive LLR favours a 0. LLR i is
the soft value of code bit x_i of the mother code after de-rate-matching, so
punctured bits carry 0 and shortened bits a large positive value.

Framing
~~~~~~~

* A descriptor is checked against the configuration registers (see Tables)
  when the loader queues it. A rejected descriptor still takes a queue slot
  and gives a one-beat error result in order. The beats that follow it, up to
  the next descriptor, are accepted and discarded.
* A descriptor that arrives before the previous accepted candidate has all its
  N/16 LLR beats ends that candidate with error code 6 (short candidate). The
  new descriptor is then checked as usual.
* An LLR beat that arrives when no candidate is open, or after a candidate has
  all its beats, is accepted, discarded and counted in ``FRAMING_ERRORS``. The
  beats that follow a rejected descriptor are not counted.
* ``llr_in_ready`` is low during a core reset and in some cycles in which the
  channel buffer is busy. While the queue holds eight candidates, the loader
  takes the next descriptor and at most one beat after it, and then holds
  ``llr_in_ready`` low until a slot frees. It does the same while decoding is
  disabled (see Registers). A sender must hold a beat until it is taken.

Queue and channel buffer
~~~~~~~~~~~~~~~~~~~~~~~~

The queue holds eight candidates, including the one being decoded. Slot q of
the queue owns words 8q to 8q+7 of both channel macros. The first half of a
candidate's LLRs (indices 0 to N/2-1) goes to ``u_chan_lo`` and the second
half to ``u_chan_hi``, 32 LLRs a word, so that every code length reads a
facing word pair at its root. Two beats make one word. The decoder reads a
word pair once every eight cycles at most and the loader writes in the other
cycles, so loading and decoding overlap with no effect on results. The order
in which a load and a decode use the channel macros in one cycle is fixed by
the channel buffer (the read wins) and is not visible at the ports except
through ``llr_in_ready``.

DCI output
----------

Results leave in the order in which their descriptors were accepted. An
offered beat keeps its data and flags unchanged until it is taken. Each
result begins with a status beat (``dci_out_first`` set). A passing result is
followed by ceil(A/64) payload beats. ``dci_out_last`` marks the final beat,
so a failing or rejected result is a single beat with both flags set.

.. list-table:: Status beat
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - ``tag``
     - descriptor tag
   * - 17:16
     - ``size``
     - descriptor size index
   * - 19:18
     - ``shape``
     - descriptor shape index
   * - 20
     - ``pass``
     - a path survived every CRC bit
   * - 21
     - ``early_end``
     - every path was dropped at a CRC bit
   * - 22
     - ``error``
     - the candidate was rejected or not decoded
   * - 25:23
     - ``error_code``
     - see below, 0 when ``error`` is clear
   * - 31:26
     - reserved
     - 0
   * - 40:32
     - ``fail_index``
     - leaf index u of the CRC bit that dropped the last path, 0 unless ``early_end``
   * - 47:41
     - reserved
     - 0
   * - 57:48
     - ``best_metric``
     - lowest metric of the live paths when decoding ended, 0 on error
   * - 63:58
     - reserved
     - 0

.. list-table:: Error codes, the first that applies
   :header-rows: 1

   * - Code
     - Cause
   * - 1
     - size configuration not valid
   * - 2
     - shape index 3, or shape configuration not valid
   * - 3
     - ``log2_n`` outside 5 to 9
   * - 4
     - ``log2_n`` differs from the shape configuration
   * - 5
     - N = 32, or K greater than N
   * - 6
     - short candidate
   * - 7
     - information count of the frozen mask differs from K

Payload beat m carries payload bits a_64m to a_64m+63 in bits 0 to 63, a_0
being the first payload bit of TS 38.212 section 7.3.1. Bits past A are 0.

When early end happens at a CRC bit, ``best_metric`` is the lowest metric of
the paths that were live before that bit. A result cut off by a core reset
ends without ``dci_out_last``, and the next beat after the reset is a status
beat.

Register ring
-------------

Nodes of the modem's ring are chained from ``ring_out`` to ``ring_in`` and
addressed by hop count, so both instances of the block are identical. A frame
is a run of bytes with ``ring_in_valid`` high in every cycle, and frames are
separated by at least one idle cycle. The ring master keeps at most one
request outstanding on the whole ring.

.. list-table:: Request frame
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - bit 7 = 0 (request), bits 6:0 = hop count
   * - 1
     - bit 7 = write, bit 6 = table space, bits 5:0 = 0
   * - 2
     - word address
   * - 3 to 10
     - write data, least significant byte first (writes only)

.. list-table:: Response frame
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - bit 7 = 1 (response), bits 1:0 = status, other bits 0
   * - 1
     - command byte of the request
   * - 2
     - address byte of the request
   * - 3 to 10
     - read data, least significant byte first (reads only, 0 on error)

A node that receives a request with hop count 0 consumes it and sends its
response frame on ``ring_out``. A request with a hop count above 0 is passed
on with the count reduced by one, and a response is passed on unchanged. A
passed byte leaves one ``ring_clk`` cycle after it arrives, so a frame that
was cut short upstream (by a ring reset, for example) is passed on as short
as it came.

A request frame that ends before the last byte that its command needs (byte 2
of a read, byte 10 of a write) is dropped with no response and changes
nothing. Bytes after that last byte are ignored.

.. list-table:: Response status
   :header-rows: 1

   * - Status
     - Meaning
   * - 0
     - done
   * - 1
     - core in reset, nothing was done
   * - 2
     - table access while the decoder is not idle, nothing was done
   * - 3
     - no register at this address, or a write to a read-only register

Registers
~~~~~~~~~

Registers are 64 bits wide. Reserved bits read 0 and ignore writes. A core
reset returns every register to its reset value.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``CONTROL``
     - RW
     - 0
     - bit 0 ``DECODE_ENABLE``
   * - 0x01
     - ``STATUS``
     - RO
     - 0x3
     - bit 0 ``IDLE``, bit 1 ``QUEUE_EMPTY``, bit 2 ``BUSY`` (candidate in
       flight), bit 3 ``OUTPUT_PENDING``, bits 7:4 queue count, bits 11:8 size
       valid bits, bits 23:12 shape valid bits (bit 12 + 3s + h for size s and
       shape h)
   * - 0x02
     - ``RESULT_COUNT``
     - RO
     - 0
     - bits 31:0 status beats sent
   * - 0x03
     - ``FRAMING_ERRORS``
     - RO
     - 0
     - bits 15:0 discarded beats, bits 31:16 short candidates, both saturating

``IDLE`` is set when ``DECODE_ENABLE`` is 0, the queue is empty and no
candidate is in flight. Results can still wait at the output
(``OUTPUT_PENDING``) while ``IDLE`` is set. While ``DECODE_ENABLE`` is 0 the loader queues no new
candidate, and every candidate already queued is decoded and its result
delivered. The loader still takes the LLR beats of a queued candidate and
stray beats. It takes the next descriptor and at most one beat after it, and
then holds ``llr_in_ready`` low until ``DECODE_ENABLE`` is set again. That
descriptor is queued and checked only then, against the configuration of that
moment. ``IDLE`` therefore rises while the sender keeps offering beats, and it
stays set until software sets ``DECODE_ENABLE``.

Tables
~~~~~~

The table space holds the 256 words of ``u_table``. A table read or write is
done only while ``IDLE`` is set, and otherwise gets status 2 and changes
nothing, so a candidate in flight always decodes with the table that it
started with. A write to words 164 to 179 also updates the loader's copy of
that configuration, which a core reset clears to not valid. The macro
contents survive a core reset, and a table read returns each word as written.
``STATUS`` shows every configuration as not valid, and descriptors that use it
are rejected, until it is written again.

.. list-table:: Table map
   :header-rows: 1

   * - Words
     - Contents
     - Layout
   * - 0 to 83
     - decode orders, 21 words per size, size s from word 21s
     - byte b of word 21s + w is P(8w + b), the position in the CRC-attached
       sequence of the (8w + b)-th information bit in leaf order
   * - 84 to 163
     - frozen masks, shared by the twelve shapes
     - mask bit i (1 = information bit u_i) is bit i mod 64 of word base + i/64
   * - 164 to 167
     - size configuration, size s at word 164 + s
     - bits 7:0 A, bits 15:8 K, bits 39:16 initial syndrome, bit 63 valid
   * - 168 to 179
     - shape configuration, size s and shape h at word 168 + 3s + h
     - bits 3:0 log2 N, bits 15:8 mask base word, bit 63 valid
   * - 180 to 249
     - CRC columns x^d mod g(x), d = 24 to 163
     - column d in word 180 + (d - 24)/2, bits 23:0 for even d and bits 55:32
       for odd d, bit 23 being the coefficient of x^23
   * - 250 to 255
     - spare
     -

The shape index of the descriptor picks one of the three shapes of its size.
P(j) below A is payload bit a_P(j). P(j) of A or more is CRC parity bit
p_P(j)-A. The initial syndrome is the CRC remainder of the 24 leading ones
for that A. The columns are shared by all sizes, and payload bit a_i uses
column A - 1 - i + 24.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``core_rst_n``
     - 40 ns
     - drops the queue, the candidate in flight and undelivered results,
       clears the core registers and marks every configuration not valid. The
       ring keeps passing frames, and a request to this node during the reset
       gets status 1.
   * - ``ring_rst_n``
     - 40 ns
     - stops the ring node, which passes nothing and drives ``ring_out_valid``
       low. The decoder goes on.

Each reset pin is sampled by a two-stage synchronizer in its own clock
domain, and no other flop or clock gate sees the pin. Assertion and release
therefore both take effect on clock edges of that domain. The length covers
the synchronizer and three cycles of the other clock to see it, with both
clocks running at their functional periods, so neither clock may stop while
a reset is asserted. The two resets are independent, and either may be
released first.

* ``llr_in_ready`` and ``dci_out_valid`` are low from the third ``core_clk``
  edge after ``core_rst_n`` falls until at least two edges after it rises. A
  beat offered in the first cycle after the reset ends waits until it is
  taken.
* ``ring_out_valid`` is low from the third ``ring_clk`` edge after
  ``ring_rst_n`` falls until the reset ends.
* A core reset leaves ``DECODE_ENABLE`` at 0, so the loader holds the first
  descriptor that arrives after it until software has loaded the
  configuration and set ``DECODE_ENABLE``.
* After a ring reset ends, the ring node ignores bytes until it sees
  ``ring_in_valid`` low in a cycle after its own reset has been released.
  A frame that starts in the first three ``ring_clk`` cycles after
  ``ring_rst_n`` rises can therefore be lost whole, with no response, and the
  master repeats it after its time-out. A frame that starts later is served.
* A request being served when the core reset asserts is answered with status
  1, or with status 0 if the core had already completed it. A read answered
  with status 0 always carries the value read before the reset.
* A ring reset during a request drops that request. If it was a write, the
  core either completes it or never sees it.

Ordering
--------

.. list-table:: Requests that meet on one resource
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - channel macros
     - loader write and decoder read in one cycle
     - the read is done, the write waits a cycle, no result changes
   * - ``u_table``
     - ring access and decoder read
     - cannot meet, because ring access is refused unless ``IDLE``
   * - ``u_table``
     - table write while not idle
     - status 2, the table and every result unchanged
   * - core registers
     - ring request during a core reset
     - status 1
   * - ``CONTROL``
     - clearing ``DECODE_ENABLE`` with candidates queued
     - every queued candidate completes and is delivered, the next descriptor
       waits at the input
   * - DCI output
     - two results ready
     - delivered in descriptor order
