Release runs
============

Release 1.0 rests on one ``signoff run --release`` of each level of each
revision. All four ran in a single ``make -j4 signoff SIGNOFF_FLAGS=--release
SIGNOFF_JOBS=12`` in a fresh clone of commit ``28c5a0a`` with an empty build
folder: the chain synthesized both levels, ran the flow to GDS, ran the ECO
rounds, wrote the views, and ran the four whole sign-off runs one at a time
(ECO revision first, each partition before its top), with the own checks of
both revisions beside them. The release bars add the ``record`` check, which
holds the main figures within 2% of ``runs/signoff.csv`` (a slack within 2%
of the period), and fail on any open item; ``signoff/pending`` is empty.

The clean build rebuilt every layout bit for bit equal to the signed-off
ones (sha256 of ``final.def``):

.. list-table::
   :header-rows: 1

   * - layout
     - sha256 of ``final.def`` (first 16 digits)
     - signed off before as
   * - partition, base
     - ``b8ad0571482b4d88``
     - R6 (SP4)
   * - partition, ECO
     - ``545576a4dd896418``
     - EP1 (SPE2)
   * - top, base
     - ``99fb5cef885eb2e8``
     - T11 (ST4)
   * - top, ECO
     - ``984ab20bc8149ad3``
     - ET1 (STE0, every check but DRC)

The ECO round scripts were reorganized after ``28c5a0a`` (``55017e2``: their
opening and closing steps moved into ``eco/eco_steps.tcl``); both rounds,
rerun from that commit, gave ``final.def`` and ``final.v`` bit for bit as
before, so the release figures hold for it.

RL1: partition, ECO revision
----------------------------

``signoff run signoff/fec_partition.toml -D revision=eco -j 12 --release``,
55 minutes:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 793 s
   PASS  slack        36 of 36 items passed, 1351 s
   PASS  drc          3 of 3 items passed, 2559 s
   PASS  ir           2 of 2 items passed, 3287 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS fec_partition-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

RL2: top, ECO revision
----------------------

``signoff run signoff/karpathos_fec.toml -D revision=eco -j 12 --release``
on the partition's RL1, 71 minutes. This is the top's first whole run of
the ECO revision: with it the ECO revision is signed off at both levels.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 240 s
   PASS  lvs          7 of 7 items passed, 1665 s
   PASS  drc          3 of 3 items passed, 4225 s
         note: the deck ran on 489 of the die's 2444 windows; --seed draws others
         note: 268336 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS karpathos_fec-eco: 31 passed; not applicable: antenna, rebuilt, faults

RL3: partition, base revision
-----------------------------

``signoff run signoff/fec_partition.toml -j 12 --release``, 50 minutes:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 858 s
   PASS  slack        36 of 36 items passed, 1349 s
   PASS  drc          3 of 3 items passed, 2501 s
   PASS  ir           2 of 2 items passed, 3002 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS fec_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

RL4: top, base revision
-----------------------

``signoff run signoff/karpathos_fec.toml -j 12 --release`` on the
partition's RL3, 71 minutes:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1448 s
   PASS  lvs          7 of 7 items passed, 1491 s
   PASS  drc          3 of 3 items passed, 4242 s
         note: the deck ran on 489 of the die's 2444 windows; --seed draws others
         note: 267581 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS karpathos_fec: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The chain ended with exit 0 after 4 hours 14 minutes (00:41 to 04:55 on
2026-12-22), the whole runs taking 55, 71, 50 and 71 minutes.

Figures
-------

Slacks in ps; TNS is 0 wherever the worst slack is positive. Hold is the
same in the func and shift modes. The SLVT share and the ECO count come
from the own checks of the same chain.

.. list-table::
   :header-rows: 1

   * - figure
     - RL3 partition base
     - RL4 top base
     - RL1 partition ECO
     - RL2 top ECO
   * - verdict (release bars)
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks
   * - clk_core period
     - 869.6 ps
     - 869.6 ps
     - 833.3 ps
     - 833.3 ps
   * - setup func SS / TT / FF
     - +51.6 / +258.4 / +296.2
     - +45.3 / +142.5 / +187.6
     - +36.7 / +239.9 / +277.8
     - +37.8 / +127.1 / +169.4
   * - setup shift SS / TT / FF
     - +4,746.4 / +4,823.6 / +4,861.4
     - +4,102.2 / +4,590.2 / +4,697.6
     - +4,746.1 / +4,823.3 / +4,861.1
     - +4,103.8 / +4,590.2 / +4,697.6
   * - TNS at SS, both modes
     - 0
     - 0
     - 0
     - 0
   * - hold SS / TT / FF
     - +28.9 / +19.2 / +11.3
     - +39.0 / +25.8 / +16.9
     - +28.9 / +19.2 / +11.3
     - +39.4 / +25.8 / +16.9
   * - instances touched (own count, limit 3%)
     - -
     - -
     - 233 of 101,263 (0.23%, limit 3,037)
     - 71 of 13,257 (0.54%, limit 397)
   * - sign-off's frozen: added, resized (moved), removed; nets rerouted
     - -
     - -
     - 0, 233 (7), 0; 650
     - 0, 66 (40), 0; 162
   * - SLVT share (limit 35%)
     - 8.8% (8,866 of 101,263)
     - 7.4% (977 of 13,257)
     - 8.9% (8,965)
     - 7.4% (980)
   * - static IR drop (limit)
     - 0.961% (1.1%)
     - 1.57% (1.9%)
     - 1.002% (1.1%)
     - 1.62% (1.9%)
   * - power on the workload
     - 103.9 mW
     - 625.4 mW
     - 107.5 mW
     - 647.5 mW
   * - die area (goal)
     - 33,760.3 um2 (33,761)
     - 236,295.8 um2 (236,300)
     - frozen
     - frozen
   * - DRC, router, LVS
     - 0, 0, pass
     - 0 judged on 489 windows, 0, pass
     - 0, 0, pass
     - 0 judged on 489 windows, 0, pass
   * - coverage, lines / branches
     - 99.66% / 98.73%
     - 99.74% / 99.07%
     - 99.66% / 98.73%
     - 99.74% / 99.07%
   * - mutants, all / control
     - 30 of 30 / 18 of 20
     - 28 of 30 / 18 of 20
     - 30 of 30 / 18 of 20
     - 28 of 30 / 18 of 20

