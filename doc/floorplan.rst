Floorplan, clock trees and routing
==================================

The floorplan follows the data flow of a partition. Frames arrive from the
spine as tile beats and are written into the channel (C) arrays, the combiner
reads C and the extrinsic (X) arrays and feeds the cores, and the writer and
the drain work on X. So the C column stands on the west side of the partition,
the X column on the east side, and the logic lies between them with the port
logic along the edge that faces the spine. Both levels are built by the Tcl
stages in ``flow/`` (``make partition-route``, ``make top-route``), which find
every macro, port and partition by query and take their sizes from the
netlist.

Partition
---------

Outline
^^^^^^^

The core is sized at 57% utilization of standard cells and macros, with the
long side perpendicular to the spine and a height of 1.6 times the width.
Flops count at the area of their scan twins, because the swap follows the
floorplan. Die and core are the same rectangle. The width is a multiple of
0.432 um (sites, M3 and M5 tracks), so that a partition placed on that grid at
the top keeps its pins on the top's tracks, and the height is a multiple of
2.16 um (an even number of rows, so that a mirrored copy keeps its rail
order, and the M4 pitch).

.. list-table::
   :header-rows: 1

   * - quantity
     - plan estimate
     - synthesized netlist
   * - cells
     - 43,000
     - 87,478
   * - standard cell area, scan flops counted
     - 6,450 um2
     - 14,941 um2
   * - macro area (six ``fakeram_256x64``)
     - 4,213 um2
     - 4,213 um2
   * - core, width x height
     - 108 x 173 um
     - 144.72 x 233.28 um
   * - utilization at floorplan
     - 57%
     - 56.7%

The netlist figures are from the synthesis of the present RTL
(``build/fec_partition/synth.v``) and the floorplan stage of routing run R3
in ``runs/routing.rst``. The netlist is twice the plan's estimate, so the
outline is 34% wider and taller than the plan's.

Macros and keep-outs
^^^^^^^^^^^^^^^^^^^^

The six arrays are found by master and by name: the three whose names hold
``c_0`` to ``c_2`` form the C column, the three with ``x_0`` to ``x_2`` the X
column, and the stage stops if there are not exactly three of each. The
``fakeram_256x64`` (16.72 x 42 um) has every pin on its left edge on M4.

- The C column is flush with the west edge in MY, so that its pins face east
  into the core.
- The X column is flush with the east edge in R0, pins facing west.
- Both columns start at the north edge and are stacked 0.48 um apart (ten M4
  pitches), 126.96 um tall, which leaves 106 um of full-width rows below them
  for the cores and the port logic. The router reads a macro's M4 obstruction
  as wide metal, which needs 72 nm to the lowest pin of the macro above.
  Abutted macros put that pin 48 nm from it.
- Rows are cut 2 um around each macro, which keeps cells off the pin edges
  and leaves room for the pin escapes on M4 and M5.

Flush columns leave no short rows beside a macro, so every row gets its taps
(``TAPCELL_ASAP7_75t_R`` at 25 um, with end caps).

Pins
^^^^

Every signal pin sits on the south edge, alternately on M5 and M3, one every
0.192 um (0.384 um on one layer), centred on the edge. The 191 pins span
36.5 um. Their order from west to east follows the macros: the frame input
bus, its credit and the core reset on the west half, the ring and scan inputs,
``clk_core`` and ``clk_ring`` at the middle, then the scan and ring outputs,
the ring reset, the result credit and the result bus on the east half. A
mirrored copy at the top keeps this order, since MX flips only the vertical
axis.

Reserved M6 bands
^^^^^^^^^^^^^^^^^

M6 is horizontal with a 0.064 um pitch. The chip's buses get one third of its
tracks over the partition as bands of 3.2 um (50 tracks) in every 9.6 um
(150 tracks), each band an M6 routing obstruction across the full width. The
pattern is centred on the height, so it maps onto itself in a mirrored copy.
At 231.12 um the partition holds 24 bands, the first at 3.584 um, which is a
share of 33.2%.

Power grid
^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - layer
     - shape
     - width
     - pitch
   * - M1, M2
     - rails along the rows
     - 0.018 um
     - 0.54 um
   * - M5
     - vertical strap pairs
     - 0.12 um, 0.072 um apart
     - 5.4 um
   * - M6
     - horizontal strap pairs, between the bands
     - 0.544 um, 1.712 um apart
     - 9.6 um

- The M6 pair sits in the middle of each 6.4 um gap between two bands, with
  1.8 um of clearance on each side, so no strap crosses a band.
