Own sign-off checks
===================

Sign-off leaves five checks to the project: flat timing across the hierarchy,
a scan shift through every chain, a four-state reset simulation, the SLVT
share of each level and the clock arrival at the port registers. Each has a
target in ``scripts/checks.mk``, and ``make own-checks`` runs all five, one
after the other, so that a miss in one does not hide the others. Every target
fails on a miss and also when it cannot run (a missing file, a session or
simulation that exits early or times out, a report line it cannot read).
Results go to ``build/own_checks/``.

Base R6 and T11, and the ECO revision
-------------------------------------

``make own-checks`` on R6 and T11 (commit ``070028b``) took 5 min 32 s, and
``make own-checks REVISION=eco`` on the ECO layouts (partition round 1, top
round 1, at 833.3 ps, commit ``cf3c0ae``) 6 min 23 s, on a machine
shared with whole sign-off runs. Every check passed in both. The ECO run adds
the count of touched instances against 3% of each level's base.

.. list-table::
   :header-rows: 1

   * - target
     - base (R6, T11), 869.6 ps
     - ECO revision, 833.3 ps
   * - ``flat-timing``
     - PASS. Flat setup +34.2 ps at SS (func; a scan end of P3 at the top's
       south pins), hold +14.1 ps at SS and +12.5 ps at FF; FF setup
       +192.5 ps; shift setup +3,981.5 ps. The top alone on the partition's
       views: setup +42.1 ps, hold +39.9 / +17.3 ps
     - PASS. Flat setup +30.1 ps at SS (func; a path inside a partition, as
       the partition alone), hold +14.9 ps at SS and +12.5 ps at FF; FF setup
       +181.5 ps. The top alone on the ECO views: setup +33.6 ps, hold
       +40.3 / +17.3 ps
   * - ``scan-shift``
     - PASS, every chain of both levels
     - PASS, every chain of both levels
   * - ``reset-four-state``
     - PASS, 4 runs
     - PASS, 4 runs
   * - ``slvt-share``
     - PASS. Partition 8,866 of 101,263 cells (8.8%), top 977 of 13,257
       (7.4%)
     - PASS. Partition 8,965 of 101,263 (8.9%), top 980 of 13,257 (7.4%)
   * - ``port-skew``
     - PASS. Worst port register 13.2 ps off the mean arrival (top, SS,
       ``clk_core``, window 43.5 ps)
     - PASS. Worst 13.3 ps (top, SS, ``clk_core``, window 41.7 ps)
   * - ``eco-count``
     - -
     - PASS. Partition 233 of 101,263 (0.23%), top 71 of 13,257 (0.54%)

Run on R6 and T8
----------------

``make own-checks`` on the routed build of R6 (partition) and T8 (top), from
commit ``94b537a``, took 3 min 31 s; all five passed.

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``flat-timing``
     - PASS. Flat at SS: setup +30.3 ps (func), +4,103.7 ps (shift), hold
       +28.3 ps; at FF: setup +185.4 ps, hold +12.5 ps. The top alone on the
       partition's views: setup +1.5 ps at SS (func), hold +46.4 / +22.5 ps
   * - ``scan-shift``
     - PASS. Partition chains of 3,028 to 3,029 flops and 122; top chains of
       18,515 to 18,522 and 1,097; 128 of 128 bits through each
   * - ``reset-four-state``
     - PASS, 4 runs (each level from all-X and after a random shift)
   * - ``slvt-share``
     - PASS. Partition 8,866 of 101,263 cells (8.8%), top 880 of 13,901
       (6.3%)
   * - ``port-skew``
     - PASS. Worst port register 13.1 ps off the mean arrival (top, SS,
       ``clk_core``, window 43.5 ps)

First run: R3 and T5
--------------------

The rest of this record describes the first run (4 min 21 s in
all) on the routed build of 2026-12-21, with the partition's ``final.v``,
``final.spef`` and views written at 07:56 and the top's at 07:58. The
Makefile did not include ``scripts/checks.mk`` yet, so the run was
``make -f Makefile -f scripts/checks.mk own-checks``. All five passed.

.. list-table::
   :header-rows: 1

   * - target
     - checks
     - result
     - time
   * - ``flat-timing``
     - setup and hold of the flat design at SS and FF, func and shift
     - PASS, worst setup 35.0 ps, worst hold 12.0 ps
     - 182 s
   * - ``scan-shift``
     - all nine chains of the partition, then of the top
     - PASS, 18 chains
     - 25 s
   * - ``reset-four-state``
     - control outputs and reset registers after reset, from all-X and after a scan shift
     - PASS, 4 runs
     - 35 s
   * - ``slvt-share``
     - SLVT cells at most 35% of each level's cells
     - PASS, 11.8% and 6.7%
     - 1 s
   * - ``port-skew``
     - port registers within the clock window around the mean arrival
     - PASS, worst 7.9 ps off the mean
     - 17 s

