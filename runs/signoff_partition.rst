Whole sign-off run of the partition
===================================

SP4: SIGNOFF PASS under the new limits
--------------------------------------

The locked limits changed after SP3: the static drop of a partition is now
held to 1.1% (it was 1%), and the outline is a goal, ``die_area_um2`` at most
33,761 um2. ``signoff run signoff/fec_partition.toml -j 8 --record`` read the
same layout as SP3 (R6, rebuilt bit for bit at 18:36 on 2026-12-21 from the
committed files; ``final.def`` sha256 ``b8ad0571...``), started at commit
``5745234`` and took 91 minutes on a machine shared with other runs. The
bench runs of the working tree at that time were read (13 items). It ended:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 5080 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fec_partition: 28 passed; not applicable: frozen, antenna, rebuilt,
         levels, faults, record

Every figure equals SP3's: setup +51.6 ps at SS (func), hold +28.9 / +11.3 ps
at SS / FF in both modes, static drop 0.961% against 1.1%, die area
33,760.3 um2 against 33,761 um2, SLVT 8.8% (own check), mutants 29 of 30 and
18 of 20.

After SP4 the bench gained the survivor frame in ``fill`` and the run
``slow_core`` (``coverage_mutants.rst``). ``signoff run
signoff/fec_partition.toml --only bench,coverage,mutants,gatesim -j 4 --record
--out build/signoff/fec_partition.SP4b`` at commit ``07eae86`` then passed all
four: bench 14 of 14 items, coverage 99.66% of lines and 98.73% of branches,
mutants 100% (30 of 30) and 90% in control logic (18 of 20), and gate-level
simulation 20 of 20 items on the synthesized and routed netlists. The
recorded main figures did not change.

SP3: SIGNOFF PASS on R6
-----------------------

With the two stale rows gone, ``signoff run signoff/fec_partition.toml -j 8
--record`` was repeated on the same layout (R6) and commit line. It took 68
minutes and ended:

.. code-block:: text

   SIGNOFF PASS fec_partition: 27 passed; not applicable: frozen, antenna, rebuilt,
         levels, goals, faults, record

Its figures equal those of SP2 below (the run line prints setup +51.635 ps,
hold +11.313 ps, 103.89 mW, 87,472 synthesized cells and 122,948 timed
endpoints for both), and ``runs/signoff.csv`` holds them.

SP2: whole run on R6
--------------------

``signoff run signoff/fec_partition.toml -j 4 --record`` read routing run R6
(``runs/routing.rst``), built from commit ``6f01e3a``, with the RTL and bench
of that commit. It took 128 minutes (14:29 end, 2026-12-21). The verdict was
SIGNOFF FAIL with 26 checks passed and two failed, both only on rows of
``signoff/pending`` that the run itself showed to be stale:

.. code-block:: text

   FAIL  gatesim      18 of 19 items passed, 6695 s
         fail pending/*: nothing fails under the pending row fec_partition:gatesim: remove the row
   FAIL  record       0 of 1 items passed, 0 s
         fail pending/*: nothing fails under the pending row fec_partition:record: remove the row
   SIGNOFF FAIL fec_partition (not signed off): 26 passed; failed: gatesim, record;
         not applicable: frozen, antenna, rebuilt, levels, goals, faults

Both rows were removed, and the run's figures stand in ``runs/signoff.csv``.
Gate-level simulation passes all nine bench runs on the synthesized and on
the routed netlist from three random starts and from all ones, since the
top's checks wait for the raw reset port. The repeat of the whole run that
would turn the verdict into a pass is listed in the README as open.

.. list-table::
   :header-rows: 1

   * - figure
     - SP2 (R6)
   * - setup slack, func, SS / TT / FF
     - +51.6 / +258.4 / +296.2 ps
   * - hold slack, func and shift, SS / TT / FF
     - +28.9 / +19.2 / +11.3 ps
   * - setup slack, shift, SS
     - +4,746.4 ps
   * - clock latency, skew, slew
     - 249.7 ps, 29.2 ps, 51.5 ps; port registers within 19.1 ps
   * - static IR drop
     - 6.73 mV, 0.961% (limit 1%)
   * - power on the workload
     - 103.9 mW, of which 37.3 mW the SRAMs
   * - DRC
     - 0 markers in judged rules (34,838 in the rules that stock blocks break)
   * - router violations, LVS
     - 0; LVS passed (SRAMs as black boxes)
   * - coverage
     - 99.4% of lines, 98.4% of branches
   * - mutants
     - 96.7% caught (29 of 30), 90.0% in control logic (18 of 20)
   * - cells
     - 87,472 synthesized, 101,263 placed; utilization 60.8%
   * - endpoints
     - 122,948 timed, 49,160 under 5 exceptions

SP1: first whole run on R3
--------------------------

The first whole run of ``signoff run signoff/fec_partition.toml -j 4`` read
routing run R3 (``runs/routing.rst``) and the RTL and bench of commit
``a0de1eb``'s parent line (the RTL unchanged since ``e9acc78``). It took
112 minutes. The verdict was SIGNOFF FAIL, but every check that failed did so
only because ``signoff/pending`` still listed rows for it from before the
layout existed, and those rows have been removed. What is left open:

.. code-block:: text

   OPEN  slack        33 of 36 items passed
         fail hold/shift/FF: -0.011981 ns, scan_en to u_ring.response_data[13]$_DFFE_PP_/SE;
              1 of 73574 endpoints miss
   OPEN  electrical   12 of 13 items passed
         fail port_buffers: scan_en reaches logic with no port buffer
   OPEN  gatesim      0 of 16 items passed
         fail synth/test=workload: fails from seed2, seed3, ones: Assertion failed in
              karpathos_fec_tb.dut.u_distributor.g_check[2].slot_credit_no_overflow
   OPEN  record       0 of 1 items passed

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - +43.1 / +262.2 / +299.2 ps
   * - hold slack, func, SS / TT / FF
     - +31.7 / +19.6 / +11.3 ps
   * - hold slack, shift, SS / TT / FF
     - -10.6 / -9.5 / -12.0 ps (one end)
   * - clock latency and skew
     - 230.4 ps, 27.2 ps; port registers within 18.3 ps
   * - static IR drop
     - 6.9 mV, 0.985% (limit 1%)
   * - power on the workload
     - 105.2 mW, of which 37.3 mW the SRAMs (3 mW each from the limits plus Liberty)
   * - DRC
     - 0 markers in judged rules, 36,272 in the 12 rules that stock blocks break
   * - router violations, LVS
     - 0; LVS passed (SRAMs as black boxes)
   * - coverage
     - 99.4% of lines, 98.4% of branches
   * - mutants
     - 29 of 30, 18 of 20 in control logic
   * - cells
     - 87,472 synthesized, 101,368 placed; utilization 60.8%

Diagnosis and fixes
-------------------

- **Shift hold at ``scan_en``.** The flow false-pathed ``scan_en`` from the
  clock tree on, so hold repair never saw the enable's paths. The flow now
  drops only the enable's setup checks; a clean rebuild (R4) gives +12.3 ps
  of hold at FF in shift for the partition alone. Not yet signed off.
- **Port buffer on ``scan_en``.** Placement buffers the ports while the
  functional constraints hold ``scan_en`` by case analysis, and the buffer
  pass skips such inputs. The fix lifts the analysis around the buffer pass;
  it is being tried in a clean rebuild.
- **Gate-level simulation.** The partition is simulated as its netlist
  inside the top's RTL. From a random or all-ones start the top's reset
  pipeline needs six cycles before its own flops are in reset, and in those
  cycles the RTL assertion on the distributor's slot credits sees the
  netlist's unreset credit pulses and fires. The assertions must be armed
  only once a reset has reached their unit. Not fixed yet.
- **Record.** ``runs/signoff.csv`` is written once a whole run passes.

Not run
-------

The ECO period (833.3 ps) and the top level were not part of this run.