- The M5 and M6 straps run over the macros, which tie in through their M4
  supply pins (M4 to M5 vias in a macro grid), so no macro sits under a gap
  wider than one band.
- The M5 pattern is shifted until no strap pair straddles a column edge,
  where it could not drop vias onto the macro.
- The M6 straps are the partition's supply pins.

The M6 straps cover 0.544 x 2 / 9.6 = 11% of the layer against the kit's
default of 0.288 x 2 / 5.4 = 11%, so the reserved third costs no metal in the
grid. The static drop is held to the partition's share of 1.1% of the 3% per
rail, and the top takes the other 1.9%. Sign-off run SP3 measured 0.961% in
the partition at 1.15 GHz. The extra 0.1% over a 1% share is kept for the
1.2 GHz revision, whose faster clock and ECO cells raise the partition's
current while its grid stays as frozen here.

Top
---

The six partitions are hard macros in two rows of three, P0 to P2 in the north
row in R0 and P3 to P5 in the south row in MX, each row from west to east, so
that both rows face the spine between them with their pins.

- Channels inside a row are 9.936 um, the largest multiple of 0.432 um under
  the 10 um limit.
- The edge margin is 4.32 um.
- The spine takes the top's cells at 45% density and at least 30 um. It is
  then grown until the distance between the two rows' origins is a multiple
  of 9.6 um, so that one M6 strap pattern falls between the bands of both
  rows.
- Rows are cut 1 um around each partition.

With the partition of run R3 this gives a spine of 35.52 um and a die of
462.67 x 510.72 um, against the plan's 355 x 380 um, which rested on the
43,000-cell estimate.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layers and pitch
   * - ``llr_in_*``
     - west, centred on the spine
     - M4 and M6, 0.192 um
   * - ``dec_out_*``
     - east, centred on the spine
     - M4 and M6, 0.192 um
   * - clocks, resets, ring, scan (57 pins)
     - south, centred below the channel between P3 and P4
     - M5 and M3, 0.144 um (8.1 um in all)

The bands of each row continue through its channels from the row's west edge
to its east edge, so a bus crosses the whole decoder. Signals route on M2 to
M7.

.. list-table::
   :header-rows: 1

   * - layer
     - shape
     - width
     - pitch
   * - M1, M2
     - rails in the spine and channels
     - 0.018 um
     - 0.54 um
   * - M5
     - vertical strap pairs
     - 0.12 um
     - 5.4 um
   * - M6
     - horizontal strap pairs at the partitions' phase
     - 0.544 um
     - 9.6 um
   * - M7
     - vertical strap pairs over everything
     - 0.544 um
     - 10.8 um
   * - M8, M9
     - mesh, supply pins on M9
     - 1.6 um
     - 20 um

The top's static drop is held to its share of 1.9% of the 3% per rail (1.57%
in sign-off run ST3 with the 20 um mesh).

M7 drops onto the partitions' M6 straps through a macro grid. The M6 to M7 vias
use a cut pitch of 0.34 by 0.08 um and the M8 to M9 vias 0.114 um, because the
grid generator's default arrays break the kit's via spacing there.

Scan chains
-----------

The chains are stitched by place after the first global placement, once the
flops have their places. Each clock gets its own chains: a flop belongs to the
clock port that its clock pin traces back to, through buffers and clock gates.
The ``clk_core`` flops are dealt into eight vertical strips of equal count,
west to east, and each strip is walked north along its west half and back
south along its east half, so that every chain starts and ends at the spine
edge, where the scan pins are. The ``clk_ring`` flops form chain 8 the same way. A
synchronizer's first stage (a flop of a ``u_*sync*`` instance) never ends a
chain or a segment, since its output must go to the second stage alone.

At the top the top's own flops are dealt the same way into segments at the
head of each chain, from ``scan_in[k]`` to ``scan_in[k]`` of P0. The netlist
carries each chain on through P0, P1, P2, P5, P4 and P3 to ``scan_out[k]``.

``SDFH`` has only QN, so every flop of a chain inverts. The flow writes the
chains for the scan shift simulation into ``build/<level>/``:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``scan_chains.rpt``
     - one line a chain: chain, clock, length (at the top with the six
       partitions), flops of the level, first and last flop
   * - ``scan_chains.order``
     - one line a flop: chain, position from the scan input, instance

Clock trees
-----------