Flat timing
-----------

``scripts/timing_checks.py flat`` runs ``scripts/flat_timing.tcl`` in the
router's timing engine (``$(PNR)``), one corner and one mode a session, two
sessions at a time with two threads each. ``scripts/timing_load.tcl`` reads
the SS or FF libraries, links the top's ``final.v`` with the partition's
``final.v`` under all six instances, reads the top's ``final.spef`` and the
partition's ``final.spef`` once for each instance with ``read_spef -path``,
and then reads the top's SDC files with ``SDC_MODE`` set, clocks propagated.
The same script also times the partition alone (its own SDC and parasitics)
and the top alone (partitions by their Liberty views), so that the three can
be compared in the same run. Both corners read the same parasitics, because
the kit has one set of extraction rules. The check fails when any flat figure
is negative.

.. list-table:: Whole design, slack in ps
   :header-rows: 1

   * - view
     - corner
     - mode
     - setup WNS
     - setup TNS
     - hold WNS
     - hold TNS
   * - flat
     - SS
     - func
     - 35.0
     - 0.0
     - 32.3
     - 0.0
   * - flat
     - SS
     - shift
     - 4378.1
     - 0.0
     - 32.3
     - 0.0
   * - flat
     - FF
     - func
     - 201.9
     - 0.0
     - 12.0
     - 0.0
   * - flat
     - FF
     - shift
     - 4726.1
     - 0.0
     - 12.0
     - 0.0
   * - partition alone
     - SS
     - func
     - 39.0
     - 0.0
     - 32.3
     - 0.0
   * - partition alone
     - SS
     - shift
     - 4735.8
     - 0.0
     - -9.9
     - -9.9
   * - partition alone
     - FF
     - func
     - 294.7
     - 0.0
     - 12.0
     - 0.0
   * - partition alone
     - FF
     - shift
     - 4859.9
     - 0.0
     - -11.6
     - -11.6
   * - top alone
     - SS
     - func
     - 43.9
     - 0.0
     - 40.8
     - 0.0
   * - top alone
     - SS
     - shift
     - 4470.4
     - 0.0
     - 40.8
     - 0.0
   * - top alone
     - FF
     - func
     - 200.3
     - 0.0
     - 17.7
     - 0.0
   * - top alone
     - FF
     - shift
     - 4729.5
     - 0.0
     - 17.7
     - 0.0

Boundary paths are those through the partitions' pins. They are split into
functional pins into a partition, functional pins out of it, and the scan
pins, which the chains cross both ways. The functional boundary has a wide
margin at every corner.

.. list-table:: Worst flat boundary paths, slack in ps
   :header-rows: 1

   * - corner, mode
     - check
     - group
     - slack
     - path
   * - SS func
     - setup
     - into
     - 333.6
     - ``u_spine.g_port[2].u_port.frame_in_valid`` to ``u_partition_2/frame_in_valid_q``
   * - SS func
     - setup
     - out of
     - 230.8
     - ``u_partition_2/frame_in_credit`` to ``u_spine.g_port[2].u_port.frame_credit``
   * - SS func
     - setup
     - scan
     - 35.0
     - ``u_partition_3/g_core[0].u_core.metric_q[824]`` to ``scan_out[7]``
   * - SS func
     - hold
     - into
     - 139.4
     - ``u_spine.g_port[5].u_port.ring_in_data[3]`` to ``u_partition_5/ring_in_data_q[3]``
   * - SS func
     - hold
     - out of
     - 102.3
     - ``u_partition_2/u_ring.ring_out_data[9]`` to ``u_spine.g_port[2].u_port.ring_next_data[9]``
   * - FF func
     - hold
     - into
     - 56.0
     - ``u_spine.g_port[5].u_port.ring_in_data[3]`` to ``u_partition_5/ring_in_data_q[3]``
   * - FF func
     - hold
     - out of
     - 44.0
     - ``u_partition_2/u_ring.ring_out_data[9]`` to ``u_spine.g_port[2].u_port.ring_next_data[9]``
   * - FF func
     - hold
     - scan
     - 84.7
     - ``u_spine.g_port[3].u_port.frame_in_data[48]`` to ``u_partition_0/g_core[0].u_core.lower_q[444]/SI``
   * - SS shift
     - setup
     - scan
     - 4378.1
     - ``scan_en`` to ``u_partition_2/g_core[1].u_core.survivor_q[1355]/SE``

