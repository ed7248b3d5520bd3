Coverage and mutants of the sign-off bench
==========================================

The top-level bench (``tb/karpathos_fec_tb.sv``) was judged by sign-off's
coverage and mutant checks at both levels. The partition is tested where it
stands, as ``dut.u_partition_0`` of the top's bench. Coverage passed at once.
The top's mutant check failed by one mutant, so stimulus and checks were added
that the interface justifies, and ran both checks again.

Runs
----

Every run was ``signoff run CONFIG --only coverage`` or ``--only mutants``
from the project's root, one level at a time, on the RTL of commit
``7d98d04`` (no RTL change in between). The runs "before" used the bench as
committed with its eight runs. The runs "after" used the bench of this
change with nine runs, the new ``test=fill`` added to the plusargs of both
design descriptions (a copy of each under ``build/mut/cfg/``, until the
descriptions themselves are updated). Wall times are from a machine shared
with other jobs.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - check
     - bench
     - threads
     - wall time
   * - C1
     - ``karpathos_fec``
     - coverage
     - before
     - 4
     - 5 min 15 s
   * - C2
     - ``fec_partition``
     - coverage
     - before
     - 4
     - 4 min 37 s
   * - M1
     - ``karpathos_fec``
     - mutants
     - before
     - 4
     - 15 min 43 s
   * - M2
     - ``fec_partition``
     - mutants
     - before
     - 4
     - 13 min 25 s
   * - M3
     - ``karpathos_fec``
     - mutants
     - after
     - 4
     - 16 min 59 s
   * - M4
     - ``fec_partition``
     - mutants
     - after
     - 2
     - 22 min 47 s
   * - C3
     - ``karpathos_fec``
     - coverage
     - after
     - 2
     - 7 min 34 s

About ten minutes of every run is the Verilator build of the bench, which
compiles the whole design in a few large C++ files. The mutant runs then
simulate about 50 mutants at up to nine runs each.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - top before
     - top after
     - partition before
     - partition after
     - bar
   * - lines
     - 99.57% (1,149 of 1,154), C1
     - 99.57% (1,149 of 1,154), C3
     - 99.43% (870 of 875), C2
     - not rerun
     - 90%
   * - branches
     - 98.83% (424 of 429), C1
     - 98.83% (424 of 429), C3
     - 98.41% (309 of 314), C2
     - not rerun
     - 90%
   * - mutants caught, all modules
     - 25 of 30, M1 (fail)
     - 27 of 30, M3
     - 29 of 30, M2 (one more proved equivalent)
     - 29 of 30, M4 (the same)
     - 26
   * - mutants caught, control logic
     - 17 of 20, M1
     - 17 of 20, M3
     - 18 of 20, M2
     - 18 of 20, M4
     - 14

Toggle coverage was not measured. Sign-off holds RTL with procedures to
lines and branches, and no file of this design is held to toggles.

Coverage
--------

The five points that no run reaches are the same at both levels, before
and after the change::

    rtl/part_control.sv:146   else   end else if (!offer_valid) begin
    rtl/part_control.sv:264   if     if (frame_start) begin
    rtl/ring_bridge.sv:102    if     end else if (waiting) begin
    rtl/ring_part_regs.sv:39  else   end else if (weight_write) begin
    rtl/ring_part_regs.sv:87  case   default: read_data = '0;

- ``part_control.sv:146`` needs two frames ready for a pass in the same
  cycle, and ``part_control.sv:264`` a frame start in the cycle where
  another frame's drain ends. Both are one-cycle coincidences that the bench
  cannot aim at from the ports.
- ``ring_bridge.sv:102`` needs a request that reaches a node before the
  previous four-phase handshake has returned to zero. At 1.15 GHz the
  return takes about three ring cycles, and the next packet for the same
  node takes at least a dozen to come round the ring.
- ``ring_part_regs.sv:39`` sits behind the weight clock gate, which opens
  only on a weight write, in reset or with ``scan_en`` high.
- ``ring_part_regs.sv:87`` is not reachable, because the ring node answers
  unused addresses itself, so the core side only sees 0x000 to 0x012.

