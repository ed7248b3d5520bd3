Placement runs
==============

These runs take the synthesized netlists of the present RTL
(``build/fec_partition/synth.v``, 87,516 cells, and
``build/karpathos_fec/synth.v``, 6,529 cells) through floorplan, scan swap,
power grid and global placement at the real clock (869.6 ps). Timing is the
SS corner (0.63 V, 100 C) in ``func`` with the constraints in
``constraints/``, 5% OCV, 10% on the SRAMs and 25 ps of setup uncertainty,
with clocks ideal and wires estimated from placement. Each run used 4
threads. Congestion is from a global route of the placed database.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage
     - size (um)
     - utilization
     - WNS (ps)
     - TNS (ps)
     - failing ends
     - overflow
     - run time
   * - P1
     - partition
     - placed, no setup repair
     - 144.72 x 231.12
     - 57.2% at floorplan
     - -80.0
     - -18,045
     - 628
     - 0 (0.1% of bins over 100%)
     - 61 s
   * - P2
     - partition
     - placed, setup repair
     - 144.72 x 231.12
     - 57.2% at floorplan, 59% placed
     - +40.4
     - 0
     - 0
     - 0 (0.1% of bins over 100%)
     - 70 s
   * - T1
     - top, on P2's views
     - placed, setup repair
     - 462.67 x 508.56
     - 1,210 um2 of own cells
     - +27.3
     - 0
     - 0
     - 0
     - 16 s

The floorplan stage takes a few seconds at each level. In P2, global placement
took 37 s and setup repair 18 s.

Partition
---------

Run P1 legalized after ``repair_design`` alone. Its worst paths all start at
the descent control registers of a core and end in the stage LLR registers of
the same core, at 19 to 26 gate levels:

.. code-block:: text

   slack_ps depth start end
   -80.0 19 g_core[1].u_core.upper_control[16]/QN g_core[1].u_core.upper_q[330]/D
   -79.4 21 g_core[0].u_core.upper_control[16]/QN g_core[0].u_core.upper_q[1410]/D
   -77.5 22 g_core[0].u_core.upper_control[17]/QN g_core[0].u_core.upper_q[690]/D
   -75.9 19 g_core[0].u_core.upper_q[1072]/QN g_core[0].u_core.lower_info_q[15]/D

These are logic paths inside one core, not wire paths across the partition.
The control registers fan out to the whole upper descent, so they are the
natural target for sizing. Run P2 adds ``repair_timing -setup`` at
placement, ahead of legalization. It resized 26,528 instances (3,167 up,
2,202 down and 21,159 Vt swaps) and swapped pins on 79, and met the clock by
40.4 ps. The worst paths are still in the cores: the upper descent (20 to 28
levels) and the soft-output unit, from its metric and partial-sum registers
to its output symbols (20 to 25 levels).

.. code-block:: text

   slack_ps depth start end
   40.4 20 g_core[0].u_core.upper_control[17]/QN g_core[0].u_core.upper_q[690]/D
   41.6 25 g_core[0].u_core.u_soft_output.pm_q[0]/QN g_core[0].u_core.u_soft_output.out_sym[36]/D
   42.9 20 g_core[0].u_core.u_soft_output.psum_q[63]/QN g_core[0].u_core.u_soft_output.out_sym[26]/D

After P2, 11,027 of 96,932 placed instances are SLVT (11.4%, taps included),
against 17.1% in the synthesized netlist.

Routing demand after P2 is 17.6% of the capacity on M2 to M6 (M3 21.9%, M4
20.2%, M5 17.7%, M6 11.7%), with no overflow. The tightest bin is at
(18.2, 143.6) um, 107% of what detailed routing can fill. It lies at the
south-east corner of the C column, where the pins of the lowest C macro meet
the logic. Only 0.1% of the die is over 100%.

Top
---

Run T1 places the six partitions from P2's abstract and SS timing view. These
views were written from the placed partition, so T1's figures are estimates
until the partition is routed. The worst top paths run from
``dec_out_ready`` to the collector's output registers, at 7 levels and
+27.3 ps. Routing demand is 2% with no overflow. The top's own logic is
6,529 cells, against the plan's 20,000, so the spine is far from full.

What went wrong on the way
--------------------------

- A first placement of the partition reported -5,546 ps on every scan enable
  pin. With the enable left free for the flow, the scan constraints give
  ``scan_en`` an input delay of 30% of the ring period on ``clk_ring`` as
  well as on ``clk_core``, and the one-period bound between the two clocks
  then applies to every core flop. Placement now times ``func`` with
  ``scan_en`` held at 0 (``PNR_SCAN_EN_FREE=0``). The enable is to be left
  free from the clock tree on, once the constraints bound it per clock.
- The same run tied every scan input to a tie cell of its own, which added
  24,229 cells. The swap now connects each scan input to its flop's own
  output until the chains are stitched.

Later runs
----------

The clock tree, routing, scan stitching, the views of the routed partition and
the early sign-off runs are recorded in ``runs/routing.rst``. They start from
a later synthesis of the RTL (87,478 cells), whose outline is 144.72 x
233.28 um, and the stacked SRAMs now stand 0.48 um apart. P1, P2 and T1 are
kept here as they were run.
