============================
wrasse-wcb integration notes
============================

1. Design
=========

``wcb_top`` is the write-combining buffer of one L2 fabric slice, delivered as
a hard block. It contains four hard partitions, ``u_part0`` to ``u_part3``,
each an instance of ``wcb_part``. The partitions run on VDD_WCB, which the
chip switches outside the block, and the top runs on the always-on VDD. VSS is
common, and both supplies are 0.7 V nominal. The block is built in ASAP7 for
1.5 GHz at the slow corner (SS, 0.63 V, 100 C).

The behaviour at the ports and registers is given in the interface
specification, and the structure, clocking and budgets in the wrasse-wcb
specification. This document gives what the chip must provide and what it
receives. Run numbers refer to the run table.

The layouts described here are the partition of run 43 and the top of run
54, which is built on that partition; run 54 rebuilt both from the
committed files. Their whole sign-off runs are runs 56 and 57.
Section 12 lists what stays open, with the latest figure of each
item. Figures taken from earlier layouts say so and name their runs.

2. Outline
==========

Both levels are rectangles with their core 1.08 um inside the die edge. Their
outlines are listed below.

========  =================  ==========  ===
Level     Die (um)           Area (um2)  Run
========  =================  ==========  ===
wcb_top   770.796 x 268.920  207,282     46
wcb_part  172.800 x 207.360  35,832      43
========  =================  ==========  ===

The top is divided into the regions below, in die coordinates with the origin
at the south-west corner (layout of run 46).

=============  ==================  ============================================================
Region         Extent (um)         Contents
=============  ==================  ============================================================
west column    x 1.08 to 46.12     AXI4-Lite slave and registers, power controller, resets, MBIST controller, scan ports
south strip    y 1.08 to 9.18      Crossbar port buffers, ready clamps
partition row  y 9.18 to 216.54    u_part0 to u_part3 from west to east, 10.8 um channels
north band     y 216.54 to 267.84  Output clamps, flush scheduler, six FIFO register files, upward port, clk_core root
=============  ==================  ============================================================

The partitions are placed unturned (R0), with the lower-left corners listed
below (run 46).

========  =======  ======
Instance  x (um)   y (um)
========  =======  ======
u_part0   46.128   9.180
u_part1   229.728  9.180
u_part2   413.328  9.180
u_part3   596.928  9.180
========  =======  ======

3. Pins
=======

3.1 Top
-------

The top has 2,046 signal pins, grouped by edge as listed below. All pins
keep 2 um clear of the die corners. The last column gives where the pins of
run 46 lie, and the LEF abstract of the top gives the exact positions.

.. list-table::
   :header-rows: 1
   :widths: 8 24 7 7 32 18

   * - Edge
     - Ports
     - Pins
     - Layer
     - Rule
     - Run 46 (um)
   * - south
     - ``xb0_*``
     - 374
     - M5
     - under u_part0, from 36 um inside its west edge to 36 um inside its east edge
     - x 112.0 to 182.9
   * - south
     - ``xb1_*``
     - 374
     - M5
     - under u_part1, as above
     - x 295.7 to 348.8
   * - south
     - ``xb2_*``
     - 374
     - M5
     - under u_part2, as above
     - x 479.2 to 532.3
   * - south
     - ``xb3_*``
     - 374
     - M5
     - under u_part3, as above
     - x 632.9 to 716.0
   * - north
     - ``up_*``
     - 358
     - M5
     - anywhere
     - x 308.3 to 460.8
   * - north
     - clk_core
     - 1
     - M5
     - within 5 um of the middle of the edge
     - x 380.5
   * - west
     - ``axil_*`` and axil_aresetn
     - 107
     - M4
     - anywhere
     - y 2.4 to 266.4
   * - west
     - ``pm_*``
     - 4
     - M4
     - anywhere
     - y 223.8 to 231.2
   * - west
     - clk_axi, rst_core_n
     - 2
     - M4
     - anywhere
     - y 230.7 and 51.0
   * - west
     - test_mode, scan_en, scan_clk, scan_in, scan_out
     - 75
     - M4
     - anywhere
     - y 2.0 to 230.8
   * - west
     - ``mbist_*``
     - 3
     - M4
     - anywhere
     - y 232.0 to 233.7