What the comparison shows:

- Inside a partition the flat figures equal the partition's own (hold 32.3 ps
  at SS and 12.0 ps at FF in func, at the same endpoints), as they should.
- The worst flat setup path at SS in func is a partition register to the top's
  ``scan_out[7]`` at 35.0 ps. The top alone gives 43.9 ps for it, so the
  partition's timing view is 8.9 ps optimistic on that arc.
- The partition alone misses hold in shift by 9.9 ps at SS and 11.6 ps at FF,
  from ``scan_en`` to ``u_ring.response_data[13]$_DFFE_PP_/SE`` (a
  ``clk_ring`` register). Its SDC gives ``scan_en`` a minimum input delay of 0
  from the mean arrival. In the flat design the top's ``scan_en`` tree adds
  enough delay, so the path holds there. The miss stays in the partition's own
  sign-off until the partition flow repairs hold on ``scan_en`` in shift.

Bad input: a copy of the build under ``build/own_checks/bad/flat_build`` whose
top ``final.spef`` puts 0.5 pF on the net driven by
``u_spine.g_port[2].u_port.frame_in_data[59]``, which feeds
``u_partition_2``. The target failed::

    FAIL flat: flat SS func: setup WNS -3758.5 ps, TNS -7388.7 ps, 2 failing ends, worst u_spine.g_port[2].u_port.frame_in_data[59]$_DFF_P_/QN -> u_partition_2/frame_in_data_q[59]$_DFF_P_/D
    FAIL flat: flat FF func: setup WNS -819.1 ps, TNS -1582.8 ps, 2 failing ends, worst u_spine.g_port[2].u_port.frame_in_data[59]$_DFF_P_/QN -> u_partition_2/frame_in_data_q[59]$_DFF_P_/D

With an empty build folder every session stopped at its first missing file
and the target failed (``session flat_SS_func did not finish (exit 1)``, with
``timing_load: .../fec_partition/final.v is missing``).

Scan shift
----------

``scripts/gate_sim.py scan`` simulates the final netlists in the four-state
simulator (``$(FOUR_STATE_SIM)``) with the kit's cell models, written at run
time by ``scripts/gate_models.py`` under each threshold voltage's name, and
the SRAM model of ``tb/models``. The copies give every flop output 10 ps,
because in zero delay a flop behind a deeper branch of the clock tree would
otherwise capture its neighbour's new value. The bench
``tests/scan/scan_shift_tb.sv`` starts from X with ``scan_en`` at 1, both
clocks at 10 ns, resets inactive and the functional inputs open (X). It
shifts 128 random bits into every chain and checks that each chain's output
shows them exactly after the chain's length in ``scan_chains.rpt``, inverted
when the length is odd, and that the output stays X until then (a shorter
chain would show known bits early).

The full top runs in 20 s, so no reduced run was needed. The partition runs
first, alone, to tell a fault in the partition from one in the top's
segments.

.. list-table::
   :header-rows: 1

   * - level
     - chains 0 to 7 (``clk_core``)
     - chain 8 (``clk_ring``)
     - result
   * - partition
     - 3028, then 3029 for chains 1 to 7
     - 122
     - 128 of 128 bits on every chain, first known output at the chain's length
   * - top
     - 18515, 18522, 18521, 18522, 18522, 18521, 18522, 18522
     - 1097
     - 128 of 128 bits on every chain, first known output at the chain's length

The top's lengths are its own segment (347 or 348 flops, 365 on the ring
chain) plus six times the partition's chain, so every chain passes through
all six partitions in the order the netlist gives.

Bad input: a copy of the partition's ``final.v`` in which the scan input of
flop 999 of chain 3 (``g_core[1].u_core.u_soft_output.psum_q[84]``) is taken
from flop 997, so that flop 998 drops out. Both levels failed::

    SCAN chain 3 length 3029: FAIL, 66 bits match, 62 differ, 0 unknown, first miss at bit 1, first known output after edge 3028
    SCAN chain 3 length 18522: FAIL, 61 bits match, 67 differ, 0 unknown, first miss at bit 0, first known output after edge 18516

With ``FOUR_STATE_SIM`` unset the target fails with ``cannot run:
FOUR_STATE_SIM is not set``.

Four-state reset
----------------

``scripts/gate_sim.py reset`` runs ``tb/reset_x_tb.sv`` on each level's final
netlist with the same cell models, twice. The first run starts from all-X.
The second starts from X, shifts random data into every flop (chain length
plus 8 cycles at 10 ns), and only then resets. Both resets fall together and
each is held for three cycles of its own clock, the shortest the interface
allows, with the core clock at 869.6 ps and the ring clock at 20 ns.

