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
Gaps between macros are rounded up to whole rows, and each macro is then
moved by less than a track so that its pins lie on the M4 tracks, where the
router can reach them.

.. list-table::
   :header-rows: 1

   * - Slot
     - Macro
     - Lower edge (um)
     - Gap above (um)
   * - 1
     - data, first lane (fakeram7_64x256)
     - 1.104
     - 8.0
   * - 2
     - check, first lane (fakeram7_64x21)
     - 55.920
     - 4.0
   * - 3
     - check, second lane (fakeram7_64x21)
     - 71.280
     - 8.0
   * - 4
     - data, second lane (fakeram7_64x256)
     - 90.720
     - 10.0
   * - 5
     - mask pair (2 x fakeregfile_64x64), 8 um apart
     - 147.696
     - 30.58 to the core edge

Each macro has a 2 um halo in which no rows are made. In front of each pin
edge a strip 3 um wide is kept at 40 % density during global placement, so
that hold buffers for the macro inputs (about five an input) can be placed
next to the pins after the clock tree. The strip is released once the cells
are legal. The 8 um channel between the register files of a pair is left
without rows and serves the pins of the outer file.

The pins are placed on M4 and M5 as follows.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Span
   * - ``xb_*``
     - south
     - between the macro columns, 36 um in from the core edges
   * - ``clk``
     - north
     - on the M5 track nearest the middle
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

The top ``wcb_top`` is 770.796 x 268.920 um, an aspect ratio of 2.87. The four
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
     - north band, 190 rows
     - 51.30

The channels are 10.8 um wide, within the 12 um limit. The FIFO register files
are 20 um apart with 40 um in the middle, so each gap serves the pins of one
file and the middle gap those of two. The west three are mirrored, so every pin
edge faces the middle of the die. The row stands 8 rows below the north core
edge.

The height of the north band is set by the horizontal tracks past the FIFO
row. The files block M1 to M4, so over them only M6 runs east to west, about 6
tracks a micron at the 25 % derate, against about 24 tracks a micron over
free rows. The four beats are merged in pairs beside partitions 1 and 2, so
each half of the die sends one beat bus of 357 wires to the FIFO, where the
files' read and write data and the upward port's wires join it. With 190 rows
the 21 um of free rows below the FIFO row give about 500 tracks, and the files
about 170 more. Each crossbar port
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
     - 0.312 um every 2.7 um, and over the memories every 1.35 um, joined to
       the macros' M4 pins and to M6
     - 0.12 um every 5.4 um, and over each FIFO register file 0.312 um every
       1.62 um, joined to the macros' M4 pins and to M6
   * - M6
     - 0.544 um pairs at 1.6, 14.8 and 17.8 um in each 19.2 um band period
     - the same, in step with the partition row
   * - M7
     - 0.544 um every 2.7 um, the supply pins
     - 0.544 um every 10.8 um outside the partitions
   * - M8
     - none
     - over each partition 1.6 um ``VDD_WCB`` and ``VSS`` straps, each net
       every 5.4 um, elsewhere 2 um straps of all three nets, each net every
       9 um and 1 um apart; in the north band ``VDD_WCB`` keeps only its
       lowest strap and the other four carry ``VDD``
   * - M9
     - none
     - 1.6 um straps of all three nets in turn, each net every 8.4 um and
       1.2 um apart, over the whole die

M7 is already at its widest legal strap, so the partition's straps are close
together and fed from above every 2.7 um, which keeps the drop along them
small. The memories draw their current through their M4 pins, so M5 and M6
are widened and repeated over the whole partition. Over each partition the
top's M8 straps carry ``VDD_WCB`` and ``VSS``, land on the partition's M7 pins
and join the M9 straps above, so ``VSS`` is one net in metal and the four
partitions share their ``VDD_WCB`` straps. Vias between M6 and M7 are cut at
0.078 um and between M8 and M9 at 0.114 um, as the kit's spacing rules
require. M8 and M9 carry supply only. M9 straps as long as the die must stand
1 um apart, and the grid generator keeps only one strap of a net within a
few um, so M9 is filled with the three nets in turn.