Each signal port except test_mode, scan_en and the clocks has one
BUFx4_ASAP7_75t_L at its pin, so a port has the same capacitance and drive in
all builds. The supply pins are the M9 straps of section 5.2.

3.2 Partition pins as the top sees them
---------------------------------------

The abstract of the partition has its signal pins on M5 along its south and north
edges. They are listed below in partition coordinates, with the positions of
the LEF abstract of run 43.

.. list-table::
   :header-rows: 1
   :widths: 8 30 7 7 30 18

   * - Edge
     - Ports
     - Pins
     - Layer
     - Rule
     - Run 43 (um)
   * - south
     - ``xb_*``
     - 374
     - M5
     - from 36 um inside the west core edge to 36 um inside the east one (x 37.1 to 135.7)
     - x 66.0 to 119.1
   * - north
     - ``fb_*``
     - 358
     - M5
     - 80 um at the middle of the edge
     - x 68.9 to 126.3
   * - north
     - clk
     - 1
     - M5
     - the M5 track nearest the middle
     - x 86.4
   * - north
     - ``fq_*``, ``fg_*``, ``cfg_*``, ``st_*``, rst_n, test_mode, scan_en, scan_in, scan_out, ``mbist_*``
     - 115
     - M5
     - anywhere
     - x 2.0 to 170.7
   * - supply
     - VDD_WCB, VSS
     - 2
     - M7
     - 0.544 um straps, each net every 2.7 um, over the full height
     - 

Each crossbar port of the top feeds the ``xb_`` pins of its partition through
the south strip with no register between them. Each partition output passes
an AND clamp in the top before anything else reads it, and the north pins face
those clamps and the flush scheduler in the north band.

4. Routing layers and M6 bands
==============================

The layers of each level are listed below.

========  ===========================  ============================================================
Level     Signals                      Supply
========  ===========================  ============================================================
wcb_part  M2 to M6, none in the bands  VDD_WCB and VSS, rails on M1 and M2, straps on M5 to M7, pins on M7
wcb_top   M2 to M7, none in the bands  VDD and VSS, rails on M1 and M2, straps on M5 to M9, VDD_WCB on M8 and M9, pins on M9
========  ===========================  ============================================================

A third of the M6 tracks is kept free for the slice's crossbar return buses,
which run east to west over the block. The bands are 6.4 um high and repeat
every 19.2 um, starting 6.4 um above the partition origin. In the partition
they cross its whole width, and the top continues them across the whole die
width (x 0 to 770.796) at the heights of the partition row. No wire, via or
supply strap of either level lies on M6 inside a band. The 11 bands are listed
below in partition coordinates and in die coordinates of the top, with the
partition row at y 9.18 (run 46).

====  ================  ================
Band  Partition y (um)  Die y (um)
====  ================  ================
0     6.40 to 12.80     15.58 to 21.98
1     25.60 to 32.00    34.78 to 41.18
2     44.80 to 51.20    53.98 to 60.38
3     64.00 to 70.40    73.18 to 79.58
4     83.20 to 89.60    92.38 to 98.78
5     102.40 to 108.80  111.58 to 117.98
6     121.60 to 128.00  130.78 to 137.18
7     140.80 to 147.20  149.98 to 156.38
8     160.00 to 166.40  169.18 to 175.58
9     179.20 to 185.60  188.38 to 194.78
10    198.40 to 204.80  207.58 to 213.98
====  ================  ================

The bands take 70.4 um of the 207.36 um partition height, or 34% of the
tracks. Outside the bands the block uses all layers up to M9, so chip wiring
crosses the block only in the bands.

5. Power
========

5.1 Bump map
------------

