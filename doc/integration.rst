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

The partition is signed off (run 28, SIGNOFF PASS). The top is not (run 33,
SIGNOFF OPEN on slack and static drop), and section 12 lists what stays open.

2. Outline
==========

Both levels are rectangles with their core 1.08 um inside the die edge. Their
outlines are listed below.

========  =================  ==========  ===
Level     Die (um)           Area (um2)  Run
========  =================  ==========  ===
wcb_top   770.796 x 268.920  207,282     33
wcb_part  172.800 x 207.360  35,832      28
========  =================  ==========  ===

The top is divided into the regions below, in die coordinates with the origin
at the south-west corner (layout of run 31, signed in run 33).

=============  ==================  ============================================================
Region         Extent (um)         Contents
=============  ==================  ============================================================
west column    x 1.08 to 46.12     AXI4-Lite slave and registers, power controller, resets, MBIST controller, scan ports
south strip    y 1.08 to 9.18      Crossbar port buffers, ready clamps
partition row  y 9.18 to 216.54    u_part0 to u_part3 from west to east, 10.8 um channels
north band     y 216.54 to 267.84  Output clamps, flush scheduler, six FIFO register files, upward port, clk_core root
=============  ==================  ============================================================

The partitions are placed unturned (R0), with the lower-left corners listed
below (run 31).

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
run 31 lie, and the LEF abstract of the top gives the exact positions.

.. list-table::
   :header-rows: 1
   :widths: 8 24 7 7 32 18

   * - Edge
     - Ports
     - Pins
     - Layer
     - Rule
     - Run 31 (um)
   * - south
     - ``xb0_*``
     - 374
     - M5
     - under u_part0, from 36 um inside its west edge to 36 um inside its east edge
     - x 118.4 to 182.9
   * - south
     - ``xb1_*``
     - 374
     - M5
     - under u_part1, as above
     - x 301.8 to 339.4
   * - south
     - ``xb2_*``
     - 374
     - M5
     - under u_part2, as above
     - x 485.3 to 522.9
   * - south
     - ``xb3_*``
     - 374
     - M5
     - under u_part3, as above
     - x 632.9 to 706.6
   * - north
     - ``up_*``
     - 358
     - M5
     - anywhere
     - x 302.7 to 460.8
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
     - y 223.4 to 227.0
   * - west
     - clk_axi, rst_core_n
     - 2
     - M4
     - anywhere
     - y 230.0 and 10.3
   * - west
     - test_mode, scan_en, scan_clk, scan_in, scan_out
     - 75
     - M4
     - anywhere
     - y 2.0 to 230.2
   * - west
     - ``mbist_*``
     - 3
     - M4
     - anywhere
     - y 230.9 to 231.1

Each signal port except test_mode, scan_en and the clocks has one
BUFx4_ASAP7_75t_L at its pin, so a port has the same capacitance and drive in
all builds. The supply pins are the M9 straps of section 5.2.

3.2 Partition pins as the top sees them
---------------------------------------

The abstract of the partition has its signal pins on M5 along its south and north
edges. They are listed below in partition coordinates, with the positions of
the LEF abstract of run 26 (signed in run 28).

.. list-table::
   :header-rows: 1
   :widths: 8 30 7 7 30 18

   * - Edge
     - Ports
     - Pins
     - Layer
     - Rule
     - Run 26 (um)
   * - south
     - ``xb_*``
     - 374
     - M5
     - from 36 um inside the west core edge to 36 um inside the east one (x 37.1 to 135.7)
     - x 72.3 to 109.7
   * - north
     - ``fb_*``
     - 358
     - M5
     - 80 um at the middle of the edge
     - x 69.1 to 115.0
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
partition row at y 9.18 (run 31).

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

The bumps form one array at a 50 um pitch in both directions over the whole
die. The sites over the partition row carry VDD_WCB and VSS, alternating from
site to site, and the sites over the north band and the west column carry VDD
and VSS in the same way. About 12 sites fall over each partition, six for each
rail (specification, section 8.6). Each bump lands on a group of M9 straps of
its net.

The feed-point generator of the flow places the sites from the routed layout
and the bump pitch, and writes them into the sign-off configuration as the feed
points of the static drop analysis, so the analysis is fed where the bumps
stand. The drop figures of section 5.4 come from the earlier model of run 33,
in which each net had a bump every 50 um along each of its M9 groups over the
whole die, and they will change with the array.

5.2 Supply straps
-----------------

