Integration notes
=================

These notes are for the chip team that places ``karpathos_fec`` between the
channel emulator and the payload checker. The ports and registers are
specified in ``interface.rst``; the floorplan and the power grid are derived
in ``floorplan.rst``.

Placement in the chip
---------------------

- The block is a hard macro of 462.67 x 510.72 um (present build). Its LLR
  input pins are on the west edge, facing the emulator, and its decoded
  output pins on the east edge, because the checker is across the die. The
  clocks, resets, the register ring and the scan ports enter on the south
  edge below the channel between P3 and P4.
- Signals use M1 to M7. M8 and M9 carry the block's power mesh, which is fed
  from the chip's bumps, VDD and VSS alternating on a 20 um grid.
- A third of the M6 tracks over every partition is left free for the chip's
  east-west buses between the emulator and the checker, as horizontal bands
  of 3.2 um in every 9.6 um that line up across each row of partitions and
  stay free in the channels. The bands' positions are in ``floorplan.rst``.

Clocks and resets
-----------------

- ``clk_core`` runs at 1.15 GHz in the base revision (1.2 GHz in the ECO
  revision) and ``clk_ring`` at 50 MHz; the two are asynchronous. In scan
  shift both run at 100 MHz with ``scan_en`` at 1.
- The block's port budgets count from the mean clock arrival at its port
  registers, so the chip should balance its own clocks to that arrival. The
  insertion delay of the present build is in ``runs/own_checks.rst``.
- ``rst_core_n`` and ``rst_ring_n`` are asynchronous, active low, and must be
  held low for at least three cycles of their clock. Each domain enters and
  leaves reset six cycles after its reset port changes. A core reset drops
  every frame in flight and restores the weights; a ring reset drops ring
  packets only.

Traffic
-------

- The input accepts one tile a cycle with valid and ready. A frame is 256
  tiles with start-of-frame on the first; the block owns the framing and
  counts framing errors.
- At the full rate of the base revision the block accepts a frame every
  2,731 cycles (1.72 Gb/s of coded bits at 1.15 GHz) and returns 57 beats a
  frame in input order. A frame takes about 18,700 cycles from its first tile
  to its first output beat when the block is otherwise idle.
- The register ring carries one packet at a time: send the next packet only
  after the response to the last one has left ``ring_out``. The worst response
  seen in simulation took 34 ``clk_ring`` cycles.

Test
----

- Nine scan chains run from ``scan_in`` to ``scan_out``: eight on
  ``clk_core`` and chain 8 on ``clk_ring``. Each chain passes the top's own
  flops first and then the partitions in the order P0, P1, P2, P5, P4, P3.
  Chain lengths are in ``runs/own_checks.rst``. ASAP7's scan flop has an
  inverting output, so a chain inverts at every flop.
- ``scan_en`` is not registered anywhere and drives a buffered tree at each
  level.

Hand-off views
--------------

``make handoff`` collects, for each level, the GDS, the routed netlist, the
parasitics (SPEF) and the SDC; for the partition also its LEF abstract and
its Liberty views at SS, TT and FF. The SRAM macros have a typical view only,
so every timing figure that passes through them is an estimate, and the GDS
holds them as empty cells because the platform has no layout for them.