The bumps form one array of 15 columns and 5 rows at a 50 um pitch in both
directions. Its columns lie 25 um and its rows 40.92 um inside the south-west
corner of the core, so in die coordinates the sites stand at
x = 26.08 + 50 i (i = 0 to 14) and y = 42.00 + 50 j (j = 0 to 4). The four
lower rows lie over the partition row and the top row runs along the middle
of the north band. Each pad is 24 um square.

A site carries a power net where i + j is even and VSS where it is odd. The
power net is VDD_WCB over the partition row (x 46.128 to 769.728, channels
included) and VDD over the west column and the north band, so the array is a
checkerboard of VDD_WCB and VSS over the partitions and of VDD and VSS
elsewhere. The nets are listed below.

=======  ==============================================  =====
Net      Sites                                           Bumps
=======  ==============================================  =====
VDD_WCB  i = 1 to 14 and j = 0 to 3, i + j even          28
VSS      i + j odd                                       37
VDD      i = 0 or j = 4, i + j even                      10
=======  ==============================================  =====

u_part0, u_part1 and u_part3 lie under 12 sites each and u_part2 under 16,
half of them VDD_WCB and half VSS. The column at x 226.08 stands over the
channel between u_part0 and u_part1. Each pad lands on the two or three M9
straps of its own net under it (section 5.2).

The flow writes the sites into the sign-off configuration as the feed points
of the static drop analysis of the top, nine points along each M9 strap
under a pad, so the analysis is fed where the bumps stand. The analysis of
the partition is fed where the M8 straps of the top cross its M7 supply
pins.

5.2 Supply straps
-----------------

The grid of the top in the layout of run 46 is listed below, with the values
that the grid script takes from the layout settings of the top. Pitches are
per net.

.. list-table::
   :header-rows: 1
   :widths: 8 18 22 10 42

   * - Layer
     - Nets
     - Width (um)
     - Pitch (um)
     - Where
   * - M1, M2
     - VDD, VSS
     - 0.018
     - every row
     - rails on the rows of the top
   * - M5
     - VDD, VSS
     - 0.12
     - 5.4
     - rows of the top, offset 0.3
   * - M5
     - VDD, VSS
     - 0.312
     - 1.62
     - over each FIFO register file
   * - M6
     - VDD, VSS
     - 0.544, pairs 0.8 apart
     - 19.2
     - three pairs at 1.6, 14.8 and 17.8 um of each band period
   * - M7
     - VDD, VSS
     - 0.544
     - 10.8
     - outside the partitions, offset 2.7
   * - M8
     - VDD_WCB, VSS
     - 1.6
     - 5.4
     - over each partition, from 2.7 um above its south edge
   * - M8
     - VDD, VSS, VDD_WCB
     - 2.0
     - 9.0
     - outside the partitions, 1 um apart, the first VDD strap 2.7 um above the south core edge
   * - M9
     - VDD, VDD_WCB, VSS
     - 1.6
     - 8.4
     - over the whole die, the three nets in turn 1.2 um apart, the first VDD strap 1.0 um east of the west core edge

Over a partition the M8 straps of the top cross the M7 supply pins of the
partition and feed them every 5.4 um of each net. Outside the partitions the
VDD_WCB straps on M8 join the four partitions to each other. M9 carries
supply only, and its straps stand 1.2 um apart, more than the 1 um that the
rules ask of straps as long as the die. Vias between M6 and M7 are cut at a
0.078 um pitch and between M8 and M9 at 0.114 um.

5.3 Supply pins
---------------

The supply pins of the top are its M9 straps of VDD, VDD_WCB and VSS, and
those of the partition are its M7 straps of VDD_WCB and VSS. The block
contains no power switch, so the chip switch must sit on the VDD_WCB feed
outside it.

5.4 Power and static drop
-------------------------

Static drop must stay within 3% per rail at 1.25 times the sustained
merge-and-flush power, which is 2.4% at the power that sign-off measures. The
partition has 0.8% of it and the top 1.6%, because the drops of the two levels
add on VDD_WCB and VSS. All drop and power figures rest on the typical-only
memory models and are estimates.

