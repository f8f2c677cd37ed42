======================================================
Runs 34 to 46: crossbar inputs, clock trees, bump array
======================================================

1. Purpose
==========

After run 33 the partition was signed off and the top was open on setup in
functional mode (-32.0 ps), hold in shift and capture (-21.7 ps) at the
partitions' crossbar input pins, and static drop. These runs remove the
crossbar pins from the partition's clock-gate enables, split the crossbar
budget again, make both clock trees shallower, repair test-mode hold in the
repair round, and feed the top from one bump array as the plan's floorplan
section gives it. Both levels were rebuilt from synthesis. The partition
was signed off again (run 44); the top's whole run was not made.

2. Causes and changes
=====================

The worst path of flat timing (runs 28 and 33) ran from ``xb2_valid`` into
the enables of ``u_part2``'s clock gates. Synthesis had gated the 330-bit
crossbar input register with ``xb_valid & xb_ready`` and the beat output
register with ``fg_send``, both ports. The input register now loads on the
registered ready alone, which is safe because a cycle with ready high
always frees the register (assertion ``ready_frees_input``), and the beat
register loads in every READY and SEND cycle of the flush engine. No cycle
moved: the bench passes every run with the flush latency at 13 cycles, and
no clock-gate enable of the synthesized partition is reached from a port
(563 gates checked, commit 315cb65).

A trial top (run 34's partition) then missed setup by 30.7 ps from
``u_part3/fq_occupancy[5]`` to ``u_regs.rdata_q[29]``, about 700 um across
the die in one period. The register block now reads a clk_core copy of the
counts, one cycle older (commit b0a378c).

The partition's crossbar share was set from the measured input path. At
480 ps the path held the input buffer and three hold buffers, about 85 ps at
the slow corner, and missed by 20 ps (run 34). At 440 ps the ready path from
``xb_valid`` missed by 4.4 ps, from a register that the tree clocks about
50 ps before the mean (run 37), so ``xb_valid`` counts from 420 ps.

=============  ==============  =================  ===================
Pins           Delay at pin    Partition inside   Top's south strip
=============  ==============  =================  ===================
xb_* inputs    440 ps          206.7 ps           110 ps
xb_valid       420 ps          226.7 ps           90 ps
xb_ready       400 ps          246.7 ps           100 ps
=============  ==============  =================  ===================

3. Clock trees
==============

Trials of the tree stage on run 34's placement (mean insertion at the slow
corner, estimated wires) are listed below. The larger clusters were kept.
ICGx4 gates in place of ICGx1 cut the insertion by 12 ps more, but the
routed partition with them ended 2 to 20 ps worse on the line match's
clock-gate enables, so the partition keeps ICGx1.