The grid of the top in the last recorded layout (run 31, signed in run 33) is
listed below, with the values that the grid script takes from the layout
settings of the top. Pitches are per net. The grid was built for the earlier bump
model of section 5.1, so its M9 groups follow that model.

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
     - 1.6
     - 8.1
     - outside the partitions, offset 2.7
   * - M9
     - VDD, VSS
     - groups of three 1.8 um straps 4 um apart
     - 50
     - VDD groups 25 um from the west core edge, each VSS group 25 um east of a VDD group
   * - M9
     - VDD_WCB
     - groups as above
     - 50
     - 12.5 um east of each VDD group

Over a partition the M8 straps of the top cross the M7 supply pins of the
partition and feed them every 5.4 um of each net. Outside the partitions the
VDD_WCB straps on M8 join the four partitions to each other. Vias between M6
and M7 are cut at a 0.078 um pitch and between M8 and M9 at 0.114 um.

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
add on VDD_WCB and VSS. The measured drops are listed below. They rest on the
typical-only memory models and are estimates.

========  =======  =====  =====  ===
Level     Rail     Drop   Limit  Run
========  =======  =====  =====  ===
wcb_part  VDD_WCB  0.64%  0.8%   28
wcb_part  VSS      0.62%  0.8%   28
wcb_top   VDD      3.38%  1.6%   33
wcb_top   VSS      1.83%  1.6%   33
wcb_top   VDD_WCB  2.56%  1.6%   33
========  =======  =====  =====  ===

The power that sign-off measured on the workload run is 142.4 mW for each
partition (run 28) and 643.2 mW for the whole block (run 33), both estimates.
The drop maps of both levels and all rails are kept with the documents
(runs 28 and 33).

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
only allowance for skew and jitter between them. The block delays its clk_axi
tree to the mean arrival of clk_core at the core registers.

test_mode selects scan_clk at both clock muxes of the top. scan_clk is used
in shift and capture only, so it has no timing relation to the functional
clocks.

7.2 Reference of the port budgets
---------------------------------

The external delays of section 7.3 count from a reference register clocked at
the mean arrival of the clock of the port at the registers of the level, not from
the clock pin. The chip must therefore time the block as a sink whose clock
insertion delay is that mean arrival. At the top it lay 580 to 640 ps after
the clk_core pin in functional mode and 800 to 880 ps after the scan_clk pin in
test mode (runs 26 to 33, record of runs 22 to 32, section 4).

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
and the partition. In the partition signed in run 28 the split is as listed
below, with 20 ps of uncertainty inside. The open setup and hold items of the
top at the partitions' crossbar pins (section 12) come from this split.

=============  ================  ====================  ===========================
Partition pin  Delay at the pin  Inside the partition  Left to the top
=============  ================  ====================  ===========================
xb_* inputs    input 370 ps      276.7 ps              40 ps after the port
xb_ready       output 340 ps     306.7 ps              40 ps before the port
north inputs   input 333.4 ps    313.3 ps              333.4 ps from its flip-flop
north outputs  output 333.4 ps   313.3 ps              333.4 ps to its flip-flop
=============  ================  ====================  ===========================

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
listed below, with the lengths that the scan check found on the placed
netlists of the layouts signed in runs 28 and 33 (record of runs 22 to 32,
section 7).

=======  ======  =================  ==================  =======
Level    Chains  scan_in, scan_out  Flip-flops a chain  Supply
=======  ======  =================  ==================  =======
u_part0  8       0 to 7             2,330 or 2,331      VDD_WCB
u_part1  8       8 to 15            2,330 or 2,331      VDD_WCB
u_part2  8       16 to 23           2,330 or 2,331      VDD_WCB
u_part3  8       24 to 31           2,330 or 2,331      VDD_WCB
wcb_top  4       32 to 35           303 or 304          VDD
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
inverts the shifted data when its length is odd, as the scan check found for
all 36 chains. The partition chains pass the clamps of the top on their way to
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

``make views`` builds the views below for both levels from the final
repair-round databases and adds the UPF of both levels. Each Liberty view is
written in a separate session, from constraints without driving cells, so
that the drivers of the chip are timed against it.

=======================  ======  ==================================  ============================================
View                     Levels  Corners or modes                    Note
=======================  ======  ==================================  ============================================
Layout database and DEF  both                                        Final repair round
GDS                      both                                        The top merged with the GDS of the partition
LEF abstract             both
Liberty                  both    slow (SS), typical (TT), fast (FF)  Memory arcs from typical-only models
Verilog netlist          both                                        With and without physical cells
SPEF                     both    slow, typical, fast
SDC                      both    func, shift, capture                As the timer reads it
UPF                      both                                        As kept in the repository
=======================  ======  ==================================  ============================================