On its earlier layout the partition dropped 0.64% on VDD_WCB and 0.62% on VSS
(run 28). The power that sign-off measured on the workload run of the earlier
layouts was 142.4 mW for each partition (run 28) and 643.2 mW for the whole
block (run 33). The drops and the power of the layouts described here, on all
rails of both levels, are measured in runs 44 and 47, and section 12 gives
the state of the top. The drop maps kept with the documents are described
in section 12.

6. Power-switch handshake
=========================

The switch controller of the chip and the power controller of the block use
a closed four-phase handshake on pm_sleep_req, pm_off_req, pm_rail_good and pm_awake.
The normal sequence is listed below. The interface specification, section
3.5, gives its cycle numbers and the special cases.

====  =====  ============================================================
Step  Side   Event
====  =====  ============================================================
1     chip   Raises pm_sleep_req, synchronous to clk_core
2     block  Drops all crossbar readies within 4 cycles and flushes all entries upward, with pm_awake still high
3     block  Once all partitions are idle, lowers pm_awake and isolates the partitions at the clamps
4     block  Resets the partitions, stops their clocks and raises pm_off_req 6 cycles after pm_awake fell
5     chip   Switches VDD_WCB off and lowers pm_rail_good
6     block  Sees the synchronized pm_rail_good low and waits with pm_off_req high
7     chip   Lowers pm_sleep_req, switches VDD_WCB on and raises pm_rail_good once the rail has settled
8     block  Lowers pm_off_req and restarts the partition clocks with the partition reset held for 16 cycles
9     block  Removes the isolation 4 cycles after the reset ends and raises pm_awake, and the readies return
====  =====  ============================================================

The chip must keep to the following rules:

- pm_rail_good rises only once VDD_WCB has settled within its operating range.
  The block releases the partition reset 16 cycles after it sees pm_rail_good
  and opens the clamps 4 cycles later, so it takes the signal to mean that the
  rail is good, not that the switch has closed.
- pm_rail_good falls only after pm_off_req has risen, and then stays low for at
  least 4 clk_core cycles.
- Each off that pm_off_req has requested is completed, also when pm_off_req
  falls in a core reset before the rail is off. The delay from pm_off_req to
  the fall of pm_rail_good may be any number of cycles, zero included.
- Once it has seen pm_off_req high, the chip holds pm_sleep_req high until
  pm_rail_good has fallen, across a core reset of the block as well.
- pm_sleep_req may be lowered at any time before the chip sees pm_off_req high.
  The block then returns to the awake state without an off. A fall in the
  cycle just before pm_off_req rises comes too late, and the block completes
  the off before it powers on again.
- up_credit keeps returning credits while the block drains. A line leaves its
  partition only once four beats can be reserved in the FIFO, so without
  credits the drain, and pm_off_req with it, waits. Beats in the FIFO are sent
  upward in all power states.
- VDD_WCB is on during scan and MBIST.

The time from pm_sleep_req to pm_off_req has no bound in the block, because it
depends on the entries held and on the credits, and a sleep request during an
MBIST run is served after the run. While the block is off the crossbar readies
stay low, so the crossbar keeps its writes and nothing is lost. No output of
the block is unknown while the partitions are off, because all partition
outputs are clamped to zero (design checks document, section 4).

After a core reset the power controller starts with the partitions isolated and
in reset and pm_off_req low. With pm_sleep_req low it powers the partitions on
once pm_rail_good is high. With pm_sleep_req high it requests the off at once,
because partitions in reset hold nothing to drain.

7. Clocks and port budgets
==========================

7.1 Clocks
----------

The block takes the clocks below. All clocks have 20 ps of setup and 8 ps of
hold uncertainty, and cells and nets are derated by 5% early and late.

========  =========  ==========  ==============  ============================================================
Clock     Pin        Period      Modes           Source
========  =========  ==========  ==============  ============================================================
clk_core  north, M5  666.7 ps    func            Chip clock, 1.5 GHz
clk_axi   west, M4   1,333.4 ps  func            clk_core divided by two outside the block, rising edges aligned
scan_clk  west, M4   10 ns       shift, capture  Tester clock, 100 MHz
========  =========  ==========  ==============  ============================================================

