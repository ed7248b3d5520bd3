Karpathos-FEC specification
===========================

Karpathos-FEC is the soft-decision decoder of a product code built from two
systematic (64,57) polar codes. It sits behind the channel emulator of an
optical transport test chip and is used for error-floor measurements. It is
implemented in ASAP7 and signed off at 1.15 GHz (base revision); the ECO
revision raises the core clock to 1.2 GHz.

The block has two levels. The top level ``karpathos_fec`` receives frames of
4-bit channel LLRs, deals them round-robin to six identical hardened
partitions ``fec_partition`` (``u_partition_0`` to ``u_partition_5``) and
returns the decoded payload in frame order. Each partition keeps its frames in
SRAM as 4x4-symbol tiles, so that a row and a column of the frame are read the
same way, and runs four iterations of a row and a column half-iteration on
every frame.

This document is the specification that the RTL, the reference model
(``model/``) and the testbench are written from. The ports and the registers
that the ring reaches are specified in ``interface.rst``.

Code
----

The component code is the polar code of length 64 with generator
``G = F^(x)6``, ``F = [[1,0],[1,1]]``, so that ``x_j`` is the XOR of all
``u_i`` with ``j AND i = j``. The frozen set is fixed at bit indices
{0, 1, 2, 4, 8, 16, 32}, the indices of Hamming weight at most one. These are
the seven least reliable positions of the 64-bit polar sequence of 3GPP TS
38.212, Section 5.3.1.2. The code they leave is the (64,57,4) Reed-Muller code
RM(4,6), an extended Hamming code, so the product code has the parameters of
the BCH(64,57) product code studied in Piriou, "Apport de la modélisation et
de la synthèse haut niveau dans la conception d'architecture flexible dédiée
aux turbocodes en blocs", Section 2.3.

The code is used in systematic form: the information set ``A`` (the 57
non-frozen indices) is also the set of codeword positions that carry the
payload. A frame is a 64x64 array of symbols. The payload sits at the 57 x 57
positions whose row and column both lie in ``A``; the other positions are
row and column parity. Every row and every column is a codeword.

Numbers
-------

All arithmetic is integer and is specified exactly, because the model and the
RTL must agree bit for bit.

.. list-table::
   :header-rows: 1

   * - quantity
     - format
     - range
   * - channel LLR ``R`` (C array, LLR input port)
     - 4-bit sign-magnitude, bit 3 is the sign
     - -7 to +7
   * - extrinsic ``W`` (X array)
     - 4-bit sign-magnitude
     - -7 to +7
   * - hard decision (X array, last half-iteration)
     - bit 0 of the symbol, bits 3 to 1 zero
     - 0, 1
   * - weight ``alpha(h)``
     - 4-bit unsigned, in eighths
     - 0 to 15/8
   * - reliability ``beta(h)``
     - 3-bit unsigned, LLR units
     - 0 to 7
   * - combined LLR ``R'`` and every core LLR
     - 6-bit sign-magnitude, bit 5 is the sign, 5-bit magnitude
     - -31 to +31
   * - path metric ``PM``
     - 11-bit unsigned, saturating, 2047 stands for a dead path
     - 0 to 2047

A positive LLR favours bit 0. A sign-magnitude value with magnitude 0 is zero
whatever its sign bit; the sign bit of a zero LLR still decides the hard
decision (see ``hd`` below), so the model keeps it.

Combiner
^^^^^^^^

For half-iteration ``h`` (0 to 7) and symbol ``(r, c)``::

    t    = alpha(h) * W(r, c)               (signed, -105 to +105)
    aw   = (t + 4) >> 3                     (arithmetic shift, rounds half up)
    R'   = R(r, c) + aw                     (|R'| <= 20)

In half-iteration 0 the X array is not read and ``W`` is taken as zero.
``R'`` is converted to the core format with a sign bit of 1 only for negative
values and the magnitude saturated at 31.

Core arithmetic
^^^^^^^^^^^^^^^

With ``a = (sa, ma)`` and ``b = (sb, mb)`` in sign-magnitude:

- ``f(a, b) = (sa XOR sb, min(ma, mb))``.
- ``g(a, b, u)``, the value of ``b + (1 - 2u) a``: let ``sa' = sa XOR u``. If
  ``sa' = sb`` the result is ``(sb, min(31, ma + mb))``. Otherwise, if
  ``mb >= ma`` it is ``(sb, mb - ma)``, else ``(sa', ma - mb)``.
- ``hd(L)`` is the sign bit of ``L``.
- ``pen(L, u)`` is the magnitude of ``L`` when ``u != hd(L)``, else 0.
- Metric addition saturates at 2047.

A chain of min-sum ``f`` stages over ``2^k`` values is equal to the product of
their signs and the minimum of their magnitudes; the RTL may compute it either
way.

List decoding
-------------

Each codeword is decoded by successive-cancellation list decoding with a list
of four paths, on the standard binary tree: a node of size ``2n`` with LLRs
``A[0..2n)`` gives its left child ``f(A[k], A[k+n])`` and its right child
``g(A[k], A[k+n], s[k])``, where ``s`` is the codeword of the left child, and
the codeword of the node is ``(left XOR right, right)``.

Decision slots
^^^^^^^^^^^^^^

The decoder works in 58 steps. Step 0 descends from the channel LLRs to bit 0
with ``f`` stages only. Bits 0 and 1 are frozen and are passed with no metric,
since only path 0 exists then and their penalty would be the same for every
later path. Every other frozen bit ``k`` (2, 4, 8, 16, 32) is decided together
with bit ``k + 1`` in one slot. The 57 decision slots are, in order:

(2,3), (4,5), 6, 7, (8,9), 10 ... 15, (16,17), 18 ... 31, (32,33), 34 ... 63.

In a slot the decided bit ``i`` is the information bit (the second of a
pair). For a pair the LLR of the frozen bit ``L_f`` is the ``f`` of the two
LLRs of its parent node and ``L_i`` is their ``g`` with ``u_f = 0``.

Candidates and survivors
^^^^^^^^^^^^^^^^^^^^^^^^

Before slot (2,3) path 0 has metric 0 and paths 1 to 3 are dead (2047). In a
slot each path ``l`` (0 to 3) gives two candidates ``c = 2l + p``, where
``p = 0`` takes ``u_i = hd(L_i)`` and ``p = 1`` takes the other value::

    M(c) = PM(l) + pen(L_f, 0) + p * |L_i|      (pen(L_f, 0) only in a pair)

Candidate ``c1`` precedes ``c2`` when ``M(c1) < M(c2)``, or when the metrics
are equal and ``c1 < c2``. The rank of a candidate is the number of candidates
that precede it. The four candidates of rank 0 to 3 survive, and the survivor
of rank ``r`` becomes path ``r``, with metric ``M(c)``, the decisions of its
parent path and ``u_i``. All eight candidates are ranked against each other
in every slot, so the rule holds after a frozen bit, where the metrics of the
paths are no longer in order. After the last slot path 0 is the decision.

Soft output
^^^^^^^^^^^

After the last slot the four paths give codewords ``x^0`` to ``x^3``
(the polar transform of their ``u``, frozen bits zero) and metrics ``PM0``
to ``PM3``, in rank order. For every position ``j`` let ``d_j = x^0_j`` and
``sd_j = +1`` if ``d_j = 0``, else ``-1``:

- If some path disagrees, let ``l`` be the lowest path index with
  ``x^l_j != d_j``. Then ``W_j = (PM_l - PM0) * sd_j - R'_j``.
- If all four paths agree, ``W_j = beta(h) * sd_j``, with no subtraction.

``W_j`` is then clamped to -7 to +7 and written as 4-bit sign-magnitude (zero
as +0). In half-iteration 7 the X array receives ``d_j`` instead.

The rule for a bit without a competitor is taken directly as the reliability
of the decision, as in the Chase-Pyndiah decoder of Section 2.3.3 of the
reference thesis (its equation 2.3.23), and not as a soft output from which
``R'`` is then subtracted. Otherwise a bit that all paths agree on and that has
``|R'| > beta`` would get an extrinsic of the wrong sign.

Iterations and weights
^^^^^^^^^^^^^^^^^^^^^^

Every frame runs eight half-iterations: even ``h`` decodes the 64 rows, odd
``h`` the 64 columns. Half-iteration ``h`` reads ``W`` written by ``h - 1``
and overwrites it in place. The weighting follows the block turbo decoding of
the reference thesis (Section 2.3.3, equations 2.3.25 and 2.3.26): the
extrinsic is weighted by ``alpha``, and the reliability ``beta`` given to an
uncontested decision grows with the iterations. The reset values are:

.. list-table::
   :header-rows: 1

   * - h
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - alpha(h) (eighths)
     - 0
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - beta(h)
     - 2
     - 3
     - 4
     - 4
     - 5
     - 6
     - 7
     - 7

``alpha(0)`` is never used. A frame uses the weight set that was in the
registers when its half-iteration 0 started.

The decoded payload of a frame is ``d`` of half-iteration 7 at the payload
positions.

Frame format and throughput
---------------------------

An LLR input beat is one 4x4 tile of 16 symbols (64 bits). Symbol ``(r, c)``
of the tile sits in bits ``4(4r+c)+3`` down to ``4(4r+c)``, and the 256 tiles
of a frame arrive in row-major tile order, so beat ``k`` is tile
``(k / 16, k mod 16)`` and is written to SRAM address ``k`` without staging.

A decoded frame is 57 beats, one per payload row in increasing row order. Bit
``b`` (0 to 56) of a beat is the payload bit of the ``b``-th payload column in
increasing order; bits 63 to 57 are zero. Start-of-frame marks the first beat
in both directions.

A core accepts a codeword every 64 cycles. A half-iteration is 64 codewords
and a frame eight half-iterations, so a partition with ``CORES = 2`` spends
512 x 64 / 2 = 16,384 cycles per frame, and six partitions accept a frame
every 2,730.7 cycles: 4,096 coded bits per frame, 1.80 Gb/s at 1.2 GHz and
1.72 Gb/s at 1.15 GHz. The input port is busy 256 of every 2,731 cycles
(9.4%), the output port 57.

Partition
---------

Transpose store
^^^^^^^^^^^^^^^

Six ``fakeram_256x64`` macros behind the wrapper ``sram_256x64`` form three
slots. A slot is a channel array C and an extrinsic array X. Tile
``(tr, tc)`` is at address ``16 tr + tc``. A slot cycles through the states
free, receive, decode and drain:

.. list-table::
   :header-rows: 1

   * - state
     - C array
     - X array
   * - receive
     - written by the input, one tile a beat
     - idle
   * - decode
     - read by the combiner
     - read by the combiner, written by the writer
   * - drain
     - idle
     - read by the drain

Read data is registered at the macro edge before it goes to the combiner or
the drain. In the decode state the combiner reads and the writer writes share
the single port of X; the writer has priority and the combiner waits for a
free cycle. With ``CORES = 2`` this is 16 reads and 16 writes in every 128
cycles, 25% of the port.

Input combiner
^^^^^^^^^^^^^^

A tile group is the 16 tiles of one tile row (row pass) or one tile column
(column pass). The combiner reads a group from C and, after half-iteration 0,
from X, forms ``R'`` for its 256 symbols, transposes them for a column pass,
and holds the four codewords of the group. Codeword ``q`` (0 to 3) of group
``g`` is row (or column) ``4g + q``. The cores take the codewords in order,
one per core every 64 cycles, each with its ``beta(h)``, a flag for the last
half-iteration and a tag that names the slot, the half-iteration, the group
and ``q``. The combiner starts reading the next group once the last codeword
of the held group is taken.

List decoder core
^^^^^^^^^^^^^^^^^

A core (``CORES`` copies, a package constant) decodes four codewords at once,
interleaved by cycle. Its pipeline has four stages, and each carries the whole
state of one codeword (its ``R'``, the node LLRs and partial sums of its four
paths, their metrics, the slot counter and the tag):

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - D1
     - the top ``g`` stage of the slot's descent (or the ``f`` stage of step
       0), and its ``f`` stages down to eight values
   * - D2
     - the remaining ``f`` stages down to the bit's LLR, and the LLR of the
       second bit of a pair
   * - M
     - the eight candidate metrics
   * - S
     - the ranking of all eight candidates, the choice of four survivors, the
       copy of the survivors' node LLRs and partial sums, and the partial-sum
       update
 
