ECO rounds of the top at 1.2 GHz
================================

The top's 1.2 GHz revision is its routed base (T11, ``runs/top_margin.rst``)
with the six partitions replaced by the partition's ECO (round 1,
``eco_partition.rst``) and one round of sizing on the top's own cells. The
round is ``eco/top_round1.tcl``, run by ``make eco-karpathos_fec`` on a copy
of ``build/karpathos_fec/5_route.odb`` in ``build/karpathos_fec_eco/``. It
reads the partition by the ECO's timing views, which were written at 833.3 ps
from the ECO's routed partition, one corner a session.

Flow figures come from the project's own extraction with the kit's rules, scan held
off in ``func``; sign-off figures from ``signoff run signoff/karpathos_fec.toml
-D revision=eco --only slack,electrical,frozen -j 4 --out
build/signoff/karpathos_fec-eco.only``.

Starting point
--------------

The base top taken over unchanged (no round) and written again at 833.3 ps
with the partition's ECO views kept +27.6 ps at SS and +17.3 ps of hold at FF.
Every end under 40 ps starts at ``dec_out_ready``, whose paths into the output
registers lose about 18 ps of their budget at the shorter period. A sign-off
run of that layout stopped at the frozen check, because a revision with no
edit has its start as its final layout::

   ERROR frozen       0 of 1 items passed, 40 s
           error run: frozen.start is the final layout itself

Round 1
-------

``repair_timing -setup -setup_margin 40`` with pin swaps, gate cloning and
buffer removal barred, then hold repair at a margin of -0.1 ps, which mends
only ends that the setup edits break. The repair found 39 ends under 40 ps
and resized 75 instances (51 larger, 7 smaller, 17 Vt swaps); it could not
take all of them to 40 ps (RSZ-0062). No hold end needed a buffer. Only the
changed cells were legalized (13,191 held), the wires of 146 touched nets
were destroyed and routed again with no violation.

.. list-table::
   :header-rows: 1

   * - figure
     - base at 833.3 ps, no round (flow)
     - round 1 (flow)
     - round 1 (sign-off)
   * - WNS at SS, func
     - +27.6 ps
     - +37.4 ps
     - +37.8 ps
   * - TNS at SS
     - 0
     - 0
     - 0
   * - hold at SS / FF, func
     - +39.9 / +17.3 ps
     - +40.3 / +17.3 ps
     - hold +16.9 ps (worst, FF)
   * - instances touched
     - 0
     - 71 of 13,257 (0.54%, limit 397)
     - frozen: 6 of 6 items pass
   * - SLVT share
     - 7.4%
     - 7.4%
     - -

- ``make eco-count-karpathos_fec``: 71 instances touched, 0.54% of the base's
  13,257 placed cells (fill and taps left out); the count treats a resized
  cell that legalization shifted as resized.
- ``make equivalence-eco-karpathos_fec``: the round's netlist and the final
  netlist are proved equal to the RTL (EQUIVALENT, exit 0, scan held off, the
  six partitions compared at their pins).
- ``make own-checks REVISION=eco``: every check passes. Flat timing at
  833.3 ps gives +30.1 ps of setup at SS (a path inside a partition, the same
  as the partition alone), +14.9 ps of hold at SS and +12.5 ps at FF. Scan
  shift through all chains, the four-state reset, port register skew, the
  SLVT share (8.9% partition, 7.4% top) and both 3% counts pass.

STE0: every check but DRC
-------------------------

Once the partition's ECO had passed its whole run (SPE2), ``signoff run
signoff/karpathos_fec.toml -D revision=eco --only <every check but drc> -j 14
--record --out build/signoff/karpathos_fec-eco.nodrc`` ran on round 1 at
commit ``4954e1c`` in 27 minutes. It is no sign-off, as ``--only`` makes it:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 252 s
   PASS  slack        36 of 36 items passed, 473 s
   PASS  gatesim      20 of 20 items passed, 604 s
   PASS  power        4 of 4 items passed, 997 s
   PASS  lvs          7 of 7 items passed, 1247 s
   PASS  ir           2 of 2 items passed, 1336 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PARTIAL karpathos_fec-eco (not signed off): 29 passed; not applicable:
         antenna, rebuilt, faults, record; not run: drc

Figures at 833.3 ps: setup func SS +37.8 ps, FF +169.4 ps; shift SS
+4,103.8 ps, FF +4,697.6 ps; hold +39.4 ps at SS and +16.9 ps at FF in both
modes; static drop 1.62% (limit 1.9%) at 647.5 mW; frozen counts 66 cells
resized (40 of them moved), none added or removed, and 162 nets rerouted;
mutants 28 of 30 and 18 of 20. The whole run with DRC followed as the
release run RL2 (below).

RL2: the whole run
------------------

The top's whole ECO run, DRC included, was made as its release run RL2
(``release.rst``): ``signoff run signoff/karpathos_fec.toml -D revision=eco
-j 12 --release`` in a clean clone of ``28c5a0a``, on the partition's release
run RL1, 71 minutes, SIGNOFF PASS with 31 checks. Its figures equal STE0's:
setup func SS +37.8 ps, hold +39.4 ps at SS and +16.9 ps at FF in both
modes, static drop 1.62%, 647.5 mW, frozen 66 resized (40 moved), none added
or removed, 162 nets rerouted. DRC: 0 judged markers on the 489 of 2,444
windows that sign-off draws, as at the base (ST4).