clk_axi is timed as a related clock of clk_core, and data crosses between the
two domains in every clk_axi cycle without a synchronizer. The constraints
define both clocks at their pins with no offset, so the chip must deliver them
with their rising edges aligned at the pins, and the uncertainty above is the
only allowance for skew and jitter between them. Buffers behind the clk_axi
mux delay the AXI tree toward the mean arrival of clk_core at the core
registers, and section 7.2 gives both arrivals.

test_mode selects scan_clk at both clock muxes of the top. scan_clk is used
in shift and capture only, so it has no timing relation to the functional
clocks. The test muxes at the partitions' clock pins select with test_mode
too. In shift and capture the partitions' registers arrive 14 to 32 ps
before the mean arrival at the top's registers, where they arrive with it
in functional mode, which gives the crossbar inputs their hold against the
tester (floorplan document, section 9).

7.2 Reference of the port budgets
---------------------------------

The external delays of section 7.3 count from a reference register clocked at
the mean arrival of the clock of the port at the registers of the level, not from
the clock pin. The chip must therefore time the block as a sink whose clock
insertion delay is that mean arrival. The mean arrivals of the layouts
described here are listed below in ps, from the partition of run 43 and the
top layout of run 78 on the flow's extraction (floorplan document, section
9); the sign-off's extraction puts the top's mean about 19 ps later. They count from the
clk_core or clk_axi pin in functional mode and from the scan_clk pin in
shift, and those of the partition alone from its clk pin.

================================  ==========  ==========  ==========  ==========
Registers                         func SS     func FF     shift SS    shift FF
================================  ==========  ==========  ==========  ==========
top core registers                588.1       374.5       801.7       496.4
top AXI registers                 535.8       320.5
partitions' registers in the top  602 to 609  373 to 385  770 to 777  469 to 482
partition registers, alone        259.3       160.1       259.3       160.1
================================  ==========  ==========  ==========  ==========

The reference of the core ports is thus about 590 ps after the clk_core pin
at the slow corner. The partitions' clock pins arrive at 352 to 359 ps there,
and their registers lie 14 to 21 ps after the top's core registers. In
shift they lie 25 to 32 ps before them, through the test muxes.

7.3 Port budgets
----------------

The external delays of the ports of the top are listed below. A maximum input delay
is the latest arrival after the reference edge and a minimum one the earliest.
An output delay is the time that the chip takes after the port. Sign-off
assumes a BUFx4_ASAP7_75t_R driving each input and 5 fF on each output.

.. list-table::
   :header-rows: 1
   :widths: 40 14 12 17 17

   * - Ports
     - Mode
     - Clock
     - Input max / min (ps)
     - Output max / min (ps)
   * - xbN_valid, addr, data, be, poison, src
     - func
     - clk_core
     - 330 / 20
     - 
   * - xbN_ready
     - func
     - clk_core
     - 
     - 300 / 0
   * - up_credit
     - func
     - clk_core
     - 270 / 20
     - 
   * - up_valid, addr, data, mask, poison, last
     - func
     - clk_core
     - 
     - 270 / 0
   * - ``axil_*``
     - func
     - clk_axi
     - 600 / 20
     - 600 / 0
   * - pm_sleep_req, mbist_start, scan_in
     - func
     - clk_core
     - 333.4 / 20
     - 
   * - pm_off_req, pm_awake, mbist_done, mbist_fail, scan_out
     - func
     - clk_core
     - 
     - 333.4 / 0
   * - all ports but the clocks, test_mode and scan_en
     - shift, capture
     - scan_clk
     - 4,000 / 0
     - 4,000 / 0

rst_core_n, axil_aresetn and pm_rail_good have no port budget. Each is bounded
by a maximum delay of 666.7 ps from its pin in functional mode and has no hold
check, because it reaches only the first stage of a synchronizer.