The take pulse has a period of 64 cycles, a multiple of four, so it always
meets the same lane. The core therefore loads its input into a hold register
at the take pulse (the codeword "loading" in the core), and the lane picks it
up at its next S stage of step 63. ``in_take`` is high in the cycles where the
count since reset, modulo 64, is 62.

So every codeword passes one stage per cycle and completes one step every
four cycles, and the survivor selection (rank and select) is one cycle. A
codeword uses 58 of 64 steps. The four codewords are 16 steps apart, so one
of them finishes and a new one is loaded every 64 cycles: the core accepts a
codeword every 64 cycles, and each codeword spends 256 cycles in the
pipeline. The descent for the deepest slot, (32,33), is a ``g`` stage over 32
pairs and five ``f`` stages; D1 and D2 give it two cycles. After the last
slot the soft-output unit takes the four codewords, metrics and ``R'`` and
hands the writer the 64 extrinsics, 16 a cycle.

Extrinsic writer
^^^^^^^^^^^^^^^^

The writer collects the extrinsics of the four codewords of a group,
transposes a column pass back, and writes the 16 tiles of the group in place
over the tiles that the combiner read. The macros have no write mask, so it
writes whole tiles. In half-iteration 7 it writes the hard decisions.

Drain
^^^^^

The drain reads the drain slot's X one tile row (16 tiles) at a time, drops
the frozen rows and columns, and sends the 57 payload rows to the top, one
beat for each credit that the top has granted.