The partition's trees start at the ``clk_core`` and ``clk_ring`` pins in the
middle of the spine edge. They are built of LVT buffers only, with a skew
limit of 30 ps, and estimated as M5 wires (19 mohm/um against the platform's
51 mohm/um for clock wires). The SRAM clock pins are taken off the net before
the tree is built and joined to the register leaf nearest to each pin after
it, because a tree of their own would clock them well ahead of the
registers.

The top's trees start at the clock pins below the channel between P3 and P4
and climb that channel to the spine. Each partition's clock pin counts with
the insertion delay of its timing view, so the views must come from the
routed partition.

After the tree the constraints are read again, so that port budgets count
from the mean arrival of the built tree, and setup and hold are repaired with
SS and FF loaded. The flow adds two constraints of its own
(``flow/common/flow_sdc.tcl``), which sign-off does not read:

- ``scan_en`` is left free so that shift paths get hold repair, and its paths
  are not timed. Its input delay on the ring clock would otherwise bind every
  core flop's enable to the one-period bound between the clocks. The enable's
  tree is built for slew and load.
- The SRAM clock pins carry 28 ps of hold uncertainty, 20 ps beyond the
  clock's own, for the SRAMs' typical-only view and the hold that extraction
  takes from their inputs.

Repair keeps 40 ps of setup in hand at the base clock, so that the 1.2 GHz
revision (36.3 ps shorter) stays an ECO. Hold keeps 15 ps in the partition,
for routing and for the 4 to 6 ps that flat timing finds worse inside a
block, and 25 ps at the top, whose scan links lost up to 16 ps from the
routing estimate to extraction.

Routing
-------

.. list-table::
   :header-rows: 1

   * - level
     - signal layers
     - clock layers
     - global route adjustment
   * - partition
     - M2 to M6, M6 bands blocked
     - M4 to M6
     - 0.25 on every layer
   * - top
     - M2 to M7, M6 bands blocked over the rows and channels
     - M4 to M7
     - 0.25 on every layer

M1 carries the cells' pins and the rails and is left out of routing. The
global routes of the partition use at most 34% of a layer (M4), so the
platform's adjustment is kept. Fill is plain filler cells of the three
threshold voltages; decap cells added after routing can break spacing to the
wires. The GDS is merged from the routed DEF, the kit's cell GDS and, at the
top, the partition's GDS. The platform has no layout of ``fakeram_256x64``,
so each SRAM is an empty cell in the GDS.

The partition's views are written from the routed database, one corner a
session, from the constraints without the driving cell on the ports. The
abstract's obstructions are clipped to the outline, because they reach 23 nm
past it and make the top's last wire to each pin a short.

Checks
------

``scripts/check_floorplan.sh LEVEL FLOORPLAN_DEF PLACED_DEF [BLOCK_LEF]``
reads both DEFs with the level's flow settings and fails on any miss.

.. list-table::
   :header-rows: 1

   * - level
     - check
     - rule
   * - partition
     - utilization at floorplan
     - 57% within 1.5 points (taps left out)
   * - partition
     - outline (compact derivative)
     - the settings' outline, utilization at floorplan at least 66%, die area
       at most 29,000 um2 (top: at most 206,000 um2)
   * - partition
     - aspect
     - 1.6 within 0.05
   * - partition
     - macros
     - three C flush west in MY, three X flush east in R0, fixed, stacked from
       the north edge with the settings' gap
   * - both
     - keep-outs
     - no row within the halo of a macro or partition
   * - partition
     - pins
     - every signal pin on M3 or M5 on the south edge, mean within 2 um of the
       middle, clocks within 2 um of the middle
   * - top
     - partitions
     - two rows in R0 and MX, west to east, channels of at most 10 um, spine
       between the rows
   * - top
     - pins
     - ``llr_in_*`` west, ``dec_out_*`` east, the rest south within the P3 to P4
       channel
   * - both
     - bands
     - share within 2 points of one third, no band over 10 um, full width, no
       M6 supply wire inside a band
   * - both
     - layers
     - flow settings, pins and routed signal wires at most M6 (partition) or
       M7 (top)
   * - both
     - scan
     - no plain flop left, scan flops present
   * - both
     - chains
     - each chain traced from ``scan_out[k]`` back to ``scan_in[k]`` through
       flops, buffers, inverters and (at the top) the partitions in ring
       order, one clock a chain, no chain ending on a synchronizer's first
       stage, the eight ``clk_core`` chains within one flop of each other,
       every scan flop on exactly one chain

With ``pin_index_order`` set (the compact derivative), both levels also
check that the bits of every bus stand in index order along their edge.