Own checks in the chain
-----------------------

Both revisions' own checks ran in the chain and passed (``build/own_checks``,
``build/signoff/own_checks-eco``):

- base, 869.6 ps: flat setup +34.2 ps at SS, hold +14.1 ps at SS and
  +12.5 ps at FF; scan shift, four-state reset, SLVT share and port skew
  pass, as in ``own_checks.rst``;
- ECO, 833.3 ps: flat setup +30.1 ps at SS, hold +14.9 ps at SS and
  +12.5 ps at FF; scan shift, four-state reset, SLVT share, port skew and
  both 3% counts pass.

Release 1.1
===========

Release 1.1 adds the grade, ``clk_core`` at 800.0 ps (1.25 GHz), made by one
timing ECO round at each level on the routed 1.2 GHz layouts
(``eco_grade.rst``). It rests on one ``signoff run --release`` of each level
of the grade, RL5 and RL6. The base and 1.2 GHz revisions are those of
release 1.0: their layouts rebuilt bit for bit (below), so their whole runs
RL1 to RL4 stand and were not repeated.

Clean build
-----------

A fresh clone of commit ``d92706f`` with an empty build
folder ran ``make -j4 handoff``, which synthesized both levels, ran the flow
to GDS, ran the 1.2 GHz rounds and the grade's rounds, wrote the views and
built the hand-off of all three revisions, with every abstract passing the
pin table check, in 11 min 12 s (16:12:52 to 16:24:04 UTC on 2026-12-22).
The sums of its ``final.def`` files are listed in ``runs/layouts.sha256``
and checked by ``make layout-hashes``:

.. list-table::
   :header-rows: 1

   * - layout
     - sha256 of ``final.def`` (first 16 digits)
     - as
   * - partition, base
     - ``b8ad0571482b4d88``
     - release 1.0, bit for bit
   * - partition, 1.2 GHz
     - ``545576a4dd896418``
     - release 1.0, bit for bit
   * - partition, grade
     - ``1ec9407d952237b1``
     - the project's own build of the grade (GP1), bit for bit
   * - top, base
     - ``99fb5cef885eb2e8``
     - release 1.0, bit for bit
   * - top, 1.2 GHz
     - ``984ab20bc8149ad3``
     - release 1.0, bit for bit
   * - top, grade
     - ``6ef3624c2ce2c6af``
     - the project's own build of the grade (GT1), bit for bit

The release bars include the ``record`` check, which holds a run's main
figures within 2% of ``runs/signoff.csv``, so the grade's figures were
recorded first: partition SPG1 and top STG1, ``--only`` runs with
``--record`` of every check that gives a main figure, on the project's own
build, which is bit for bit the clean one. The top's power needs the
partition's whole run, so it was recorded in the clean clone between RL5 and
RL6. The clone was moved forward to the commits that carry the recorded
figures (``4b268cd``, then ``692ff82``). The commits after ``d92706f``
change only records, ``runs/signoff.csv``, the hash list and the make rules of
the own checks and CI, which no stage reads, so the build stayed up to date
and nothing was rebuilt. The chain's commands, in the clone:

.. code-block:: text

   make -j4 signoff-grade-fec_partition SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12   # RL5, at 4b268cd
   signoff run signoff/karpathos_fec.toml -D revision=grade --only power --record -j 12 \
     --out build/signoff/karpathos_fec-grade.power                                 # top power, 670.2 mW
   git commit runs/signoff.csv                                                      # 692ff82
   signoff run signoff/karpathos_fec.toml -D revision=grade -j 12 --release       # RL6
   make own-checks REVISION=grade

RL5: partition, grade
---------------------

``signoff run signoff/fec_partition.toml -D revision=grade -j 12 --release``
(through ``make signoff-grade-fec_partition``), 65 minutes:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 640 s
   PASS  slack        36 of 36 items passed, 1268 s
   PASS  drc          3 of 3 items passed, 3043 s
         note: the deck ran on 72 of the die's 360 windows; --seed draws others
   PASS  gatesim      20 of 20 items passed, 3165 s
   PASS  ir           2 of 2 items passed, 3673 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS fec_partition-grade: 30 passed; not applicable: antenna, rebuilt, levels, faults

RL6: top, grade
---------------

``signoff run signoff/karpathos_fec.toml -D revision=grade -j 12 --release``
on the partition's RL5, at ``692ff82``, 69 minutes. With it the grade is
signed off at both levels.

.. code-block:: text

   PASS  gatesim      20 of 20 items passed, 947 s
   PASS  power        4 of 4 items passed, 1121 s
         note: each fec_partition counts with the 111.3 mW of its own run
   PASS  ir           2 of 2 items passed, 1704 s
   PASS  drc          3 of 3 items passed, 4115 s
         note: the deck ran on 489 of the die's 2444 windows; --seed draws others
         note: 271363 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS karpathos_fec-grade: 31 passed; not applicable: antenna, rebuilt, faults

Own checks of the grade
-----------------------

``make own-checks REVISION=grade`` in the clone first failed its scan shift
and four-state reset checks: ``build/karpathos_fec_grade/scan_chains.rpt``
was missing, because the top's release run was started by the sign-off
command itself rather than through ``make signoff``, whose
``grade-karpathos_fec`` prerequisite copies the chain reports beside the
layout. ``make grade-karpathos_fec`` copied them (no stage reran, and
``final.def`` kept its sum), and the checks then all passed in 3 min 49 s:
flat setup +2.9 ps at SS (``eco_grade.rst`` explains the figure), hold
+16.4 ps at SS and +12.4 ps at FF; scan shift of every chain at both levels;
the four-state reset; SLVT 10.1% (10,215 of 101,263) and 7.4% (986 of
13,257); port skew; both cumulative 3% counts (2,163 and 122).

