==========================================================
Runs 14 and 15: top with a pair merge and placed stages
==========================================================

1. Purpose
==========

Run 13 changed the floorplan, the clock and the placement of the top in one
step and lost on every count. These runs start again from the committed flow
and add one justified change at a time, judged at global route with the
congestion map and the placed picture. The partition views are those of the
routed partition after its repair round, in which the partition's own
insertion delay is 276 ps at the slow corner.

2. Results
==========

Setup is at the slow corner and hold at the worse of the two corners, in ps.
Each step keeps the changes of the steps above it.

==============================================  ===========  ===============  ================  ===============
Step                                            Placement    Clock tree       Global route      Congested gcells
==============================================  ===========  ===============  ================  ===============
Committed flow (run 14)                         -23.2        -263.4, +1.1     -583.6, -6.2      8,117
North band 190 rows, FIFO gaps 20 and 40 um     -279.8       -320.1, +0.0     -370.9, +1.2      1,686
Pair merge, gate enable stage, clk_axi delayed  -325.2       -406.5, +3.4     -476.6, +8.5      1,343
Port stages placed by rule, placement again     +23.2        -52.4, +0.0      -182.5, +7.3      3,007
Placement density 0.45                          +26.8        -55.5, +0.0      -94.3, +0.9       815
FIFO row at the north edge, partition pins      +21.0        -47.2, -0.0      -135.6, -16.6     694
Six isolation copies for the beat               +26.0        -24.8, +4.8      -91.7, +5.3       122
Chains end on clk_core registers (run 15)       +26.2        -44.8, -0.0      -118.1, -36.1     1,271
==============================================  ===========  ===============  ================  ===============

Clock tree and route figures are setup WNS and hold WNS. The TNS of run 15
is -239.0 at the clock tree and -29,951 at global route. Hold repair added
1,448 buffers at the clock tree and 5,435 on global routes, 4,677 of them in
the north band around the FIFO row.

The last step changes only the order of two flops in a chain, yet it moved
the result at global route by 27 ps and 1,149 congested gcells, because the
timed placement after the stitching starts from another netlist. Differences
of that size between the steps above are within this spread. The last step
is kept because the early sign-off run fails without it (section 3).

Four further trials were not kept. A placement density of 0.35 gave -47.6
and -103.0 at global route, but 1,785 and 1,493 congested gcells. Without
the buffers in front of the partition pins, run 15 reached -127.0 and 613
congested gcells. With the partition pins set 60 ps past the latest, to
allow for the core tree's gain on global routes, the clock tree met setup
(+19.9) and global route reached -85.9 with 467 congested gcells, but hold
repair added about 8,900 buffers. With
the FIFO files clocked one tree level ahead of their registers, hold repair
added 452 and 5,204 buffers, and global route reached -94.3 with 916
congested gcells.

3. Causes and fixes
===================

The congestion of run 14 lay entirely around the FIFO row, whose 28 um files
left 5 um of the 38 um band above and below them and 8 um between them for
about 200 pins each. The band was raised to 190 rows (51.3 um) and the gaps
between files to 20 um, with 40 um in the middle for the two facing pin
edges. The row was then moved to 8 rows below the north core edge, so that
the beat wires that pass it have 21 um of free rows below instead of two
strips of 11 um. A placement density of 0.45 spread the logic at the FIFO,
where the map showed it packed against the pin edges.

The four beats are merged in pairs. Partitions 0 and 1 are merged beside
each other and so are 2 and 3, and the two pair words, kept apart from
synthesis, meet at the FIFO. Only one beat bus then enters each half of the
FIFO row.

The clock tree delays the top's core registers to the partitions'
registers, which run 13 had built by hand. Three paths were left that the
tree cannot serve:

- The AXI registers were clocked at about 200 ps against 560 ps for the core
  registers. Buffers at the clk_axi port now delay that tree to the core
  registers' mean arrival (13 buffers, 249 to 559 ps). This removed the
  failures from the FIFO pointers and partition occupancies into the AXI
  read data register.
