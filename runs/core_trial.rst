Core trial: survivor selection and deepest descent
==================================================

Before the rest of the core was written, the two paths that decide whether
the four-stage core pipeline closes at 1.15 GHz were synthesized and placed
alone at the slow corner: the S-stage selection (``core_survivor`` with
``core_rank``) and the deepest descent, slot (32,33), as D1
(``core_upper_descent``) and D2 (``core_lower_descent``) for all four paths.
The whole core was then synthesized and placed the same way.

Set-up
------

- ASAP7 SS libraries (0.63 V, 100 C) of RVT, LVT and SLVT, mixed freely.
- Clock 869.6 ps, setup uncertainty 43 ps (the 25 ps of the specification
  plus 18 ps for the scan flop's input mux, because plain flops were mapped),
  5% OCV as a late and early derate.
- Trial wrappers put a register on every input and output of the unit under
  test, so every path is register to register. The descent wrapper has D1 and
  D2 back to back with a register between them, and its controls come from
  registers as in the core.
- Placement at 55% utilization on a square die, timing-driven global
  placement, a clock tree of ``BUFx4`` cells, setup repair, parasitics
  estimated from placement. Nothing was routed.

Every step ran twice. The first pass let synthesis and repair use every
cell. The second bars the cells that the project's synthesis settings bar
(the ``xp`` and ``x1p`` sizes, latches, scan flops and the larger clock
gates), and its figures are the ones that count. The wrappers and scripts
lie under ``build/core/`` and are not part of the design.

Results
-------

.. list-table:: Second pass, project cell set
   :header-rows: 1

   * - path
     - placed cells
     - cells on worst path
     - logic delay
     - worst slack
     - SLVT cells
   * - S: rank and select (4 paths of 435 bits)
     - 12,302
     - 20 (6 of them buffers or inverters)
     - 671 ps
     - +34.1 ps
     - 2.4%
   * - D1: g over 32 pairs, two f stages
     - 14,419 (with D2)
     - 18 (3)
     - 698 ps
     - +31.6 ps
     - 17.3% (with D2)
   * - D2: two f stages, leaf f and g
     - (with D1)
     - 20 (4)
     - 667 ps
     - +29.4 ps
     - (with D1)
   * - whole core ``fec_core``
     - 40,434
     - 21 (soft-output unit)
     - 676 ps
     - +23.3 ps
     - 18.0%

The selection path runs from a candidate metric register through one 11-bit
comparison, the rank count, the parent select and a two-stage buffer tree
that drives 435 bits of each new path, into the copy multiplexer::

   metric[22]/QN            337.8   DFFHQNx1 L
   _11656_/Y                551.1   AO32x2 SL       comparison
   _12152_/SN               603.7   FAx1 SL         rank count
   _12160_/Y                723.0   AND2x2 SL       rank = r
   _16911_/Y                788.3   AND2x4 L        parent select
   rebuffer569/Y            922.3   BUFx6f R        fanout 27
   _17551_/Y               1008.8   AO221x1 R       copy multiplexer
   required                1042.8                   slack 34.1

That is 14 logic levels and 6 buffer stages, as the plan estimated. Selection
and descent each fit one cycle with about 30 ps to spare, and the selection
path holds few SLVT cells. The microarchitecture is kept as planned: D1 does
the top stage and the f stages down to eight values, D2 the rest and the
leaf. No stage needed to be cut differently.

The first pass, with every cell allowed, gave the same picture:

.. list-table::
   :header-rows: 1

   * - path
     - slack, every cell
     - slack, project cell set
   * - S
     - +18.4 ps
     - +34.1 ps
   * - D1
     - +30.2 ps
     - +31.6 ps
   * - D2
     - +20.7 ps
     - +29.4 ps
   * - whole core
     - +38.5 ps
     - +23.3 ps

Whole core
----------

The whole core, synthesized flat with the project cell set, is 37,126 cells,
of which 10,077 are registers (area 5,594.6 um2). After placement, the clock
tree and repair it is 40,434 cells in 5,874 um2. The worst path is then in
the soft-output unit (held decision to output symbol). Its registers sit
behind the unit's clock gate, whose tree is not balanced against the main one,
so they launch about 90 ps after the output registers are clocked. The loop
paths of D1, D2 and S all have more slack.

A synthesis of the first pass that kept the hierarchy gave this split (42,649
cells in all, and 185 ps short of the clock, because no logic moves across
module boundaries there):

.. list-table::
   :header-rows: 1

   * - part
     - cells
   * - stage registers, step control and input hold (``fec_core`` itself)
     - 14,271
   * - D1, four paths (32 g and 56 f units each)
     - about 17,200
   * - D2, four paths
     - about 1,070
   * - M: metrics and partial sums
     - 854
   * - S: rank and select
     - 6,264
   * - soft-output unit
     - 3,024

The core is 2.3 to 2.5 times the 16,000 cells that the plan assumed per
core. The registers alone are about 9,300, because every stage register
holds a lane's full state (R', five LLR levels and six partial-sum levels
for four paths, metrics), and four lanes are in flight. With ``CORES = 2``
the cores alone come to about 75,000 synthesized cells per partition,
against 43,000 planned for the whole partition. The partition outline and
the choice of ``CORES`` must be revisited with this figure.

Not checked
-----------

- Routing, hold at SS and FF, and the real scan flops (their cost was put in
  the uncertainty).
- The SLVT share at partition level. The trial units stay under 35%.
- The trial wrappers place the unit alone. In the partition the copy network
  of S and the wide stage registers will compete for M6 with the reserved
  bands.