Figures of the grade
--------------------

.. list-table::
   :header-rows: 1

   * - figure
     - RL5 partition grade
     - RL6 top grade
   * - verdict (release bars)
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks
   * - clk_core period
     - 800.0 ps
     - 800.0 ps
   * - setup func SS / TT / FF
     - +30.9 / +223.6 / +261.2
     - +23.0 / +111.9 / +152.3
   * - setup shift SS / TT / FF
     - +4,745.7 / +4,823.6 / +4,861.2
     - +4,090.5 / +4,590.5 / +4,697.6
   * - TNS at SS, both modes
     - 0
     - 0
   * - hold SS / TT / FF, both modes
     - +24.4 / +17.7 / +10.9
     - +29.8 / +20.7 / +13.1
   * - instances touched since the base (own count, limit 3%)
     - 2,163 of 101,263 (2.14%, limit 3,037)
     - 122 of 13,257 (0.92%, limit 397)
   * - sign-off's frozen: added, resized (moved), removed; nets rerouted
     - 0, 2,162 (55), 0; 5,666
     - 0, 108 (70), 0; 254
   * - SLVT share (limit 35%)
     - 10.1%
     - 7.4%
   * - static IR drop (limit)
     - 1.044% (1.1%)
     - 1.68% (1.9%)
   * - power on the workload at 800.0 ps
     - 111.3 mW
     - 670.2 mW
   * - DRC, router, LVS
     - 0 judged on 72 of 360 windows, 0, pass
     - 0 judged on 489 of 2,444 windows, 0, pass
   * - coverage, lines / branches
     - 99.66% / 98.73%
     - 99.74% / 99.07%
   * - mutants, all / control
     - 30 of 30 / 18 of 20
     - 28 of 30 / 18 of 20

Pending rows by class: none. ``signoff/pending`` is empty and there is no
``tb/pending``; the locked ``tb/pending`` allows any row, and none was
needed.

DRC draws of the top
--------------------

Sign-off's DRC at the top runs the deck on 489 of the die's 2,444 windows of
10 um. Another draw, ``--seed 2``, was run on its own on the released
1.2 GHz top and on the grade's top, each with its own ``--out``, at
``-j 8`` and ``-j 6`` beside other runs:

.. code-block:: text

   D1  signoff run signoff/karpathos_fec.toml -D revision=eco --only drc --seed 2 -j 8 \
         --out build/signoff/karpathos_fec-eco.drc_seed2                        (86 min)
       PASS  drc          3 of 3 items passed, 5173 s
             note: the deck ran on 489 of the die's 2444 windows; --seed draws others
             note: 268910 markers lie in 14 rules that stock blocks break too, and are not judged
   D2  signoff run signoff/karpathos_fec.toml -D revision=grade --only drc --seed 2 -j 6 \
         --out build/signoff/karpathos_fec-grade.drc_seed2                      (101 min)
       PASS  drc          3 of 3 items passed, 6077 s
             note: the deck ran on 489 of the die's 2444 windows; --seed draws others
             note: 272769 markers lie in 14 rules that stock blocks break too, and are not judged

Neither draw found a judged marker. ``scripts/drc_windows.py`` places each
window by the median edges of its layers' shapes and compares the draws: the
grade's sign-off draw (RL6) and its ``--seed 2`` draw (D2) share 144
windows and cover 834 of the 2,444 together; D1 and D2, the same seed on the
two revisions' tops, share 481 of their 489 windows. The stock markers (in
rules that the kit's own cells break) are counted, not judged, as in every
run. 1,610 of the top's windows have not been judged on any draw.

Release 1.2
===========

Release 1.2 adds the compact derivative, placed and routed again at both
levels at 833.3 ps on a partition of 28,926.7 um2 (``compact.rst``). It rests
on one ``signoff run --release`` of each of its levels, RL7 and RL8, run by
``make signoff`` alone in a fresh clone with an empty build folder. The base,
1.2 GHz and grade layouts rebuilt bit for bit in that clone, so RL1 to RL6
stand and were not repeated.

Commands in order
-----------------

The ``record`` check of a release run compares its main figures with
``runs/signoff.csv``, so a new revision's figures are recorded and committed
before its release runs. For the derivative these were SCP1 (the
partition's whole run) and STC0 (the top's figure checks and, on SCP1's
report, its power and drop):

.. code-block:: text

   make compact
   signoff run signoff/fec_partition.toml -D revision=compact -j 12 --record
   signoff run signoff/karpathos_fec.toml -D revision=compact -j 8 --record \
     --only design,bench,size,placement,routing,slack,sdc,constrained,exceptions,clocks,electrical,goals \
     --out build/signoff/karpathos_fec-compact.STC0
   signoff run signoff/karpathos_fec.toml -D revision=compact -j 4 --record --only power,ir \
     --out build/signoff/karpathos_fec-compact.STC0b
   git commit runs/signoff.csv

Then, in a fresh clone of that commit with an empty build folder:

.. code-block:: text

   make -j4 signoff REVISIONS=compact SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12
   make -j2 layout-hashes
   make -j2 handoff

``make signoff REVISIONS=compact`` synthesizes both levels, builds the
derivative to GDS with its chain reports beside each layout, runs the
partition's release run and then the top's, and the floorplan check and the
own checks of the derivative after them. No step is run by hand.

Clean build
-----------

A fresh clone of commit ``5b49ff6`` with an empty build folder ran the
commands above from 00:26 UTC on 2026-12-23. The chain built the derivative
and started RL7 about five minutes in; ``make -j2 layout-hashes`` then built
the base, 1.2 GHz and grade revisions beside it and found all eight
``final.def`` files bit for bit equal to ``runs/layouts.sha256`` (878 s),
the derivative's two included (``e8162604fb172dd8`` partition,
``984974009b5630ef`` top). ``make -j2 handoff`` built the four revisions'
hand-off in 351 s, and every abstract, the derivative's against
``doc/pins_*_compact.rst``, passed the pin table check.