Inside the block each path across a partition edge is split between the top
and the partition. The partition of run 43 is built with the split listed
below, with 20 ps of uncertainty inside.

=============  ================  ====================  ===========================
Partition pin  Delay at the pin  Inside the partition  Left to the top
=============  ================  ====================  ===========================
xb_* inputs    input 440 ps      206.7 ps              110 ps after the port
xb_valid       input 420 ps      226.7 ps              90 ps after the port
xb_ready       output 400 ps     246.7 ps              100 ps before the port
north inputs   input 333.4 ps    313.3 ps              333.4 ps from its flip-flop
north outputs  output 333.4 ps   313.3 ps              333.4 ps to its flip-flop
=============  ================  ====================  ===========================

The top's share of a crossbar path covers the port buffer, the ready clamp,
the wire across the south strip, its hold buffers in test mode and the 5%
derates on a port reference clocked as deep as the registers. The top keeps
20 ps less of an xb_valid path, because inside the partition xb_valid
reaches the registered ready through five gates. Setup in functional mode at
the slow corner and hold in test mode at the fast corner still miss together
at these pins (section 12).

8. Resets
=========

The block has the asynchronous inputs below. All registers have a synchronous
reset, so the assertion and the release of both resets pass through their
synchronizers, and the partition reset is a synchronous output of the power
controller.

============  ========  ======================================================  ========================================
Input         Domain    Handling                                                The chip must hold it low for
============  ========  ======================================================  ========================================
rst_core_n    clk_core  two-flop synchronizer, one more for each crossbar port  8 clk_core cycles with the clock running
axil_aresetn  clk_axi   two-flop synchronizer                                   8 clk_axi cycles with the clock running
pm_rail_good  clk_core  two-flop synchronizer                                   4 clk_core cycles once it falls
============  ========  ======================================================  ========================================

Both resets are asserted at power-up, and each may also be asserted alone. A
core reset alone loses the writes that have not yet gone upward, and an AXI
reset alone returns the registers to their defaults while the core runs on.
No port accepts a transfer while the logic behind it is in reset. The interface
specification, section 7, gives what each reset does. In test mode both reset
synchronizers are bypassed, and the tester drives rst_core_n and axil_aresetn
as data on scan_clk.

9. Test access
==============

9.1 Scan
--------

All flip-flops are on scan chains except the first stage of each
synchronizer, and each chain stays inside its supply domain. The chains are
listed below, with their lengths from scan_in to scan_out in the netlists of
runs 43 and 46.

=======  ======  =================  ==================  =======
Level    Chains  scan_in, scan_out  Flip-flops a chain  Supply
=======  ======  =================  ==================  =======
u_part0  8       0 to 7             2,330 or 2,331      VDD_WCB
u_part1  8       8 to 15            2,330 or 2,331      VDD_WCB
u_part2  8       16 to 23           2,330 or 2,331      VDD_WCB
u_part3  8       24 to 31           2,330 or 2,331      VDD_WCB
wcb_top  4       32 to 35           310 or 311          VDD
=======  ======  =================  ==================  =======

The modes are set by two ports that are static in each mode, as listed below.

=======  =========  =======  =================
Mode     test_mode  scan_en  Clocks
=======  =========  =======  =================
func     0          0        clk_core, clk_axi
shift    1          1        scan_clk
capture  1          0        scan_clk
=======  =========  =======  =================

Shift runs at 100 MHz on scan_clk, so one load of the longest chain takes 2,331
cycles. The scan flip-flop of the kit has only an inverted output, so a chain
inverts the shifted data when its length is odd. The scan shift simulation
passes on all 36 chains of the final netlists of runs 43 and 46
(``make scan-check``, 102,312 compares over 2,842 cycles), in which the top
has 28 more flip-flops for the staged occupancy
counts. The partition chains pass the clamps of the top on their way to
scan_out. In test mode gates after their flip-flops keep the isolation off, the
partition reset inactive except from rst_core_n, the partition clocks on and
pm_off_req low, so shift and capture always reach all partitions and do not
request the rail off.

