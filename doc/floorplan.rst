==========================
wrasse-wcb floorplan
==========================

1. Partition
============

The partition ``wcb_part`` is a rectangle of 172.800 x 207.360 um with its
core 1.08 um inside the die edge. Data enters from the crossbar on the south
edge and leaves as flush beats on the north edge, so the logic is arranged to
flow from south to north.

Lanes 0 and 1 form a macro column on the west edge and lanes 2 and 3 one on the
east edge, each flush with the core edge so that no short rows remain beside
it. Each column holds, from south to north, the data macro of its first lane,
the check macros of both lanes, the data macro of its second lane, and the
pair's byte-valid and byte-poison register files side by side. Every macro has
its pins on one edge, and that edge faces the middle of the partition: the west
column is mirrored (MY) and the east column is unturned (R0). The line match
and the crossbar input register sit in the south centre beside the ``xb_``
pins, the flush engine and line buffer in the north centre under the ``fb_``
pins, and the lane logic between the columns.

The column positions are listed below, as the lower edge of each macro.
Gaps between macros are rounded up to whole rows.

.. list-table::
   :header-rows: 1

   * - Slot
     - Macro
     - Lower edge (um)
     - Gap above (um)
   * - 1
     - data, first lane (fakeram7_64x256)
     - 1.08
     - 8.0
   * - 2
     - check, first lane (fakeram7_64x21)
     - 55.89
     - 4.0
   * - 3
     - check, second lane (fakeram7_64x21)
     - 71.28
     - 8.0
   * - 4
     - data, second lane (fakeram7_64x256)
     - 90.72
     - 10.0
   * - 5
     - mask pair (2 x fakeregfile_64x64), 8 um apart
     - 147.69
     - 30.59 to the core edge

Each macro has a 2 um halo in which no rows are made. In front of each pin
edge a strip 3 um wide is kept at 40 % density during global placement, so
that hold buffers for the macro inputs (about five an input) can be placed
next to the pins after the clock tree. The strip is released once the cells
are legal. The 8 um channel between the register files of a pair is left
without rows and serves the pins of the outer file.

The pins are placed on M5 as follows.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Span
   * - ``xb_*``
     - south
     - between the macro columns, 36 um in from the core edges
   * - ``fb_*``
     - north
     - 80 um in the middle
   * - all others
     - north
     - anywhere, 2 um clear of the corners

2. Partition outline
====================

The outline is sized from the placed area at 62 % utilization, counting
cells, taps and macros over the core. The figures below start from the first
synthesized netlist (67,712 cells, 18,282 registers).

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
     - Basis
   * - Cells at synthesis
     - 10,253
     - netlist area less the macros
   * - Scan flops
     - 1,333
     - 18,282 flops, 0.0729 um2 more each as SDFH
   * - Growth to routing
     - 1,854
     - 16 % of the scan netlist, the middle of the 8 to 24 % seen on this kit
   * - Hold buffers on macro inputs
     - 634
     - about 1,740 inputs, five BUFx2 each
   * - Taps and end caps
     - 150
     - 9,149 cells of 0.0164 um2 on average
   * - Macros
     - 7,408
     - 4 x 64x256, 4 x 64x21, 4 x 64x64
   * - Total
     - 21,632
     -

At 62 % the core needs 34,890 um2. The macro stack is 144 um tall and needs
room for halos and gaps, which sets the height. The core is made 3,160 sites
(170.64 um) wide and 760 rows (205.20 um) tall, or 35,015 um2, so the
utilization reaches 61.8 % at routing. The first placement used 57.8 %.

3. Top
======

The top ``wcb_top`` is 770.796 x 255.690 um, an aspect ratio of 3.0. The four
partitions ``u_part0`` to ``u_part3`` sit in a row from west to east on the
south strip, which holds the crossbar port buffers and the ready clamps. The
north band above the row holds the output clamps, the flush scheduler, the
upward port, the root of ``clk_core`` and the six FIFO register files in a row
at the middle. The west column holds the AXI4-Lite slave and registers, the
power controller, the reset synchronizers, the MBIST controller and the scan
ports.

The die is derived from the partition outline as listed below.

.. list-table::
   :header-rows: 1

   * - Direction
     - Part
     - Size (um)
   * - width
     - core margins
     - 2 x 1.08
   * - width
     - west column, 834 sites
     - 45.036
   * - width
     - four partitions
     - 4 x 172.800
   * - width
     - three channels, 200 sites each
     - 3 x 10.8
   * - height
     - core margins
     - 2 x 1.08
   * - height
     - south strip, 30 rows
     - 8.10
   * - height
     - partition
     - 207.36
   * - height
     - north band, 141 rows
     - 38.07

