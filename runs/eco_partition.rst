ECO rounds of the partition at 1.2 GHz
=======================================

The 1.2 GHz revision of the partition is the routed base layout with a
few cells resized or swapped to a faster Vt. Each round is a script in
``eco/`` that make runs on a copy of the base database in
``build/fec_partition_eco/``, and the round's own stage then legalizes only
the changed cells, reroutes their nets and writes the same outputs, GDS and
views as the base flow, at 833.3 ps (``make eco-fec_partition``). The base
layout is the one that ``make top-route`` rebuilt at 18:36 on 2026-12-21
(routed WNS +44.3 ps, hold +28.3 / +12.5 ps at 869.6 ps, the same figures as
R6), and sign-off run SP3 judged it at +51.6 ps.

Setup figures below are at SS (0.63 V, 100 C) and hold figures at SS and
FF. Flow figures come from the project's own extraction of the routed database with
the kit's rules and the committed constraints at 833.3 ps, scan held off in
``func``. Sign-off figures come from
``signoff run signoff/fec_partition.toml -D revision=eco --only
slack,electrical,frozen -j 4 --out build/signoff/fec_partition-eco.only``.

Starting point: the base at 833.3 ps
------------------------------------

``make eco-start-timing-fec_partition`` timed the unchanged base
(``build/fec_partition/final.odb`` and its SPEF) in both modes. Nothing
fails, but 172 ends lie within 30 ps and 1,199 within 50 ps.

.. list-table::
   :header-rows: 1

   * - mode
     - WNS (ps)
     - TNS (ps)
     - hold SS / FF (ps)
     - ends under 10 / 20 / 30 / 50 ps
   * - func
     - +8.0
     - 0
     - +28.3 / +12.5
     - 2 / 24 / 172 / 1,199
   * - shift
     - +4,733.5
     - 0
     - +28.3 / +12.5
     - 0 / 0 / 0 / 0

All 172 ends within 30 ps are register-to-register paths inside the cores
(141 in ``g_core[0]``, 31 in ``g_core[1]``), and the worst twenty are 16 to
24 cells deep: the survivor state into the upper descent, and the partial
sums and path metrics into the soft output. The port paths keep more than 148 ps
(``reports/base_func.timing.rpt``):

.. code-block:: text

   slack_ps depth start end
   8.0 21 g_core[0].u_core.survivor_q[1756]$_DFF_P_/QN g_core[0].u_core.upper_q[1047]$_DFF_P_/D
   8.2 23 g_core[0].u_core.u_soft_output.psum_q[128]$_DFF_P_/QN g_core[0].u_core.u_soft_output.out_sym[5]$_DFFE_PP_/D
   10.9 21 g_core[0].u_core.u_soft_output.psum_q[64]$_DFF_P_/QN g_core[0].u_core.u_soft_output.out_sym[2]$_DFFE_PP_/D
   11.9 23 g_core[0].u_core.u_soft_output.pm_q[35]$_DFF_P_/QN g_core[0].u_core.u_soft_output.out_sym[60]$_DFFE_PP_/D

The base's routed setup reads about 7 ps better at sign-off than in the flow
(+51.6 against +44.3 ps), so the base alone would pass at about +15 ps. The
round still takes the margin of the base back, because flat timing at the top reads
partition paths a few picoseconds worse than the partition alone.

Round 1: sizing and Vt swaps to 30 ps
-------------------------------------

``eco/partition_round1.tcl`` repairs setup to a margin of 30 ps with sizing,
Vt swaps and buffering only (no pin swaps, gate cloning, buffer removal or
rebuilt logic), then repairs hold. Every unchanged instance is LOCKED while
the changed ones are legalized, the wires of every net on a changed pin are
destroyed, and the incremental global route and detailed route join them
again.

The hold step was settled by two trials of the same script on the same
base copy, run by hand before the round became a make stage. Their setup
step named its allowed moves in the router's own terms and resized the same
233 cells as the round does now.

- With the flow's hold margin of 15 ps the repair added 1,706 hold buffers
  and resized 125 cells for 70 ends. Those ends all met hold already. The
  worst were SRAM inputs, which the flow holds to 20 ps more uncertainty
  than sign-off, and the rest were flops at 12.5 to 15 ps at FF. That would
  have spent 60% of the 3% share on padding.
- With a margin of 5 ps the setup edits broke no hold end, but the repair
  still padded 344 ends that met hold narrowly, with 224 buffers and 52
  resized cells (508 instances in all). In the flow's view, SRAM margin
  included, hold at FF rose from +6.9 to +13.5 ps.
- The round keeps a margin of -0.1 ps, which mends only ends that the setup
  edits break and pads none. No hold edit was needed.

