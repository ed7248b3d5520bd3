Verification
============

The top-level testbench ``karpathos_fec_tb`` (``tb/karpathos_fec_tb.sv``)
drives ``karpathos_fec`` at its ports only and checks what it sees there
against ``specification.rst`` and ``interface.rst``. It was written from those
two documents and not from the RTL. The decoded payload it expects comes from
the reference model, through the vectors in ``tests/cases/``. The design
stands once, as ``dut``, with no parameter overridden.

Bench
-----

The bench has a source on ``llr_in``, a sink on ``dec_out``, an agent on the
ring and a reference of everything that the interface lets the bench predict: the
framing of the input, the order of the output frames, the hub and partition
counters and the register values. Every port is sampled on the falling edge
of its clock, where the design's outputs and the bench's inputs have settled
for the next rising edge, and every input is driven just after a rising edge.
Random choices come from a small generator of the bench's own, one for each
process, so that a seed gives the same stimulus in every simulator.

.. list-table::
   :header-rows: 1

   * - file
     - lines
     - contents
   * - ``tests/cases/frames.hex``
     - 256 a frame, 36 frames
     - input beats (tiles) of each frame
   * - ``tests/cases/frames_out.hex``
     - 57 a frame, 36 frames
     - expected payload rows with the reset weights
   * - ``tests/cases/frames_out_alt.hex``
     - 57 a frame, 6 frames
     - expected payload rows of frames 0 to 5 with ``ALPHA`` = 0, 4, 4, 6, 6,
       8, 8, 8 and ``BETA`` = 1, 2, 3, 4, 5, 6, 7, 7
   * - ``tests/cases/survivor_frame.hex``
     - 256, one frame
     - input beats of the survivor frame, loaded as vector 36
   * - ``tests/cases/survivor_frame_out.hex``
     - 57, one frame
     - expected payload rows of the survivor frame with the reset weights

A missing or short vector file fails the run before any stimulus (each line
is first filled with a value that no vector line can hold).

Checks made in every run
^^^^^^^^^^^^^^^^^^^^^^^^

Nothing is judged before a reset has acted: the checks below start once the
reset has been low for eight cycles of its clock.

.. list-table::
   :header-rows: 1

   * - check
     - rule
   * - payload
     - every ``dec_out`` beat equals the model's row, frames in the order in
       which they were opened, 57 beats each, start-of-frame on the first beat
       only, bits 63 to 57 zero
   * - completeness
     - every frame opened after the last core reset leaves ``dec_out``
       before the run ends, and no other frame does
   * - hold
     - an offered ``dec_out`` beat stays valid and unchanged until taken
   * - reset ports
     - ``llr_in_ready`` and ``dec_out_valid`` are 0 while the core domain is
       in reset, and ``ring_out_valid`` is 0 while the ring is. The window
       runs from the eighth cycle of a low reset through the fifth rising
       edge after it rises.
   * - ready after reset
     - ``llr_in_ready`` is 1 by the fifteenth rising edge after
       ``rst_core_n`` rises (the release at the seventh, then eight cycles)
   * - known values
     - ``llr_in_ready``, ``dec_out_valid`` and ``ring_out_valid`` are never
       unknown after reset, and data is never unknown while its valid is 1
   * - ring responses
     - One response for each request, with the request's node and address
       and its type plus two. A write's data is echoed, and a read with
       status 1 returns 0. The first response beat comes at most 64
       ``clk_ring`` cycles after the last request beat, and no beat appears
       on ``ring_out`` with no request outstanding.
   * - watchdog
     - every run has a limit in core cycles, and a run that reaches it fails

The framing reference follows the framing table in ``interface.rst``. The
payload of a frame closed early is not known to the model, so its 57 beats
are checked for framing only.

Clocks and resets
^^^^^^^^^^^^^^^^^

``clk_core`` takes its period from ``+period_ns`` (0.8696 ns unless given).
``clk_ring`` runs at 20 ns, started 3.1 ns plus 1.37 ns times the seed modulo
7 after time zero, so its edges fall at no fixed place among the core's.
Three runs that are mostly ring accesses slow the core clock (``ring_regs``
to a 16th, ``overrun`` to an 8th, ``ring_core_reset`` to a quarter of the
rate), so that an access takes fewer core cycles. The two clocks are
asynchronous, so the ring protocol is the same at any ratio, apart from the
slow-core limits in the specification (Clocks, resets and scan).
``ring_core_reset``, the slowed run that resets the core during accesses,
keeps the core period below half the ring period. The decoding runs, the
workload among them, use the given period.