Both levels are far above the bar, so no exclusion is proposed.

Mutants
-------

M1 failed on the top's draw of all modules::

    FAIL  mutants      1 of 2 items passed, 938 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

Two survivors of M1 had a cause in the bench:

- Survivor 18, ``u_spine.g_port[2].u_port.frame_credit`` stuck at 1, lets
  the distributor send P2 a frame while all its slots are full. No run
  filled a partition's three slots and then reached its turn while the
  output stayed blocked, and ``workload`` stops checking at output frame 12.
  The new run ``fill`` holds ``dec_out_ready`` low until all 18 slots are
  full, checks that the input stops after exactly 18 frames, and then lets
  one output frame through at a time, checking that each partition in turn
  takes exactly one more frame. M3 caught it there::

    error: core cycle 28151, 24491.8 ns: input took 258 beats of frame 20 while its partition had no free slot

- Survivor 23 moves P2's ``BETA[0]`` write decode onto address 2, so
  ``BETA[0]`` keeps its reset value and ``BETA[2]`` takes both writes. The
  bench read back only some weights, and frame 2 decodes to the same payload
  with either value. ``ring_regs`` now reads back all 96 weights. M3 caught
  it there::

    error: core cycle 18864, 262594.5 ns: read node 2 address 008: 0003, expected 0001

The same change of ``ring_regs`` starts frames 6 to 11 with the reset
weights and writes the alternate weights while they decode, so a weight
write while frames decode and counter reads while the hub counts are now
exercised.

Survivor tests
--------------

The whole runs SP2 and ST2 (``runs/signoff_partition.rst``,
``runs/signoff_top.rst``), and SP3 and ST3 after them, drew the same mutants
and left the same survivors: partition 9, 92 and 104 (29 of 30, 18 of 20 in
control logic), top 9, 17, 28, 91, 94 and 100 (27 of 30, 17 of 20). Three of
them now have a better test. The RTL and the draw are unchanged, and the bench
and its vectors changed in commits ``c2e117d`` and ``b818af4``.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - check
     - threads
     - wall time
   * - M5
     - ``karpathos_fec``
     - mutants
     - 3
     - 21 min (1,257 s)
   * - M6
     - ``fec_partition``
     - mutants
     - 3
     - 16.5 min (990 s)
   * - C4
     - ``karpathos_fec``
     - bench, coverage
     - 3
     - bench 484 s, coverage 502 s
   * - C5
     - ``fec_partition``
     - bench, coverage
     - 3
     - bench 483 s, coverage 293 s

Each was ``signoff run CONFIG --only ... -j 3 --out build/signoff/NAME.mutA``
(``.benchA`` for C4 and C5) on commit ``b818af4`` with ten bench runs, on a
machine with a load average of 13 to 18.

.. list-table::
   :header-rows: 1

   * - figure
     - top before (ST2, ST3)
     - top after
     - partition before (SP2, SP3)
     - partition after
     - bar
   * - mutants caught, all modules
     - 27 of 30
     - 28 of 30, M5
     - 29 of 30
     - 30 of 30, M6 (one more proved equivalent)
     - 26
   * - mutants caught, control logic
     - 17 of 20
     - 18 of 20, M5
     - 18 of 20
     - 18 of 20, M6
     - 14
   * - lines
     - 99.57% (1,149 of 1,154), C3
     - 99.74% (1,151 of 1,154), C4
     - 99.43% (870 of 875), C2
     - 99.66% (872 of 875), C5
     - 90%
   * - branches
     - 98.83% (424 of 429), C3
     - 99.07% (425 of 429), C4
     - 98.41% (309 of 314), C2
     - 98.73% (310 of 314), C5
     - 90%

.. list-table::
   :header-rows: 1

   * - mutant
     - result
   * - top 9, partition 9
     - caught by ``test=fill`` in M5 and M6
   * - top 91
     - caught by ``test=slow_core`` in M5
   * - top 17, 28, 94, 100, partition 92, 104
     - survive, for the reasons in the table at the end

Survivor 9 (both levels)
^^^^^^^^^^^^^^^^^^^^^^^^