The bumps form one array with a pitch of 50 um in both directions. Its
columns lie 25 um and its rows 40.9 um inside the core's south-west corner,
so the top row runs along the middle of the north band. Over the partition
row the bumps alternate between ``VDD_WCB`` and ``VSS`` like the squares of a
chess board, and elsewhere (the north band and the west column) between
``VDD`` and ``VSS``, as listed below for the array of 15 columns and 5 rows.

==========  ==========================================  =====
Net         Sites                                       Bumps
==========  ==========================================  =====
VDD_WCB     partition row, even sum of column and row    28
VSS         partition row and elsewhere, odd sum         37
VDD         north band and west column, even sum         10
==========  ==========================================  =====

Each partition has 12 or 16 sites, half of each net. A pad is 24 um square
and lands on the two or three M9 straps of its own net under it. The drop
analysis of the top takes nine points along each of those straps under the
pad as the sources, and that of the partition is fed at the crossings of the
top's M8 straps with the partition's M7 straps. ``flow/power_sources.py``
writes both sets of points into the sign-off files from the routed DEFs and
the settings of the top's grid.

Three top grids were measured with this array, on a trial top built on the
partition of run 34, with each partition's power taken as zero (so only the
``VDD`` figure is complete). The first put two 1.8 um M9 straps of each net
under each bump column and the north band's row at 25 um above the
partitions (``VDD`` 5.18%). The second filled M9 and moved that row to the
middle of the band, with 24 um pads (2.97%). In the second, taking one layer
as ideal gave 1.54% for M8, 2.50% for M9, 2.57% for M7 and 2.61% for M5, so
M8, which spreads the band's current from ``VDD`` bumps 100 um apart, holds
half of the drop. The third widened M8 outside the partitions from 1.6 um
every 8.1 um to 2 um every 9 um and put the FIFO register files at the core's
north edge (3.04%). The flow keeps the second grid with the wider M8 and the
register files where they were.

A fourth design changes only the north band's M8. Above the partition row
``VDD_WCB`` has no load, and its five M8 straps there only join the four
partitions' switched grids to each other. The lowest of them is kept for
that, and the other four become ``VDD`` straps, with vias to the ``VDD``
straps of M7 and M9 at every crossing, so that ``VDD`` has ten M8 straps
in the band in place of six (``flow/grid_band_wcb_top.tcl``). The repair
round makes the change once its routing is done, because M8 carries no
signal. Made in the floorplan's grid, the same change made every later
stage run again, and the tree and the repairs came out differently: run 59
read -32.9 ps of setup at sign-off against -7.4 ps. On the layout of run 54
the worst ``VDD`` drop fell from 2.85% to 2.33% (run 60, estimate), under
the 2.4% that the requirements allow a rail that the top feeds alone;
``VSS`` (2.59%) and ``VDD_WCB`` (2.29%) did not change, and neither did
timing.

Taps (``TAPCELL_ASAP7_75t_R``) are placed every 25 um in each row and at both
ends of each row, so every cell lies within 30 um of a tap. Row pieces too short
for a tap are removed.

6. Scan
=======

After the floorplan every plain flop (``DFFHQNx1`` to ``x3``) is replaced by
the scan flop of the same drive and threshold (``SDFHx1`` to ``x3``), whose
scan enable joins ``scan_en``. The clock gates that synthesis infers come with
their test enable tied low, and it is joined to ``scan_en`` as well, so shift
clocks every gated flop. The first stages of synchronizers
(``*sync_first*``) stay plain, so they are on no chain and no chain ends on
one. After a first global placement the chains are stitched by location. The
die is cut into vertical strips with equal numbers of flops, one chain each,
and a chain runs south along the west half of its strip and back north along
the east half, so both ends lie near the scan pins on the north edge. The
partition has 8 chains, on ``scan_in[k]`` to ``scan_out[k]``, and the top has 4
on bits 32 to 35. The scan flop has only an inverting output, so each flop
inverts the shifted data. The top's scan ports are timed on ``clk_core``, so
each of its chains begins and ends on a ``clk_core`` register. Where the order
by location puts an AXI register at an end, the nearest ``clk_core`` register
along the chain takes its place.

7. Ports
========