``slow_core`` slows the core for another reason. At 252 times the given
period (219.2 ns) a request can reach a partition node while the handshake of
the previous access there is still returning to zero, which the
specification allows up to a core period of about 222 ns.

Both resets are active low and held from time zero. The bench changes a reset
a quarter period after a rising edge of its clock, so that the bench and the
design agree on the edge at which it took effect.

Running
-------

``make bench`` (or ``tb/run_bench.sh``) builds the bench in Verilator with
``--binary --timing``, runs every entry below from the project's root with
``+period_ns=0.8696`` added last, runs them again in the four-state simulator
(its command comes from ``tools/tools.mk`` through make), and prints one line
a run. ``tb/run_bench.sh verilator`` runs Verilator alone. ``DESIGN_FILES``
replaces the RTL file list, for example with a netlist.

Runs
----

Each run is one entry of the bench's plusargs, and sign-off runs the same
list. Every run that decodes costs about 20,000 core cycles, so the lone ring
reset shares a run with the core reset (``resets``), the lone frame's
latency is taken in ``first_cycle``, and ``fill`` ends with a core reset
instead of decoding the frames still held. That keeps the set of runs near
the 40 seconds of simulation beyond which sign-off's gate-level and mutant
checks get slow.

.. list-table::
   :header-rows: 1
   :widths: 16 44 20

   * - run
     - stimulus and checks
     - covers
   * - ``test=workload``
     - Frames 0 to 35 repeated back to back, input always valid, output
       always ready. Every output beat checked until output frame 12.
       Prints ``FIGURE frame_interval_cycles``, the mean interval between the
       start-of-frame of output frames 0 and 12, rounded up. Every partition
       holds two frames from about cycle 3,000 on, long before frame 0
       leaves, and twelve frames are one period of the two-frame pass
       schedule. Its activity is the one for power.
     - throughput (one frame every 2,731 cycles), R2, A1
   * - ``test=backpressure,seed=1``
     - Seven frames with random gaps on ``llr_in_valid`` (valid 30 to 90%
       of cycles, drawn from the seed) and random ``dec_out_ready`` (20 to
       80%), and one stall of 3,000 to 4,000 cycles from the first offered
       output beat. P0 holds two frames, so P1 to P5 finish first and hold
       their frames until their turn. Nothing may be lost, duplicated or
       reordered, and no output may follow.
     - valid/ready rules, in-order collection, S3
   * - ``test=fill``
     - The survivor frame six times, one for each partition, then frames 6
       to 23, offered back to back with ``dec_out_ready`` held low.
       The input must stop after exactly 18 frames (three slots in each
       partition), allowing three beats of the next frame for the port
       register and the skid buffer, and take nothing for 400 cycles. Output
       frames are then let through one at a time. Each one frees a slot of
       one partition, which must take exactly the next frame before the
       input stops again at the next partition. The six survivor frames are
       checked against ``survivor_frame_out.hex``, and a core reset then
       drops the 18 frames in flight.
     - input stopped by a full output, slot credits of every partition, the
       survivor choices that only a pair slot reaches, on both cores of
       P0 to P5
   * - ``test=resets,seed=1``
     - A core reset alone at a random beat (20 to 219) of the eighth frame,
       with seven frames in flight, while the source carries on with the
       rest of that frame. Then six frames, decoded and checked. A weight
       written before the reset reads back at its reset value. While the six
       frames decode, two beats of overrun, then a ring reset alone 0 to 11
       ring cycles after a write request. No response may follow, the
       overrun count is cleared, weights written before it are kept, the
       interrupted write is either made or not, and the core-domain counters
       are kept.
     - core reset and ring reset alone in mid-traffic, R5
   * - ``test=first_cycle``
     - ``llr_in_valid`` held high with a start-of-frame from before each
       core release, so the first beat offered when ``llr_in_ready`` rises is
       taken. A ring packet is driven from the seventh ``clk_ring`` edge after
       each rise of ``rst_ring_n``, so that it is sampled in the first cycle
       after the release. Power-on release (ring first, with a read of a core
       register while the core is still in reset), a ring reset alone, a core
       reset alone. The frame taken after the lone core reset is decoded alone and
       checked, which gives ``FIGURE frame_latency_cycles`` (input
       start-of-frame to output start-of-frame), and the block must then stay
       idle for 1,000 cycles.
     - a transfer in the first cycle after each reset, a lone frame, R3
   * - ``test=ring_regs``
     - The reset value of every register (hub through node 6 and node 7, all
       six partitions), unused addresses, writes to read-only and unused
       addresses (ignored, status 0). Frames 6 to 11 then start with the
       reset weights, and ``SLOT_STATE`` must show one decoding slot in each
       partition. While they decode, the alternate weights are written into
       every partition with the unnamed bits set. Frames 0 to 5, opened after
       the last write response, must decode with the alternate weights
       (``frames_out_alt.hex``) and frames 6 to 11 with the reset weights.
       All 96 weights are read back masked while frames 0 to 5 decode. The
       hub's ``FRAMES_IN`` is read while frames arrive and ``FRAMES_OUT``
       while they leave, and each value must lie between the bench's counts
       at the request and at the response. The partition counters are read
       while the frames decode and after they leave.
     - register map, weights, weight write while frames decode, counter
       read while it counts
   * - ``test=ring_core_reset``
     - Accesses while the core domain is held in reset: writes dropped, reads
       0, status 1, hub registers of the ring domain still answered. After
       the release the weights are at their reset values. Then 32 core
       resets swept from 0 to 16 ring cycles after a request, shorter than a
       ring period (five core cycles) or ten ring periods long. The ring
       answers within its limit, a read with status 0 returns the register,
       and a write answered with status 1, or answered before the reset
       began, leaves the reset value.
     - R4, S2
   * - ``test=framing,seed=1``
     - With random input gaps: 5 beats before the first start-of-frame, a
       full frame, 7 late beats, a frame of 100 beats closed by an early
       start-of-frame, two full frames, 2 late beats, a frame of 255 beats
       closed early, a full frame. Five framing errors, six frames out, the
       padded ones checked for framing only. ``llr_in_ready`` must be low for
       at least 152 cycles while the 156 tiles are padded (a little
       elasticity is allowed for the port register and skid buffer).
     - framing table, R5
   * - ``test=overrun,seed=1``
     - A whole packet sent right behind a read, then single beats sent 0 to
       3 cycles after a request, each before any response beat. Only the
       first packet is answered, the dropped write has no effect, and
       ``RING_OVERRUNS`` counts each dropped beat. Normal accesses follow.
     - overrun rule, S4
   * - ``test=slow_core``
     - Core clock at 219.2 ns. 32 pairs of a write and a read of ``ALPHA``
       and ``BETA`` registers, 24 to P3 (last on the ring) and 8 to P0
       (first), each packet sent in the first ring cycle after the last
       response or up to seven cycles later. Then eight reads of the hub's
       ``FRAMES_IN`` and reads of ``RING_OVERRUNS`` and of P3's two frame
       counters, all 0. Every read must return the value written, and every
       response must come within 64 ``clk_ring`` cycles.
     - a request held by ``ring_bridge`` (``pending``) until the previous
       handshake has returned to zero, at the hub, P0 and P3

