Sign-off run of the top
=======================

ST4: whole run on T11 under the new limits
------------------------------------------

The locked limits now hold the top's static drop to 1.9% (it was 2%) and its
outline to a goal, ``die_area_um2`` at most 236,300 um2. The top was rebuilt
as T11 (``top_margin.rst``), which keeps 40 ps of setup for the 1.2 GHz
revision, on the unchanged partition R6 and its whole run SP4. ``signoff run
signoff/karpathos_fec.toml -j 12 --record`` started at commit ``f3c5d92``
(T11's flow since ``070028b``), took 78 minutes on a shared machine, and
ended:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4538 s
         note: the deck ran on 489 of the die's 2444 windows; --seed draws others
         note: 267581 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS karpathos_fec: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ST3 (T8)
     - ST4 (T11)
   * - setup slack, func, SS / TT / FF
     - +4.8 / +119.9 / +181.7 ps
     - +45.3 / +142.5 / +187.6 ps
   * - hold slack, func and shift, SS / TT / FF
     - +46.0 / +31.4 / +20.8 ps
     - +39.0 / +25.8 / +16.9 ps
   * - setup slack, shift, SS
     - +4,229.8 ps
     - +4,102.2 ps
   * - static IR drop (limit)
     - 1.57% (2%)
     - 1.57% (1.9%)
   * - power on the workload
     - 625.4 mW
     - 625.4 mW
   * - die area (goal)
     - 236,296 um2 (none)
     - 236,296 um2 (236,300 um2)
   * - the top's own cells
     - 2,094.6 um2
     - 2,039.5 um2, 13,257 placed
   * - DRC, router, LVS
     - 0 judged markers on 489 windows, 0, pass
     - 0 judged markers on 489 windows, 0, pass
   * - coverage
     - 99.6% lines, 98.8% branches
     - 99.74% lines, 99.07% branches
   * - mutants
     - 27 of 30, 17 of 20 in control logic
     - 28 of 30, 18 of 20 in control logic
   * - SLVT share (own check)
     - 6.3%
     - 7.4%

The bench of this run has the survivor frame in ``fill`` and the run
``slow_core`` (14 items). The project's own checks on R6 and T11 (``make
own-checks``) all pass: flat timing +34.2 ps of setup at SS (a scan end of
P3 at the top's south pins, against +42.1 ps for the top alone by the
partition's views), hold +14.1 ps at SS and +12.5 ps at FF; scan shift
through every chain; the four-state reset; port register skew.

ST3: whole run on T8
--------------------

Once the partition had passed (SP3), ``signoff/pending`` was emptied and
``signoff run signoff/karpathos_fec.toml -j 12 --record`` was run whole on
the same layouts (T8 on R6), DRC included. It took 70 minutes and ended:

.. code-block:: text

   SIGNOFF PASS karpathos_fec: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

DRC: 0 markers in judged rules on the 489 of the die's 2,444 windows that the deck draws (267,090 markers lie in the 14 rules that stock blocks break too, not judged); router violations 0, LVS passed. The other figures equal those of ST2 below, from the same layout.

ST2: every check but DRC on T8
------------------------------

``signoff run signoff/karpathos_fec.toml --only <every check but drc> -j 8
--record --out build/signoff/karpathos_fec.nodrc`` read routing run T8 and
the partition of R6 (views, GDS and its whole run SP2), from commit
``94b537a``. It took 31 minutes. The run is no sign-off, as ``--only`` makes
it. Its verdict:

.. code-block:: text

   FAIL  ir           2 of 3 items passed, 1818 s
         fail pending/*: nothing fails under the pending row karpathos_fec:ir: remove the row
   OPEN  levels       0 of 1 items passed, 0 s
         fail fec_partition: build/signoff/fec_partition/report.json says FAIL
   FAIL  record       0 of 1 items passed, 0 s
         fail pending/*: nothing fails under the pending row karpathos_fec:record: remove the row
   SIGNOFF FAIL karpathos_fec (not signed off): 26 passed; failed: ir, record; open: levels;
         not applicable: frozen, antenna, rebuilt, faults; not run: drc

The drop is now under the top's limit, so the ``ir`` row went, and so did
``record`` once the run had written the top's figures to
``runs/signoff.csv``. ``levels`` stays open until the partition has a
passing whole run, and ``drc`` was not run (``signoff/pending``). Every
other check passed, among them ``slack``, ``electrical`` (each port has its
buffer), ``gatesim`` (18 of 18), ``lvs``, ``routing``, ``coverage`` and
``mutants``.

.. list-table::
   :header-rows: 1

   * - figure
     - ST2 (T8)
   * - setup slack, func, SS / TT / FF
     - +4.8 / +119.9 / +181.7 ps
   * - hold slack, func and shift, SS / TT / FF
     - +46.0 / +31.4 / +20.8 ps
   * - setup slack, shift, SS
     - +4,229.8 ps
   * - clock latency, skew, slew (``clk_core``, SS)
     - 517.6 ps, 24.1 ps, 27.8 ps; port registers within 13.9 ps
   * - static IR drop
     - 10.96 mV, 1.57% (limit 2%), with 23 supply pin shapes on M9 a net
   * - power on the workload
     - 625.4 mW, of which 623.3 mW the six partitions (each its own run's)
   * - router violations, LVS
     - 0; LVS passed
   * - DRC
     - not run
   * - coverage
     - 99.6% of lines, 98.8% of branches
   * - mutants
     - 90.0% caught (27 of 30), 85.0% in control logic (17 of 20); the
       survivors are those of ``runs/coverage_mutants.rst``
   * - cells
     - 6,356 synthesized, 13,901 placed; 529,490 in all levels;
       utilization 86.8% with the partitions
   * - endpoints
     - 17,171 timed, 6,538 under 11 exceptions

ST1: every check but DRC, coverage and mutants on T5
----------------------------------------------------

The top was judged by ``signoff run signoff/karpathos_fec.toml -j 4`` with
every check of a whole run but ``drc``, ``coverage`` and ``mutants``, on
routing run T5 (``runs/routing.rst``) and the partition views of R3. The DRC
deck takes most of a top run and was left for a run in which the rest
passes; coverage and mutants of the same bench are in
``runs/coverage_mutants.rst``. The run took 40 minutes. As at the partition,
most checks failed only because ``signoff/pending`` still listed rows from
before the layout existed; those rows have been removed. What is left open:

.. code-block:: text

   OPEN  electrical   fail port_buffers: 2 ports meet logic with no buffer or pad between:
                      dec_out_ready, rst_ring_n
   OPEN  gatesim      11 of 18 items passed (passes after the bench fix below)
                      fail final/test=ring_regs: fails from seed1, seed2, seed3, ones:
                      ring response header 8000 to request 1800
   OPEN  ir           fail drop/VDD: 2.7287 % (at most 2), 19.1 mV at u_partition_1 (231.336, 331.022)
                      fail drop/VSS: 2.8707 % (at most 2), 20.1 mV at u_partition_1 (231.336, 331)
   OPEN  levels       fail fec_partition: build/signoff/fec_partition/report.json says FAIL

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - +70.7 / +136.1 / +173.0 ps (partitions by their timing views)
   * - hold slack, SS / TT / FF (func and shift)
     - +41.5 / +27.8 / +18.1 ps
   * - clock latency and skew of the top's registers
     - 468.0 ps, 18.8 ps; port registers within 10.3 ps
   * - power on the workload
     - 633.4 mW, of which 631.4 mW the six partitions (105.2 mW each)
   * - static IR drop
     - 20.1 mV, 2.87% (limit 2% at the top)
   * - router violations
     - 0
   * - cells of all levels
     - 529,490 synthesized (6,356 of the top's own); frame interval 2,731 cycles

Diagnosis
---------

- **IR drop.** The drop peaks over the north-middle partition, the farthest
  from the supply pins on M9 at the present pitch. The mesh needs more feed
  points or wider M9 straps over the partitions; not changed yet.
- **Port buffers.** Two inputs still go straight into logic at the top; the
  flow's port buffer pass left them out. Not diagnosed yet.
- **Gate-level simulation of the routed top.** Runs that use the ring
  failed on the routed netlist and passed on the synthesized one. A probe of
  the hub's ``clk_ring`` flops showed ``u_ring_hub.in_data`` taking the new
  ``ring_in_data`` at the same edge at which ``in_valid`` took the old
  ``ring_in_valid``: the bench changed the inputs in the time step of the
  clock edge, and with no cell delays the routed netlist's port flops lost
  that race, so a packet's data word was read as its header. The netlist is
  correct and static timing meets hold on those paths. The bench now drives
  every input 50 ps after its launching edge, and ``signoff run ... --only
  gatesim`` then passes every item at the top (all runs on both netlists
  from every start, 727 s).
- **Levels.** The top can pass only after the partition's whole run does.

Not run
-------

DRC at the top, a whole run with the fixes of R4 and R5, and the ECO period.