Partition control
^^^^^^^^^^^^^^^^^

The control keeps the slot states, the frame order, and the schedule of
passes (a pass is one half-iteration of one frame, 16 groups). Up to two
frames decode at once and their passes alternate: frame A's pass ``h``,
frame B's pass ``h``, frame A's pass ``h + 1``, and so on. A pass of a frame
starts only when every group of that frame's previous pass has been written;
with two frames decoding this never waits, with one it waits for the core
latency at every boundary. A received frame starts decoding at the next pass
boundary when fewer than two frames decode and the frame already decoding
has started at least four passes. Without that second condition two frames
that start together also finish one pass apart, and the partition's output
comes in pairs followed by a gap of 30,720 cycles. With it, two frames that
alternate pass by pass finish 7 and 9 passes apart in turn (14,336 and 18,432
cycles), so the partition's frame period of 16,384 cycles holds as a mean
over two frames, and the top's output collector absorbs the difference. A
frame whose pass 7 is written goes to drain, and a drained slot is freed,
which sends one pulse on ``frame_in_credit``.

Ring node
^^^^^^^^^

Each partition is a node of the register ring in the ``clk_ring`` domain. The
weights and counters live in the ``clk_core`` domain and are reached through a
four-phase request and acknowledge handshake with two-stage synchronizers.
The protocol and the reset rules are in ``interface.rst``.

Top
---

- **LLR input.** Port registers at the west edge and a two-entry skid buffer,
  so that ``llr_in_ready`` comes from a flop.
- **Frame distributor.** Owns the input framing (see ``interface.rst``) and
  sends frame ``k`` to partition ``k mod 6`` once that partition has a slot
  credit. Beats go down a pipelined spine bus with a valid for each
  partition. A partition never backpressures a frame once it has started.
- **Output collector.** Takes frame ``k`` from partition ``k mod 6``. It
  grants that partition exactly 57 beat credits, each against a free entry of
  the output FIFO that it reserves, so a partition holds no credit when its
  turn ends. ``dec_out_*`` are driven from flops at the east edge.
- **Ring hub.** The first and last node of the ring, with the top's counters.
  Packets pass the hub, P0, P1, P2, P5, P4 and P3, and return through the
  hub.
- **Reset synchronizers.** See below.

Floorplan and power
-------------------

The partition is a rectangle with its long side perpendicular to the spine,
height 1.6 times the width, sized at 57% utilization of standard cells and
macros. In its own frame the spine edge is south, and every signal pin sits on
that edge on M3 and M5, with the clock pins in the middle. The three C arrays
stand in a column flush with the west edge, mirrored so their pins face east,
and the three X arrays in a column flush with the east edge, pins facing west,
both starting at the north edge. The logic lies between the columns.

The top places the partitions in two rows of three, P0 to P2 in the north row
(R0) and P3 to P5 in the south row (MX), each from west to east, with plain
channels of at most 10 um inside a row. Both rows face the spine between them,
which holds the top's own logic. The input enters at the spine's west end and
the output leaves at its east end. Clocks, resets, the ring and scan enter on
the south edge below the channel between P3 and P4.