The round resized 233 cells: 176 Vt swaps, 33 larger and 24 smaller cells.
No buffer was added and no cell was removed. Detailed routing of the 749
touched nets ended with 0 violations, and the final stage's routed check
and antenna check found none either.

.. list-table::
   :header-rows: 1

   * - figure
     - base at 833.3 ps (flow)
     - round 1 (flow)
     - round 1 (sign-off)
   * - WNS at SS, func
     - +8.0 ps
     - +30.1 ps
     - +36.7 ps
   * - TNS at SS
     - 0
     - 0
     - 0
   * - hold at SS, func and shift
     - +28.3 ps
     - +28.3 ps
     - +28.9 ps
   * - hold at FF, func and shift
     - +12.5 ps
     - +12.5 ps
     - +11.3 ps
   * - setup at SS, shift
     - +4,733.5 ps
     - +4,740.7 ps (own flat-timing run, partition alone)
     - +4,746.1 ps
   * - instances touched
     - -
     - 233 of 101,263 (0.23%, limit 3,037)
     - 233 resized, 7 of them moved, 650 nets rerouted
   * - SLVT share
     - 8.8% (8,866 cells)
     - 8.9% (8,965 cells)
     - -

The worst ends after the round (``reports/6_final.timing.rpt``) are the same
kind of core paths:

.. code-block:: text

   wns_ps 30.1
   tns_ps 0.0
   failing_endpoints 0

   slack_ps depth start end
   30.1 21 g_core[1].u_core.upper_control[15]$_SDFF_PP0_/QN g_core[1].u_core.upper_q[1442]$_DFF_P_/D
   30.2 21 g_core[1].u_core.upper_control[15]$_SDFF_PP0_/QN g_core[1].u_core.upper_q[1406]$_DFF_P_/D
   30.8 21 g_core[0].u_core.upper_q[326]$_DFF_P_/QN g_core[0].u_core.lower_info_q[2]$_DFF_P_/D

The sign-off run took 31 minutes and ended:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 636 s
   PASS  electrical   13 of 13 items passed, 1839 s
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        36 of 36 items passed, 1847 s
           note: paths that touch fakeram_256x64 are estimates: the timing views are typical only
   figures: period_ns=0.8333 setup_slack_ns=0.036744 hold_slack_ns=0.011302

The frozen check compares the ECO's layout with the base's routed DEF and
found no change of ports, pins, pin order, outline, clock tree or logic.
It counts 7 moved cells, which are 7 of the 233 resized cells that
legalization shifted to fit their new width (``scripts/eco_count.py``
counts each instance once and names these apart).

Equivalence, count and own checks
---------------------------------

- ``make equivalence-eco-fec_partition`` proved the round's netlist
  (``partition_round1.v``) and the final netlist (``final.v``) equivalent to
  the frozen RTL, each with exit 0, in about a minute each.
- ``make eco-count-fec_partition`` counted 0 added, 0 removed, 57 resized,
  176 swapped and 0 moved instances, 233 of 101,263 placed cells (0.23%,
  limit 3%). ``make eco-count-test`` shows the count failing on a layout
  over its share (one Vt swap among ten cells) and on a DEF with an unplaced
  component, and passing on one whose fill alone has changed.
- ``make own-checks REVISION=eco`` read both levels' ECO folders at
  833.3 ps and wrote to ``build/signoff/own_checks-eco/``. The top had no
  round of its own yet, so its ECO layout was the base top as rebuilt at
  19:15 on the same day, carried over by ``make eco-karpathos_fec`` and
  written again with the partition's ECO views. All six checks passed:

  .. list-table::
     :header-rows: 1

     * - target
       - result
     * - ``flat-timing``
       - flat setup +16.8 ps at SS (func), hold +11.0 / +9.7 ps at SS / FF;
         the partition alone +30.1 ps, the top alone on the ECO views
         +12.0 ps
     * - ``scan-shift``
       - 18 chains, 128 of 128 bits through each
     * - ``reset-four-state``
       - 4 runs (each level from all-X and after a random shift)
     * - ``slvt-share``
       - partition 8.9%, top 6.6%
     * - ``port-skew``
       - worst port register 13.4 ps off the mean (top, SS, ``clk_core``,
         window 41.7 ps)
     * - ``eco-count``
       - partition 233 of 101,263 instances, top 0 of 13,771

  The first attempt failed the scan shift and the reset check, because the
  partition's ECO folder had no scan reports yet (``scan_chains.rpt is
  missing``). The rounds add no flop, so ``make eco-fec_partition`` now
  copies the base's scan reports, and the repeat passed.

Layout checks
-------------