=====================================================  ==========  ========
Tree                                                   Insertion   Buffers
=====================================================  ==========  ========
24 registers within 40 um (run 26's)                   263.9 ps    1,618
40 within 50 um                                        253.7 ps    1,051
40 within 50 um, ICGx4 gates                           241.9 ps    1,061
40 within 50 um, ICGx4, BUFx24 root and buffers        250.3 ps    1,136
=====================================================  ==========  ========

At the top, trials on run 33's placement gave the core registers a mean of
539.4 ps with ICGx4 partition gates and 517.5 ps with BUFx24 at the root and
on the trunks, which the flow now uses. Larger clusters and stronger
scan_clk trunk buffers made it later (539.0, 833.4 and 806.8 ps against
792.8 ps for the test clock), so those stay. The arrivals of the signed
layouts, from ``make clock-report`` (``checks/clock_tree_report.tcl``), are
listed below in ps.

===========================  ==========  ==========  ==========  ==========
Registers                    func SS     func FF     shift SS    shift FF
===========================  ==========  ==========  ==========  ==========
partition (run 43)           259.3       160.1       259.3       160.1
top core (run 46's layout)   535.8       339.0       817.6       528.0
top AXI (run 46's layout)    502.0       300.5       -           -
partitions at the top        542 to 553  337 to 350  832 to 844  534 to 547
===========================  ==========  ==========  ==========  ==========

The partition clock pins arrive at 292.3 to 303.9 ps (slow). The mean
arrival is thus about 540 ps in functional mode, 60 ps less than in run 33,
but not the 400 ps that a shallow design would have. A partition's clock pin
sits in the middle of its north edge and its farthest register about 290 um
away, which takes six stages of about 40 ps, and the trunk to the farthest
partition pin is 340 um long.

4. The crossbar window
======================

At the partitions' crossbar pins, setup in functional mode at the slow
corner and hold in test mode at the fast corner pull the same paths both
ways. On the trial top of run 34's partition the two missed together, by
10.1 ps (``xb3_data`` into ``u_part3``) and 24.0 ps (``xb0_data`` into
``u_part0`` in shift), so no delay in the strip can meet both. The tree is
balanced at the slow corner, and at the fast corner the partitions'
registers arrive up to 35 ps after the top's mean, because the top's core
registers are delayed by a chain of small buffers while the partition pins
hang on long wires; the 5% derates on the unshared depth come on top.

Three repairs of test-mode hold were tried on the partition views of run
39. In the test modes' own constraints the repair padded each crossbar input
with seven hold buffers and took functional setup to -80.3 ps; with the
crossbar inputs held out it took the AXI and credit paths to -15.4 ps. With
every input at the mean arrival and functional setup in view, as the flow
now does, the round ended at -24.3 ps on that partition and at +3.9 ps on
run 43's.

5. Bump array and top grid
==========================

The sign-off sources had put a bump of each net in every 50 um cell. They
now come from one array of 75 sites (``flow/power_sources.py``). Three grids
were measured on a trial top with the partitions' power at zero, so only
``VDD`` is complete; the floorplan document (section 5) lists them. ``VDD``
went from 5.18% to 2.97% and 3.04%, and M8 held half of the drop.

6. Builds
=========

The stage slacks of each build are listed below, in ps at the slow corner,
from the flow's reports.

=====  ========  ===========================================  ======  ======  ======  ======  ==============
Run    Level     Change                                       Place   Tree    Route   Final   Repair round
=====  ========  ===========================================  ======  ======  ======  ======  ==============
34     wcb_part  new input register, 480 ps split             +4.1    -23.1   -10.4   +1.7    -20.0 / +9.1
35     wcb_part  440 ps split                                 -8.5    -17.5   -17.8   -15.3   -4.4 / +11.0
36     wcb_part  test-mode hold in its own constraints        -8.5    -17.5   -17.8   -15.3   -26.5 / +11.2
37     wcb_part  setup repaired after it                      -8.5    -17.5   -17.8   -15.3   -4.4 / +11.2
38     wcb_part  xb_valid at 420 ps                           +16.1   -10.4   -54.9   -50.2   -9.3 / +11.0
39     wcb_part  second repair round                          +16.1   -10.4   -54.9   -50.2   -6.0 / +11.0
40     wcb_part  ICGx1 gates, clusters of 24 within 40 um     +16.1   -21.6   -37.3   -36.1   -15.6 / +10.5
41     wcb_part  ICGx1 gates, clusters of 40 within 50 um     +16.1   -15.1   -14.2   -8.1    -4.3 / +10.3
42     wcb_part  run 41 in the build folder                   +16.1   -15.1   -14.2   -8.1    -4.3 / +10.3
43     wcb_part  repair round's hold margin 6 ps              +16.1   -15.1   -14.2   -8.1    +1.5 / +7.5
45     wcb_top   repair round on run 43's views, earlier      +27.6   +10.1   -3.3    -35.3   +3.9 / +10.4
                 stages on run 42's
46     wcb_top   all stages on run 43's views                 +31.0   +12.7   -21.3   -75.9   -5.2 / +9.8
=====  ========  ===========================================  ======  ======  ======  ======  ==============

Run 45's repair round read run 43's views while its earlier stages had been
built on run 42's, which a build from the committed files does not repeat.
Its sign-off timing (``--only slack``) was -11.5 ps setup
(``mbist_start`` into ``u_mbist.pin_q``, past a BUFx2 with 120 ps of slew)
and -30.0 ps hold in shift at the fast corner. Run 46 also strengthens weak
buffers on paths within 30 ps and gives scan inputs that miss hold in shift
buffers of their own (none were needed in the round's own timing). Its
sign-off timing was -18.0 ps setup (557 endpoints, all but a few at the
partitions' crossbar and beat pins) and -25.2 ps hold in shift and capture
at the fast corner (919 endpoints), as listed below by partition.

============  ================  ==================  =================
Pins of       func SS setup     shift FF hold       Sum
============  ================  ==================  =================
u_part0       -8.6              -15.5               -24.1
u_part1       -18.0             -0.6                -18.6
u_part2       -15.8             -9.5                -25.3
u_part3       +1.9              -25.2               -23.3
top's own     -10.8             -24.7               -35.5
============  ================  ==================  =================

Each partition's pins miss both ways together by 19 to 25 ps, so moving a
partition's clock pin by a balance buffer (about 25 ps) only shifts the
miss from one side to the other. The top's own misses are the flush beats
into the FIFO and the upward port (setup) and paths from the AXI registers
to core registers in test mode (hold), which hang on the two clock muxes.

Runs 36 to 39 took the partition's test-mode inputs at 20 ps in their own
budgets, which moved the padding to the top's strip; run 40 on returned to
0 ps. Run 38's synthesis read the new budget and gave another netlist, so
its later stages differ from run 37's.

7. Sign-off and rebuild
=======================

Run 44, the partition's whole run on run 43, ended in SIGNOFF PASS (28 pass,
6 not applicable): setup +0.80 ps, hold +2.83 ps, static drop 0.63%, power
142.8 mW (estimate). Its first attempt stopped at the gate-level run of
test=power on the final netlist: the scheduler's reservation check had no
stop in test mode, where the partitions shift scan data into the
candidates; the check now stops there (commit "Stop the scheduler's reservation checks in test mode").

A clean clone of commit 0c746d0 rebuilt the partition's repair round byte
for byte, and its top differed from run 46, whose synthesis had read run
42's partition view. Run 48 rebuilt the top here from synthesis and matched
the clone's DEF byte for byte (md5 b54e97e0...): -6.0 ps setup and +9.7 ps
hold after its repair round. The clone's continuous integration failed on
the top's clock tree stage (-1.6 ps, not then listed); the rows now follow
run 48. Its whole sign-off run, flat timing and IR maps of both rails were
not made in this session, so run 46's sign-off slack stands for the top.
