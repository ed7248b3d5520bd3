Routing runs
============

These runs take both levels from the synthesized netlist to a routed
database and GDS: floorplan, scan swap, power grid, placement, scan stitching,
clock tree, repair, global and detailed routing, fill and the GDS merge. The
partition netlist is ``build/fec_partition/synth.v`` of the present RTL
(87,478 cells, 24,353 registers), the top netlist
``build/karpathos_fec/synth.v`` (6,362 cells, 3,146 registers). The top is
built on views written from the routed partition. Every run used 8 threads.

Setup is read at SS (0.63 V, 100 C) and hold at SS and FF, with the
constraints in ``constraints/`` at the base clock (869.6 ps), 5% OCV and 10%
on the SRAMs. Up to global routing the wires are estimated. The final figures
come from the project's own extraction of the routed database with the kit's
extraction rules (``final.spef``), in ``func`` with scan held off and without
the flow's margins, as sign-off reads that mode. They are not sign-off
figures: the SRAMs have a typical view only, and the top rests on the
partition's abstract and timing views, so every top figure is an estimate
until flat timing confirms it.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold SS / FF (ps)
     - overflow
     - router DRC
     - cells
     - area (um2)
   * - R1
     - partition
     - after the tree
     - +18.1
     - 0
     - +24.1 / +10.0
     -
     -
     -
     - 20,077
   * - R1
     - partition
     - routed
     - +5.0
     - 0
     - +25.0 / +7.1
     - 0
     - 0
     -
     - 20,221
   * - R2
     - partition
     - after the tree
     - +48.0
     - 0
     - +27.2 / +14.4
     -
     -
     -
     -
   * - R2
     - partition
     - routed
     - +44.9
     - 0
     - +24.8 / +5.4
     - 0
     - 0
     -
     - 20,493
   * - R3
     - partition
     - after the tree
     - +43.6
     - 0
     - +29.3 / +14.4
     -
     -
     -
     -
   * - R3
     - partition
     - global route
     - +45.2
     - 0
     - +32.1 / +15.0
     - 0
     -
     -
     - 20,514
   * - R3
     - partition
     - routed
     - +39.0
     - 0
     - +32.3 / +12.0
     - 0
     - 0
     - 101,368
     - 20,514
   * - T2
     - top
     - routed
     - +19.8
     - 0
     - +31.1 / +11.9
     - 0
     - 1,330
     -
     -
   * - T3
     - top
     - routed
     - +20.9
     - 0
     - +13.4 / +8.8
     - 0
     - 0
     -
     -
   * - T4
     - top
     - after the tree
     - -28.2
     - -46.5
     - +34.9 / +15.0
     -
     -
     -
     -
   * - T4
     - top
     - global route
     - +51.6
     - 0
     - +20.0 / +15.0
     - 0
     -
     -
     -
   * - T4
     - top
     - routed
     - +48.4
     - 0
     - +4.2 / +5.2
     - 0
     - 0
     - 11,755
     - 1,912
   * - T5
     - top
     - global route
     - +49.7
     - 0
     - +49.6 / +25.0
     - 0
     -
     -
     -
   * - T5
     - top
     - routed
     - +49.5
     - 0
     - +40.8 / +17.7
     - 0
     - 0
     - 12,902
     - 2,018

Area is that of the placed cells and macros over the partition's core. At the
top it is the top's own cells without fill and taps; the die with its six
partitions is 462.67 x 510.72 um. Cells leave out fill and taps. The
stages' reports are in ``build/<level>/reports/`` (``*.timing.rpt``,
``*.hold.rpt``, ``*.clock.rpt``, ``*.congestion.rpt``, ``5_route.drc.rpt``).

Partition
---------