``make check-floorplan`` runs the check on the placed DEFs. The placed part
takes any later DEF as well, and ``make check-routed`` runs it on the routed
``final.def`` of both levels. ``make compact-check-floorplan`` runs both on
the derivative with its settings, and ``make compact-check-floorplan-test``
shows that those settings fail the released layouts.

Compact derivative
------------------

The compact derivative is a fourth implementation, meant for tiling. It uses
the same RTL and the same synthesized netlists (``CORES = 2``) with its own
floorplan, pins, grid, placement, chains, trees and routing at both levels, and
it is built at 833.3 ps (1.2 GHz) from the first stage. The stages are the
released ones (``make compact``, folders ``build/fec_partition_compact`` and
``build/karpathos_fec_compact``). Its values stand in
``flow/compact/partition.tcl`` and ``flow/compact/top.tcl``,
which the stages read after the released settings when ``FLOW_VARIANT`` is
``compact``. The released revisions set no variant and build as before.

The targets are a partition of at most 29,000 um2 at about 1:1.6, long side
perpendicular to the spine, every port on the edge that faces the spine, M1 to
M6 with a third of the M6 tracks left to the chip's buses and a static drop
within 1.1%; a top of at most 206,000 um2 with the released channel, margin
and spine rules and a drop within 1.9%; bus pins in bit-index order on every
edge at both levels; and SLVT at most 35% at each level. The plan below was
reviewed before the build; the findings and what covers them are in
``doc/design_review.rst`` (rows K1 to K9).

Partition outline
^^^^^^^^^^^^^^^^^

The outline is fixed in the settings rather than sized from a utilization.
Widths step by 0.432 um and heights by 2.16 um, as released. The candidates
nearest 29,000 um2 at about 1:1.6 are:

.. list-table::
   :header-rows: 1

   * - width x height
     - area
     - height / width
     - M6 bands, share
   * - 135.648 x 213.84 um
     - 29,007.0 um2 (over)
     - 1.576
     - 22, 32.9%
   * - 135.216 x 213.84 um
     - 28,914.6 um2
     - 1.581
     - 22, 32.9%
   * - 133.92 x 216.00 um (chosen)
     - 28,926.7 um2
     - 1.613
     - 23, 34.1%

We take 133.92 x 216.0 um, because at 213.84 um the band pattern holds only
1,100 of the 1,114 tracks that make a third of M6, while 216.0 um holds 23
bands. Cells with flops at the area of their scan twins (14,940.9 um2) and the
six macros (4,213.4 um2) take 66.2% of it at the start, against 56.7% in the
released partition. That is the derivative's own target, since 57% would need
33,600 um2. Outside the macros and their halos 24,098 um2 remain for cells,
which the 8 to 24% growth from the scan netlist to routing that this kit shows
would fill to 67 to 77%.

Macros
^^^^^^

The data flow is the released one, so the columns keep their sides. Frames
arrive from the spine on the south edge and are written into the C arrays, the
combiner reads C and X and feeds the cores, and the writer and drain work on X
towards the result pins.

- The C column is flush west in MY (pins facing east), the X column flush east
  in R0 (pins facing west), both from the north edge and 0.48 um apart.
- Each column is 126.96 um tall, which leaves 89.04 um of full-width rows below
  the columns (released 106.32 um) for the cores and the port logic.
- 100.48 um lie between the columns, 96.48 um of rows once the 2 um halos are
  cut (released 107.28 um).
- Every ``fakeram_256x64`` has 139 signal pins on M4 along its 42 um edge.
  Macro origins fall on the 0.048 um grid, so the pins sit on M4 tracks, and
  the halo holds 41 M5 tracks for the escapes.

Pins
^^^^

All 191 signal pins stay on the south edge, alternately on M5 and M3, one every
0.192 um, each snapped to its layer's track and centred on the edge: 36.48 um
from 48.72 to 85.20 um, 27% of the edge. The groups keep the released order
(frame input, its credit, core reset, ring and scan inputs, ``clk_core`` and
``clk_ring`` at the middle, scan and ring outputs, ring reset, result credit
and result bus). Within each bus the bits stand in index order from west to
east (``pin_index_order``). The released layouts sort the ports' handles
rather than their names, so their bus bits are out of index order; the
derivative sorts the names in dictionary order (``flow/common/pins.tcl``), in
which bit 9 comes before bit 10.

Reserved M6 bands
^^^^^^^^^^^^^^^^^