RL7: partition, compact derivative
----------------------------------

``signoff run signoff/fec_partition.toml -D revision=compact -j 12
--release``, started by ``make signoff``, 81 minutes beside the other builds
and a DRC draw of the top:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3198 s
         note: the deck ran on 62 of the die's 308 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 4652 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS fec_partition-compact: 29 passed; not applicable: frozen, antenna,
         rebuilt, levels, faults

Every figure equals SCP1's: setup +39.2 ps at SS (func), hold +28.1 /
+19.7 / +12.9 ps at SS / TT / FF in both modes, static drop 1.093% (VDD)
and 0.798% (VSS) against 1.1%, 107.5 mW, die area 28,926.7 um2 against the
goal of 29,000 um2.

RL8: top, compact derivative
----------------------------

``signoff run signoff/karpathos_fec.toml -D revision=compact -j 12
--release`` on RL7, started by the same ``make signoff``, 57 minutes:

.. code-block:: text

   PASS  power        4 of 4 items passed, 973 s
         note: each fec_partition counts with the 107.5 mW of its own run
   PASS  ir           2 of 2 items passed, 1362 s
   PASS  drc          3 of 3 items passed, 3327 s
         note: the deck ran on 423 of the die's 2112 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS karpathos_fec-compact: 30 passed; not applicable: frozen, antenna,
         rebuilt, faults

With it the compact derivative is signed off at both levels.

.. list-table::
   :header-rows: 1

   * - figure
     - RL7 partition
     - RL8 top
   * - setup WNS at SS, func / shift
     - +39.2 / +4,712.9 ps
     - +22.0 / +4,341.3 ps
   * - hold at SS / FF, both modes
     - +28.1 / +12.9 ps
     - +41.0 / +14.4 ps
   * - static drop, VDD / VSS (limit)
     - 1.093% / 0.798% (1.1%)
     - 1.442% / 1.061% (1.9%)
   * - power on the workload
     - 107.5 mW
     - 647.0 mW
   * - die area (goal)
     - 28,926.7 um2 (29,000)
     - 204,052.2 um2 (206,000)
   * - coverage, mutants
     - 99.66%, 98.73%; 30 of 30, 18 of 20
     - 99.74%, 99.07%; 28 of 30, 18 of 20
   * - DRC
     - 0 judged markers, 62 of 308 windows
     - 0 judged markers, 423 of 2,112 windows

The top's worst setup path at SS runs from ``scan_in[2]`` into the scan
input of the core reset synchronizer in the functional mode; hold is least
on ``ring_in_data[5]`` into the ring hub at FF.

Own checks and floorplan check in the chain
-------------------------------------------

The same ``make signoff`` ran ``make compact-check-floorplan`` (every check
passed at both levels on the placed and routed layouts: outline, 66.2%
utilization, die areas, bus bits in index order, bands, macros, pins, layers
and chains) and ``make own-checks REVISION=compact``, which passed: flat
setup +21.7 ps at SS (func) with the top alone's port reference, hold
+27.5 / +13.2 ps at SS / FF; scan shift of every chain at both levels (the
top's nine chains, 18,650 shift cycles at 10 ns, none failing); the
four-state reset; SLVT 13.9% (14,173 of 101,599) and 5.2% (626 of 11,955);
port registers within 6.2 ps of the mean arrival (window 41.7 ps). The whole
chain ended with exit 0 after 2 h 23 min (8,562 s, 00:26 to 02:49 UTC).

DRC draws of release 1.2
------------------------

Sign-off's DRC runs its deck on a draw of the die's windows: 62 of 308 on the
compact partition, 72 of 360 on the released partitions and 423 of 2,112 on
the compact top. Another draw, ``--seed 2``, was run on its own on the
grade's partition (D3), the compact partition (D4) and the compact top (D5),
each with its own ``--out``, at ``-j 4`` beside other runs. Since the
grade partition's release folder is not kept, its default draw was run
again on its own (D3d, ``--only drc`` without a seed, 48 minutes at ``-j 3``,
also clean):

.. code-block:: text

   D3  signoff run signoff/fec_partition.toml -D revision=grade --only drc --seed 2 -j 4 \
         --out build/signoff/fec_partition-grade.D3                          (25 min)
       PASS  drc          3 of 3 items passed, 1504 s
             note: the deck ran on 72 of the die's 360 windows; --seed draws others
   D4  signoff run signoff/fec_partition.toml -D revision=compact --only drc --seed 2 -j 4 \
         --out build/signoff/fec_partition-compact.D4                        (24 min)
       PASS  drc          3 of 3 items passed, 1448 s
             note: the deck ran on 62 of the die's 308 windows; --seed draws others
   D5  signoff run signoff/karpathos_fec.toml -D revision=compact --only drc --seed 2 -j 4 \
         --out build/signoff/karpathos_fec-compact.D5                        (137 min)
       PASS  drc          3 of 3 items passed, 8241 s
             note: the deck ran on 423 of the die's 2112 windows; --seed draws others
             note: 291868 markers lie in 14 rules that stock blocks break too, and are not judged

None found a judged marker.

``scripts/drc_windows.py`` compared each second draw with the default draw of
the same layout:

.. list-table::
   :header-rows: 1

   * - layout
     - windows
     - default draw
     - ``--seed 2``
     - shared
     - judged on either draw
     - never judged
   * - partition, grade
     - 360
     - 72 (D3d)
     - 72 (D3)
     - 21
     - 123
     - 237
   * - partition, compact
     - 308
     - 62 (RL7)
     - 62 (D4)
     - 12
     - 112
     - 196
   * - top, compact
     - 2,112
     - 423 (RL8)
     - 423 (D5)
     - 135
     - 711
     - 1,401

CI
--

A fresh clone of ``bad424b``, run by ``.ci/run`` with an empty home folder
from 02:53 UTC, beside no other run: 29 of 29 steps passed in 1,699 s, among
them the derivative's two levels through detailed routing (263 s and
112 s), its early sign-off runs (534 s and 125 s), the equivalence of its
routed netlists (39 s and 8 s), its floorplan check and that check's test,
and ``make layout-hashes`` over all eight layouts (238 s).