Every signal port of a level has one ``BUFx4_ASAP7_75t_L`` at its pin,
inserted after timing-driven placement. The test mode, the scan enable and the
clock are left out, because they are held by case analysis or carry the clock.
A port then has the same capacitance and drive in every build, whatever logic
stands behind it.

The stage register of each ready clamp and the reset synchronizer of its port
are placed in the south strip under the ``xb<n>_ready`` pin, because the ready
has 300 ps of budget and the placer left them up to 400 um away, where the
wires from the power controller and the partition meet. The logic around them
is placed again with them held.

The partition's outputs drive the top's wire from the north edge into the north
band, where the output clamps are placed, and one clamp input. The load is
taken as 80 um of M4 and M5 wire at 0.18 fF/um (the platform's figures are
0.189 and 0.172 fF/um) and 0.6 fF for the clamp, so 15 fF is set on every
output.

A north-edge path runs from a partition flop to a top flop up to 350 um away
in the north band. The top times the partition by its view, in which the
clock-to-output at the pin is fixed. While the partition is placed and
repaired, its outputs are therefore held to 150 ps from the mean clock
arrival, with the setup uncertainty on top. The budget in the constraints
stays at 333.4 ps, and the reports are made against it. The top then keeps
about 450 ps of the cycle for the clamp and the wire.

8. Threshold mix
================

At most 28 % of the cells may be SLVT. Timing repair may use SLVT freely, and
after each repair the share is brought down as follows.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Use
   * - ``slvt_limit``
     - 0.28
     - share that is never exceeded, whatever the slack
   * - ``slvt_aim``
     - 0.26
     - share down to which SLVT cells with slack go back to LVT
   * - ``slvt_keep_slack``
     - 25 ps
     - least setup slack of a cell that goes back

The SLVT cells are taken in order of setup slack, most first. A cell whose
path fails once it is LVT is turned back. Once the share reaches the aim,
SLVT is barred from the later repairs of the stage and from the next stages,
so the clock tree and the hold buffers stay within the limit. The cells are
counted as the floorplan check counts them, every cell but macros, taps, end
caps and fill.

9. Clock tree
=============

The partition's tree is rooted at its ``clk`` pin in the middle of the north
edge, where the top's trunk ends. The tree is built from LVT buffers
(``BUFx4``, ``BUFx8`` and ``BUFx12f``) under a ``BUFx16f`` root, with at most
40 registers in a leaf cluster of 50 um. Clock wires are estimated with the
resistance of M5, on which the tree is routed. The platform's clock figure is
about three times as high and doubles the insertion delay.

The memories are kept off the tree while it is built, because the tree
builder would put them on a macro tree of their own, clocked well before the
registers. Each memory clock pin loads 25 fF. Afterwards each memory gets a
``BUFx8`` at its clock pins, driven from the input of the nearest leaf buffer
that drives registers and descends from the memory's former clock net. A
memory is then clocked as its registers are and never lands behind a clock
gate.

In the top the ``clk_core`` pin is in the middle of the north edge. The core
clock mux is placed under the pin, and each partition's clock gate just above
that partition's ``clk`` pin, with the register that stages its enable next to
it. The partitions' gates are ``ICGx4`` cells in place of the RTL's ``ICGx1``,
and the top's tree has a ``BUFx24`` root and ``BUFx24``, ``BUFx16f``,
``BUFx12f`` and ``BUFx8`` buffers. The top's FIFO register files are handled
as the partition's memories, and the partitions are sinks whose insertion
delay comes from their timing view, so the tree delays the core registers to
the partitions' registers.

The ``clk_axi`` mux is placed at the ``clk_axi`` pin on the west edge, and
the AXI tree is built behind it. The tree builder makes no copies of the
top's clock muxes: copies at the leaves of a tree built ahead of the mux let
``scan_clk`` reach the AXI registers about 0.9 ns before the core registers
in shift and capture (run 21).