- The partition clock gates are clocked about 370 ps before the core
  registers, so the enable from the power controller, 650 um away, missed by
  up to 550 ps. The enable now passes a register per partition, placed next
  to the gate, as the other controls do. The power controller clears it one
  step earlier, so the gates still close in the same cycle. The partition
  clocks start one cycle after WAKE is entered, and the reset is still held
  at the pins until w+16.
- The stage of each ready clamp and the port reset synchronizer were placed
  up to 400 um from their port (-280 ps at placement). They are now placed in
  the south strip under the ready pin, and the logic next to them is placed
  again with them held.

Each partition's isolation register drove about 470 clamps, and its paths
to the FIFO missed by up to 128 ps at global route, 400 ps of it in buffers.
The beat clamps now take six copies per partition, one per FIFO bank.

With the new placement the chain on scan_in[32] began on an AXI register,
and the early sign-off run failed with "clk_core to clk_axi: no bound on the
paths to u_regs.rdata_q[23]$_SDFFE_PN0P_/SI", because the scan ports are
timed on clk_core with their setup paths false. Chains of the top now begin
and end on clk_core registers. The early sign-off run on the placement of
run 15 passes.

4. Clock arrivals
=================

The mean clock arrivals of run 15 are listed below in ps, midway between
early and late at the slow corner. The partitions' registers are the pin
arrival plus the 276 ps of insertion in the partition view.

============================  ===========  =============
Sinks                         Clock tree   Global route
============================  ===========  =============
Core registers (1,138)        594          704
AXI registers (88)            602          597
Partition pins                304 to 316   344 to 403
Partition registers           580 to 592   620 to 679
Partition clock gates         210 to 250   234 to 328
============================  ===========  =============

At the clock tree the core registers meet the partitions' registers within
14 ps, and the core registers span 585 to 637 ps. The clk_axi tree took 17
buffers (196 to 600 ps) and u_part3's pin two (266 to 316 ps). On global
routes the core tree, about 16 buffers deep, gains 110 ps, the partition
branches 30 to 90 ps, and the clk_axi tree none.

5. Remaining failures
=====================

The worst ends of run 15 at global route are listed below, as the tool's
report of failing paths gives them.

====================================  =======  ======  ==============================================
End                                   Slack    Skew    Cause
====================================  =======  ======  ==============================================
u_part3/fg_send from u_sched          -128.6   -415.5  Core registers late against u_part3's pin
u_part3/xb_valid from xb3_valid       -119.2   -429.1  Core registers late against u_part3's pin
u_fifo bank 5 wdata from u_part0      -118.9   +300.3  338 um, 11 buffers of 430 ps
u_up_port.up_data from u_part0        -110.3   +264.6  248 um, 8 buffers
u_up_port.up_poison from beat_source  -108.9   -9.3    51 um, 11 buffers of 380 ps
====================================  =======  ======  ==============================================

One step earlier, with the six isolation copies, the path from u_part0 to
up_data had nine BUFx2 hold buffers on the west pair word, 265 ps in all.

Both main failures come from the core tree gaining 20 to 80 ps more than the
partition branches on global routes. The crossbar input budget counts from
the core registers' mean arrival, and the partition needs the input 18 ps
after its pin clock, so the core registers may be at most about 300 ps later
than a partition pin. On global routes they are 300 to 360 ps later, and the
late and early derates add about 60 ps to that. The same shift makes the
beats from the partitions short for hold at the FIFO files and the output
register, and hold repair puts its buffers on the pair words, which also
carry the slowest beats, those of u_part0 and u_part3. Moving the partition
pins or the FIFO clocks against it (section 2) traded one failure for the
other. The cure is a tree whose branches to the core registers and to the
partitions are built alike, so that they scale alike. The congested gcells
are single-track overflows in the band below the FIFO row. Hold at the FIFO
files also still fails by 36.1 ps, from u_part2 into bank 4, at the fast
corner.

6. Not checked
==============

Detailed routing was not run, since neither aim was reached. The RTL
changes passed the testbench (16 of 16 items, flush latency 13 cycles). The
floorplan check and the early sign-off run passed on the placement of
run 15. Equivalence of the new
netlist was not checked. The partition was taken through placement, clock
tree and global route again with the changed stitching and clock tree
scripts, and its databases, netlists and reports came out byte for byte as
before.