Release 1.3
-----------

Release 1.3 carries one RTL change. The ring hub closed its outstanding
window at the edge that loads a response's data word into ``ring_out``, but
the intake judges each beat a cycle after the port register took it, so a
beat that arrived with the response's header was taken as a new packet and
the ring stayed misframed until a ring reset. ``rtl/ring_hub.sv`` now clears
the window from a register on ``response_sent`` (commit ``2b0d8b2``). The
ring unit bench gained a sweep that puts one extra beat at every ring edge
from the request's last beat through the response's data word, for nine
kinds of request, each followed by reads of ``RING_OVERRUNS`` and of P0
``ALPHA[1]``:

.. list-table::
   :header-rows: 1

   * - RTL
     - ring bench, Verilator
     - ring bench, four states
   * - before (``ring_hub.sv`` of ``085f600``)
     - FAIL, 27 errors, three for each kind, all at the header's edge
       (``RING_OVERRUNS`` read answered 0xC001 0x1804, ``ALPHA[1]`` read 4
       for 2)
     - not run
   * - after (``2b0d8b2``)
     - PASS, 127 extra beats dropped, 9 taken as the next header, 3,190
       accesses
     - PASS

The hub lies in the top alone. Synthesis gives the partition the same
netlist, so the four partitions' ``final.def`` keep their sums, while the
top has 6,333 cells for 6,356. The base and compact tops were placed and
routed again by the flow as committed, and the rounds of the 1.2 GHz
revision and the grade ran again on the new base top (``eco/``, unchanged).
Every round script of the earlier releases is still used.

Layouts and proofs
^^^^^^^^^^^^^^^^^^

``make -j2 layout-hashes-list`` in a fresh clone of ``852c143`` with an empty
build folder built all eight layouts, and the working copy's build of the
same commit gave the same eight sums (``runs/layouts.sha256``). ``make
handoff`` in that clone built the four revisions' views in about two minutes,
and every abstract passed the pin table check.

.. list-table::
   :header-rows: 1

   * - layout
     - sha256 of ``final.def`` (first 16 digits)
     - top routed, flow at SS (ps)
   * - partitions, all four revisions
     - unchanged (``b8ad0571``, ``545576a4``, ``1ec9407d``, ``e8162604``)
     - -
   * - top, base
     - ``fd980b0921457f9f``
     - +47.8, hold +16.5 at FF
   * - top, 1.2 GHz
     - ``3375fe8d37885955``
     - +29.6, hold +16.5 at FF
   * - top, grade
     - ``c7665bed854d02e2``
     - +11.7, hold +16.5 at FF
   * - top, compact
     - ``f9cba74f8c7c9a72``
     - +37.0, hold +15.2 at FF

Every routed netlist and every round's netlist of both levels and four
revisions was proved equal to the RTL of ``2b0d8b2`` (``make
equivalence-LEVEL``, ``equivalence-eco-LEVEL``, ``equivalence-grade-LEVEL``
and ``equivalence-compact-LEVEL``, 12 proofs, each EQUIVALENT with exit 0).
On the new tops the worst path at SS starts at ``u_partition_3/scan_out[0]``
and ends at the port ``scan_out[0]``. The grade's top round found nothing to
mend on it (three repeaters of BUFx6f to BUFx12f on the way from P3 to the
south pins), so the grade keeps +11.7 ps in the flow where release 1.1 had
+23.0 ps at sign-off.

Records
^^^^^^^

The first release run of the 1.2 GHz top on its new layout (RL10) failed the
record check on two figures, because ``runs/signoff.csv`` still held the old
top's:

.. code-block:: text

   FAIL  record       16 of 18 items passed, 0 s
         cell_area_um2: 1968.4, recorded as 2042.8 (within 40.9)
         excepted_endpoints: 6540, recorded as 6538 (within 0.02)
   SIGNOFF FAIL karpathos_fec-eco (not signed off): 30 passed; failed: record

Every other check of RL10 passed: setup +25.4 ps at SS, hold +42.5 / +15.4 ps
at SS / FF, static drop 1.62%, 647.5 mW, DRC clean on 489 of 2,444 windows.
The figures of all four tops were then renewed by one run each (REC1 to REC4)
in a clone of ``852c143`` whose build folder was the working copy's:

.. code-block:: text

   signoff run signoff/karpathos_fec.toml [-D revision=REV] -j 3 --record \
     --only size,placement,routing,slack,constrained,exceptions \
     --out build/signoff/karpathos_fec-REV.rec

Power was left as recorded, because the top's power check counts each
partition with its own run's power, and only the 1.2 GHz partition had a run
on this machine; the top's own logic moves it by well under 2%.

.. list-table::
   :header-rows: 1

   * - figure
     - base (REC2)
     - 1.2 GHz (REC1)
     - grade (REC3)
     - compact (REC4)
   * - setup at SS (ps)
     - +43.5
     - +25.4
     - +8.7
     - +59.6
   * - hold, least (ps)
     - +15.4
     - +15.4
     - +15.4
     - +12.1
   * - cell area (um2)
     - 1,968.2
     - 1,968.4
     - 1,968.4
     - 1,971.2
   * - wire length (um)
     - 150,343
     - 150,352
     - 150,351
     - 144,949
   * - timed / excepted endpoints
     - 17,176 / 6,540
     - 17,176 / 6,540
     - 17,176 / 6,540
     - 17,176 / 6,540