Two delays are added once the tree is built. Buffers behind the ``clk_axi``
mux delay the AXI tree until the mean arrival at its registers meets that at
the core registers, because the two clocks exchange data in every
``clk_axi`` cycle; ``scan_clk``, which the mux selects in test mode, is
delayed with it. Buffers in front of each partition pin bring the
partition's registers, at the pin's arrival plus the partition's mean
insertion delay from its slow view, to the mean arrival at the core
registers; a pin that arrives late loses buffers of its chain. Every added
buffer is kept from later repair. The pins are balanced again on the global
routes and once more in the repair round on the extraction, which in run 22
found them 50 to 70 ps late against the estimates of the earlier stages.

Each partition pin is driven by a test mux, an ``AO22x2`` that the tree
stage puts in front of the pin (``clk_part_test_mux0`` to ``3``). Both its
inputs take the partition's gated clock, and it selects with the core mux's
own select, so it passes the clock in every mode and changes no function.
The balance chain is built on its functional input, and its test input
takes the clock ahead of the two chain buffers nearest the mux. In shift
and capture the partitions' registers then arrive 14 to 32 ps before the
top's mean, where they arrive with it in functional mode (run 78). The tester's
inputs have no hold margin at the crossbar pins (0 ps against 20 ps in
functional mode), and the port's reference earns no credit for the test
clock's trunk, so these pins missed hold in test mode by up to 21.9 ps,
where a hold buffer would have cost more setup than they had (record 62).
The partitions' outputs into the top had 44.8 ps of hold at the fast corner
in shift and keep 11.8 ps with the earlier clock, at the FIFO's write data (run 78).

The test clock's trunk from the ``scan_clk`` pin to the core mux and the
delay chains are made by ``insert_buffer`` as signal nets. They are marked
as clock nets, so that the router keeps them on the clock layers M4 to M7:
as signal nets the trunk ran mostly on M2, at 40 to 56 ps a stage (run 49).
A port's reference shares the trunk with the registers that it times but
earns no credit for it, so the trunk's spread between late and early
arrival comes off hold in shift and capture; on the clock layers the
crossbar pins got 9 to 14 ps of that hold back (record 49, section 4).

The ready clamp's stage and the port reset synchronizers stand in the
south strip under each ready pin on a leaf of their own, and were clocked
62 to 74 ps before the mean (run 49), beyond the 5% of the period that the
clock check allows for registers on port paths. A chain of ``BUFx4`` in
front of their clock pins, one for each port and leaf, brings them to the
mean, balanced on the estimates and again on the global routes and the
extraction, like the partition pins.

The depth of the trees follows from their stages. The partition's farthest
register lies about 290 um from its pin, which takes about six stages of 35
to 47 ps each at the slow corner, and a clock gate and its leaf add about
60 ps more. The top's trunk to the farthest partition pin is about 340 um
long: the core mux takes about 40 ps after its input buffer, the root and
trunk buffers 60 to 75 ps each on their long wires, the gate about 55 ps and
each balance buffer about 25 ps. Under 5% derates an unshared clock path
costs about a tenth of its depth on a path between two branches, so a tree
of half the depth would give the partitions' crossbar pins about 25 ps more.
The trees of run 78, measured by ``make clock-report`` on the flow's
extraction, are listed below in ps.

============================  ==========  ==========  ==========  ==========
Mean arrival at               func SS     func FF     shift SS    shift FF
============================  ==========  ==========  ==========  ==========
partition registers, alone    259.3       160.1       259.3       160.1
top core registers            588.1       374.5       801.7       496.4
partitions' registers, top    602 to 609  373 to 385  770 to 777  469 to 482
============================  ==========  ==========  ==========  ==========

The partition figures are from run 43, whose layout run 78 rebuilt byte for
byte. The partitions' clock pins arrive at 352 to 359 ps at the slow corner
in func. The partitions' registers are balanced to the top's within 21 ps
at the slow corner and 11 ps at the fast one in functional mode. In shift
the test muxes clock them 25 to 32 ps before the top's mean at the slow
corner and 14 to 27 ps before it at the fast one (record 70). The
sign-off's extraction, which gives each cut the kit's via resistance, puts
the mean about 19 ps later than the flow's (record 49, section 3).

Before the test muxes, that difference and the derates on the unshared tree
left about 300 crossbar pins without a window between setup at the slow
corner and hold in test mode at the fast one, with a buffer giving about
0.6 of its slow-corner delay there (record 62, section 3), and a faster
test clock trunk moved the miss between setup and hold without closing
either (record 62, section 5). With the muxes, hold in shift at the fast
corner reads 7.9 to 8.9 ps below functional hold at every crossbar pin
(run 73).