The run checks, for each level:

- the control outputs (``llr_in_ready``, ``dec_out_valid``, ``dec_out_sof``
  at the top, ``frame_in_credit``, ``result_out_valid``, ``result_out_sof``
  in the partition, ``ring_out_valid`` at both) are known from the seventh
  edge after release for 1,497 core and 61 ring cycles, and every valid output
  is 0, since nothing is offered;
- every register with a synchronous reset (its name keeps the ``$_SDFF``
  cell of synthesis, taken from ``scan_chains.order``) holds a known value at
  some edge within 16 cycles of the reset's assertion. A register that stays
  X was never clocked during reset, which is finding R6 of the design review;
- after the scan shift, the control outputs and every reset register that the
  first run made known show the same values, cycle by cycle.

.. list-table::
   :header-rows: 1

   * - level
     - reset registers (``clk_core``, ``clk_ring``)
     - from all-X
     - after the shift
   * - partition
     - 302, 45
     - PASS, 0 failures
     - PASS, 0 failures (3,037 shift cycles)
   * - top
     - 2,088, 360
     - PASS, 0 failures
     - PASS, 0 failures (18,530 shift cycles)

From all-X, ``llr_in_ready`` rises seven core cycles after the release of
``rst_core_n``, within the 8 that the interface allows, and the partition
sends its three slot credits five, seven and nine cycles after the reset
falls.

Bad input: a copy of the partition's ``final.v`` with the enable of all 41
clock gates tied to 0, as if the wrapper did not open them in reset. The
control outputs alone did not show it, because no gated register reaches them
while the block is idle. That is why the check also covers the reset
registers. The run from X then failed with 57 registers that stayed X, among
them the weights behind ``u_ring.u_regs.u_weight_gate``::

    RESET partition: g_core[1].u_core.take_tag_q[0]$_SDFF_PP1_ stays X through the core reset
    RESET partition: u_ring.u_regs.alpha[6]$_SDFFE_PP0P_ stays X through the core reset
    RESET partition from all-X: 1497 core and 61 ring cycles after release, 302 and 45 reset registers, 57 failures

The comparison after the shift was seen to fail on a reference trace with
one known bit flipped (``u_drain.first_row`` at core edge 12). Without
``scan_chains.order`` in the build the target fails with ``cannot run``.

SLVT share
----------

``slvt-share`` counts the cells of each level's ``final.v`` by threshold
voltage with ``scripts/vt_share.py``, which the synthesis step also uses. The
netlist leaves out fill and tap cells, and the top's count holds its own
cells only, since the partitions are instances of ``fec_partition``.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - RVT
     - LVT
     - SLVT
     - SLVT share
   * - ``fec_partition``
     - 101,368
     - 72,299
     - 17,112
     - 11,957
     - 11.8%
   * - ``karpathos_fec``
     - 12,902
     - 11,177
     - 860
     - 865
     - 6.7%

Bad input: a copy of the top's ``final.v`` with every RVT cell renamed to its
SLVT twin gave ``SLVT 93.3% (limit 35%)`` and ``FAIL slvt-share:
karpathos_fec is over the SLVT share``. A missing netlist fails with ``FAIL
slvt-share: .../final.v is missing``.

Port register skew
------------------

``scripts/timing_checks.py skew`` runs ``scripts/port_skew.tcl`` on each level
alone at SS and FF in func, after loading it as above. Port registers are the
first register behind each functional input and the last ahead of each
functional output, found from the timing paths of the port (the top's raw
resets, which only enter synchronizers, and the scan ports are left out). A
register's arrival is the midpoint of its early and late clock arrival. The
mean is taken over every rising-edge register of the clock, without macros,
partitions and clock gates, and agrees with the SDC's ``mean_clock_arrival``
to 0.01 ps. A port register fails when it lies further from the mean than the
larger of 5% of the period and 30 ps (43.5 ps for ``clk_core`` at 869.6 ps,
1,000 ps for ``clk_ring``). Shift mode was not run, because its window is
500 ps on the same tree.