A second run,
``signoff run signoff/fec_partition.toml -D revision=eco --only
placement,macros,grid,routing,clocks,sdc,constrained,exceptions,goals -j 4
--out build/signoff/fec_partition-eco.layout``, read the same layout:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 94 s
   PASS  grid         7 of 7 items passed, 168 s
   PASS  macros       7 of 7 items passed, 831 s
   PASS  routing      6 of 6 items passed, 1564 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  exceptions   3 of 3 items passed, 2765 s
   PASS  constrained  19 of 19 items passed, 2766 s
   PASS  clocks       16 of 16 items passed, 2767 s
   PASS  sdc          21 of 21 items passed, 2767 s
   ERROR goals        1 of 2 items passed, 0 s
           error period_ns: this run measured no figure period_ns; ...
   SIGNOFF FAIL fec_partition-eco (not signed off): 8 passed; failed: goals; ...

The layout keeps the base's figures: 101,263 placed cells at 60.8%
utilization, 0 router violations, clock latency 249.7 ps, skew 29.3 ps,
clock slew 51.5 ps and port registers within 19.2 ps. The die area goal
passed (33,760 um2, at most 33,761). The ECO's own goal on ``period_ns``
could not be judged, because that figure comes from the slack check, which
this run left out, so the run failed on the choice of checks and not on the
layout. A third run with ``--only slack,goals --out
build/signoff/fec_partition-eco.goals`` judged it: slack passed again with
the same figures, and ``period_ns`` passed at 0.8333 (at most 0.8333). The
die area goal errs in that run for the same reason, so each goal passed in
one of the two runs and neither run passed both.

Not run or not checked
----------------------

- Static IR drop and power, DRC, LVS, antennas, the gate-level simulation
  and sign-off's own equivalence were not run on the ECO layout, so no IR
  figure is given for it (the base read 0.961% at 869.6 ps in SP3). The round
  adds no cell, and the grid is the base's.
- The partition's ECO views (``build/fec_partition_eco/fec_partition*.lib``
  and ``.lef``) were written at 833.3 ps but are judged only through the
  top's ECO runs.
- No second round was needed, so none was written.

Whole runs
----------

SPE1: ``signoff run signoff/fec_partition.toml -D revision=eco -j 10
--record`` on round 1, started at commit ``a159cf5``, took 61 minutes. Every
check passed but two:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 693 s
   PASS  drc          3 of 3 items passed, 3434 s
   FAIL  power        3 of 4 items passed, 3544 s
           fail period/clk_core: the workload test=workload runs clk_core at 0.87 ns, and
           the mode func signs it off at 0.8333 ns; pass the bench that period in power.workload
   ERROR ir           0 of 1 items passed, 3544 s
           error run: the workload's power is not known (...)
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF FAIL fec_partition-eco (not signed off): 27 passed; failed: power, ir

The bench takes the core period from ``design.json``, which gives the base's
869.6 ps, so the workload's activity was not taken at the ECO's clock. The
ECO configuration now passes the workload ``+period_ns=0.8333`` under
``[power]`` (commit ``3552c03``), and the run is repeated as SPE2. Its other
figures: setup +36.7 ps and hold +11.3 ps (``period_ns`` 0.8333), equivalence,
frozen (6 of 6), gate-level simulation (20 of 20), DRC, LVS and routing
passed; the die area goal and the period goal both passed.

SPE2: the same run with the workload at 833.3 ps, at commit ``3552c03``,
``-j 12``, 54 minutes:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 624 s
   PASS  drc          3 of 3 items passed, 2485 s
   PASS  power        4 of 4 items passed, 2892 s
   PASS  ir           2 of 2 items passed, 3198 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS fec_partition-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - SP4 (base, 869.6 ps)
     - SPE2 (ECO, 833.3 ps)
   * - setup slack, func, SS / FF
     - +51.6 / +296.2 ps
     - +36.7 / +277.8 ps
   * - setup slack, shift, SS / FF
     - +4,746.4 / +4,861.4 ps
     - +4,746.1 / +4,861.1 ps
   * - hold slack, func and shift, SS / FF
     - +28.9 / +11.3 ps
     - +28.9 / +11.3 ps
   * - static IR drop (limit 1.1%)
     - 0.961%
     - 1.002%
   * - power on the workload
     - 103.9 mW
     - 107.5 mW
   * - instances changed against the base (frozen)
     - -
     - 0 added, 0 removed, 233 resized, 7 of them moved; 650 nets rerouted
   * - SLVT share (own check)
     - 8.8%
     - 8.9%
   * - DRC, router, LVS
     - 0, 0, pass
     - 0, 0, pass
   * - coverage, mutants
     - 99.66% / 98.73%, 30 of 30, 18 of 20 (SP4b)
     - 99.66% / 98.73%, 30 of 30, 18 of 20

The drop rose with the clock and the resized cells from 0.961% to 1.002%,
inside the partition's 1.1% share.