The top's mutant 9 drops the term by which survivor 0, taken from candidate 6
(path 3 with ``u = hd``), decides 1, in core 1 of P5. The partition's mutant 9
makes survivor 2, taken from candidate 7 (path 3 with ``u`` against ``hd``),
decide 1 whatever ``hd`` of path 3 is, in core 0. Both differ only when
``hd(L)`` of path 3 is 1, and neither case can occur in a single slot, because
the metrics there are in path order. In a pair slot the frozen bit's penalty
is added first, so path 3 can overtake paths 0 to 2.

``model/gen_cases.py`` now also writes ``tests/cases/survivor_frame.hex`` and
its output. It searches noisy codewords at -1 dB for rows that reach each case
in half-iteration 0, where ``R'`` is the channel value. Rows ``4g`` and
``4g+3`` reach the first case and rows ``4g+1`` and ``4g+2`` the second, so
both cores meet both cases (core ``q mod 2`` takes codeword ``q`` of a group).
The generator stops unless a wrong decision in either case, made on either
core alone, changes the decoded payload. It was seen to stop with four
distinct rows per case (the second case on core 0 left the payload unchanged),
so the frame has eight. ``fill`` sends this frame as the first frame of every
partition and checks its 57 rows. M5 and M6 caught both mutants there, at P5
and at P0::

    error: core cycle 30827, 26819.5 ns: output frame 5 (vector 36) row 2: expected 009d8a45919705d2, seen 00bd8a45919705d2
    error: core cycle 26296, 22877.5 ns: output frame 0 (vector 36) row 2: expected 009d8a45919705d2, seen 00bd8a45919705d2

Before the sign-off runs, ``fill`` was run in the four-state simulator with a
copy of ``core_survivor.sv`` (not kept) in which either term was changed in
that one instance. The old ``fill`` passed with both changes, the new one
failed with 14 and 9 errors.

Survivor 91 (top)
^^^^^^^^^^^^^^^^^

``pending`` holds a request that reaches a node while the acknowledge of the
previous access is still high on the ring side. That needs a core clock slower
than the ring's round trip. The specification gave no ratio of the two clocks,
and only the response limit of 64 ``clk_ring`` cycles (``interface.rst``)
bounds it. So both sides were measured with a copy of the bench (not kept) that
took the core's slowdown as a plusarg, counted the rising edges of ``pending``
and sent each packet in the first cycle after the response. It ran the ring
accesses of ``slow_core`` in the four-state simulator, as drafted before the
wait at its start and the read of ``RING_OVERRUNS`` were added:

.. list-table::
   :header-rows: 1

   * - core period
     - seeds
     - ``pending`` rises, hub / P0 / P3
     - longest response (limit 64)
   * - 52.2 ns
     - 1
     - 0 / 0 / 0
     - 39
   * - 69.6 ns
     - 1
     - 3 / 0 / 0
     - 42
   * - 212.2 ns
     - 1 to 7
     - 7 / 0 / 0
     - 63
   * - 213.9 ns
     - 1 to 7
     - 7 / 0 to 4 / 0 to 8
     - 63 to 64
   * - 219.2 ns
     - 1 to 7
     - 7 / 6 to 8 / 22 to 23
     - 63 to 64
   * - 222.6 ns
     - 1, 4, 7
     - 7 / 8 / 25 to 26
     - 64
   * - 224.4 ns
     - 1, 4, 7
     - 7 / 8 / 27 to 28
     - 65 (fails)

A partition meets a live acknowledge only between about 214 and 222 ns, inside
the limit, so the specification allows it. The clock-ratio paragraph in
``specification.rst`` now says so, and why the bridge holds the request. The
new run ``slow_core`` runs the core at 252 times the given period (219.2 ns)
and makes 32 write and read pairs to P3 and P0, each sent 0 to 7 ring cycles
after the last response, then eight reads of a hub counter. Its longest
response is 64 cycles in Verilator (C4) and in the four-state simulator. M5
caught mutant 91 there::

    error: core cycle 55, 12194.5 ns: no response to ring read of node 3 address 000 within 200 cycles