RL9: partition, ECO revision
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``make -j3 signoff REVISIONS="eco base" SIGNOFF_FLAGS=--release
SIGNOFF_JOBS=12`` in the working copy with an empty build folder, at
``2b0d8b2``, built both levels and started the partition's run, 34 minutes:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 365 s
   PASS  drc          3 of 3 items passed, 1589 s
         note: the deck ran on 72 of the die's 360 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 2039 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS fec_partition-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every figure equals RL1's, since the layout is the same: setup +36.7 ps at
SS, hold +28.9 / +19.2 / +11.3 ps at SS / TT / FF, static drop 1.002%,
107.5 mW. The bench ran on the mended RTL (coverage 99.66% and 98.73%,
mutants 30 of 30 and 18 of 20).

RL11: top, ECO revision
^^^^^^^^^^^^^^^^^^^^^^^

``signoff run signoff/karpathos_fec.toml -D revision=eco -j 12 --release``
on RL9, after the records of ``4701cea``, 33 minutes:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 117 s
   PASS  power        4 of 4 items passed, 516 s
         note: each fec_partition counts with the 107.5 mW of its own run
   PASS  ir           2 of 2 items passed, 721 s
   PASS  drc          3 of 3 items passed, 1973 s
         note: the deck ran on 489 of the die's 2444 windows; --seed draws others
         note: 273022 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS karpathos_fec-eco: 31 passed; not applicable: antenna, rebuilt, faults

Setup at SS is +25.4 ps (func), on the path from ``scan_in[3]`` into the scan
input of a spine port register, and +4,185.9 ps in shift; the output from P3
to ``scan_out[0]`` keeps +61.5 ps against its budget. Hold is +42.5 / +28.3 /
+15.4 ps at SS / TT / FF. The static drop is 1.611% (VDD) and 1.622% (VSS)
against 1.9%, at ``u_partition_0``; power 647.5 mW. The frozen check found
no change of ports, pins, outline, clock tree or logic against the new base
top, and the round resized 7 cells and moved 4. Coverage 99.74% and 99.07%,
mutants 28 of 30 and 18 of 20.

The own checks of the ECO revision then passed in 2 min 15 s (``make
own-checks REVISION=eco``): flat setup +28.5 ps at SS (func), worst from a
P3 register to ``scan_out[0]``, and hold +28.3 / +12.5 ps at SS / FF; scan
shift of every chain at both levels (the top's nine chains, 18,650 shift
cycles, chain 8 now 1,098 flops); the four-state reset; SLVT 8.9% (8,965 of
101,263) and 7.0% (867 of 12,379); the port registers within 4.9 ps of the
mean arrival (window 41.7 ps); the ECO count 233 instances (0.23%) in
the partition and 7 (0.06%) at the top.

RL12: partition, base revision
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``make -j2 signoff REVISIONS=base SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12``
in the same working copy, after RL11 and the ECO revision's own checks; it
started ``signoff run signoff/fec_partition.toml -j 12 --release``, 28 minutes:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 407 s
   PASS  drc          3 of 3 items passed, 1274 s
   PASS  ir           2 of 2 items passed, 1615 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS fec_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals RL3's: setup +51.6 ps at SS, hold +28.9 / +19.2 /
+11.3 ps at SS / TT / FF, static drop 0.961% (VDD) and 0.906% (VSS),
103.9 mW, coverage 99.66% and 98.73%, mutants 30 of 30 and 18 of 20.

RL13: top, base revision
^^^^^^^^^^^^^^^^^^^^^^^^

``signoff run signoff/karpathos_fec.toml -j 12 --release`` on RL12, started
by the same ``make signoff``, 36 minutes:

.. code-block:: text

   PASS  power        4 of 4 items passed, 455 s
         note: each fec_partition counts with the 103.9 mW of its own run
   PASS  ir           2 of 2 items passed, 646 s
   PASS  drc          3 of 3 items passed, 2114 s
         note: the deck ran on 489 of the die's 2444 windows; --seed draws others
         note: 272347 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS karpathos_fec: 30 passed; not applicable: frozen, antenna, rebuilt, faults

With RL12 and RL13 the base revision is signed off at both levels on the
mended RTL, and with RL9 and RL11 the 1.2 GHz revision.

.. list-table::
   :header-rows: 1

   * - figure
     - RL13, base top
     - RL11, 1.2 GHz top
     - release 1.0 (RL4, RL2)
   * - setup WNS at SS, func / shift (ps)
     - +43.5 / +4,185.8
     - +25.4 / +4,185.9
     - +45.3, +37.8 (func)
   * - worst setup path (func, SS)
     - ``scan_in[3]`` to a spine port register's scan input
     - the same
     - ``dec_out_ready`` into the collector
   * - hold at SS / TT / FF, both modes (ps)
     - +42.5 / +28.3 / +15.4
     - +42.5 / +28.3 / +15.4
     - +16.9 at FF
   * - static drop, VDD / VSS (limit 1.9%)
     - 1.556% / 1.566%
     - 1.611% / 1.622%
     - 1.57%, 1.62%
   * - power on the workload
     - 625.4 mW
     - 647.5 mW
     - 625.4, 647.5 mW
   * - clock tree of ``clk_core`` at SS: latency, skew
     - 476.2 ps, 24.1 ps
     - 476.2 ps, 24.1 ps
     - 517.6 ps, 24.1 ps (ST2)
   * - coverage, mutants
     - 99.74%, 99.07%; 28 of 30, 18 of 20
     - the same
     - the same
   * - DRC
     - 0 judged markers, 489 of 2,444 windows
     - 0 judged markers, 489 of 2,444 windows
     - the same

The own checks of the base then passed in about four minutes: flat setup
+44.3 ps at SS (func), hold +28.3 / +12.5 ps at SS / FF; scan shift of every
chain at both levels (18,650 shift cycles, chain 8 of 1,098 flops); the
four-state reset; SLVT 8.8% (8,866 of 101,263) and 7.0% (868 of 12,379);
port registers within 4.8 ps of the mean arrival (window 43.5 ps). The
chain's floorplan check passed at both levels. The whole ``make signoff
REVISIONS=base`` took 64 minutes (from 23:20 UTC on 2026-12-23 to 00:24).