Results
-------

The tables below are from one pass of the ten runs on commit ``b818af4``,
with ``tb/run_bench.sh verilator`` (Verilator 5.046) and ``make four-state``,
on a shared machine under heavy load (wall times vary with its load by up to
a factor of two). Every run passed in both. The four-state simulator counted
one more core cycle and one more ring cycle in each run, at the same
simulated time, and gave the same figures. In the four-state simulator every
register starts unknown. In an earlier pass of the bench, ``first_cycle``
and ``overrun`` also passed there from two random register states, and
``first_cycle`` and ``resets`` from all ones.

.. list-table::
   :header-rows: 1

   * - run
     - core cycles
     - core period
     - simulated
     - Verilator
     - four-state
     - ring accesses
   * - ``test=workload``
     - 59,373
     - 0.870 ns
     - 51.7 us
     - 10.6 s
     - 10.8 s
     - 0
   * - ``test=backpressure,seed=1``
     - 35,850
     - 0.870 ns
     - 31.2 us
     - 7.5 s
     - 8.3 s
     - 0
   * - ``test=fill``
     - 33,434
     - 0.870 ns
     - 29.1 us
     - 6.8 s
     - 8.4 s
     - 6
   * - ``test=resets,seed=1``
     - 24,246
     - 0.870 ns
     - 21.1 us
     - 4.2 s
     - 8.7 s
     - 18
   * - ``test=first_cycle``
     - 22,656
     - 0.870 ns
     - 19.7 us
     - 4.4 s
     - 7.7 s
     - 6
   * - ``test=ring_regs``
     - 45,828
     - 13.92 ns
     - 637.9 us
     - 10.0 s
     - 10.4 s
     - 687
   * - ``test=ring_core_reset``
     - 19,067
     - 3.48 ns
     - 66.4 us
     - 3.6 s
     - 6.0 s
     - 93
   * - ``test=framing,seed=1``
     - 23,602
     - 0.870 ns
     - 20.5 us
     - 3.6 s
     - 9.6 s
     - 8
   * - ``test=overrun,seed=1``
     - 2,128
     - 6.96 ns
     - 14.8 us
     - 0.4 s
     - 2.4 s
     - 16
   * - ``test=slow_core``
     - 470
     - 219.2 ns
     - 103.1 us
     - 0.4 s
     - 1.1 s
     - 75
   * - all runs
     - 266,654
     -
     -
     - 51.5 s
     - 73.4 s
     -

