ECO rounds of the 1.25 GHz grade
================================

The grade is the third revision: ``clk_core`` at 800.0 ps (1.25 GHz), made by
timing ECO rounds on the routed layouts of the 1.2 GHz revision, under the
rules of that revision (resizing, Vt swaps and buffering only; RTL,
floorplan, macros, pins, power grid and clock tree structure frozen). Each
round is a script in ``eco/`` that make runs as a stage of its own on a copy
of the level's routed 1.2 GHz database (``build/LEVEL_eco/5_route.odb``) in
``build/LEVEL_grade/``, partition first (``make grade``). The base and the
1.2 GHz builds are only read. The top's round and final stage time the
partition by the grade's views, written at 800.0 ps from the partition
grade's routed database, one corner a session.

Port budgets keep the shares of the released revisions: LLR inputs 319.7 ps
(39.96%), decoded outputs and ``dec_out_ready`` 400.3 ps (50.04%), the
partition's ports half the period, ring ports 9 ns of the 20 ns ring period.
Setup is read at SS (0.63 V, 100 C) with 25 ps of uncertainty and hold at SS
and FF with 8 ps, OCV as in the released revisions.

Flow figures come from an extraction of the routed database with the kit's
rules and the committed constraints at 800.0 ps, scan held off in ``func``
(``eco/timing.tcl`` and the final stage). The disturbance counts every
instance added, removed, resized, swapped or moved since the base's routed
layout, the 1.2 GHz rounds included (``make grade-count-LEVEL``).

Starting point: the 1.2 GHz layouts at 800.0 ps
-----------------------------------------------

``make grade-start-timing-fec_partition`` and
``make grade-start-timing-karpathos_fec`` timed the unchanged 1.2 GHz layouts
(``build/LEVEL_eco/final.odb`` and their SPEF) in both modes, the top on the
partition grade's views. ``scripts/eco_paths.py`` sorted the ends within
30 ps (partition) and 40 ps (top) by the registers that start and end them.

.. list-table::
   :header-rows: 1

   * - level, mode
     - WNS (ps)
     - TNS (ps)
     - hold SS / FF (ps)
     - ends under 0 / 10 / 20 / 30 / 40 ps
   * - partition, func
     - -3.2
     - -37.8
     - +28.3 / +12.5
     - 34 / 397 / 982 / 1,774 / 2,577
   * - partition, shift
     - +4,733.5
     - 0
     - +28.3 / +12.5
     - 0 / 0 / 0 / 0 / 0
   * - top, func
     - +20.8
     - 0
     - +40.3 / +17.3
     - 0 / 0 / 0 / 44 / 76
   * - top, shift
     - +4,132.5
     - 0
     - +40.3 / +17.3
     - 0 / 0 / 0 / 0 / 0

What limits the period
^^^^^^^^^^^^^^^^^^^^^^

- **The survivor selection loop** (partition). Of the 1,769 register ends
  within 30 ps, 860 are the candidate metrics into the survivor state
  (``candidate_metric_q -> survivor_q``, 21 cells deep, worst -2.3 ps) and 12
  the survivor state back into the upper descent (``survivor_q -> upper_q``).
  The upper descent's own control into its state (``upper_control ->
  upper_q``, 388 ends, up to 28 cells deep) holds the worst end, -3.2 ps, and
  the loop's soft output takes the rest: candidate metrics into the partial
  sums (327 ends) and the sums, metrics and decisions into the output symbols
  (127 ends). All of it lies inside the two cores, in both copies alike.
- **The store-to-combiner paths** (partition) do not limit the grade: the
  SRAM's read data into the combiner's weights keeps +74.6 ps, and the only
  other path near an SRAM, the control state into a store macro's pins,
  +24.1 ps.
- **The partition boundary** does not limit the partition: no port path of
  the partition lies within 80 ps, because every port is registered and
  takes half the period.
