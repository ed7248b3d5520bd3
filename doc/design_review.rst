Design review
=============

The plan was reviewed against the block requirements before design work, in
three independent passes (ordinary operation, limits and mode changes,
budgets), and again by a second reading that brought four more cases. Each
finding below was worked as a concrete case. Every finding has a test or run
that covers it; where the run does not exist or does not pass yet, the
status column says so.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - A bit on which all four paths agree got ``beta d - R'``. With
       ``R = +1``, ``W(h5) = +7``, ``alpha = 1`` and ``beta(6) = 4``,
       ``R'(h6) = +8`` gives ``W = -4`` and the agreed bit reads as a 1 in h7.
     - high
     - Without a competitor ``W = beta(h) d`` directly; with one,
       ``W = (PM_competitor - PM_decided) d - R'``.
     - model test ``test_r1_uncontested_bit``; core vectors with an
       uncontested bit and ``|R'| > beta`` in ``core_tb``
   * - R2
     - Nothing held ``R'`` of row 20 until the writer formed its extrinsic
       128 cycles later.
     - medium
     - Each codeword carries its own ``R'`` through the core pipeline to the
       soft-output unit, and the core hands the writer finished extrinsics.
     - bench run ``workload``, every output beat checked against the model
   * - R3
     - The partitions left reset two cycles after the top, so the first
       credits and ring beats were lost and the collector hung.
     - high
     - Equal reset pipeline depth at both levels (synchronizer and three
       registers); partitions return their slot credits after reset.
     - bench run ``first_cycle`` (a transfer in the first cycle after each
       reset)
   * - R4
     - A core reset between acknowledge and completion replayed a write, and
       a write while the core was held in reset never completed.
     - medium
     - Each side sees the other's reset; the ring side completes accesses
       itself while the core is in reset (write dropped, read 0, status bit);
       the core side takes a new request only after seeing the request low.
     - bench run ``ring_core_reset``; unit bench ``ring_tb``
   * - R5
     - Start-of-frame played no part in framing, so a core reset or an early
       start-of-frame misaligned every later frame.
     - medium
     - The distributor owns framing: drop to start-of-frame, pad an
       early-closed frame with zero tiles, count framing errors.
     - bench runs ``resets`` and ``framing``
   * - R6
     - A synchronous reset did not reach flops behind a closed clock gate
       after scan shift or power-up.
     - medium
     - The clock gate wrapper holds the gate open while its domain's reset
       is asserted.
     - ``make reset-four-state``: the routed netlists from all-X and after a
       random scan shift (``runs/own_checks.rst``)
   * - R7
     - A registered ``scan_en`` was itself a scan flop, so half the shift
       cycles became capture cycles.
     - medium
     - ``scan_en``, ``scan_in``, ``scan_out`` and the clocks are not
       registered at the boundary; ``scan_en`` is a buffered tree.
     - ``make scan-shift``: all nine chains of the routed top through the six
       partitions (``runs/own_checks.rst``)
   * - R8
     - The output budget was charged with the clock insertion delay and
       missed by about 300 ps.
     - none
     - No fix: port budgets count from the mean clock arrival at the level's
       registers, so latency is not charged to the port path.
     - sign-off port budget and port register skew checks at the top
   * - R9
     - The survivor selection loop with metric adders and rank counters was
       about 22 gate levels against about 17 that fit at SS.
     - high
     - The adders leave the loop: candidate metrics are formed in their own
       pipeline stage and the selection stage only ranks and selects.
     - trial synthesis and placement of the selection stage alone,
       ``runs/core_trial.rst``
   * - R10
     - The descent into bit 48 (a ``g`` stage and four ``f`` stages, about 30
       levels) did not fit one cycle.
     - high
     - The core decodes four codewords interleaved, so each slot has two
       pipeline stages for its descent (D1 and D2); the frozen bits are
       decided with their neighbours, which keeps a codeword to 58 steps.
     - trial synthesis of the deepest descent, ``runs/core_trial.rst``; the
       model's slot schedule
   * - R11
     - The even boundary split was charged with the partition's insertion
       delay.
     - none
     - No fix: the partition's budgets also count from the mean arrival at
       its registers, and the top's tree is balanced to the partition's
       insertion delay.
     - ``make flat-timing``: the routed top with six partition netlists at SS
       and FF, both modes (``runs/own_checks.rst``)
   * - R12
     - One reserved M6 band of 58 um over an SRAM column dropped about 54 mV
       at its centre against 7 mV.
     - medium
     - The reserved third is split into repeating bands no wider than 10 um
       with the partition's M6 straps between them.
     - partition IR drop in sign-off; the floorplan check of band width and
       share

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - S1
     - After frozen bit 8 the candidate metrics 10/13, 1/3, 2/12 and 4/14
       are not in path order; a selector that skips comparisons among the
       lower candidates keeps 10 and drops 4.
     - high
     - All eight candidates are ranked against each other in every slot.
     - model test ``test_ranking_after_frozen_bit``; core vectors
   * - S2
     - A core reset shorter than a ring clock period during an access
       cleared the acknowledge while the node still waited for it, so the
       ring hung until a ring reset.
     - medium
     - The core side's in-reset indication stays asserted after reset until
       it has seen the request low, and its request synchronizer is not
       reset.
     - unit bench ``ring_tb`` (short core reset during an access)
   * - S3
     - Unused output credits let a partition send its next frame during
       another partition's turn after a long output stall.
     - high
     - The collector grants exactly 57 credits per turn, each against a
       reserved free FIFO entry, so a partition holds no credit when its turn
       ends.
     - bench run ``backpressure`` (long stall); unit bench ``top_units_tb``
   * - S4
     - The ring has no flow control, and a burst of back-to-back writes
       arrives while a node is still in its handshake.
     - medium
     - One packet is outstanding on the ring at a time; further beats are
       dropped at the hub and counted.
     - bench run ``overrun``