The channels are 10.8 um wide, within the 12 um limit, and have no rows. The
FIFO register files are 8 um apart with 16 um in the middle. The west three are
mirrored, so every pin edge faces the middle of the die. Each crossbar port
``xb<n>_`` has its pins on the south edge under ``u_part<n>``, the upward port
is on the north edge with ``clk_core`` in the middle of it, and the AXI4-Lite,
power handshake, reset and test ports are on the west edge.

4. Reserved M6 bands
====================

A third of the M6 tracks is kept free for the slice's crossbar return buses.
The bands are 6.4 um tall and repeat every 19.2 um, starting 6.4 um above the
partition origin. They are routing blockages across the whole width of each
partition, and the top continues them across the whole die at the heights of
the partition row. No wire or via of either level, signal or supply, lies on
M6 inside a band.

5. Power grid
=============

The partition runs on ``VDD_WCB`` and ``VSS``, and the top on ``VDD`` and
``VSS``. The straps of both levels are listed below.

.. list-table::
   :header-rows: 1

   * - Layer
     - Partition
     - Top
   * - M1, M2
     - rails on every row
     - rails on every row
   * - M5
     - 0.12 um every 5.4 um, joined to the macros' M4 pins
     - the same
   * - M6
     - 0.288 um pairs at 1.6 and 14.8 um in each 19.2 um band period
     - the same, in step with the partition row
   * - M7
     - 0.544 um every 10.8 um, the supply pins
     - 0.544 um every 10.8 um outside the partitions
   * - M8, M9
     - none
     - 1.6 um ``VDD`` and ``VSS`` straps every 50 um under the bumps, with a
       ``VDD_WCB`` strap between them

Over each partition the top's M8 straps carry ``VDD_WCB`` and ``VSS``, land on
the partition's M7 pins and join the M9 straps above, so ``VSS`` is one net in
metal and the four partitions share their ``VDD_WCB`` straps. Vias between M6
and M7 are cut at 0.078 um and between M8 and M9 at 0.114 um, as the kit's
spacing rules require.

Taps (``TAPCELL_ASAP7_75t_R``) are placed every 25 um in each row and at both
ends of each row, so every cell lies within 30 um of a tap. Row pieces too short
for a tap are removed.

6. Scan
=======

After the floorplan every plain flop (``DFFHQNx1`` to ``x3``) is replaced by
the scan flop of the same drive and threshold (``SDFHx1`` to ``x3``), whose
scan enable joins ``scan_en``. The first stages of synchronizers
(``*sync_first*``) stay plain, so they are on no chain and no chain ends on
one. After a first global placement the chains are stitched by location. The
die is cut into vertical strips with equal numbers of flops, one chain each,
and a chain runs south along the west half of its strip and back north along
the east half, so both ends lie near the scan pins on the north edge. The
partition has 8 chains, on ``scan_in[k]`` to ``scan_out[k]``, and the top has 4
on bits 32 to 35. The scan flop has only an inverting output, so each flop
inverts the shifted data.

7. Flow stages
==============

Each stage reads the database of the stage before and writes its own database
and a DEF of the same name under ``build/<level>/``. The stages are listed
below.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
     - Output
   * - floorplan
     - die, macros, M6 bands, rows and taps, power grid, pins, scan flops
     - ``floorplan.odb``, ``floorplan.def``
   * - place
     - global placement, chain stitching, timing-driven placement, design and
       timing repair, legalization
     - ``place.odb``, ``place.def``, ``place.rpt``, ``place.png``
   * - abstract (partition)
     - LEF of the placed partition and a timing view per corner, each corner
       in a session of its own and without input drivers
     - ``wcb_part.lef``, ``wcb_part_<corner>.lib``

Placement is timed at the slow corner with the functional constraints, which
carry the 5 % derates, 10 % on the SRAM views and 20 ps of setup uncertainty.
The settings of each level are grouped by stage in its own settings file, and
the band and kit settings that both levels share are kept together.

8. Floorplan check
==================

The floorplan check reads a placed database and the settings of its level and
fails on any of the targets below.

.. list-table::
   :header-rows: 1

   * - Check
     - Target
   * - placement
     - every instance placed
   * - utilization
     - cells, taps and macros at most 62 % of the core in a partition
   * - macro orientation
     - every pin edge faces the middle of the die, partitions unturned
   * - keep-outs
     - no cell within 2 um of a macro
   * - channels
     - mask pairs 8 um apart, partitions at most 12 um apart
   * - pin sides
     - as in sections 1 and 3
   * - M6 bands
     - a blockage over every band, a third of the tracks, no M6 shape inside
   * - routing layers
     - signals up to M6 in a partition and M7 at the top, supply pins on M7 and
       M9
   * - scan chains
     - every scan flop on one of the chains, lengths within one flop, no chain
       ending on a synchronizer's first stage

The case ``tests/cases/floorplan_flipped_macro.tcl`` turns a west data macro
so that its pins face the die edge, and the check must fail on it.