A third of the M6 tracks over every partition is kept free for the chip's
east-west buses, as repeating horizontal bands of 3.2 um in every 9.6 um that
line up across a row and stay free in the channels. The partition routes
signals on M1 to M6 and carries its grid on M1 and M2 rails, M5 straps and M6
straps between the bands, with its supply pins on M6. The top routes signals
up to M7, drops M7 straps onto the partitions' M6 straps, and builds an M8 and
M9 mesh fed at the chip's bumps (VDD and VSS alternating on a 20 um grid). The
static IR drop limit of 3% per rail is shared out as 1.1% inside a partition
and 1.9% in the top, with 3 mW for each SRAM macro. The partition's share is
a little over a third because its grid is frozen with the base revision, while
its drop rises with the 1.2 GHz clock and the cells that the ECO adds (0.961%
at 1.15 GHz in sign-off run SP3). The top measured 1.57% in run ST3, so 1.9%
still leaves it room. The sizes derived from the
synthesized netlist are in ``floorplan.rst``.

Clocks, resets and scan
-----------------------

.. list-table::
   :header-rows: 1

   * - clock
     - base period
     - ECO period
     - shift period
   * - ``clk_core``
     - 869.6 ps (1.15 GHz)
     - 833.3 ps (1.2 GHz)
     - 10 ns
   * - ``clk_ring``
     - 20 ns
     - 20 ns
     - 10 ns

The two clocks are asynchronous. The modes are ``func`` and ``shift``; in
``shift`` ``scan_en`` is 1, both clocks run at 100 MHz and the resets are held
inactive.

Each ring node reaches its core-domain registers through a four-phase
handshake, so the ring protocol holds at any ratio of the two clocks, apart
from an access that meets the end of a core reset while the core clock is
slow (``interface.rst``, Core-domain registers and resets). The core clock may
also run slower than its functional period, as far as the response limit of
64 ``clk_ring`` cycles in ``interface.rst`` allows. An access to a core-domain
register spends about 30 ring cycles on the ring and about three core cycles
in the handshake, so the limit holds up to a core period of about 222 ns,
eleven ring periods. For the first access to a node after a ring reset that
cut an access there, it holds only up to a core period of about 140 ns,
because that access first waits for the cut handshake to return to zero.

When the core clock is slow, a request can reach a node while the handshake of
the previous access there is still returning to zero. The ring side of
``ring_bridge`` then holds the request (``pending``) until the synchronized
acknowledge has fallen, because a request raised under a live acknowledge
would be finished at once with the data of the previous access. At the hub,
whose bridge sits next to the ring ports, this happens from a core period of
about 70 ns. A partition node sees the next request only after a full round of
the ring, so there it happens only from about 214 ns, just inside the limit.
The bench run ``slow_core`` runs the core at 219 ns to reach both cases
(``runs/coverage_mutants.rst``).

Every flop has a synchronous reset or none, because no ASAP7 scan flop has an
asynchronous one. Each raw reset passes a three-stage synchronizer at the
top, then a pipeline register per partition column and a register on each
side of the partition boundary. The top's own logic takes its reset through a
pipeline of the same depth, so every flop of a domain enters and leaves reset
at the same edge. For a raw reset first sampled low or high at rising edge n
of its clock, that is edge n + 6 (``interface.rst``, Resets).

Clock gates are ``ICGx1_ASAP7_75t_R`` cells behind the wrapper
``clock_gate``, with the test enable tied to ``scan_en``. The wrapper holds
the gate open while its domain's reset is asserted, so that a synchronous
reset reaches every flop after scan shift or power-up.

Scan chains never mix clocks, so no lockup latch is needed. Each partition
has eight ``clk_core`` chains and one ``clk_ring`` chain, stitched by
location after the first placement. At the top the chains run through the
top's own segment and then the partitions in ring order. ``scan_en``,
``scan_in``, ``scan_out`` and the clocks are not registered at the partition
boundary; ``scan_en`` is a buffered tree.

RTL freeze
----------

The RTL is frozen at commit ``2b0d8b2``. The first freeze, at ``6f01e3a``,
followed the routed timing and congestion reports of both levels
(``runs/routing.rst``), the partition's whole sign-off runs SP1 and SP2 and
the top's sign-off runs ST1 and ST2, which left out DRC
(``runs/signoff_partition.rst``, ``runs/signoff_top.rst``). Since then one
module has changed: ``ring_hub`` closes its outstanding window one
``clk_ring`` cycle later, after a failing case of the ring bench
(``runs/release.rst``, Release 1.3). The change lies in the top alone, so the
partition's RTL, netlist and layouts are those of ``6f01e3a``. The base and
compact tops were placed and routed again, and the rounds of the ECO
revision and the grade were run again on the new base top. From the freeze on, a change
under ``rtl/`` needs a reason from a report, a review finding or a failing
test, named in its commit message.
