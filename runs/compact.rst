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
below the macro columns; the two global-route edges over capacity lay on M2
and were cleared by detailed routing. The routed netlist has 101,599 cells,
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
the released top (T10); the worst ends are again the ``dec_out_ready`` paths
into the collector. The routed top has 11,955 cells, 5.2% of them SLVT.

Floorplan check
---------------

``make compact-check-floorplan`` passed at both levels on the placed and the
routed layouts: outline as set, utilization 66.2% (at least 66%), die areas
28,926.7 and 204,052.2 um2, bus bits in index order on every edge (6 buses a
level), band share 34.1% in the partition and in both rows of the top, and the
released checks of macros, keep-outs, pins, layers and chains. Run with the
derivative's settings on the released layouts it fails on outline,
utilization, die area and pin order (``make compact-check-floorplan-test``).