Architecture changes after the review
-------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - change and the case that drove it
     - severity
     - what was checked
     - covered by
   * - A1
     - The core decodes four codewords interleaved by cycle instead of one,
       because a single codeword needs the next bit's LLR from the survivors
       of the same cycle, and the deepest descents do not fit the cycle.
       The core still accepts a codeword every 64 cycles; it holds four
       codewords' state instead of three.
     - high
     - Throughput, the slot schedule of 58 of 64 steps, and the cell count
       against the budget.
     - core unit bench at full rate; bench run ``workload``
       (``frame_interval_cycles``); ``runs/synthesis.rst``

The changed plan was reviewed again in the same way, by a reading that had no
part in it and took only the requirements and the plan. It found five cases.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - C1
     - With ``CORES = 3`` the combiner holds one group of four codewords, so
       at every second take pulse only one codeword is handed out and the
       partition stays at 16,384 cycles a frame instead of 10,923.
     - medium
     - No fix now: the block is built with ``CORES = 2``, which meets the
       throughput. ``CORES = 3`` would need a second group buffer in the
       combiner and the writer; it is listed as a limitation of the
       parameter.
     - partition unit bench throughput case (``CORES = 2``)
   * - C2
     - The reset pipeline is six registers deep, so the ports go on
       transferring for five cycles after a reset port falls, against a
       table that said no transfer is taken while reset is asserted; a
       pulse shorter than a clock period may be missed.
     - medium
     - The interface now states the entry into reset at the sixth edge, that
       transfers in between belong to the dropped traffic, and a minimum
       reset pulse of three cycles.
     - bench runs ``resets`` and ``first_cycle``
   * - C3
     - A write made by the core side just before a core reset could be made
       again after it while the response said status 1.
     - medium
     - Already handled: after its reset the core side takes no request
       until it has seen the request low. The interface now says so.
     - unit bench ``ring_tb`` sweep of core resets around the acknowledge
       (no write made twice in 147 cases)
   * - C4
     - The six partitions are one netlist, so nothing tells a partition its
       node number, and counting ring positions sends node 3 to P5.
     - medium
     - Already handled in the hub, which maps node numbers to ring
       positions; the interface now states the mapping.
     - unit bench ``ring_tb`` (full ring of six nodes, every node
       addressed); bench run ``ring_regs``
   * - C5
     - The moment at which a frame takes its weights cannot be seen at the
       ports, so a weight write during traffic had no checkable outcome.
     - low
     - The interface now states that a write applies to every frame opened
       after its response, and that the order is free for frames opened
       before.
     - bench run ``ring_regs`` (alternate weights written with no frame
       in flight)


Reading of release 1.0
----------------------

Release 1.0 was read again before the 1.25 GHz grade. Three findings came of
it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - finding
     - severity
     - fix, or reason for none
     - covered by
   * - G1
     - The top's DRC is judged on 489 of its 2,444 windows, the draw that
       sign-off makes, so a marker outside the draw would go unseen.
     - medium
     - Another draw (``--seed 2``) of the released 1.2 GHz top and of the
       grade's top, each run on its own; a real marker would be mended at
       its cause.
     - ``runs/release.rst`` (DRC draws)
   * - G2
     - ``runs/coverage_mutants.rst`` said that gate-level simulation had not
       run, while sign-off's ``gatesim`` had run every bench run on the
       synthesized and routed netlists of both levels in the release runs.
     - low
     - The record now says which runs ran on which netlist, and what has
       still not run on a netlist.
     - ``runs/coverage_mutants.rst``, ``doc/verification.rst``
   * - G3
     - Neither level carries spare cells, which the integration notes did
       not say.
     - low
     - ``doc/integration.rst`` now says that a functional change after
       tapeout needs a new base layer set, not a metal-only ECO.
     - ``doc/integration.rst`` (No spare cells)