.. list-table:: Arrivals in ps
   :header-rows: 1

   * - level
     - corner
     - clock
     - registers
     - mean
     - port registers
     - their spread
     - worst off the mean
   * - partition
     - SS
     - ``clk_core``
     - 24,231
     - 229.9
     - 135
     - 10.5
     - -5.4
   * - partition
     - SS
     - ``clk_ring``
     - 122
     - 59.0
     - 35
     - 1.2
     - -0.7
   * - partition
     - FF
     - ``clk_core``
     - 24,231
     - 140.9
     - 135
     - 6.7
     - -3.4
   * - partition
     - FF
     - ``clk_ring``
     - 122
     - 35.2
     - 35
     - 1.4
     - -0.9
   * - top
     - SS
     - ``clk_core``
     - 2,781
     - 455.1
     - 149
     - 15.6
     - -7.9
   * - top
     - SS
     - ``clk_ring``
     - 365
     - 288.0
     - 34
     - 3.6
     - +2.6
   * - top
     - FF
     - ``clk_core``
     - 2,781
     - 280.1
     - 149
     - 4.1
     - +5.5
   * - top
     - FF
     - ``clk_ring``
     - 365
     - 182.9
     - 34
     - 3.9
     - -3.7

Bad input: a copy of the top's ``final.v`` in which
``u_llr_input.port_data[59]`` takes its clock straight from the ``clk_core``
port, ahead of the tree. The target failed::

    FAIL skew: top SS clk_core: u_llr_input.port_data[59]$_DFF_P_/CLK (llr_in_data[59]) arrives at 5.1 ps, -451.0 ps from the mean 456.1 ps, outside +-43.5 ps
    FAIL skew: top FF clk_core: u_llr_input.port_data[59]$_DFF_P_/CLK (llr_in_data[59]) arrives at 2.7 ps, -277.9 ps from the mean 280.6 ps, outside +-43.5 ps

Not run or not covered
----------------------

- The ECO period (833.3 ps). Every target takes ``CORE_PERIOD_PS`` from
  make, so ``make own-checks CORE_PERIOD_PS=833.3`` runs them on an ECO build.
- The TT corner, and port skew in shift mode.
- Flat timing reads the flow's parasitics (``final.spef``), not sign-off's
  fresh extraction. In the flat design the SDC's mean arrival counts every
  register of the clock, partitions included, so the top's port budgets there
  are counted from that flat mean.
- The simulations run in zero delay, with the 10 ps flop outputs above, and
  the SRAM is a behavioural model. The reset run covers an idle block and
  applies both resets together; a reset of one domain alone and in mid-traffic
  belongs to the top-level testbench.
- The scan shift was run in the four-state simulator only, not in Verilator.

Port reference of the flat check
--------------------------------

The top's port budgets count from the register whose clock arrival is nearest
the mean of all registers (``at_mean_arrival``). In the flat design every
partition's registers take part, so that register may lie inside any
partition; the common clock path that pessimism removal credits then depends
on that choice. On the grade it lay in P2, and the path from P3 to
``scan_out[0]`` read +2.9 ps flat against +31.8 ps on the top alone.

The flat check now runs each level alone first, reads the top alone's
reference register of each clock (``REFERENCE`` lines of its report), and
gives it to the flat sessions, whose two SDC files take it in place of their
own choice (``PORT_REFERENCE_CORE``, ``PORT_REFERENCE_RING``). The check fails
when a flat session's reference differs from the top's, or when the name
matches no single pin (the SDC stops). Both failures were seen on the base:
a name of no pin (``--reference-override
clk_core=u_partition_1/no_such_register/CLK``: the SDC stopped in every flat
session, exit 1) and a partition's register
(``clk_core=u_partition_3/frame_in_valid_q$_SDFF_PP0_/CLK``: four
``budgets count from`` failures, exit 1). The first version of the change
named the register only to ``karpathos_fec.sdc``; the scan SDC kept its own
choice, and the grade still read +2.9 ps on the scan path, which a path
report showed capturing at a register of P2. Both SDC files take it since
``4464685``.

``make flat-timing REVISION=...`` on every revision at ``4464685`` (the
earlier readings, by the earlier method, are in the sections above and in
``eco_grade.rst``):

.. list-table:: Flat slack at SS (func) and hold at SS / FF, ps
   :header-rows: 1

   * - revision
     - flat setup
     - flat scan ends (earlier method)
     - flat hold SS / FF
     - top alone setup
   * - base, 869.6 ps
     - +42.1
     - +65.9 (+34.2)
     - +28.3 / +12.5
     - +42.1
   * - ECO revision, 833.3 ps
     - +30.1
     - +47.9 (-)
     - +28.3 / +12.5
     - +33.6
   * - grade, 800.0 ps
     - +22.1
     - +32.3 (+2.9)
     - +26.2 / +12.4
     - +22.1
   * - compact derivative, 833.3 ps
     - +21.7
     - +21.7
     - +27.5 / +13.2
     - +21.3

With the top's reference the flat figures stand within a few ps of the
lower of the two levels alone. The check trusts both SDC files to apply the
named register; it reads the name back from the flat session, not from each
port's constraint.