- **The top** is limited by its boundary: 71 of the 76 ends within 40 ps
  start at ``dec_out_ready`` and end in the collector's output registers and
  FIFO pointers, eight to nine cells deep. With the port budget at 50.04% of
  the period these paths lose 16.6 ps against 1.2 GHz. The next are the scan
  outputs of partition P3 (+31.1 ps on the partition's model). No
  register-to-register path of the top lies within 80 ps.

Round 1 of the partition
------------------------

``eco/grade_partition_round1.tcl``: ``repair_timing -setup -setup_margin
25`` with pin swaps, gate cloning and buffer removal barred, then hold repair
at a margin of -0.1 ps, which mends only ends that the setup edits break. At
1.2 GHz sign-off read the partition 6.6 ps better than the flow (+36.7
against +30.1 ps), so a flow margin of 25 ps should leave about 30 ps at
sign-off, near the 1.2 GHz revision's margin. The repair found 1,364 ends under the
margin and resized 1,964 instances (299 to another size, 1,665 to a faster
Vt), added none and removed none. Only they were legalized (99,299 held),
the wires of the 5,948 touched nets were destroyed and routed again, with 0
router violations; the final stage's routed check and antenna check found
none either.

Round 1 of the top
------------------

``eco/grade_top_round1.tcl``: ``repair_timing -setup -setup_margin 40``, the
margin of the 1.2 GHz round, with the same bars, then the same hold repair.
It resized 65 instances (50 to another size, 15 to another Vt) and could not
take every ``dec_out_ready`` end to 40 ps. The worst path is held by the
port's budget, by a hold buffer (38.5 ps) that the base flow put on it for the
port's minimum input delay of 0, and by a capture register whose clock
arrives 61 ps before that of the register to which the port's budget is
referenced. The path is already
SLVT from the port to the last gate, and the clock tree is frozen. The wires
of 157 touched nets were routed again with 0 violations.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - partition, start (flow)
     - partition, round 1 (flow)
     - top, start (flow)
     - top, round 1 (flow)
   * - WNS at SS, func
     - -3.2 ps
     - +24.7 ps
     - +20.8 ps
     - +25.9 ps
   * - TNS at SS, func
     - -37.8 ps
     - 0
     - 0
     - 0
   * - hold at SS / FF, func and shift
     - +28.3 / +12.5 ps
     - +26.2 / +12.4 ps
     - +40.3 / +17.3 ps
     - +29.2 / +13.0 ps
   * - setup at SS, shift
     - +4,733.5 ps
     - +4,739.9 ps (own check, partition alone)
     - +4,132.5 ps
     - +4,128.5 ps (own check, top alone)
   * - instances touched since the base
     - 233 (1.2 GHz round)
     - 2,163 of 101,263 (2.14%, limit 3,037)
     - 71 (1.2 GHz round)
     - 122 of 13,257 (0.92%, limit 397)
   * - SLVT share
     - 8.9%
     - 10.1% (10,215 cells)
     - 7.4%
     - 7.4% (986 cells)

The counts (``make grade-count-fec_partition`` and
``grade-count-karpathos_fec``) compare the base with each round's layout in
turn and the grade's final layout with the base:

.. code-block:: text

   fec_partition_eco/partition_round1.def: 0 added, 0 removed, 57 resized, 176 swapped, 0 moved (7 of the resized also moved), 233 in all
   fec_partition_grade/grade_partition_round1.def: 0 added, 0 removed, 299 resized, 1665 swapped, 0 moved (48 of the resized also moved), 1964 in all
   all rounds against the base: 0 added, 0 removed, 340 resized, 1822 swapped, 1 moved (54 of the resized also moved)
   2163 instances touched, 2.14% of 101263 (limit 3%, 3037 instances)

   karpathos_fec_eco/top_round1.def: 0 added, 0 removed, 52 resized, 14 swapped, 5 moved (35 of the resized also moved), 71 in all
   karpathos_fec_grade/grade_top_round1.def: 0 added, 0 removed, 50 resized, 15 swapped, 6 moved (28 of the resized also moved), 71 in all
   all rounds against the base: 0 added, 0 removed, 82 resized, 26 swapped, 14 moved (56 of the resized also moved)
   122 instances touched, 0.92% of 13257 (limit 3%, 397 instances)

Cells that both revisions' rounds changed count once, so the sums of the
rounds exceed the totals.

The worst ends after the rounds (``reports/6_final.timing.rpt``):

.. code-block:: text

   fec_partition  wns_ps 24.7
   24.7 21 g_core[0].u_core.upper_control[17]$_SDFF_PP1_/QN g_core[0].u_core.upper_q[686]$_DFF_P_/D
   25.6 19 g_core[1].u_core.u_soft_output.psum_q[154]$_DFF_P_/QN g_core[1].u_core.u_soft_output.out_sym[55]$_DFFE_PP_/D
   25.7 21 g_core[1].u_core.u_soft_output.pm_q[34]$_DFF_P_/QN g_core[1].u_core.u_soft_output.out_sym[46]$_DFFE_PP_/D

   karpathos_fec  wns_ps 25.9
   25.9 8 dec_out_ready u_collector.dec_out_data[21]$_SDFFE_PP0P_/D
   27.3 8 dec_out_ready u_collector.dec_out_data[2]$_SDFFE_PP0P_/D
   27.3 9 dec_out_ready u_collector.dec_out_data[47]$_SDFFE_PP0P_/D

Equivalence
-----------

``make equivalence-grade-fec_partition equivalence-grade-karpathos_fec``
proved each round's netlist and each final netlist equal to the frozen RTL
(four proofs, each EQUIVALENT with exit 0, scan held off, the six partitions
compared at their pins at the top).

Own checks at 800.0 ps
----------------------

``make own-checks REVISION=grade`` passed every check in 4 min 28 s: flat
timing, scan shift of every chain at both levels, the four-state reset from
all-X and after a random shift, the SLVT share, port register skew and both
cumulative 3% counts.

Flat timing gives +2.9 ps of setup at SS in ``func``, on the path from a
register of partition P3 (``g_core[1].u_core.lower_q[1551]``) to the top's
``scan_out[0]``, where the top alone on the partition's model reads +31.8 ps
and the 1.2 GHz revision's flat run read +49.8 ps. The port's output budget is
referenced to the register whose clock arrival is nearest the mean, and the
flat design has the partitions' registers among its candidates. At 833.3 ps
that register lay in P3, the launching partition, so 52.1 ps of the clock
path counted as common; at 800.0 ps it lies in P2, and only the top's trunk
(21.6 ps) counts. The launch, its data path and the reference register's
arrival are within 2 ps of the 1.2 GHz run's. The flat figure is a property
of the reference's choice, not a slower path; it is listed as a weakness of
the flat check in ``README.rst``. Hold in flat timing is +16.4 ps at SS and
+12.4 ps at FF.

Sign-off of the grade
---------------------

Runs in the order made. ``--only`` runs are no sign-off; each has its own
``--out``.

- SPG0, ``signoff run signoff/fec_partition.toml -D revision=grade --only
  slack,electrical,frozen,goals -j 4 --out
  build/signoff/fec_partition-grade.only`` on GP1, 19 min: slack (36 of 36),
  electrical (13 of 13) and frozen (6 of 6) pass. Setup at SS +30.9 ps (the
  flow read +24.7 ps), hold +24.4 ps at SS and +10.9 ps at FF in both modes;
  frozen counts 2,162 cells resized (55 of them moved), none added or
  removed, and 5,666 nets rerouted. The goal on ``die_area_um2`` had no
  figure, which only the placement check gives, so ``goals`` failed there.
- SPG1 and STG1, ``--only
  design,bench,size,placement,routing,power,slack,sdc,constrained,exceptions
  --record`` at each level (53 and 17 minutes), to write the grade's main
  figures into ``runs/signoff.csv`` ahead of the release runs, whose
  ``record`` check compares with them. All judged checks passed at the
  partition (power 111.3 mW). At the top every judged check passed but
  ``power``, which needs the partition's whole run
  (``build/signoff/fec_partition-grade/report.json``); the top's power was
  recorded after RL5 (670.2 mW, ``release.rst``). STG1 read the top's setup
  at +23.0 ps (the flow +25.9 ps) on the same ``dec_out_ready`` path, and
  hold at +29.8 ps (SS) and +13.1 ps (FF).
- RL5 and RL6, the release runs of the grade in the clean clone
  (``release.rst``).

Release figures of the rounds (RL5, RL6):

.. list-table::
   :header-rows: 1

   * - figure
     - partition, round 1 (RL5)
     - top, round 1 (RL6)
   * - setup WNS at SS, func / shift
     - +30.9 / +4,745.7 ps
     - +23.0 / +4,090.5 ps
   * - TNS at SS
     - 0
     - 0
   * - hold at SS / FF, func and shift
     - +24.4 / +10.9 ps
     - +29.8 / +13.1 ps
   * - sign-off's frozen count since the base: added, resized (moved), removed; nets rerouted
     - 0, 2,162 (55), 0; 5,666
     - 0, 108 (70), 0; 254
   * - static IR drop (limit)
     - 1.044% (1.1%)
     - 1.68% (1.9%)
   * - power on the workload at 800.0 ps
     - 111.3 mW
     - 670.2 mW
