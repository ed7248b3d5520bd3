Floorplan and power grid
========================

The floorplan follows the data flow of a partition. Frames arrive from the
spine as tile beats and are written into the channel (C) arrays, the combiner
reads C and the extrinsic (X) arrays and feeds the cores, and the writer and
the drain work on X. So the C column stands on the west side of the partition,
the X column on the east side, and the logic lies between them with the port
logic along the edge that faces the spine. Both levels are built by the Tcl
stages in ``flow/`` (``make partition-place``, ``make top-place``), which find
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
     - 87,516
   * - standard cell area, scan flops counted
     - 6,450 um2
     - 14,918 um2
   * - macro area (six ``fakeram_256x64``)
     - 4,213 um2
     - 4,213 um2
   * - core, width x height
     - 108 x 173 um
     - 144.72 x 231.12 um
   * - utilization at floorplan
     - 57%
     - 57.2%

The netlist figures are from the synthesis of the present RTL
(``build/fec_partition/synth.v``) and the floorplan stage of placement run P2
in ``runs/placement.rst``. The netlist is twice the plan's estimate, so the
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
- Both columns start at the north edge and are stacked without gaps, 126 um
  tall, which leaves 105 um of full-width rows below them for the cores and
  the port logic.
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
grid. The IR drop against the 1% share of the partition has not been run yet.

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

With the partition of run P2 this gives a spine of 37.68 um and a die of
462.67 x 508.56 um, against the plan's 355 x 380 um, which rested on the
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
     - 40 um

M7 drops onto the partitions' M6 straps through a macro grid. The M6 to M7 vias
use a cut pitch of 0.34 by 0.08 um and the M8 to M9 vias 0.114 um, because the
grid generator's default arrays break the kit's via spacing there.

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
     - aspect
     - 1.6 within 0.05
   * - partition
     - macros
     - three C flush west in MY, three X flush east in R0, fixed, stacked from
       the north edge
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
     - flow settings and pins at most M6 (partition) or M7 (top)
   * - both
     - scan
     - no plain flop left, scan flops present

Scan chains are not stitched yet, so the check counts swapped flops but not
chains.