RL14: partition, grade
^^^^^^^^^^^^^^^^^^^^^^

``make -j2 signoff REVISIONS=grade SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12``
in the same working copy after the base's chain; it started ``signoff run
signoff/fec_partition.toml -D revision=grade -j 12 --release``, 33 minutes:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 375 s
   PASS  drc          3 of 3 items passed, 1601 s
   PASS  ir           2 of 2 items passed, 1927 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS fec_partition-grade: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every figure equals RL5's: setup +30.9 ps at SS, hold +24.4 / +17.7 /
+10.9 ps at SS / TT / FF, static drop 1.044% (VDD) and 0.985% (VSS),
111.3 mW, coverage 99.66% and 98.73%, mutants 30 of 30 and 18 of 20.

RL15: top, grade
^^^^^^^^^^^^^^^^

``signoff run signoff/karpathos_fec.toml -D revision=grade -j 12 --release``
on RL14, started by the same ``make signoff``, 40 minutes:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 154 s
   PASS  power        4 of 4 items passed, 688 s
         note: each fec_partition counts with the 111.3 mW of its own run
   PASS  ir           2 of 2 items passed, 949 s
   PASS  drc          3 of 3 items passed, 2296 s
         note: the deck ran on 489 of the die's 2444 windows; --seed draws others
         note: 275995 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS karpathos_fec-grade: 31 passed; not applicable: antenna, rebuilt, faults

With RL14 and RL15 the grade is signed off at both levels on the mended RTL.
Setup at SS is +8.7 ps (func), on the path from ``scan_in[3]`` into the scan
input of a spine port register, and +4,174.8 ps in shift; the output from P3
to ``scan_out[0]`` keeps +43.6 ps. Hold is +42.5 / +28.3 / +15.4 ps at SS /
TT / FF. The static drop is 1.668% (VDD) and 1.678% (VSS) against 1.9%;
power 670.2 mW. Coverage 99.74% and 99.07%, mutants 28 of 30 and 18 of 20,
DRC clean on 489 of 2,444 windows.

The own checks of the grade then passed: flat setup +13.8 ps at SS (func),
from a P3 register to ``scan_out[0]``, and hold +26.2 / +12.4 ps at SS / FF;
scan shift of every chain at both levels; the four-state reset; SLVT 10.1%
(10,215 of 101,263) and 7.0% (867 of 12,379); port registers within 4.5 ps
of the mean arrival (window 40.0 ps); the ECO count 2,163 instances (2.14%)
in the partition and 7 (0.06%) at the top, counted from the base. The whole
``make signoff REVISIONS=grade`` took 72 minutes (00:25 to 01:37 UTC on
2026-12-24).

RL16: partition, compact derivative
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``make -j2 signoff REVISIONS=compact SIGNOFF_FLAGS=--release
SIGNOFF_JOBS=12`` in the same working copy at ``904d243``, whose layouts
are those of ``runs/layouts.sha256``; the build was current, so the chain
started ``signoff run signoff/fec_partition.toml -D revision=compact -j 12
--release`` at once, 26 minutes:

.. code-block:: text

   PASS  gatesim      20 of 20 items passed, 1156 s
   PASS  drc          3 of 3 items passed, 1181 s
         note: the deck ran on 62 of the die's 308 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 1476 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS fec_partition-compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals RL7's, since the layout is the same: setup +39.2 ps at
SS, hold +28.1 / +19.7 / +12.9 ps at SS / TT / FF, static drop 1.093% (VDD)
and 0.798% (VSS) against 1.1%, 107.5 mW. The bench ran on the mended RTL
(coverage 99.66% and 98.73%, mutants 30 of 30 and 18 of 20).

RL17: top, compact derivative
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``signoff run signoff/karpathos_fec.toml -D revision=compact -j 12
--release`` on RL16, started by the same ``make signoff``, 34 minutes:

.. code-block:: text

   PASS  power        4 of 4 items passed, 613 s
         note: each fec_partition counts with the 107.5 mW of its own run
   PASS  ir           2 of 2 items passed, 858 s
   PASS  drc          3 of 3 items passed, 2028 s
         note: the deck ran on 423 of the die's 2112 windows; --seed draws others
         note: 288204 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS karpathos_fec-compact: 30 passed; not applicable: frozen, antenna, rebuilt, faults

With RL16 and RL17 the compact derivative is signed off at both levels on
the mended RTL, and every revision of release 1.3 is signed off.

.. list-table::
   :header-rows: 1

   * - figure
     - RL17, compact top (CT2)
     - release 1.2 (RL8, CT1)
   * - setup WNS at SS, func / shift (ps)
     - +59.6 / +4,080.1
     - +22.0 / +4,341.3
   * - worst setup path (func, SS)
     - ``dec_out_ready`` into the collector
     - ``scan_in[2]`` into the core reset synchronizer's scan input
   * - hold at SS / TT / FF, both modes (ps)
     - +30.8 / +19.2 / +12.1, least on ``ring_in_data[2]`` into the hub
     - +41.0 / - / +14.4
   * - static drop, VDD / VSS (limit 1.9%)
     - 1.442% / 1.061%
     - 1.442% / 1.061%
   * - power on the workload
     - 647.0 mW
     - 647.0 mW
   * - clock tree of ``clk_core`` at SS: latency, skew
     - 467.6 ps, 18.2 ps
     - not listed
   * - port registers against the mean arrival, SS
     - 9.0 ps (window 41.7 ps)
     - not listed
   * - coverage, mutants
     - 99.74%, 99.07%; 28 of 30, 18 of 20
     - 99.74%, 99.07%; 28 of 30, 18 of 20
   * - DRC
     - 0 judged markers, 423 of 2,112 windows
     - 0 judged markers, 423 of 2,112 windows