A first route (R0) kept the SRAMs of each column abutted, as the floorplan
had them. Detailed routing ended with four spacing markers on M4, one at each
joint of two stacked macros, at the east edge of the C column and the west
edge of the X column (for example at x = 16.70 um, y = 149.28 um). The router
reads a macro's M4 obstruction as wide metal, which wants 72 nm to the lowest
pin of the macro above, and abutted macros put that pin 48 nm from it. The
floorplan now leaves 0.48 um (ten M4 pitches) between stacked macros. The same
run stopped at fill, because the rows of LVT and SLVT cells need fillers of
their own implant, so the fill list now names the fillers of all three
threshold voltages.

R1 is the first complete route. Setup ended at +5.0 ps and hold at FF at
+7.1 ps, with no router marker. The placement stage was at +5.3 ps, so the
tree and routing cost nothing, but this leaves no room for the 1.2 GHz ECO,
whose period is 36.3 ps shorter. R2 repairs setup to a margin of 40 ps and
hold to 15 ps. It ended at +44.9 ps, with hold at FF at +5.4 ps on the write
data into the X macros:

.. code-block:: text

   hold FF  5.4  u_writer.write_data[42]$_DFF_P_ -> u_store.u_x_0.u_macro (library hold 50.0)
   hold FF  7.0  u_writer.write_data[42]$_DFF_P_ -> u_store.u_x_1.u_macro

The SRAMs ask for 50 ps of hold on a typical-only view, and the extracted wires
took about 10 ps more from these paths than the routing estimate did. R3
repairs the SRAM inputs to 20 ps of hold beyond the clock's own uncertainty,
by a hold uncertainty on the SRAM clock pins in the flow alone
(``flow/common/flow_sdc.tcl``). The worst hold at FF is then +12.0 ps,
between two registers of a core. R3 also reads its final timing without the
flow's margins, in ``func`` with scan held off, which R1 and R2 did not.

The worst setup paths of R3 are the soft-output unit's, as at placement:

.. code-block:: text

   slack_ps depth start end
   39.0 23 g_core[1].u_core.u_soft_output.pm_q[13]$_DFF_P_/QN g_core[1].u_core.u_soft_output.out_sym[58]$_DFFE_PP_/D
   42.9 19 g_core[0].u_core.u_soft_output.decision_q[2]$_DFF_P_/QN g_core[0].u_core.u_soft_output.out_sym[11]$_DFFE_PP_/D
   43.6 21 g_core[0].u_core.u_soft_output.psum_q[65]$_DFF_P_/QN g_core[0].u_core.u_soft_output.out_sym[23]$_DFFE_PP_/D

Other figures of R3:

- The ``clk_core`` tree has 933 buffers and reaches the registers between
  246 and 270 ps (24 ps of skew by the tree's own count). The ``clk_ring`` tree
  has 5 buffers and 62 to 63 ps. The six SRAM clock pins hang on register
  leaves 6 to 37 um from their drivers.
- Hold repair added 7,647 buffers (7.5% of the cells). 5,918 of them drive a
  scan input and 869 another hold buffer, so most lie on the links from one
  flop's output to the next flop's scan input. 658 drive a data input and 159
  an SRAM pin. R1, with a hold margin of 10 ps, needed 4,864.
- ``scan_en`` is a buffered tree of 1,307 buffers in 13 levels that reaches
  all 24,394 scan enable pins (flops and clock gates) with a fanout of at most
  47.
- SLVT is 11.8% of the cells.
- Global routing uses 26% of the tracks on M2 to M6 (M3 30%, M4 34%, M5 25%,
  M6 21%). The first pass overflowed on 2,695 gcell edges, and three more
  passes cleared it. The fullest bin is at (17.1, 145.9) um, where the pins
  of the lowest C macro meet the logic, at 100% of what detailed routing can
  fill. With this much room the flow
  keeps the platform's adjustment of 0.25 on every layer, and detailed routing
  closed with no marker.
- The antenna check found nothing. ASAP7's LEF has no antenna rules, so the
  check cannot find anything on this kit.

Top
---

A trial top run on the views of the placed partition, before the partition
was routed, built a ``clk_core`` tree 118 levels deep with 2.8 to 3.8 ns of
latency and a slew of 9.4 ns at a leaf. A placed partition has no tree, so its
view reports the insertion delay of one unbuffered net to 24,000 flops, and
the top's tree is balanced against it. The top must be built on views of
the routed partition, which is what ``flow/flow.mk`` now builds by default.

T2 is the first route on the routed partition's views. Detailed routing left
1,330 markers, 1,310 of them shorts between top nets and a partition, at the
partition's pins on M3, M5 and M6. The abstract's obstructions reached 23 nm
past the partition's outline on every layer, so the last stretch of every wire
to a pin lay inside them, and the router put its vias inside the outline.
The view script now clips the obstructions to the outline. T3 then routed
with no marker.

T4 repairs to the same margins as the partition (40 ps of setup and 15 ps of
hold). The worst paths after the tree are the scan outputs, from the
partition's ``scan_out`` pins of P3 down the channel to the south pins
(-28.2 ps), which repair on the global routes buffered. After routing in T4:

.. code-block:: text

   slack_ps depth start end
   48.4 1 scan_in[1] u_spine.g_port[3].u_port.frame_in_valid$_SDFF_PP0_/SI
   52.9 4 u_partition_3/scan_out[7] scan_out[7]
   54.9 5 u_partition_3/scan_out[6] scan_out[6]

Hold at SS fell from +20.0 ps on the global routes to +4.2 ps after
extraction, on a scan link between two neighbours of a chain,
``u_reset.core_pipeline_n[2]`` (clock at 413 ps) to the scan input of
``u_spine.g_port[4].u_port.frame_in_data[18]``. It was
met, but it left nothing for flat timing. T5 repairs hold at the top to 25 ps
instead of 15. It added 1,197 hold buffers (3,910 in all) and ended at
+40.8 ps at SS and +17.7 ps at FF, with setup at +49.5 ps and no router
marker.

Other figures of T5:

- The tree starts at the clock pins below the channel between P3 and P4 and
  climbs the channel to the spine. Each partition's ``clk_core`` pin counts
  with the 249 to 287 ps of insertion delay of its SS view, and the tree puts
  the partitions' pins at 128 to 197 ps, so that their registers come at 380
  to 480 ps, with the top's own registers at up to 500 ps. This is the view's
  balance. Flat timing has not checked it.
- Hold repair added 3,910 buffers to 3,146 registers. 1,996 drive a scan
  input and 1,391 another hold buffer, 508 a data input. SLVT is 6.7% of the
  top's cells.
- ``scan_en`` is a buffered tree of 256 buffers in 23 levels.
- Global routing uses at most 11.5% of a layer (M6), with no overflow, and
  the fullest bin is at 85%.

Scan chains
-----------

The chains are stitched by place after the first global placement
(``flow/common/scan_stitch.tcl``). In the partition the 24,231 ``clk_core``
flops form eight chains of 3,028 or 3,029 flops and the 122 ``clk_ring``
flops the ninth. At the top the 2,781 ``clk_core`` flops form eight segments
of 347 or 348 at the head of chains of 18,515 to 18,522 flops, and the 365
``clk_ring`` flops a segment of chain 8 (1,097 flops). Each level writes
``scan_chains.rpt`` (chain, clock, length, flops of the level, first and last
flop) and ``scan_chains.order`` (every flop in shift order) into
``build/<level>/``. A flop's scan input takes the previous flop's QN, so every
flop inverts, and repair has since put inverter pairs and buffers on some of
these links.

``scripts/check_floorplan.sh`` traces every chain back from ``scan_out[k]``
and passes on the placed and on the routed DEFs of both levels. It was seen to
fail on the unstitched partition (nine chains that end at the tie cell, 24,353
flops on no chain), and, before it learned to pass through inverters, on the
placed partition where repair had put inverter pairs into six chains.

Run times
---------

A clean rebuild of R3 and T4 from the netlists gave the same figures to the
tenth of a picosecond. The wall times on 8 threads, from the stage logs of
that rebuild (partition) and of T5 (top):

.. list-table::
   :header-rows: 1

   * - stage
     - partition
     - top
   * - floorplan, scan swap and grid
     - 2 s
     - 2 s
   * - placement and scan stitching
     - 44 s
     - 14 s
   * - clock tree and repair
     - 38 s
     - 13 s
   * - global route and repair
     - 25 s
     - 12 s
   * - detailed route
     - 14 s
     - 6 s
   * - fill, outputs and extraction
     - 18 s
     - 8 s
   * - GDS merge
     - 24 s
     - 71 s
   * - views, three corners
     - 30 s
     -
   * - make target
     - ``partition-route`` 167 s, ``partition-views`` 36 s
     - ``top-route`` 131 s

Early sign-off
--------------

``signoff run signoff/<level>.toml --early build/<level>/2_place.def`` was run
on the placed DEFs of R3 and T4 (T5 places the top alike). Both ended in a partial pass with lock,
placement (taps), sdc, constrained and exceptions passing. At the partition it
took 4 minutes (122,950 timed endpoints), at the top 1 minute.

Not run or not checked
----------------------

- Whole sign-off at either level, flat timing across the hierarchy and IR drop.
- Shift mode in the flow. Shift paths get hold repair in ``func`` with the
  enable free, and the enable's tree is repaired for slew and load only.
- The GDS of each level holds the SRAMs as empty cells, because the platform
  has no layout of ``fakeram_256x64``. The top's GDS takes the partition's.
- The views are written from the routed partition with the project's own extraction;
  the SRAM figures in them rest on a typical-only model and are estimates.

R4: hold of the scan enable in shift
------------------------------------

A partial sign-off run of R3 at the partition found one hold miss in
``shift``: ``scan_en`` to the scan enable of ``u_ring.response_data[13]``, by
10.6 ps at SS and 11.6 ps at FF, one end of 73,574. Timed flat it holds
(+32.3 ps), because the top's own ``scan_en`` tree adds delay, but the
partition is signed off alone. The flow had false-pathed ``scan_en`` from the
tree on, so hold repair never saw its paths. R4 drops only the enable's setup
checks in the flow (``flow/common/flow_sdc.tcl``) and keeps its hold checks.

R4 was built in a clean clone of the repository (commit ``3d1afdf`` with this
change), from synthesis to GDS, and timed by ``make flat-timing``:

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS func SS (ps)
     - hold func SS / FF (ps)
     - partition alone, hold shift SS / FF (ps)
     - router DRC
   * - R3
     - +39.0
     - +32.3 / +12.0
     - -9.9 / -11.6
     - 0
   * - R4
     - +42.2
     - +27.1 / +12.3
     - +27.1 / +12.3
     - 0

The figures of the whole sign-off run of the partition in
``runs/signoff_partition.rst`` are from R3.

R5: port buffer on the scan enable
----------------------------------

The same sign-off run found ``scan_en`` reaching logic with no port buffer
(``electrical``, ``port_buffers``). Placement buffers the ports while the
functional constraints hold ``scan_en`` at 0 by case analysis, and the buffer
pass skips inputs under case analysis. R5 lifts the analysis around the
buffer pass at both levels (``flow/partition/place.tcl``,
``flow/top/place.tcl``). It was built in the same clean clone as R4, with
both changes, from placement to GDS at both levels, and the partition was
then judged by ``signoff run ... --only electrical,slack``:

.. list-table::
   :header-rows: 1

   * - run
     - level
     - setup WNS func SS (ps)
     - hold SS / FF (ps)
     - router DRC
     - sign-off electrical, slack
   * - R5
     - partition
     - +44.3 (sign-off: +51.6)
     - +28.3 / +12.5 (sign-off: +11.3, every mode and corner)
     - 0
     - both pass
   * - R5
     - top
     - +42.3
     - +43.9 / +18.7
     - 0
     - not run

R6 and T6 to T8: new build folder, top port buffers and the 20 um mesh
-----------------------------------------------------------------------

The build folder was empty at the start of this round, so both levels were
built again from ``6f01e3a`` (RTL: the top's checks wait for the raw reset
port; no gate changes). R6, the partition, came out with the figures of R5
to the tenth of a picosecond (setup +44.3 ps, hold +28.3 / +12.5 ps, no
router marker), and synthesis gave the same cell counts at both levels.

The top's sign-off run ST1 on T5 had left two misses in the top's layout:
static drop over u_partition_1 (2.87%, limit 2%) and two inputs
(``dec_out_ready``, ``rst_ring_n``) with no port buffer. The runs:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - placed WNS (ps)
     - routed WNS (ps)
     - worst routed path
     - bare inputs
   * - T6
     - M8 and M9 at 20 um; port buffers set dont_touch
     - -57.3
     - -10.6
     - ``u_partition_3/scan_out[0]`` to ``scan_out[0]``
     - not checked
   * - trial
     - as T6, no buffer removal in setup repair instead of dont_touch
     - -58.0
     - -20.2
     - ``scan_out[7]``
     - 2 (sign-off ``electrical``)
   * - trial
     - as the one above with the mesh at 40 um
     - -43.5
     - -6.2
     - ``scan_out``
     - -
   * - trial
     - as the first trial, no remapping either; inputs left bare get a
       buffer before global placement
     - -59.2
     - -25.8
     - ``scan_out[7]``
     - 2 in the saved placement (none were bare before it)
   * - T7
     - as the trial above, the bare inputs buffered after repair instead
     - -58.5
     - -15.4
     - ``scan_out[7]``
     - 4 buffered by the pass
   * - T8
     - the tool's own settings in ``tools/pnr_hook.tcl``: ports keep their
       buffers, repair may spend area on slack; no other repair option
     - +21.2
     - +6.3
     - ``dec_out_ready`` to ``u_collector.dec_out_data[15]``
     - none

A trial of T6's flow on the RTL before ``6f01e3a`` gave T6's figures to the
tenth, as the synthesized netlist is the same. The trial at 40 um shows that
the mesh pitch moves the placement too, though no signal uses M8 or M9.

The top's setup misses in T6 and T7 are all scan ports: the chain ends leave
u_partition_3's spine edge, whose view puts 343 to 424 ps from its clock pin
to ``scan_out``, and cross about 250 um of channel to the south pins; the
chain heads cross the same distance from ``scan_in`` to the spine's
registers, which sit about 70 ps earlier on the tree than the mean arrival
that the port budgets count from. Placement repair reported that further
steps cost more area than they gained (RSZ-9933) while the top's own cells
use a small share of its area; pricing slack higher (T8) closed these paths
and left ``dec_out_ready`` as the worst.

``signoff run signoff/karpathos_fec.toml --only slack,electrical,ir`` on T8:
slack and electrical pass (setup +4.8 ps at SS in ``func``, hold +20.8 ps
at FF; shift +4,229.8 ps setup). Its drop of 0.25% is not a figure of the
top: it counted 2.1 mW, because the partition's own run, whose power each
instance takes by default, was in progress and had no report yet. The
drop comes from the whole run.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - setup WNS func SS (ps)
     - hold SS / FF (ps)
     - router DRC
     - utilization
   * - R6
     - partition
     - +44.3
     - +28.3 / +12.5
     - 0
     - 61% (20,515 um2 of cells and SRAMs)
   * - T8
     - top
     - +6.3 (sign-off: +4.8)
     - +46.4 / +22.6 (sign-off: +46.0 / +20.8)
     - 0
     - 87% of the core as the flow counts it, the partitions included