9.2 Memory self-test
--------------------

A rising edge of mbist_start, or a write of CTRL.MBIST_START, requests a March
C- run over the 54 memories. The run is served only from the awake state with
pm_sleep_req low. The block holds the crossbar readies low, drains all entries,
runs the sequencers at clk_core, resets the partitions and lets the traffic
resume, with pm_awake high throughout. A run takes at most 10,000 clk_core
cycles after the drain. mbist_done and mbist_fail give the result, and the
MBIST register names the failing partitions and the FIFO. The interface
specification, section 3.6, gives the details.

10. Power intent
================

The UPF of the top describes both levels, and that of the partition its own
domain. The domains are listed below.

======  ==================  ============  ======================================
Domain  Elements            Supplies      Note
======  ==================  ============  ======================================
PD_TOP  the top             VDD, VSS      Always on
PD_WCB  u_part0 to u_part3  VDD_WCB, VSS  Switched by the chip outside the block
======  ==================  ============  ======================================

The outputs of PD_WCB are isolated at the parent with a clamp value of 0,
under ``u_pwr_ctrl/part_iso`` active high, and the isolation is supplied from
VDD and VSS. The clamps are plain AND gates (``wcb_clamp``) in the RTL of the top,
so no isolation cell is to be inserted. The clamps of each partition take
``part_iso`` through one register placed next to that partition. The inputs of
PD_WCB come from the always-on top and have no isolation. There is no level
shifter, because both supplies are 0.7 V, and no retention, because the
partitions are reset after each power-on.

The power state table has the two states listed below. VDD is on in both, so
VDD_WCB must not be on while VDD is off.

=======  =========  =========  ===
State    VDD        VDD_WCB    VSS
=======  =========  =========  ===
run      ON, 0.7 V  ON, 0.7 V  0 V
wcb_off  ON, 0.7 V  OFF        0 V
=======  =========  =========  ===

11. Hand-off views
==================

``make views`` writes the views below for both levels from the databases of
the final repair round, and reads each one back in a fresh session. The
target fails if a view cannot be read, if the database, netlists or GDS
disagree with the DEF, if the abstract or a timing view of a level does not
match its ports, or if an extraction names a net that the netlist lacks or
leaves out a net that has loads. LEVEL stands for wcb_top or wcb_part.

==================  =========================================  ===================================================
View                Files                                      Source
==================  =========================================  ===================================================
Database and DEF    LEVEL.odb, LEVEL.def                       Final repair round
GDS                 LEVEL.gds                                  Merged GDS, the top's with the partition's
Abstract            LEVEL.lef                                  The partition's as the top reads it, the top's own
Timing views        LEVEL_slow.lib, LEVEL_typ.lib, ...fast     One session a corner, without input drivers
Netlists            LEVEL.v, LEVEL_physical.v                  Without, and with physical cells and supplies
Parasitics          LEVEL_slow.spef, ...typ, ...fast           Extracted from the database in each corner session
Constraints         LEVEL_func.sdc, ...shift, ...capture       Each mode as the timer reads it
Power intent        LEVEL.upf                                  As kept in the repository
==================  =========================================  ===================================================

The timing views are written without input drivers, so that the drivers of
the chip are timed against them. They rest on the typical-only memory models
at every corner, so their memory arcs are estimates. The extraction rules of
the kit hold a single model, so the three extractions of a level are the
same.

The views of the partition are needed only where the chip times or checks
the block down to its partitions, and elsewhere the views of the top hold
them. The drop maps of every rail are kept with the documents (section 12).

Release 1.0 hands over the views that ``make views`` wrote in run 83, from
a clean checkout with an empty build folder. The partition is signed off
and passes the release bars of the sign-off command (run 82). The top is
not signed off: its static drop stays open as an item of the sign-off
command (section 12), and every other check of the top passes.

12. Known limits and open items
===============================