The top's coverage counts 1,156 of 1,159 lines and 427 of 431 branches, as
in RL13 and RL15: the mended hub has five more lines and two more branches
than the hub of release 1.2 (C4 in ``coverage_mutants.rst``). The drop and power
are those of RL8 to the digits shown, because the top's own logic draws
about 2 mW of the 647.0 mW.

The own checks of the derivative then passed in under two minutes (``make
own-checks REVISION=compact``): flat setup +28.9 ps at SS (func), from a P3
register to ``scan_out[0]``, and hold +27.5 / +12.9 ps at SS / FF; scan
shift of every chain at both levels (the partition's chains of 3,028 and
3,029 flops, the top's of up to 18,522); the four-state reset; SLVT 13.9%
(14,173 of 101,599) and 8.6% (1,062 of 12,348); port registers within 7.6 ps
of the mean arrival (window 41.7 ps). The chain's floorplan check passed at
both levels on the placed and routed layouts. The whole ``make signoff
REVISIONS=compact`` took 61 minutes (03:03 to 04:05 UTC on 2026-12-24).

DRC draws of release 1.3
^^^^^^^^^^^^^^^^^^^^^^^^

Each release run judges a layout on sign-off's own draw of windows. Another
draw, ``--seed 3``, was run on its own on each new top (D6, D7, D10, D11)
and on the grade's and the compact derivative's partitions (D8, D9), each
with its own ``--out``, in the working copy of RL16 and RL17 (D6 beside
those runs, the others after them):

.. code-block:: text

   D6  signoff run signoff/karpathos_fec.toml -D revision=eco --only drc --seed 3 -j 3 \
         --out build/signoff/karpathos_fec-eco.drc_seed3                       (113 min)
       PASS  drc          3 of 3 items passed, 6780 s
             note: the deck ran on 489 of the die's 2444 windows; --seed draws others
             note: 267631 markers lie in 14 rules that stock blocks break too, and are not judged
   D7  signoff run signoff/karpathos_fec.toml -D revision=compact --only drc --seed 3 -j 7 \
         --out build/signoff/karpathos_fec-compact.drc_seed3                   (57 min)
       PASS  drc          3 of 3 items passed, 3445 s
             note: the deck ran on 423 of the die's 2112 windows; --seed draws others
             note: 290804 markers lie in 14 rules that stock blocks break too, and are not judged
   D8  signoff run signoff/fec_partition.toml -D revision=grade --only drc --seed 3 -j 3 \
         --out build/signoff/fec_partition-grade.drc_seed3                     (24 min)
       PASS  drc          3 of 3 items passed, 1410 s
             note: the deck ran on 72 of the die's 360 windows; --seed draws others
   D9  signoff run signoff/fec_partition.toml -D revision=compact --only drc --seed 3 -j 3 \
         --out build/signoff/fec_partition-compact.drc_seed3                   (23 min)
       PASS  drc          3 of 3 items passed, 1386 s
             note: the deck ran on 62 of the die's 308 windows; --seed draws others
   D10 signoff run signoff/karpathos_fec.toml --only drc --seed 3 -j 7 \
         --out build/signoff/karpathos_fec.drc_seed3                           (55 min)
       PASS  drc          3 of 3 items passed, 3275 s
             note: the deck ran on 489 of the die's 2444 windows; --seed draws others
             note: 266741 markers lie in 14 rules that stock blocks break too, and are not judged
   D11 signoff run signoff/karpathos_fec.toml -D revision=grade --only drc --seed 3 -j 7 \
         --out build/signoff/karpathos_fec-grade.drc_seed3                     (55 min)
       PASS  drc          3 of 3 items passed, 3274 s
             note: the deck ran on 489 of the die's 2444 windows; --seed draws others
             note: 271189 markers lie in 14 rules that stock blocks break too, and are not judged

None found a judged marker. The ``--seed 2`` draws of earlier releases were
not kept, so a ``--seed 2`` run of each layout was stopped once it had cut
its windows, before the deck ran, to learn where they lie. The grade
partition's cut shares 21 windows with its default draw and the compact
partition's 12, as D3 and D4 did, so a seed draws the same windows each
time. ``scripts/drc_windows.py``, which now takes any number of runs,
compared the three draws of each layout:

.. list-table::
   :header-rows: 1

   * - layout
     - windows
     - default draw
     - judged with ``--seed 3`` on this layout
     - with ``--seed 2`` too
     - never judged
   * - top, base (T12)
     - 2,444
     - 489 (RL13)
     - 834 (D10)
     - 1,121 (D1, on ET1)
     - 1,323
   * - top, 1.2 GHz (ET2)
     - 2,444
     - 489 (RL11)
     - 834 (D6)
     - 1,118 (D1, on ET1)
     - 1,326
   * - top, grade (GT2)
     - 2,444
     - 489 (RL15)
     - 834 (D11)
     - 1,118 (D2, on GT1)
     - 1,326
   * - top, compact (CT2)
     - 2,112
     - 423 (RL17)
     - 713 (D7)
     - 955 (D5, on CT1)
     - 1,157
   * - partition, grade
     - 360
     - 72 (RL14)
     - 128 (D8)
     - 165 (D3)
     - 195
   * - partition, compact
     - 308
     - 62 (RL16)
     - 116 (D9)
     - 151 (D4)
     - 157

The ``--seed 2`` draws of the tops ran on the layouts before the ring hub
change (ET1, GT1, CT1), so on the new tops their windows count by place, not
as judged on the new layout. The three tops on the base layout were cut by
the ``--seed 2`` run of the 1.2 GHz top alone; a window's place can move by a
micron with the shapes inside it, so the three counts differ slightly. The
1.2 GHz top differs from the base top in 7 resized and 4 moved cells and the
wires of 83 of its 13,048 nets, and the grade's top from the 1.2 GHz top in
the wires of 77 nets (its round made no cell edit). The grade's partition is
the layout of release 1.1, on which D3 ran too.
