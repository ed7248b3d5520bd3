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
       transferring through edge n + 5 when a reset port is first sampled
       low at edge n, against a table that said no transfer is taken while
       reset is asserted; a pulse shorter than a clock period may be missed.
     - medium
     - The interface states the entry into reset at edge n + 6, that
       transfers at edges n to n + 5 belong to the dropped traffic, and a
       minimum reset pulse of three cycles.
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


Reading of release 1.1
----------------------

Release 1.1 was read again before the compact derivative. Two findings came
of it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - finding
     - severity
     - fix, or reason for none
     - covered by
   * - H1
     - Flat timing of the grade read +2.9 ps on the path from partition P3
       to ``scan_out[0]``, against +31.8 ps on the top alone. The port
       budgets count from the register nearest the mean clock arrival, which
       in the flat design lay inside partition P2, so the reading moved with
       that choice rather than with the layout.
     - medium
     - The flat sessions run after the top alone and name its reference
       register of each clock to both of the top's SDC files
       (``PORT_REFERENCE_CORE``, ``PORT_REFERENCE_RING``); the check fails if
       the flat and the top's references differ or the name matches no pin.
     - ``make flat-timing`` of every revision, ``runs/own_checks.rst``
       (Port reference of the flat check)
   * - H2
     - The grade's own checks first failed in the release clone because the
       top's run was started outside ``make``, so the chain reports had not
       been copied beside the layout.
     - low
     - The derivative's release runs through ``make signoff`` alone, and
       ``runs/release.rst`` gives the commands in order.
     - ``runs/release.rst`` (Release 1.2)


Floorplan review of the compact derivative
------------------------------------------

The derivative's floorplan plan (``doc/floorplan.rst``, Compact derivative) was
read against the specification and the block requirements before the build,
in a review pass that had only those three documents and the kit's files.
Nine findings came of it; the plan was changed for K2, K5 and K9 before the
first run.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - K1
     - The plan starts at 66.2% utilization where the released partition
       starts at 57%; at 57% the netlist needs 33,600 um2, so the 29,000 um2
       goal rules it out. Outside the macros and halos 24,098 um2 remain, which
       cell growth of 8 to 24% would fill to 67 to 77%.
     - high
     - The derivative's own target is at least 66% (its floorplan check),
       the released revisions keep 57%. Judged at placement and global route
       before detailed routing.
     - CP1 (placement 68.4%, global route 31.5% of the tracks, one bin
       one track over at the pin row, cleared by detailed routing with no
       violation),
       ``runs/compact.rst``
   * - K2
     - At 135.216 x 213.84 um the 22 bands hold 1,100 of the 1,114 M6 tracks
       that make a third of the layer (32.9%).
     - medium
     - Outline changed to 133.92 x 216.0 um (28,926.7 um2, 1:1.61), which
       holds 23 bands, 34.1%; the top becomes 204,052 um2.
     - floorplan check of CP1 (band share), ``make compact-check-floorplan``
   * - K3
     - The band pattern is centred only to 0.064 um, so the MX row's bands at
       the top lie 0.048 to 0.064 um off the R0 row's lattice.
     - low
     - None: both rows keep 50 whole tracks a band, and the M6 straps keep
       more than 1.5 um from every band of both rows.
     - top floorplan check (bands, no M6 supply wire in a band)
   * - K4
     - Sorting pin names with a plain sort gives ``[0], [10] ... [19], [1]``,
       out of index order.
     - medium
     - The derivative sorts in dictionary order, in which bit 9 precedes bit
       10; the floorplan check fails any bus out of index order.
     - floorplan check (bus bits in index order) at both levels; pin tables
       ``doc/pins_*_compact.rst``
   * - K5
     - The macros' current stays put, so the logic's current density rises by
       20%, not 17%. If the M5 straps carry most of the drop, each carries 96%
       of the released current at a 4.32 um pitch, and a split of the released
       1.002% with much of it above M5 would give 1.11%.
     - medium
     - The drop estimate was redone on the stripe current; sign-off feeds the
       partition at its M6 straps, so no part lies above them. A static drop
       run on the first routed layout decides whether wider M5 straps are
       needed.
     - SCP1: 1.093% on VDD at the clock root buffer by the clock pins, under
       1.1% with no margin to spare (``runs/compact.rst``)
   * - K6
     - A 16 um top mesh meets a 20 um bump grid only every 80 um, so at most
       7 of 16 bumps would land on a strap.
     - high (as stated)
     - None in the block: sign-off feeds the top at its M9 supply pins, which
       are the mesh's straps, and no bump grid is given. A chip that puts
       bumps on another pitch must land them on the straps
       (``doc/integration.rst``).
     - STC0b: 1.442% at the top with 27 M9 supply pins a net
   * - K7
     - The plan gave no core slack at 833.3 ps and keeps no ECO reserve; the
       control path into a store macro keeps 24.1 + 33.3 - 25 = 32.4 ps beyond
       the flow's margin, and the SRAM's view is typical only.
     - medium
     - Each stage's slack is read before the next; the store slacks are
       marked as estimates. The released top lost 16.3 ps from global route
       to sign-off (T10), against the 40 ps kept.
     - CP1 and CT1 stage slacks; sign-off setup +39.2 ps (SCP1) and
       +22.0 ps (STC0)
   * - K8
     - At a 0.384 um step a layer's pins fall up to 0.015 um off its tracks.
     - low
     - None: the floorplan stage snaps every pin to its layer's track.
     - DEF of CP1 (every pin on its track)
   * - K9
     - The top area was 204,958.3 um2 rather than 204,957.3, the M5 pairs take
       8.9% of the tracks with spacing, and the rows between the halos are
       97.74 um wide.
     - low
     - Text corrected with the new outline.
     - ``doc/floorplan.rst``