The memories are the fake RAMs of the ASAP7 platform. Their Liberty views are
typical only and are derated by 10% at all corners, so the timing of paths
through a memory and all power and drop figures are estimates. They have no
layout either, so the GDS holds them as empty cells and DRC and LVS read them
as black boxes. The sign-off timing of the top rests on the partition
abstract, and the flat timing of both levels checks it. That check last ran
on the sign-off folders of run 83.

The items that stay open are listed below with their latest figures, from
the whole sign-off run 83 unless a row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 26 44 14 16

   * - Item
     - Figure
     - Limit
     - Run
   * - Top static drop
     - VDD 2.33%, VSS 2.58%, VDD_WCB 2.29%, each partition at the 142.9 mW of its own run; VDD 1.58%, VDD_WCB 1.23%, VSS 1.45% with the memories at the requirements' figures alone (``make ir-basis``, estimates)
     - 1.6% (2.4% in the requirements for VDD)
     - 80 to 83
   * - Flat timing of the top
     - setup -17.8 ps at crossbar pins of u_part1; hold -24.9 ps at the slow corner and -26.1 ps at the fast one at the top's own inputs in shift and capture, where sign-off passes
     - 0 ps
     - 80 to 83
   * - Memory models
     - typical only, derated by 10%, so memory timing, power and drop are estimates
     - 
     - every run

The flat timing takes the reference of the port budgets from the mean
arrival over every register, the partitions' included, while sign-off
counts the partitions by their timing views and takes the mean over the
top's registers. In shift and capture the test muxes clock the partitions'
registers 14 to 32 ps before the top's, so the flat reference lies at a
partition register. The top's own inputs then read that much less hold in
flat timing than at sign-off, and the crossbar inputs, whose registers move
with the reference, gain none. A chip that times the block flat in test mode
must take its reference at the top's registers (section 7.2).

The static drop of the top with the plan's bump array was measured in runs
80 to 83 with each partition at the 142.9 mW of its own run in the same
``make signoff``. VDD and VSS drop most at the clock buffers of the FIFO's
register files in the north band (2.33% and 2.58%), between the band's bump
row and the die's north edge, and VDD_WCB at ``u_part3`` (2.29%). The
partition's own drop, 0.63%, comes on top inside each partition. Four grid
designs were measured for VDD (floorplan document, section 5), where M8
held half of the drop; the last gives the north band's M8 straps of the
switched supply, which has no load there, to VDD, and took VDD from 2.85%
to 2.33% (record 58). The requirements allow VDD, which the top feeds
alone, 2.4% at the measured power; the limit holds it to the shared 1.6%.

The sign-off command takes each memory at the power of its Liberty view on
the workload (4.2, 8.2 and 4.2 mW for the 64x256, 64x64 and 64x21 views)
plus the requirements' figure for it (6, 2 and 1 mW), so the top's drop is
judged at 646.4 mW. The requirements take the memories at their figures
alone, 331.3 mW for the block and 76.4 mW for a partition, and the command
has no setting for that, so the item stays open as one of the command's.
``make ir-basis`` stands in with the command's own analysis engine on the
top's routed DEF: it matches the command's worst drop on the measured
basis (18.084 against 18.085 mV) and reads VDD 1.58%, VDD_WCB 1.23% and VSS
1.45% on the requirements' basis (runs 81 to 83, estimates; design checks
document, section 9a).
The drop maps of every rail of both levels are in ``doc/images``
(``ir_wcb_part_*.png`` and ``ir_wcb_top_*.png`` from run 83, drawn
over each level's die by ``checks/ir_map.py``). The top's VDD_WCB map shows
one square for each partition, because the sign-off command's file of that
net holds one pin for each partition and nothing else. The maps rest on the memories'
typical-only models and are estimates.

The DRC item that rested with the sign-off tool (M4.W.3 at the 96 nm M4
supply pins of the memories inside the partitions) shows no marker in the
top's runs 49 and 55, whose drc passes. The pad check of the design checks
document, section 9, still places any such marker on a memory supply pin.
