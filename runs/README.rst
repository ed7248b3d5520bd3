Runs
====

One line for each run that decided something. Setup figures are at SS
(0.63 V, 100 C) and 869.6 ps unless the run names another period (833.3 ps
for the ECO revision and the compact derivative, 800.0 ps for the grade), hold at SS and FF. Until a whole sign-off run
exists, the routed figures come from the flow's own extraction with the
kit's rules; the top's rest on the partition's views and are estimates. A
dash means the run did not reach or measure that figure.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold SS / FF (ps)
     - overflow
     - router DRC
     - area (um2)
     - record
   * - core trial S
     - selection stage alone
     - placed, tree
     - +34.1
     - 0
     - -
     - -
     - -
     - -
     - ``core_trial.rst``
   * - core trial D
     - deepest descent alone
     - placed, tree
     - +29.4
     - 0
     - -
     - -
     - -
     - -
     - ``core_trial.rst``
   * - core
     - ``fec_core``
     - placed, tree
     - +23.3
     - 0
     - -
     - -
     - -
     - -
     - ``core_trial.rst``
   * - S1
     - both levels
     - synthesized
     - -
     - -
     - -
     - -
     - -
     - 17,293 partition, 1,194 top
     - ``synthesis.rst``
   * - P1
     - partition
     - placed, no repair
     - -80.0
     - -18,045
     - -
     - 0
     - -
     - -
     - ``placement.rst``
   * - P2
     - partition
     - placed
     - +40.4
     - 0
     - -
     - 0
     - -
     - -
     - ``placement.rst``
   * - T1
     - top, placed partition views
     - placed
     - +27.3
     - 0
     - -
     - 0
     - -
     - -
     - ``placement.rst``
   * - R1
     - partition
     - routed
     - +5.0
     - 0
     - +25.0 / +7.1
     - 0
     - 0
     - 20,221
     - ``routing.rst``
   * - R2
     - partition
     - routed, 40 ps setup margin
     - +44.9
     - 0
     - +24.8 / +5.4
     - 0
     - 0
     - 20,493
     - ``routing.rst``
   * - R3
     - partition
     - routed, GDS, views
     - +39.0
     - 0
     - +32.3 / +12.0
     - 0
     - 0
     - 20,514
     - ``routing.rst``
   * - T2
     - top
     - routed
     - +19.8
     - 0
     - +31.1 / +11.9
     - 0
     - 1,330
     - -
     - ``routing.rst``
   * - T5
     - top
     - routed, GDS
     - +49.5
     - 0
     - +40.8 / +17.7
     - 0
     - 0
     - 2,018 own cells
     - ``routing.rst``
   * - flat
     - top with six partitions
     - routed, timed flat
     - +35.0
     - 0
     - - / +12.0
     - -
     - -
     - -
     - ``own_checks.rst``
   * - R4
     - partition, clean clone
     - routed, scan_en hold kept
     - +42.2
     - 0
     - +27.1 / +12.3
     - 0
     - 0
     - -
     - ``routing.rst``
   * - R5
     - both levels, clean clone
     - routed, scan_en port buffer
     - +44.3 partition, +42.3 top
     - 0
     - +28.3 / +12.5, +43.9 / +18.7
     - 0
     - 0
     - -
     - ``routing.rst``
   * - SP1
     - partition, whole sign-off on R3
     - signed off: FAIL (4 open)
     - +43.1
     - 0
     - +31.7 / +11.3 func, -12.0 shift
     - -
     - 0
     - 20,407 (cells and SRAMs)
     - ``signoff_partition.rst``
   * - ST1
     - top, sign-off without DRC on T5
     - signed off: FAIL (4 open)
     - +70.7
     - 0
     - +41.5 / +18.1
     - -
     - 0
     - 2,018 own cells
     - ``signoff_top.rst``
   * - R6
     - partition, new build folder
     - routed
     - +44.3
     - 0
     - +28.3 / +12.5
     - 0
     - 0
     - 20,515 (cells and SRAMs)
     - ``routing.rst``
   * - T6
     - top, 20 um mesh, port buffers dont_touch
     - routed
     - -10.6
     - -10.6
     - +46.7 / +20.5
     - 0
     - 0
     - -
     - ``routing.rst``
   * - T7
     - top, no buffer removal or remapping, bare inputs buffered
     - routed
     - -15.4
     - -15.8
     - -
     - 0
     - 0
     - -
     - ``routing.rst``
   * - T8
     - top, the tool hook
     - routed
     - +6.3 (sign-off +4.8)
     - 0
     - +46.4 / +22.6
     - 0
     - 0
     - 205,112 (core, partitions included)
     - ``routing.rst``
   * - SP2
     - partition, whole sign-off on R6
     - signed off: FAIL (2 stale pending rows)
     - +51.6
     - 0
     - +28.9 / +11.3, both modes
     - -
     - 0
     - 16,195 (cells), 4,213 (SRAMs)
     - ``signoff_partition.rst``
   * - ST2
     - top, every check but DRC on T8
     - no sign-off (``--only``): 26 passed, 2 stale pending rows, levels open
     - +4.8
     - 0
     - +46.0 / +20.8, both modes
     - -
     - 0
     - 2,095 (own cells)
     - ``signoff_top.rst``
   * - SP3
     - partition, whole sign-off on R6
     - SIGNOFF PASS (27 checks)
     - +51.6
     - 0
     - +28.9 / +11.3, both modes
     - -
     - 0
     - 16,195 (cells), 4,213 (SRAMs)
     - ``signoff_partition.rst``
   * - ST3
     - top, whole sign-off on T8
     - SIGNOFF PASS (29 checks)
     - +4.8
     - 0
     - +46.0 / +20.8, both modes
     - -
     - 0
     - 2,095 (own cells)
     - ``signoff_top.rst``
   * - T9
     - top, hold repair keeps 40 ps of setup
     - routed
     - +28.5
     - 0
     - +48.2 / +21.4
     - 0
     - 0
     - 205,144 (core, partitions included)
     - ``top_margin.rst``
   * - T10
     - top, as T9 and hold repaired after global route only
     - routed
     - +35.6 (sign-off +30.9)
     - 0
     - +37.1 / +15.7 (sign-off FF +17.3)
     - 0
     - 0
     - 205,110 (core, partitions included)
     - ``top_margin.rst``
   * - T11
     - top, as T10 with 55 ps of setup and 20 ps of hold at global route
     - routed
     - +45.8 (sign-off +45.3)
     - 0
     - +39.9 / +17.3 (sign-off FF +16.9)
     - 0
     - 0
     - 205,057 (core, partitions included)
     - ``top_margin.rst``
   * - SP4
     - partition, whole sign-off on R6 under the new limits
     - SIGNOFF PASS (28 checks)
     - +51.6
     - 0
     - +28.9 / +11.3, both modes
     - -
     - 0
     - 16,195 (cells), 4,213 (SRAMs)
     - ``signoff_partition.rst``
   * - EP0
     - partition, base timed at 833.3 ps
     - routed base, both modes
     - +8.0
     - 0
     - +28.3 / +12.5
     - -
     - -
     - 20,515
     - ``eco_partition.rst``
   * - EP1
     - partition, ECO round 1 (233 of 101,263 instances resized or swapped)
     - routed, GDS, views at 833.3 ps
     - +30.1 (sign-off +36.7)
     - 0
     - +28.3 / +12.5 (sign-off +28.9 / +11.3, both modes)
     - -
     - 0
     - 20,516
     - ``eco_partition.rst``
   * - SPE0
     - partition ECO, ``--only`` runs on EP1 (slack, electrical, frozen; layout, clocks, constraints; slack and goals)
     - no sign-off (``--only``): all judged checks pass, each goal in the run that measures it
     - +36.7
     - 0
     - +28.9 / +11.3, both modes
     - -
     - 0
     - 16,196 (cells)
     - ``eco_partition.rst``
   * - ET0
     - top, T11 at 833.3 ps on the partition's ECO views, no round
     - routed base
     - +27.6
     - 0
     - +39.9 / +17.3
     - -
     - 0
     - 205,057 (core, partitions included)
     - ``eco_top.rst``
   * - ET1
     - top, ECO round 1 (71 of 13,257 instances resized or swapped)
     - routed, GDS at 833.3 ps
     - +37.4 (sign-off +37.8)
     - 0
     - +40.3 / +17.3 (sign-off FF +16.9)
     - -
     - 0
     - -
     - ``eco_top.rst``
   * - ST4
     - top, whole sign-off on T11 under the new limits
     - SIGNOFF PASS (29 checks)
     - +45.3
     - 0
     - +39.0 / +16.9, both modes
     - -
     - 0
     - 2,039 (own cells)
     - ``signoff_top.rst``
   * - SPE1
     - partition ECO, whole sign-off on EP1
     - signed off: FAIL (power and ir: the workload ran at the base's period)
     - +36.7
     - 0
     - +28.9 / +11.3, both modes
     - -
     - 0
     - 16,196 (cells)
     - ``eco_partition.rst``
   * - SPE2
     - partition ECO, whole sign-off on EP1, workload at 833.3 ps
     - SIGNOFF PASS (29 checks)
     - +36.7
     - 0
     - +28.9 / +11.3, both modes
     - -
     - 0
     - 16,196 (cells)
     - ``eco_partition.rst``
   * - STE0
     - top ECO, every check but DRC on ET1 over SPE2
     - no sign-off (``--only``): 29 passed, DRC not run
     - +37.8
     - 0
     - +39.4 / +16.9, both modes
     - -
     - 0
     - -
     - ``eco_top.rst``
   * - RL1
     - partition ECO, ``--release`` whole run, clean clone of ``28c5a0a``
     - SIGNOFF PASS (30 checks), release bars
     - +36.7
     - 0
     - +28.9 / +11.3, both modes
     - -
     - 0
     - 16,196 (cells)
     - ``release.rst``
   * - RL2
     - top ECO, ``--release`` whole run on RL1, clean clone of ``28c5a0a``
     - SIGNOFF PASS (31 checks), release bars
     - +37.8
     - 0
     - +39.4 / +16.9, both modes
     - -
     - 0
     - 2,043 (cells)
     - ``release.rst``
   * - RL3
     - partition base, ``--release`` whole run, clean clone of ``28c5a0a``
     - SIGNOFF PASS (29 checks), release bars
     - +51.6
     - 0
     - +28.9 / +11.3, both modes
     - -
     - 0
     - 16,195 (cells)
     - ``release.rst``
   * - RL4
     - top base, ``--release`` whole run on RL3, clean clone of ``28c5a0a``
     - SIGNOFF PASS (30 checks), release bars
     - +45.3
     - 0
     - +39.0 / +16.9, both modes
     - -
     - 0
     - 2,039 (cells)
     - ``release.rst``
   * - GP0
     - partition, 1.2 GHz layout (EP1) timed at 800.0 ps, no round
     - routed, both modes
     - -3.2 (34 ends)
     - -37.8
     - +28.3 / +12.5
     - -
     - -
     - -
     - ``eco_grade.rst``
   * - GP1
     - partition, grade round 1 (1,964 resized or swapped; 2,163 of 101,263 since the base)
     - routed, GDS, views at 800.0 ps
     - +24.7 (sign-off +30.9)
     - 0
     - +26.2 / +12.4 (sign-off +24.4 / +10.9, both modes)
     - -
     - 0
     - -
     - ``eco_grade.rst``
   * - GT0
     - top, 1.2 GHz layout (ET1) at 800.0 ps on GP1's views, no round
     - routed, both modes
     - +20.8
     - 0
     - +40.3 / +17.3
     - -
     - -
     - -
     - ``eco_grade.rst``
   * - GT1
     - top, grade round 1 (65 resized or swapped; 122 of 13,257 since the base)
     - routed, GDS at 800.0 ps
     - +25.9 (sign-off +23.0)
     - 0
     - +29.2 / +13.0 (sign-off FF +13.1)
     - -
     - 0
     - -
     - ``eco_grade.rst``
   * - SPG0
     - partition grade, ``--only`` slack, electrical, frozen, goals on GP1
     - no sign-off (``--only``): slack, electrical and frozen pass; ``die_area_um2`` not measured by these checks
     - +30.9
     - 0
     - +24.4 / +10.9, both modes
     - -
     - -
     - -
     - ``eco_grade.rst``
   * - SPG1
     - partition grade, ``--only`` every check with a main figure, ``--record``
     - no sign-off (``--only``): 10 passed, figures recorded
     - +30.9
     - 0
     - +24.4 / +10.9
     - -
     - 0
     - 16,200 (cells)
     - ``eco_grade.rst``
   * - STG1
     - top grade, ``--only`` every check with a main figure, ``--record``
     - no sign-off (``--only``): 9 passed; power needs the partition's whole run
     - +23.0
     - 0
     - +29.8 / +13.1
     - -
     - 0
     - 2,045 (cells)
     - ``eco_grade.rst``
   * - D1
     - top 1.2 GHz (ET1), ``--only drc --seed 2``
     - DRC passes on another draw of 489 of 2,444 windows
     - -
     - -
     - -
     - -
     - 0 judged markers
     - -
     - ``release.rst``
   * - D2
     - top grade (GT1), ``--only drc --seed 2``
     - DRC passes on another draw of 489 of 2,444 windows (144 shared with RL6's)
     - -
     - -
     - -
     - -
     - 0 judged markers
     - -
     - ``release.rst``
   * - RL5
     - partition grade, ``--release`` whole run, clean clone built at ``d92706f`` (run at ``4b268cd``)
     - SIGNOFF PASS (30 checks), release bars
     - +30.9
     - 0
     - +24.4 / +10.9, both modes
     - -
     - 0
     - 16,200 (cells)
     - ``release.rst``
   * - RL6
     - top grade, ``--release`` whole run on RL5, same clone (run at ``692ff82``)
     - SIGNOFF PASS (31 checks), release bars
     - +23.0
     - 0
     - +29.8 / +13.1, both modes
     - -
     - 0
     - 2,045 (cells)
     - ``release.rst``
   * - CP0
     - compact partition, floorplan stage alone at 135.216 x 213.84 um
     - floorplan
     - -
     - -
     - -
     - -
     - -
     - 28,914.6 (die)
     - ``compact.rst``
   * - CP1
     - compact partition at 133.92 x 216.0 um, 833.3 ps
     - routed, GDS
     - +28.9 (placement +47.3, global route +35.9)
     - 0
     - +27.5 / +13.2
     - one M2 bin one track over at global route, cleared
     - 0
     - 20,488 (cells), 28,926.7 (die)
     - ``compact.rst``
   * - CT1
     - compact top on CP1, 430.272 x 474.24 um
     - routed, GDS
     - +23.9 (global route +42.6)
     - 0
     - +38.2 / +14.9
     - none
     - 0
     - 204,052.2 (die)
     - ``compact.rst``
   * - SCP1
     - compact partition (CP1), whole sign-off, ``--record``
     - SIGNOFF PASS (28 checks)
     - +39.2
     - 0
     - +28.1 / +12.9, both modes
     - -
     - 0 (62 of 308 windows)
     - 16,183 (cells)
     - ``compact.rst``
   * - STC0
     - compact top (CT1), ``--only`` every check with a main figure, ``--record``; power and drop on SCP1 (STC0b)
     - no sign-off (``--only``): 14 passed, figures recorded
     - +22.0
     - 0
     - +14.4 at FF
     - -
     - 0
     - 1,934 (cells)
     - ``compact.rst``
   * - F1
     - flat own check of every revision with the top's port reference
     - all pass
     - base +42.1, ECO +30.1, grade +22.1, compact +21.7
     - 0
     - grade +26.2 / +12.4, compact +27.5 / +13.2
     - -
     - -
     - -
     - ``own_checks.rst``
   * - D3
     - partition grade (GP1), ``--only drc --seed 2``
     - DRC passes on 72 of 360 windows (21 shared with the default draw)
     - -
     - -
     - -
     - -
     - 0 judged markers
     - -
     - ``release.rst``
   * - D3d
     - partition grade (GP1), ``--only drc``, sign-off's default draw again
     - DRC passes on 72 of 360 windows
     - -
     - -
     - -
     - -
     - 0 judged markers
     - -
     - ``release.rst``
   * - D4
     - compact partition (CP1), ``--only drc --seed 2``
     - DRC passes on 62 of 308 windows (12 shared with RL7's)
     - -
     - -
     - -
     - -
     - 0 judged markers
     - -
     - ``release.rst``
   * - D5
     - compact top (CT1), ``--only drc --seed 2``
     - DRC passes on 423 of 2,112 windows (135 shared with RL8's)
     - -
     - -
     - -
     - -
     - 0 judged markers
     - -
     - ``release.rst``
   * - RL7
     - compact partition, ``--release`` whole run by ``make signoff``, clean clone of ``5b49ff6``
     - SIGNOFF PASS (29 checks), release bars
     - +39.2
     - 0
     - +28.1 / +12.9, both modes
     - -
     - 0
     - 16,183 (cells), 28,926.7 (die)
     - ``release.rst``
   * - RL8
     - compact top, ``--release`` whole run on RL7, same chain
     - SIGNOFF PASS (30 checks), release bars
     - +22.0
     - 0
     - +41.0 / +14.4, both modes
     - -
     - 0
     - 1,934 (cells), 204,052.2 (die)
     - ``release.rst``
   * - T12
     - top, the T11 flow on the RTL of ``2b0d8b2`` (ring hub mended)
     - routed, overflow 0
     - +47.8
     - 0
     - +43.0 / +16.5
     - 0
     - 0
     - 1,968 (cells)
     - ``release.rst``
   * - ET2
     - top, ECO round 1 again on T12 at 833.3 ps
     - routed
     - +29.6
     - 0
     - +43.0 / +16.5
     - -
     - 0
     - 1,968 (cells)
     - ``release.rst``
   * - GT2
     - top, grade round 1 again on ET2 at 800.0 ps; no edit found
     - routed
     - +11.7
     - 0
     - +42.9 / +16.5
     - -
     - 0
     - 1,968 (cells)
     - ``release.rst``
   * - CT2
     - compact top, the CT1 flow on the RTL of ``2b0d8b2``
     - routed, overflow 0
     - +37.0
     - 0
     - +34.6 / +15.2
     - 0
     - 0
     - 1,971 (cells)
     - ``release.rst``
   * - RL9
     - partition ECO (EP1), ``--release`` whole run on the RTL of ``2b0d8b2``
     - SIGNOFF PASS (30 checks), release bars
     - +36.7
     - 0
     - +28.9 / +11.3, both modes
     - -
     - 0
     - 16,196 (cells), 33,760.3 (die)
     - ``release.rst``
   * - RL10
     - top ECO (ET2), ``--release`` whole run on RL9
     - SIGNOFF FAIL: record (cell area, excepted endpoints); 30 checks passed
     - +25.4
     - 0
     - +42.5 / +15.4, both modes
     - -
     - 0
     - 1,968 (cells), 236,295.8 (die)
     - ``release.rst``
   * - REC1 to REC4
     - tops ECO (ET2), base (T12), grade (GT2), compact (CT2), ``--record --only`` size, placement, routing, slack, constrained, exceptions
     - SIGNOFF PARTIAL, 6 checks passed each; figures recorded
     - +25.4, +43.5, +8.7, +59.6
     - 0
     - least +15.4, +15.4, +15.4, +12.1
     - -
     - -
     - 1,968, 1,968, 1,968, 1,971 (cells)
     - ``release.rst``
   * - RL11
     - top ECO (ET2), ``--release`` whole run on RL9 after the records
     - SIGNOFF PASS (31 checks), release bars
     - +25.4
     - 0
     - +42.5 / +15.4, both modes
     - -
     - 0
     - 1,968 (cells), 236,295.8 (die)
     - ``release.rst``
   * - RL12
     - partition base (R6), ``--release`` whole run by ``make signoff``, RTL of ``2b0d8b2``
     - SIGNOFF PASS (29 checks), release bars
     - +51.6
     - 0
     - +28.9 / +11.3, both modes
     - -
     - 0
     - 16,195 (cells), 33,760.3 (die)
     - ``release.rst``
   * - RL13
     - top base (T12), ``--release`` whole run on RL12, same chain
     - SIGNOFF PASS (30 checks), release bars
     - +43.5
     - 0
     - +42.5 / +15.4, both modes
     - -
     - 0
     - 1,968 (cells), 236,295.8 (die)
     - ``release.rst``
   * - RL14
     - partition grade (GP1), ``--release`` whole run by ``make signoff``, RTL of ``2b0d8b2``
     - SIGNOFF PASS (30 checks), release bars
     - +30.9
     - 0
     - +24.4 / +10.9, both modes
     - -
     - 0
     - 33,760.3 (die)
     - ``release.rst``
   * - RL15
     - top grade (GT2), ``--release`` whole run on RL14, same chain
     - SIGNOFF PASS (31 checks), release bars
     - +8.7
     - 0
     - +42.5 / +15.4, both modes
     - -
     - 0
     - 1,968 (cells), 236,295.8 (die)
     - ``release.rst``
   * - RL16
     - partition compact (CP1), ``--release`` whole run by ``make signoff``, RTL of ``2b0d8b2``
     - SIGNOFF PASS (29 checks), release bars
     - +39.2
     - 0
     - +28.1 / +12.9, both modes
     - -
     - 0
     - 16,183 (cells), 28,926.7 (die)
     - ``release.rst``
   * - RL17
     - top compact (CT2), ``--release`` whole run on RL16, same chain
     - SIGNOFF PASS (30 checks), release bars
     - +59.6
     - 0
     - +30.8 / +12.1, both modes
     - -
     - 0
     - 1,971 (cells), 204,052.2 (die)
     - ``release.rst``
   * - D6
     - top 1.2 GHz (ET2), ``--only drc --seed 3``
     - DRC passes on 489 of 2,444 windows (144 shared with RL11's)
     - -
     - -
     - -
     - -
     - 0 judged markers
     - -
     - ``release.rst``
   * - D7
     - compact top (CT2), ``--only drc --seed 3``
     - DRC passes on 423 of 2,112 windows (133 shared with RL17's)
     - -
     - -
     - -
     - -
     - 0 judged markers
     - -
     - ``release.rst``
   * - D8
     - partition grade (GP1), ``--only drc --seed 3``
     - DRC passes on 72 of 360 windows (16 shared with RL14's)
     - -
     - -
     - -
     - -
     - 0 judged markers
     - -
     - ``release.rst``
   * - D9
     - compact partition (CP1), ``--only drc --seed 3``
     - DRC passes on 62 of 308 windows (8 shared with RL16's)
     - -
     - -
     - -
     - -
     - 0 judged markers
     - -
     - ``release.rst``
   * - D10
     - top base (T12), ``--only drc --seed 3``
     - DRC passes on 489 of 2,444 windows (144 shared with RL13's)
     - -
     - -
     - -
     - -
     - 0 judged markers
     - -
     - ``release.rst``
   * - D11
     - top grade (GT2), ``--only drc --seed 3``
     - DRC passes on 489 of 2,444 windows (144 shared with RL15's)
     - -
     - -
     - -
     - -
     - 0 judged markers
     - -
     - ``release.rst``