The repair round works on the flow's extraction, and sign-off read the
crossbar inputs' setup 14.3 ps lower and the paths from clk_core to clk_axi
12.8 ps lower (runs 74 and 76). The round therefore repairs the crossbar
inputs against 348 ps in place of their 330 ps budget and those paths with
35 ps of setup uncertainty in place of 20, and repairs hold with the inputs
10 ps before the mean arrival and the crossbar inputs 12 ps after it, which
is where test mode reads them against its functional figure. Hold buffers
that the earlier stages put in on estimated wires and that stand on paths
short of setup come out, one a path, where the worst hold through them in
functional mode and in shift keeps 10 ps above their delay (record 70).

Once the tree is built, the constraints are read again, so that the port
budgets count from the mean clock arrival at the registers. Setup is then
repaired at the slow corner and hold at both corners, with the slow and fast
libraries loaded together. The partition keeps 6 ps of hold slack, because
hold inside a block reads a few picoseconds worse in flat timing than alone.

10. Routing
===========

The partition routes signals on M2 to M6 and the top on M2 to M7. Global
routing derates the track capacity of these layers by 20 % in the partition
and 25 % in the top, so that detailed routing has room near the macro pins.
The M6 bands are blockages and get no capacity. Overflow is counted against
the derated capacity. After global routing, setup and hold are repaired on
the global routes and the changed nets are routed again.

The flow goes on from global routing to detailed routing without a stop.
Global routing may leave gcells over the derated capacity, and the route
report counts them (run 84: 562 in the partition, 1,454 in the top); the
detailed router also has the tracks that the derating holds back. The final
stage routes the level in detail on the same layers, adds fill and
decoupling cells of all three thresholds, and times the extracted wires at
both corners.

Continuous integration holds the end of each stage instead. The worst setup
and hold slack of every stage must be met, or no worse than the figure that
``signoff/pending`` gives for it; the detailed routes of the final stage and
of the repair round must leave no router marker and no unrouted or open
signal net, unless ``signoff/pending`` gives the count (section 11 of the
checks document).

11. Flow stages
===============

Each stage reads the database of the stage before and writes its own
database, a DEF, a netlist and a report of the same name under
``build/<level>/``. The stages are listed below.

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
     - ``place.odb``, ``place.def``, ``place.v``, ``place.rpt``, ``place.png``
   * - cts
     - clock tree, memories on the register tree, constraints read again,
       setup and hold repair at both corners
     - ``cts.odb``, ``cts.def``, ``cts.v``, ``cts.rpt``, ``cts.png``
   * - route
     - global routing, repair on the global routes, overflow
     - ``route.odb``, ``route.def``, ``route.v``, ``route.rpt``, ``route.png``
   * - final
     - detailed routing, fill, extracted timing
     - ``final.odb``, ``final.def``, ``final.v``, ``final.rpt``, ``final.png``
   * - abstract (partition)
     - LEF of the partition and a timing view per corner from the repair
       round, each corner in a session of its own and without input drivers
     - ``wcb_part.lef``, ``wcb_part_<corner>.lib``

Placement is timed at the slow corner with the functional constraints, which
carry the 5 % derates, 10 % on the SRAM views and 20 ps of setup uncertainty.
The later stages load the fast corner as well. Each report begins with the
worst setup slack (``worst slack max``) and, behind the tree, the worst hold
slack (``worst slack min``), followed by the latest output arrival and the
SLVT share.
The settings of each level are grouped by stage in its own settings file, and
the band and kit settings that both levels share are kept together.

12. Floorplan check
===================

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
   * - threshold mix
     - at most 28 % of the cells SLVT
   * - scan chains
     - every scan flop on one of the chains, lengths within one flop, no chain
       ending on a synchronizer's first stage

The case ``tests/cases/floorplan_flipped_macro.tcl`` turns a west data macro
so that its pins face the die edge, and the case
``tests/cases/floorplan_slvt_excess.tcl`` turns cells to SLVT until 30 % of
them are. The check must fail on each.
