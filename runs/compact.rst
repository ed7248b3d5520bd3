Compact derivative
==================

The compact derivative is placed and routed again at both levels from the
base's synthesized netlists, at 833.3 ps from the first stage, with the
floorplan of ``doc/floorplan.rst`` (Compact derivative): a partition of
133.92 x 216.0 um and a top of 430.272 x 474.24 um. ``make compact`` runs the
released stages with ``FLOW_VARIANT=compact``, whose settings stand in
``flow/compact/``. Setup is read at SS (0.63 V, 100 C) with 25 ps of
uncertainty and hold at SS and FF with 8 ps, OCV and port budgets as in the
1.2 GHz revision. Flow figures come from the flow's own extraction; sign-off
figures from ``signoff run ... -D revision=compact``.

Outline trials
--------------

CP0 was a floorplan stage alone at 135.216 x 213.84 um (28,914.6 um2), to read
the pin order and the band pattern: 191 pins from 49.37 to 85.85 um with every
bus in index order, and 22 bands (32.9% of the M6 tracks). The floorplan
review (K2 in ``doc/design_review.rst``) found the band share short of a
third, so the outline became 133.92 x 216.0 um (28,926.7 um2, 23 bands,
34.1%) before any placement.

CP1: partition
--------------

The floorplan stage reads 66.2% utilization (cells with scan twins
14,940.9 um2, macros 4,213.4 um2). Each stage was read before the next; the
run went to GDS in about five minutes on six threads.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold SS / FF (ps)
     - routing
     - area, utilization
   * - placement
     - +47.3 (released base at 869.6 ps: +41.7)
     - -
     - 22.4% of the tracks, no overflow
     - 19,750 um2, 68.4%
   * - clock tree and repair
     - +22.2
     - +24.5 / +14.9 (5,247 hold buffers)
     - -
     - 20,373 um2, 70%
   * - global route and repair
     - +19.6 before repair, +35.9 after
     - +31.2 / +15.0
     - 31.5% (M2 20.7, M3 35.4, M4 39.9, M5 28.6, M6 25.9%), 2 edges over
     - 20,488 um2, 71%
   * - detailed route, final
     - +28.9
     - +27.5 / +13.2
     - 0 router violations, 0 antenna violations
     - 20,488 um2, 71%

The worst ends before repair at the tree lie in the cores' upper descent and
soft output, as in the released partition. The layout picture
(``doc/images/fec_partition_compact.png``) shows the logic packed between and
below the macro columns. Global routing left one bin over capacity (19 of 18
horizontal tracks on M2), at (47.9, 0.0) um, at the west end of the pin row
where the frame input bus enters; none lay at the C macros' pins, which held
the fullest bin of the released partition. Detailed routing cleared it. The routed netlist has 101,599 cells,
13.9% of them SLVT (``scripts/vt_share.py``).

CT1: top
--------

The top's floorplan stage placed the six compact partitions with a spine of
33.6 um (die 430.272 x 474.24 um, 204,052.2 um2) and every bus in index order
on the west, east and south edges.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold SS / FF (ps)
     - routing
   * - placement
     - +4.5 (ideal clocks)
     - -
     - 2.4% of the tracks, no overflow
   * - clock tree, before repair at global route
     - -27.6 after the tree, +8.6 at global route
     - -38.2 / -36.9 after the tree
     - -
   * - global route and repair
     - +42.6
     - +43.9 / +20.2
     - 3.5%, no overflow
   * - detailed route, final
     - +23.9
     - +38.2 / +14.9
     - 0 router violations

Routing took 18.7 ps of the 42.6 ps left at global route, against 11.6 ps on
the released top (T10). The worst ends are now the scan ports in the
functional mode, which take half the period: partition P3's chain outputs to
the top's ``scan_out`` pins (+23.9 ps for ``scan_out[7]``) and ``scan_in[2]``
into the scan input of the core reset synchronizer (+29.5 ps). The shorter
spine shortened the ``dec_out_ready`` paths that limit the released top. The
routed top has 11,955 cells, 5.2% of them SLVT.

Floorplan check
---------------

``make compact-check-floorplan`` passed at both levels on the placed and the
routed layouts: outline as set, utilization 66.2% (at least 66%), die areas
28,926.7 and 204,052.2 um2, bus bits in index order on every edge (6 buses a
level), band share 34.1% in the partition and in both rows of the top, and the
released checks of macros, keep-outs, pins, layers and chains. Run with the
derivative's settings on the released layouts it fails on outline,
utilization, die area and pin order (``make compact-check-floorplan-test``).

SCP1: whole sign-off run of the partition
-----------------------------------------

``signoff run signoff/fec_partition.toml -D revision=compact -j 12 --record``
at commit ``0ada9d6`` (the partition's inputs are unchanged since), 70
minutes beside other runs. It ended:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 4001 s
   figures: ... die_area_um2=28927 ... cell_area_um2=16183 ... power_mw=107.49
            period_ns=0.8333 setup_slack_ns=0.039155 hold_slack_ns=0.012934 ...
   SIGNOFF PASS fec_partition-compact: 28 passed; not applicable: frozen, antenna,
         rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - SCP1
   * - setup at SS, func / shift
     - +39.2 / +4,712.9 ps (``candidate_metric_q`` to ``survivor_q`` in a core)
   * - setup at TT / FF
     - +223.2 / +267.9 ps
   * - hold at SS / TT / FF, both modes
     - +28.1 / +19.7 / +12.9 ps
   * - clock
     - port registers within 4.3 ps of the mean arrival at SS (window
       41.7 ps), slew at most 53.5 ps
   * - static IR drop
     - VDD 1.093% (7.65 mV, limit 1.1%) at the clock root buffer on the
       south edge, VSS 0.798%
   * - power on the workload
     - 107.5 mW at 833.3 ps
   * - DRC, LVS, routing
     - 0 judged markers on 62 of 308 windows; LVS clean; 0 router
       violations
   * - coverage, mutants
     - 99.66% of lines, 98.73% of branches; 30 of 30 and 18 of 20
   * - die area (goal at most 29,000 um2)
     - 28,926.7 um2

The drop sits 0.007% under its limit, at ``clkbuf_0_clk_core`` (66.96,
0.27 um): the clock root buffer stands in the bottom row beside the clock
pins, where the nearest M6 pair lies above the first band, 4 to 10 um away.
The released partition's worst point was over the cores at 1.002%
(``eco_partition.rst``). The grid passes as planned, with no margin to
spare; a later change that adds current near the pins would need a strap
below the first band.

STC0: top, figures ahead of the release run
-------------------------------------------

``signoff run signoff/karpathos_fec.toml -D revision=compact --only
design,bench,size,placement,routing,slack,sdc,constrained,exceptions,clocks,electrical,goals
--record -j 8`` (5 minutes), then ``--only power,ir --record`` on SCP1's
report (STC0b, 24 minutes). All judged checks passed: setup +22.0 ps at SS
(func), hold +14.4 ps, die area 204,052.2 um2 against the goal of
206,000 um2, frame interval 2,731 cycles, 647.0 mW on the workload (each
partition counted with SCP1's 107.5 mW), and a static drop of 1.442% on VDD
(10.1 mV over P2) and 1.061% on VSS, against 1.9%. The released top read
1.62% at 1.2 GHz on 13.6% more area; the 16 um mesh and the closer M7 pairs
more than made up the higher density.

These runs wrote the derivative's main figures into ``runs/signoff.csv``,
which the ``record`` check of the release runs compares with.