The four-state times include the simulator's compilation, which it repeats
for every run.

Sign-off's bench check, in runs C4 and C5 of ``runs/coverage_mutants.rst`` on
the same commit, passed the ten runs at both levels with the same cycle counts
and figures. It reported 43.7 s of simulation at the top and 36.5 s at the
partition, against the 40 s beyond which its gate-level and mutant checks get
slow. The excess at the top comes from the machine's load, because
``slow_core`` took 0.2 s there and ``fill`` simulates the same 29.1 us as
before.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - ``frame_interval_cycles``
     - 2,731 (32,768 cycles from output frame 0 to 12), target 2,731 or less
     - ``workload``
   * - ``frame_latency_cycles``
     - 18,715
     - ``first_cycle``
   * - ``ring_latency_max_cycles``
     - 64 in both simulators, limit 64
     - ``slow_core``
   * - ``ring_latency_max_cycles``
     - 7 to 34 in both simulators, limit 64
     - the other runs with ring accesses
   * - first beat after a core release
     - taken at the eighth rising edge after ``rst_core_n`` rises (limit 15)
     - ``first_cycle``
   * - ``llr_in_ready`` low while 156 tiles are padded
     - 157 cycles
     - ``framing``

Earlier passes differed between the two simulators by a cycle here and
there in the ring figures, because an edge of each clock falls at the same
instant now and then and they order the two differently. Both orders are
legal for asynchronous clocks.

Reading of the interface
------------------------

Where the documents leave a choice, the bench takes the following one.

- The bench changes a reset a quarter period after a rising edge, so the
  next edge is edge n of the rule in ``interface.rst`` (Resets) and the
  release is the seventh rising edge after the change. The first ring packet after a
  release is sampled at the eighth. The ports are checked idle only through
  the fifth edge, to allow one edge either way.
- ``RING_OVERRUNS`` counts beats, two for a whole packet.
- An overrun beat is only sent before any beat of the response, clear of the
  end of the outstanding window (``interface.rst``, Register ring).
- After a core reset the distributor starts again at P0, so frame ``k``
  after the reset goes to partition ``k mod 6``.
- A write in flight at a core reset may be made after the reset when the
  request reached the core side late, so its final value is checked only as
  described for ``ring_core_reset``.
- ``SLOT_STATE`` is read 2,500 core cycles after the last input beat, when a
  partition holding one frame must show exactly one slot decoding (2) and
  the others free.
- Counters are only compared exactly where no event can meet the read.
  Where one can (the hub's ``FRAMES_IN`` and ``FRAMES_OUT`` in
  ``ring_regs``), the value must lie between the bench's counts when the
  request is sent and when the response returns.