The views of the partition are needed only where the chip times or checks
the block down to its partitions, and elsewhere the views of the top hold
them. The drop maps of section 5.4 are kept with the documents.

12. Known limits
================

The memories are the fake RAMs of the ASAP7 platform. Their Liberty views are
typical only and are derated by 10% at all corners, so the timing of paths
through a memory and all power and drop figures are estimates. They have no
layout either, so the GDS holds them as empty cells and DRC and LVS read them
as black boxes. The sign-off timing of the top rests on the partition abstract,
and the flat timing of both levels checks it.

The items that stay open in the sign-off list (``signoff/pending``) are listed
below, one sentence each.

=========================  ============================================================
Item                       Status
=========================  ============================================================
flow-wcb_part-cts-setup    Setup after the clock tree is -16.2 ps on placement wires, and the repair round ends at +6.9 ps (run 26).
flow-wcb_part-route-setup  Global routing reads -3.5 ps of setup on estimated wires (run 26).
flow-wcb_part-final-setup  Detailed routing reads -10.0 ps of setup on the extraction, and the repair round that follows ends at +6.9 ps (run 26).
flow-wcb_top-place-setup   Placement met setup at +21.9 ps in the build of run 30, and the item stays because the top places within a few tens of ps of zero.
flow-wcb_top-cts-setup     Setup after the clock tree is -11.4 ps (run 30).
flow-wcb_top-cts-hold      Hold after the clock tree met at +2.2 ps in the build of run 30, and the item stays because it is within a few ps of zero.
flow-wcb_top-route-setup   Global routing reads -25.8 ps of setup (TNS -1,097 ps) on the crossbar inputs into the partitions (run 30).
flow-wcb_top-route-hold    Hold at global routing met at +3.5 ps in the build of run 30, and the item stays because the routed clock wires move it by a few ps.
flow-wcb_top-final-setup   Detailed routing reads -27.9 ps of setup on the extraction, and the repair round that follows ends at -21.2 ps (run 31).
flow-wcb_top-final-hold    Detailed routing reads -9.2 ps of hold, and the repair round that follows ends at +12.1 ps (run 31).
flow-wcb_top-eco-setup     The repair round ends at -21.2 ps of setup (TNS -3,284 ps, run 31), which sign-off reads as -32.0 ps on flush beats into the FIFO and on the crossbar pins of the partitions (run 33).
flat-func-slow-setup       Flat timing of both levels reads -29.7 ps of functional setup at the slow corner, from xb2_valid into the enables of the clock gates in u_part2 (runs 28 and 33).
flat-func-slow-hold        Functional hold at the slow corner met at +23.5 ps (runs 28 and 33), and the item stays because hold at the outputs of the upward port has moved by tens of ps between builds.
flat-func-fast-setup       Functional setup at the fast corner met at +104.5 ps (runs 28 and 33), and the item stays because the repair of the top has moved it by tens of ps between builds.
flat-func-fast-hold        Functional hold at the fast corner met at +6.9 ps (runs 28 and 33), and the item stays because it is within a few ps of zero.
flat-shift-slow-hold       Shift hold at the slow corner is -19.8 ps on the crossbar inputs into the partitions, the window that the sign-off of the top also shows (runs 28 and 33).
flat-shift-fast-hold       Shift hold at the fast corner is -43.8 ps on axil_awready and axil_wready, whose port reference on scan_clk is derated over its whole depth (runs 28 and 33).
flat-capture-slow-hold     Capture hold at the slow corner is -19.8 ps, for the same cause as in shift (runs 28 and 33).
flat-capture-fast-hold     Capture hold at the fast corner is -43.8 ps, for the same cause as in shift (runs 28 and 33).
wcb_top:slack              Sign-off reads -32.0 ps of functional setup at the slow corner and -19.7 ps (slow) and -21.7 ps (fast) of hold in shift and capture at the crossbar pins of the partitions, because the 5% derates on a port reference clocked 580 to 880 ps deep take more than the 40 ps that the split of section 7.3 leaves the top (run 33, on the partition abstract).
wcb_top:ir                 Static drop is 3.38% on VDD and 1.83% on VSS at the FIFO register files and 2.56% on VDD_WCB along the M9 columns between bumps, against 1.6% (run 33, estimate).
wcb_top:drc                The deck flags M4.W.3 on the via pads over the 96 nm M4 supply pins of the memories, which have no layout around them, and the pad check of the design checks document, section 9, places each such marker on a memory pin (20 markers in run 21, none in the 422 windows of run 33).
=========================  ============================================================
