Karpathos-FEC interface
=======================

This is what is seen at the ports of ``karpathos_fec`` and at the registers
that the ring reaches. The testbench checks the block against it. Timing
figures are in cycles of the named clock.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - clock
     - description
   * - ``clk_core``
     - in
     - 1
     - south
     - 
     - core clock
   * - ``rst_core_n``
     - in
     - 1
     - south
     - async
     - core reset, active low
   * - ``clk_ring``
     - in
     - 1
     - south
     - 
     - register ring clock
   * - ``rst_ring_n``
     - in
     - 1
     - south
     - async
     - ring reset, active low
   * - ``llr_in_valid``
     - in
     - 1
     - west
     - ``clk_core``
     - a beat is offered
   * - ``llr_in_sof``
     - in
     - 1
     - west
     - ``clk_core``
     - the beat is the first tile of a frame
   * - ``llr_in_data``
     - in
     - 64
     - west
     - ``clk_core``
     - one tile of 16 channel LLRs
   * - ``llr_in_ready``
     - out
     - 1
     - west
     - ``clk_core``
     - the block takes the offered beat
   * - ``dec_out_valid``
     - out
     - 1
     - east
     - ``clk_core``
     - a decoded beat is offered
   * - ``dec_out_sof``
     - out
     - 1
     - east
     - ``clk_core``
     - the beat is the first payload row of a frame
   * - ``dec_out_data``
     - out
     - 64
     - east
     - ``clk_core``
     - one payload row, bits 56 to 0
   * - ``dec_out_ready``
     - in
     - 1
     - east
     - ``clk_core``
     - the receiver takes the offered beat
   * - ``ring_in_valid``
     - in
     - 1
     - south
     - ``clk_ring``
     - a ring beat is offered
   * - ``ring_in_data``
     - in
     - 16
     - south
     - ``clk_ring``
     - ring beat
   * - ``ring_out_valid``
     - out
     - 1
     - south
     - ``clk_ring``
     - a ring beat is returned
   * - ``ring_out_data``
     - out
     - 16
     - south
     - ``clk_ring``
     - ring beat
   * - ``scan_en``
     - in
     - 1
     - south
     - 
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 9
     - south
     - 
     - chain inputs, bit 8 is the ``clk_ring`` chain
   * - ``scan_out``
     - out
     - 9
     - south
     - 
     - chain outputs, bit 8 is the ``clk_ring`` chain

Transfers
---------

Both data ports are valid/ready ports: a beat moves on a rising edge of
``clk_core`` where valid and ready are both 1. An offered beat of
``dec_out`` is held unchanged until it is taken. ``llr_in_valid`` may fall
without the beat being taken.

LLR input and framing
^^^^^^^^^^^^^^^^^^^^^

The block owns the framing of its input, so that a partition always receives
exactly 256 tiles:

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - after a core reset, beats before the first start-of-frame
     - taken and dropped; one framing error for the run of dropped beats
   * - beat with ``llr_in_sof`` while no frame is open
     - opens frame ``k``, which goes to partition ``k mod 6``
   * - 256th beat of a frame
     - closes the frame
   * - beat without ``llr_in_sof`` while no frame is open
     - taken and dropped; one framing error for each run of such beats.
       Idle cycles do not end a run. Only a frame that opens, or a core
       reset, ends it.
   * - beat with ``llr_in_sof`` while a frame is open (early start)
     - the open frame is completed with zero tiles, during which
       ``llr_in_ready`` is 0, and counted as one framing error; the beat then
       opens the next frame

A frame padded with zero tiles is decoded like any other. ``llr_in_ready``
also stays 0 while the partition that the next frame goes to has no free
slot, and while the core domain is in reset.

Decoded output
^^^^^^^^^^^^^^

Frames leave in the order in which they were opened, 57 beats each, the first
with ``dec_out_sof``. ``dec_out_ready`` may be held low for any time; the
block then stops taking input once its buffers are full.

Register ring
-------------

The ring carries 16-bit beats on ``clk_ring``. A packet is two beats, a
header and a data word, each offered for one cycle with ``ring_in_valid``
high; beats need not be consecutive. Every request returns one response
packet on ``ring_out``, and only one packet may be outstanding. A packet is
outstanding until the cycle in which its response's data word is on
``ring_out``, and a beat in that cycle starts the next packet. Beats that
arrive while a packet is outstanding, one in the cycle of the response's
header included, are dropped and counted in ``RING_OVERRUNS``. A ring reset
ends the outstanding packet.

.. list-table::
   :header-rows: 1

   * - header bits
     - field
     - values
   * - 15:14
     - type
     - 0 read request, 1 write request, 2 read response, 3 write response
   * - 13
     - status
     - in a response, 1 if the register's clock domain was in reset (see
       Core-domain registers and resets). The status bit of a request is
       ignored.
   * - 12:10
     - node
     - 0 to 5 partition P0 to P5, 6 and 7 the hub
   * - 9:0
     - address
     - register address

The hub turns the node number of a partition into its position along the
ring (P0 0, P1 1, P2 2, P5 3, P4 4, P3 5). Each partition node counts a
request's position down by one as it passes it on, and takes the request
whose position has reached zero, so the six identical partitions need no
number of their own.

The data word of a write request is the value to write; the response returns
it unchanged. The data word of a read request is ignored; the response carries
the register value, or 0 when the status bit is set. A response keeps the
request's node and address. A write to a read-only or unused address is
ignored, and a read of an unused address returns 0, both with status 0.

