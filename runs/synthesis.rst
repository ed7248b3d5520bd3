Synthesis cell counts
=====================

This is the first synthesis of the whole RTL, at commit ``37fc1f3``, with
``CORES = 2``. Both levels were built by ``make synth`` (run S1) at the base
clock of 869.6 ps, SS libraries of RVT, LVT and SLVT, registers kept by name
and polarity, and the flops held to those with a scan twin. The partition was
synthesized alone, and the top with ``fec_partition`` as a black box. The
input hashes of the two builds are ``a1aa0a07`` (partition) and ``e2e0a99d``
(top), from ``build/<level>/synth.stamp``.

Results
-------

Cell counts are those of the flat netlists of run S1. Standard cells exclude
the SRAM macros and the partition instances. Area is the Liberty area in um2
and includes the macros.

.. list-table::
   :header-rows: 1

   * - level
     - standard cells
     - registers
     - clock gates
     - macros
     - area
     - SLVT share
     - plan
   * - ``fec_partition``
     - 87,472
     - 24,353
     - 41
     - 6 ``fakeram_256x64``
     - 17,293.4
     - 14.9%
     - 43,000
   * - ``karpathos_fec`` (own logic)
     - 6,356
     - 3,146
     - 37
     - 6 ``fec_partition``
     - 1,194.0
     - 0.1%
     - 20,000
   * - whole block (top and six partitions)
     - 531,188
     - 149,264
     - 283
     - 36 SRAMs
     - 104,954.6
     - 14.8%
     - 278,000

The Vt mix of the partition is 63,250 RVT, 11,152 LVT and 13,070 SLVT
cells, and that of the top 6,268, 80 and 8 (``scripts/vt_share.py``). Both
levels stay well under the SLVT cap of 35%.

With the ring hub of ``2b0d8b2`` the top synthesizes to 6,333 standard
cells, 3,147 registers and 1,193.8 um2, and the whole block to 531,165
cells; the partition's netlist is unchanged (``runs/release.rst``, Release
1.3).

By unit
-------

Units were counted in a second run (S2, ``make synth-units``) that keeps the
units below each level's top as modules. Optimization then stops at their
ports, so S2 gives 89,088 cells for the partition and 6,484 for the top,
1.8% and 1.9% more than S1.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - registers
   * - ``fec_core`` (each of two)
     - 38,752
     - 10,056
   * - ``part_combiner``
     - 5,457
     - 1,838
   * - ``part_writer``
     - 2,494
     - 1,117
   * - ``ring_node``
     - 877
     - 214
   * - ``part_drain``
     - 853
     - 266
   * - ``part_store`` (with six macros)
     - 803
     - 402
   * - ``part_control``
     - 708
     - 240
   * - ``fec_partition`` boundary registers
     - 324
     - 153
   * - ``part_receive``
     - 68
     - 11
   * - ``top_spine``
     - 2,796
     - 1,449
   * - ``top_collector``
     - 1,981
     - 1,163
   * - ``ring_hub``
     - 891
     - 216
   * - ``top_llr_input``
     - 425
     - 201
   * - ``top_distributor``
     - 347
     - 99
   * - ``top_reset``
     - 36
     - 18

Observations
------------

- The partition is twice its planned size, and the two cores are 87% of
  it. Each core holds the state of four interleaved codewords (their R',
  node LLRs, partial sums and metrics for four paths) in flops, about 10,000
  registers a core, where the plan counted 16,000 cells a core.
- 87,472 cells fit the size check of the partition (1.5 times the limits'
  86,000) and the 110,000 cells that sign-off handles in one level on this
  machine. ``CORES = 1`` would halve the core cells but also the throughput
  (a frame every 5,461 cycles against the goal of 2,731), so the design keeps 2.
- The top's own logic is a third of its plan.
- The synthesis estimate of the layout meets the clock at both levels (1 ps
  to spare at the partition, 18 ps at the top). With ideal clocks and no
  repair, the worst setup slack is -105 ps at the partition and -110 ps at the
  top. The latest partition paths run inside the cores' upper descent.

Warnings that need the RTL owners
---------------------------------

- ``part_control.sv`` (lines 110 to 184) reads three-entry arrays with
  two-bit indexes, which can pass the end. The netlist then takes any value
  where simulation gives x, and the equivalence reference holds an x there.
- At the top, synthesis reports that from power-up the netlist gives x at
  ten inputs of ``u_partition_0`` (``karpathos_fec.sv``, line 263) where the
  RTL has a value. The select of that choice comes from ``u_partition_3``,
  a black box in this run, so this may not hold with the partition in place.

Equivalence
-----------

``make equivalence`` (scan held off)
compared the S1 netlists, and the routed netlists that the flow then made from
them (``build/<level>/final.v``, scan stitched, filler and tap cells in
place), with the RTL at ``37fc1f3``. The first two partition jobs ran on a
netlist of the RTL just before that commit.

.. list-table::
   :header-rows: 1

   * - netlist
     - compared
     - verdict
     - wall time
   * - ``fec_partition`` before S1 (87,516 cells)
     - any start
     - no answer (exit 2)
     - about 900 s
   * - ``fec_partition`` before S1, resets named
     - any start
     - no answer (exit 2)
     - 2,435 s
   * - ``fec_partition`` S1
     - from reset
     - proved equal (exit 0)
     - 36 s
   * - ``fec_partition`` routed
     - from reset
     - proved equal (exit 0)
     - about 30 s
   * - ``karpathos_fec`` S1
     - any start
     - proved equal (exit 0)
     - under 1 min
   * - ``karpathos_fec`` S1 with one AND2 turned into an OR2
     - any start
     - a difference found (exit 1)
     - under 1 min
   * - ``karpathos_fec`` routed
     - any start
     - proved equal (exit 0)
     - 5 min
   * - ``karpathos_fec`` routed
     - from reset
     - proved equal (exit 0)
     - under 10 s

Compared from any start state, the checker found no relation between the
partition's registers (19,858 stayed unknown). Comparing from reset settled
it, so the job now compares from reset at both levels. The first routed top failed at
the scan inputs of ``u_partition_0``, which the flow stitches to the end of
the top's own segment; the copy of the netlist that is compared now puts them
back on ``scan_in``.

Not checked here
----------------

Timing after placement is in ``runs/placement.rst``.
