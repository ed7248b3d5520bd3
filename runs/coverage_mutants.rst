Coverage and mutants of the sign-off bench
==========================================

The top-level bench (``tb/karpathos_fec_tb.sv``) was judged by sign-off's
coverage and mutant checks at both levels. The partition is tested where it
stands, as ``dut.u_partition_0`` of the top's bench. Coverage passed at once.
The top's mutant check failed by one mutant, so we added stimulus and checks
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

Survivors left
--------------

The whole partition run SP2 and the top run ST2 (``runs/signoff_partition.rst``,
``runs/signoff_top.rst``) drew the same mutants and left the same survivors:
partition 9, 92 and 104 (29 of 30, 18 of 20 in control logic); top 9, 17,
28, 91, 94 and 100 (27 of 30, 17 of 20). None has a better test yet; each
stays listed here.

.. list-table::
   :header-rows: 1

   * - level and number
     - mutant
     - why no run catches it
   * - top 9, partition 9
     - ``core_survivor.sv:32``, one term of a survivor's decision stuck
       (top: path ``l``'s own candidate with ``hd = 1``; partition: the
       inverted hard decision of path 3)
     - Only one (survivor, parent) pair is wrong, and it is one that
       arises rarely, in pair slots where a frozen penalty reorders the
       paths. The wrong bit lands on a low-ranked path and moves a
       competitor metric, which the product decoding absorbs in the
       vector frames. The core's unit bench compares extrinsics bit for bit,
       but sign-off counts the top bench only.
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
   * - top 91
     - ``ring_bridge.sv:81``, ``pending`` stuck at 0 in P3
     - The same point that coverage lists at ``ring_bridge.sv:102``: it
       needs a core clock slower than the ring's round trip.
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

- The bench with ``fill`` has not been run in the four-state simulator.
- The partition's coverage was not run again after the change. Its
  stimulus only grew, apart from ``ring_regs``, whose frames now start in
  two groups.
- ``check_counting`` (counter reads while the hub counts) was not seen to
  fail, because no drawn mutant touches the hub's frame counters.