The run as committed gave the same counts at 219.2 ns with seeds 1 to 3 (22
rises in P3, 6 or 7 in P0, 7 at the hub). C4 and C5 now also reach
``ring_bridge.sv:102``, so four of the five points listed under Coverage
remain at both levels.

Sign-off noted in C4 that the ten runs took 44 s in all, over the 40 s beyond
which gatesim and mutants get slow. The same runs took 36.5 s in C5.
``slow_core`` adds 0.16 s (its reference run in M5), and ``fill`` simulates
the same 29.1 us as before, so the excess in C4 is the machine's load. With
``tb/run_bench.sh verilator`` on the same loaded machine, the nine runs before
the change took 46.7 s and the ten after it 51.5 s, with runs that did not
change taking up to 2.6 s longer. All ten runs passed there and in ``make
four-state``.

Survivors left
--------------

The six survivors of M5 and M6 stay listed with their reasons.

.. list-table::
   :header-rows: 1

   * - level and number
     - mutant
     - why no run catches it
   * - top 17
     - ``top_distributor.sv:68``, bit 1 of ``next_partition`` stuck at 0 in
       the compare with 5
     - Equivalent: the compare differs only for 7, which ``next_partition``
       never holds.
   * - top 28
     - ``core_metric.sv:29``, compare with 2045 in place of 2047
     - Equivalent in use: a dead path gives 2047 either way, and a live
       path's metric stays far below 2046, since the four survivors are
       never worse than the four hard-decision candidates.
   * - top 94
     - ``part_control.sv:110``, ``p < order_count`` stuck at 1 in the join
       search
     - Equivalent: the order list holds every slot that is not free, so an
       entry above ``order_count`` that matches also matches at a lower
       index, which the search takes.
   * - top 100
     - ``part_store.sv:55``, X array of slot ``s`` of P4 always enabled
     - Extra reads at the combiner's address. Read data is taken only under
       the registered read flags, so no output sees them. Sign-off sets such
       a mutant aside where its analysis finishes, which it did not at the
       top's size.
   * - partition 92
     - ``part_combiner.sv:188``, reset of ``pipe_valid`` lost
     - ``pipe_valid`` is a two-stage shift of ``issue``, which is 0 in
       reset, so it is cleared in the first two cycles of any reset, which
       lasts at least three.
   * - partition 104
     - ``part_control.sv:142``, the preference for the frame that did not
       run the last pass inverted
     - It differs only when two frames are ready in the same cycle, the
       point that coverage lists at ``part_control.sv:146``, and both orders
       decode the same data.

Not checked
-----------

- The partition's coverage was not run for the bench of the ``fill`` change
  alone. C5 ran it on the bench of commit ``b818af4``.
- Gate-level simulation: sign-off's ``gatesim`` check runs every run of the
  bench that ``designs/LEVEL.json`` lists (``workload``, ``backpressure``,
  ``fill``, ``resets``, ``first_cycle``, ``ring_regs``, ``ring_core_reset``,
  ``framing``, ``overrun`` and ``slow_core``) on two netlists of its level,
  the synthesized one and the routed one, each from three random starts and
  from all ones. At the partition's level all six partitions in the bench are
  the partition's netlist and the top is its RTL; at the top's level the top
  is its netlist and the six partitions their RTL. The release runs RL1 to
  RL4 passed it at both levels of the base and the 1.2 GHz revisions, and
  RL5 and RL6 at both levels of the grade, so ``slow_core`` and the survivor
  frame (sent by ``fill``) have run on every routed netlist of both levels.
  Still not run on a netlist: the bench on the whole block as one netlist
  (the top's netlist with the partitions' netlists inside it; the project's
  own four-state reset and scan shift checks are the only simulations of
  that), the unit benches (``tests/unit``), and the bench with cell delays
  (``gatesim`` takes none).
- The survivor frame aims at two of the decision's (survivor, candidate)
  terms. The others that only pair slots reach are left to the noisy
  frames. ``fill`` no longer sends vector frames 0 to 5, which other runs
  still check.
- ``check_counting`` (counter reads while the hub counts) was not seen to
  fail, because no drawn mutant touches the hub's frame counters.