- With ``dec_out_ready`` low from the start, every partition takes exactly
  three frames, one for each slot, and the input then stops at the first
  frame for P0. The port register and the skid buffer may still take three
  beats of that frame.

Bench checked against faults
----------------------------

The bench was also run against a behavioural stand-in of the ports (not kept in the repository), once as written and once with each
of the faults below. Every fault made its run fail with the error shown.

.. list-table::
   :header-rows: 1

   * - fault
     - run
     - first error
   * - one payload bit flipped in row 5
     - ``first_cycle``
     - output frame 0 (vector 21) row 5: expected ...2010, seen ...2011
   * - ``llr_in_ready`` high during core reset
     - ``resets``
     - ``llr_in_ready`` is 1 while the core domain is in reset
   * - runs of dropped beats not counted
     - ``framing``
     - read node 6 address 003: 0002, expected 0005
   * - overrun beats not counted
     - ``overrun``
     - read node 6 address 004: 0000, expected 0002
   * - status 0 while the core is in reset
     - ``ring_core_reset``
     - write node 1 address 00b: status 0, expected 1
   * - weights kept across a core reset
     - ``resets``
     - read node 2 address 008: 0005, expected 0002
   * - offered output beat changed while not taken
     - ``backpressure``
     - an offered dec_out beat changed or was withdrawn before it was taken
   * - ring leaves reset one edge late
     - ``first_cycle``
     - no response to ring read of node 3 address 00f within 200 cycles
   * - ring response after 72 cycles
     - ``overrun``
     - ring response after 72 cycles
   * - early start-of-frame not padded
     - ``framing``
     - llr_in_ready low only 0 cycles for 156 padded tiles
   * - ``tests/cases/frames.hex`` cut short
     - any
     - 4237 lines missing or malformed in tests/cases/frames*.hex

Coverage and mutants
--------------------

Sign-off's coverage and mutant checks, and what survives them, are recorded
in ``runs/coverage_mutants.rst``. With the ten runs the top catches 28 of
the 30 mutants drawn over all modules and 18 of the 20 in control logic
(M5), and the partition 30 of 30 and 18 of 20 (M6). Coverage is 99.74% of
lines and 99.07% of branches at the top (C4), and 99.66% and 98.73% at the
partition (C5). ``fill`` caught mutant 9 of both levels through the survivor
frame, and ``slow_core`` caught the top's mutant 91, which holds
``pending`` of P3's ``ring_bridge`` at 0.

Not covered
-----------

- The payload of a frame padded after an early start-of-frame is not checked,
  because the vectors hold no such frame.
- Scan shift and the scan ports are not exercised here (``scan_en`` is 0).
- Two frames ready for a pass in the same cycle and a frame start in the
  cycle where another frame's drain ends are not reached. Both are one-cycle
  coincidences that the bench cannot aim at from the ports.
- ``slow_core`` has no margin. Its longest response is 64 ``clk_ring``
  cycles in both simulators, which is the limit itself. Its core period
  cannot be moved away from the limit without losing the case that the run
  is for, because a partition meets an unfinished handshake only between
  core periods of about 214 and 222 ns. In the sweep of a draft of the run
  recorded in ``runs/coverage_mutants.rst``, seeds 1 to 7 at 219.2 ns gave
  63 or 64 cycles, and 224.4 ns gave 65, which fails. One more ring cycle
  in a core-domain access will make the run fail with no fault in the
  design, and so can a ring clock phase that the seeds did not try.
- The survivor frame aims at two of the survivor decision's terms that only
  a pair slot reaches. The others are left to the noisy frames.
- ``slow_core`` and the survivor frame have run on the synthesized and
  routed netlists of each level in sign-off's ``gatesim`` (each level's
  netlist with the other level as RTL), not on the whole block as one
  netlist, and never with cell delays (``runs/coverage_mutants.rst``).
- A write replayed by the core side after a core reset looks from the ports
  like a write that reached the core side after the reset ended, so
  ``ring_core_reset`` only catches a replay whose response came back before
  the reset began. With seeds 1 to 6, short pulses 10 ring cycles after the
  request gave either outcome depending on the ring clock's phase (status 1
  and the reset value, or status 0 and the written value), both of which the
  interface allows.
- Each run has one seed.