The released rule on the new height gives 23 bands of 3.2 um at a pitch of
9.6 um, a share of 23 x 3.2 / 216.0 = 34.1%. The pattern is centred to the
nearest 0.064 um, so a mirrored copy lies within 0.064 um of the unmirrored
pattern; the M6 straps keep more than 1.5 um from every band, which absorbs
that.

Power grid and static drop
^^^^^^^^^^^^^^^^^^^^^^^^^^

The released pattern with M5 strap pairs every 4.32 um instead of 5.4 um; the
M1 and M2 rails, the M6 pairs between the bands (the supply pins) and the
macro grid are unchanged.

- The released partition read 1.002% of static drop at 1.2 GHz
  (``runs/eco_partition.rst``). The macros stay where they were, so the
  logic's current density rises by about 20% (the same current on 24,100
  instead of 28,900 um2).
- Sign-off feeds the partition at its supply pins, the M6 straps, so the drop
  lies in the M5 straps, the vias and the rails. By the kit's resistances the
  M5 straps carry most of it. A strap collects the current of its stripe, so
  at 4.32 um each carries 0.8 x 1.2 = 96% of the released current, and the
  rails 77%. The estimate is thus about the released 1.0%.
- The share of each layer has not been measured. The first static drop run
  of the derivative decides whether wider M5 straps are needed.
- The M5 pairs with their spacing take about 9% of the layer's tracks
  (released 7%).

Timing at 833.3 ps
^^^^^^^^^^^^^^^^^^

- The released partition's longest paths lie inside the two cores (survivor
  selection, upper descent, soft output); at 800 ps its flow missed them by
  3.2 ps before the grade's round (``runs/eco_grade.rst``). The smaller
  outline packs the same cores closer, so wires there get no longer, but the
  derivative has no ECO reserve: the flow keeps 25 ps of setup, and a run is
  judged at placement and global route before detailed routing.
- Store to combiner: the SRAM's read data into the combiner's weights kept
  +74.6 ps at 800 ps in the released grade, and the control state into a store
  macro's pins +24.1 ps. At 833.3 ps these gain 33.3 ps, and the outline is
  10.8 um narrower and 17.3 um lower. The SRAM's Liberty has a typical view
  only, so these slacks at SS are estimates.
- Partition ports: every port is registered and takes half the period
  (416.7 ps); no port path of the released grade came within 80 ps at 800 ps.

Top
^^^

The released rules are applied to the compact partition: two rows of three,
P0 to P2 north in R0 and P3 to P5 south in MX, channels of 9.936 um, an edge
margin of 4.32 um, and a spine of at least 30 um with the top's cells at 45%
density (1,194 um2 give 6.2 um, so 30 um), grown until 216.0 + spine is a
multiple of 9.6 um, which gives 33.6 um.

- Width 3 x 133.92 + 2 x 9.936 + 2 x 4.32 = 430.272 um.
- Height 2 x 216.0 + 33.6 + 2 x 4.32 = 474.24 um.
- Die area 204,052.2 um2 against 206,000 um2 (released 236,295.6 um2).

The ports are as released with bus bits in index order: ``llr_in_*`` (67 pins)
on the west edge and ``dec_out_*`` (67) on the east, centred on the spine at
0.192 um on M4 and M6 (12.7 um of the 33.6 um spine). Clocks, resets, ring and
scan (57 pins) lie on the south edge at 0.144 um on M5 and M3 (8.1 um), below
the channel between P3 and P4. Signals route on M2 to M7, and M8 and M9 carry
power.

The top's grid keeps its M5 and M6 pattern. The released top read 1.62% of
static drop at 1.2 GHz against 1.9% (``runs/eco_top.rst``), and 13.6% less area
for the same current would give about 1.87%. The drop peaked over the
partition farthest from the M9 supply pins. The derivative's M8 and M9 mesh
is 16 um instead of 20 um and its M7 pairs stand every 8.64 um instead of
10.8 um, which shortens the runs between feeds by a fifth. Sign-off feeds the
top at its M9 supply pins, which are the mesh's straps; a chip's bump pitch is
an integration matter (``doc/integration.rst``).

Port budgets at the top are those of the 1.2 GHz revision: LLR inputs 333 ps
(39.96% of the period), decoded outputs and ``dec_out_ready`` 417 ps
(50.04%), ring ports 9 ns of 20 ns, and shift as released. The released top's
worst paths at 1.2 GHz start at ``dec_out_ready``. The flow keeps 40 ps of
setup at global route (released 55 ps, which held a reserve for the ECO); the
released top lost 16.3 ps from global route to sign-off (T10).