The time from the last beat of a request to the first beat of its response is
not fixed; it is at most 64 ``clk_ring`` cycles.

A packet of a response type sent to node 0 to 5 comes back unchanged, beat by
beat as it passes the ring, with no access made. A packet of a response type
sent to the hub is answered as a request, one of type 2 as a read request and
one of type 3 as a write request.

Core-domain registers and resets
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Weights and counters live in the ``clk_core`` domain. While that domain is in
reset, a request to one of them is answered by the ring logic with status 1:
a write is dropped and a read returns 0. With a core period longer than half
the ring period, an access that meets the end of a core reset may be made
although it is answered with status 1.

The status 1 answer also holds for a request that was in progress when the
core reset started. After its reset the core side takes no request until it
has seen the request low, so a write made just before the reset is not made
again after it. The register then holds its reset value and the response has
status 1.

After a core reset the first access is made normally once the core side has
left reset. For up to three ``clk_ring`` cycles after the core reset ends, an
access may still be answered with status 1. Requests to unused addresses are
answered by the ring logic itself with status 0, also during a core reset,
while a write to a read-only core-domain register during a core reset is
answered with status 1.

Partition registers (node 0 to 5)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
     - reset
     - description
   * - 0x000 + h
     - ``ALPHA[h]``
     - RW
     - 3:0
     - 0, 2, 3, 4, 5, 6, 7, 8
     - extrinsic weight of half-iteration ``h``, in eighths
   * - 0x008 + h
     - ``BETA[h]``
     - RW
     - 2:0
     - 2, 3, 4, 4, 5, 6, 7, 7
     - reliability of an uncontested decision in half-iteration ``h``
   * - 0x010
     - ``FRAMES_IN``
     - RO
     - 15:0
     - 0
     - frames received by this partition, wraps
   * - 0x011
     - ``FRAMES_OUT``
     - RO
     - 15:0
     - 0
     - frames sent to the top in full, wraps
   * - 0x012
     - ``SLOT_STATE``
     - RO
     - 5:0
     - 0
     - two bits a slot: 0 free, 1 receive (until the frame starts decoding),
       2 decode, 3 drain

Unnamed bits read 0. A weight write applies to every frame opened after its
response has left ``ring_out``. A frame opened before that may decode with
the old or the new value (the order is free), but it uses one set for all
eight half-iterations, the set that was in the registers when its
half-iteration 0 started. To give a known set of frames new weights, write
them while no frame is in flight.

Hub registers (node 6 or 7)
^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
     - domain
     - description
   * - 0x000
     - ``ID``
     - RO
     - 15:0
     - ``clk_ring``
     - 0x4B46
   * - 0x001
     - ``FRAMES_IN``
     - RO
     - 15:0
     - ``clk_core``
     - frames opened by the distributor, wraps
   * - 0x002
     - ``FRAMES_OUT``
     - RO
     - 15:0
     - ``clk_core``
     - frames whose last beat left ``dec_out``, wraps
   * - 0x003
     - ``FRAMING_ERRORS``
     - RO
     - 15:0
     - ``clk_core``
     - framing errors, wraps
   * - 0x004
     - ``RING_OVERRUNS``
     - RO
     - 15:0
     - ``clk_ring``
     - beats dropped at ``ring_in`` while a packet was outstanding, wraps

Resets
------

Both resets are asynchronous at the ports and are synchronized inside, and
each must be held low for at least three cycles of its domain's clock. A
port first sampled low at rising edge n of that clock holds every flop of its
domain in reset from edge n + 6, and a port first sampled high at edge n lets
them take transfers from edge n + 6, the release. Transfers at edges n to
n + 5 after a port is first sampled low still take place and belong to the
traffic that the reset drops.

.. list-table::
   :header-rows: 1

   * - reset
     - what it does
     - ports while it is asserted
   * - core reset alone
     - empties every slot, drops frames in flight, the skid buffer and the
       output FIFO, clears the core-domain counters, restores the weights to
       their reset values
     - ``llr_in_ready`` 0, ``dec_out_valid`` 0
   * - ring reset alone
     - drops ring packets in flight, clears ``RING_OVERRUNS``; weights and
       counters are kept
     - ``ring_in_*`` ignored, ``ring_out_valid`` 0

No port takes a transfer while the logic behind it is in reset. After a core
reset ``llr_in_ready`` rises within 8 cycles of the release, and a beat
offered in the first cycle that it is high is taken. After a ring reset a
beat sampled at the release edge or later is taken.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ring access during a core reset, or while it is held
     - answered with status 1, write dropped, read 0 (at the end of the
       reset, see Core-domain registers and resets)
   * - weight write while frames decode
     - applies to frames that start later
   * - counter read while it counts
     - order free: the value before or after the event. A partition counts a
       frame in ``FRAMES_IN`` at its 256th beat, and ``FRAMING_ERRORS``
       counts an early start when its padding ends.
   * - early start-of-frame
     - see the framing table
   * - ``dec_out_ready`` low
     - output stalls, then input stops; nothing is lost or reordered
   * - ``llr_in_valid`` gaps
     - a frame may arrive with gaps; it is decoded the same
   * - a ring beat while a packet is outstanding
     - dropped and counted in ``RING_OVERRUNS`` (the end of the window is
       given under Register ring)
