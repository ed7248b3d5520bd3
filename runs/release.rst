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
