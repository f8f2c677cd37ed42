=================================================================
Runs 22 to 32: top clocks, test clock, upper grids and sign-off
=================================================================

1. Purpose
==========

Run 21, the top's first whole sign-off run, left setup at -79.7 ps in
functional mode, hold at -0.40 ns and port skew at 0.88 ns in shift and
capture, static drop of 7.66% (VDD), 6.10% (VSS) and 5.01% (VDD_WCB)
against 1.6%, a partition assertion firing in the top's gate-level run, and
20 DRC markers. The partition's own run 20 was open on its drop (0.89% and
0.97% against 0.8%). These runs trace each miss to its cause and put the
fixes that the reports justify into the flow, one build at a time.

Every build ran on four threads. Runs 22 and 26 built both levels from
synthesis; runs 23 to 25 and 27 built the top alone on run 22's or run 26's
partition. Slack figures of the flow are the repair round's own report;
sign-off figures come from ``signoff run`` with ``--only slack`` (and
``clocks`` where named) on that build.

2. Causes found
===============

Partition clock pins. The top balanced each partition's clock pin to its
core registers on placement and global-route estimates. On the extraction of
run 21 the partitions' registers stood 20 to 90 ps later than the top's core
registers, so the flush beats out of the partitions lost that much setup and
the crossbar inputs into them gained hold buffers. The repair round now
balances the pins once more on the extraction, taking whole pad steps out of
each pin's chain (run 22: two to three 25 ps buffers a pin).

Global-route estimates of the clock. With the tree builder's wider rules on
the upper levels of the top's tree, global routing estimated those nets at
about twice their extracted capacitance: the net of the core tree's first
buffer read 53.8 fF on the global routes and 28.5 fF extracted, and the core
registers 627 ps against 494 ps. Hold repair on the global routes then put
up to twelve hold buffers on clk_axi to clk_core paths that the extraction
does not need. The tree's nets now keep the default rule (run 23 on):
the detailed route's setup went from -106.9 ps (run 22) to -30.7 ps
(run 23).

Test clock. The tree builder had copied the clk_axi mux fifteen times to the
leaves of a tree built ahead of it, so scan_clk reached the AXI registers
about 0.9 ns before the core registers. The top's clock muxes are now single
cells at the roots of their trees, and the clk_axi pads follow the mux. The
placement's repair had strung ten BUFx2 along scan_clk, 700 ps from its pin
to the core mux; a trunk of six BUFx12f every 80 um takes their place, and
buffers in front of the clk_axi mux's test input bring the AXI registers to
the core registers in test mode (run 25: from 625 and 842 ps to 840 and
842 ps). The first synchronizer stages, which take the asynchronous inputs
as data in test mode, missed hold by up to 64 ps in shift (run 26); the
repair round now puts three hold buffers in front of each (run 27).

Partition assertion in gate-level runs. In test=power the top's netlist
shifts while the partitions run as RTL, and the flush scheduler's scrambled
state reached a partition as a grant for an entry that had none, which its
flush_eligible assertion takes for a fault. The partition's checks now stop
while test_mode is high and start again after eight reset cycles; the
netlists are unchanged (the partition's synthesis output is the same file
byte for byte). signoff --only gatesim on run 21's top then passed all its
runs.

Supply grid. Static drop is linear in the layers' resistance, so each layer's
share was read by setting it near zero in copies of the sign-off IR script
on the same layout and power:

==============================  ======  ======  =======
Run 22 layout, run 21 power     VDD     VSS     VDD_WCB
==============================  ======  ======  =======
as built                        4.88%   3.36%   2.74%
M5 near zero                    3.58%
M6 near zero                    2.63%
M7 near zero                    2.59%
M8 near zero                    2.78%                   2.14%
M9 near zero                                    0.94%
==============================  ======  ======  =======

The top's M8 carries only supply, so its straps were made denser: over the
partitions each net every 5.4 um, which also feeds each partition M7 strap
every 5.4 um, and elsewhere VDD and VSS every 5.4 um. The rules allow no M9
strap over 2 um, so each M9 column became a group of 1.8 um straps; the grid
generator leaves out a strap of the same net 3 um or less from another
(run 22 kept two of four), so the groups are three straps 4 um apart. M5
straps every 1.62 um over the FIFO register files reach their thin M4
supply pins. In the partition the drop sat at the memories' M4 pins and the
M5 above them (M4 near zero: 0.62%, M5 near zero: 0.58%, from 0.85% on
VSS), so its M5 now comes every 1.35 um over the memories.

3. Builds
=========

=====  =====================================================  ===========  ==========  ===========  ==========
Run    Change                                                 Repair       Repair      Sign-off     Sign-off
                                                              round WNS    round TNS   setup func   hold test
=====  =====================================================  ===========  ==========  ===========  ==========
22     pins balanced on the extraction, clk_axi mux at its    -13.3        -209        -17.9        -152
       pin, no mux copies, denser top grid, partition
       checks stop under test_mode
23     as 22, default rule on the clock nets                  -62.7        -299        -35.1        -221
24     as 23, test clock balanced at the clk_axi mux,         -31.9        -73         -42.6        -65
       second repair round, repair round's area price
25     as 24, scan_clk trunk, denser M8, three M9 straps      -67.1        -7,492      -65.3        -22
26     as 25, whole pad steps only, M8 VDD and VSS only,      -16.8        -531        -13.7        -64
       partition M5 over memories
27     as 26, hold buffers at the first synchronizer stages   -16.9        -532        -13.8        -34
=====  =====================================================  ===========  ==========  ===========  ==========

All in ps. Every build routed with no router violations. Run 24 also built
the default clock rule beside run 23's (-58.0 ps, TNS -333 ps), which is why
runs 25 on keep the default rule. In run 25 the pads taken out of the
partition pins gained 24 ps more than their share of the chain, and the
crossbar inputs missed setup; from run 26 only whole steps go. The test
hold of runs 22 to 24 was on AXI outputs and clk_axi to clk_core paths, and
from run 25 on it is at the partitions' crossbar input pins.

A further trial on run 27 put M6 and M7 straps of VDD and VSS every 2.7 um
over the FIFO register files, where the VDD drop sits. Its repair round ended
at -85.1 ps, on a flush beat from u_part0 into the upward port that now ran
through weak slew buffers, so it was not taken; its drop was not measured.

The partition's own repair round in run 26 ended at +6.9 ps setup and +9.9 ps
hold with no router violations, and its drop with the top's denser M8
feeds and its own denser M5 was 0.64% on VDD_WCB and 0.62% on VSS
(signoff --only ir on run 26, estimate).

4. The crossbar input window
============================

From run 26 on, the top's remaining timing misses sit at the partitions'
crossbar input pins: setup in functional mode at the slow corner (-13.8 ps,
600 endpoints) and hold in shift and capture (-33.8 ps at the slow corner,
-27.5 ps at the fast one). They miss on both sides at once, so no placement
of the partition clock pins or of hold buffers mends both. The budget split
gives the top 40 ps between the crossbar pin and the partition pin. Port
budgets count from a reference register at the mean clock arrival, 580 to
640 ps deep in functional mode and 800 to 880 ps in test mode, and the 5%
derates act on that whole depth, since the reference and the capture share
no clock path that the timer could take back. That costs about 30 ps in
functional mode and more in test mode, beyond the 40 ps. Closing it needs
either a new budget split with the partition (a larger share for the top's
strip) or a shallower clock tree at both levels, and neither is done here.

5. Top grid and repair round after run 27
=========================================

Run 26 had left the switched supply out of the top's M8 straps outside the
partitions. Each partition was still fed by its own M9 columns, but the
four were no longer joined, and the top's whole sign-off run 29 failed its
grid check on it ("337 pins and shapes are cut off: u_part1/VDD_WCB,
u_part2/VDD_WCB, u_part3/VDD_WCB"); that run was stopped there. The layout
tool had warned of it at the floorplan of runs 26 and 27 (three parts of
VDD_WCB cut off from the main part), and run 25's floorplan had no such
warning. Run 30 put the switched supply back on those straps, all three nets
every 8.1 um, and its floorplan gave no warning.

Run 30's repair round ended at -57.1 ps (TNS -3,038 ps), on flush beats that
ran through BUFx2 repair buffers with 100 to 124 ps of slew. The round's
own new nets have no extraction, so it saw them as fast. Run 31 is run 30's
repair round again, now estimating those nets from the placement, reading
the extraction again for the rest, and making each BUFx2 or BUFx3 on a path
within the setup margin with more than 60 ps of slew a BUFx6f: 129 buffers,
-21.2 ps (TNS -3,284 ps), hold +12.1 ps, no router violations. Its sign-off
timing (run 32) is -32.0 ps: the top's results move by tens of ps between
builds that differ little.

Run 31's repair round had been run outside make, without the layout hook,
so at the layout tool's own price of speed. A clean clone of the committed
flow (the CI trial of commit b05bce8, with the hook's price of a hundred at
that round) ended it at -31.3 ps. The hook now leaves the top's repair
round at the tool's own price, and that round, run again through the hook
from the clean build's detailed route, wrote a DEF identical to run 31's
(md5 fb6e1c2e...). The clean build's top detailed route (final.odb) and
partition repair round (eco.def) were byte for byte those built here.

Run 32, the top's first whole run on run 31, was stopped after its IR check:
it had started while the partition's run 28 was still writing its folder,
took each partition's power as 0 W, and so passed VDD_WCB at 0.00%. Run 33
is the same run started again once run 28 had finished.

6. Sign-off runs
================

Run 28 is the partition's whole sign-off run on run 26 (4,538 s on twelve
threads, ``--record``). Its verdict::

    SIGNOFF PASS wcb_part: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record

Setup slack is +12.96 ps and hold +9.59 ps over every mode and corner (54 of
54 slack items), the static drop 0.64% on VDD_WCB and 0.62% on VSS against
0.8% (estimate: typical-only memories), power 142.4 mW. The deck ran on 76 of
378 windows and found no marker outside the classes that stock blocks break;
it reads the memories as their LEF pins. The timing audit of clocks, sdc,
constrained and exceptions ended after about 75 minutes, within the doubled
limit. The one surviving mutant is the pending-count bit listed in the
checks document, section 10.

Run 33 is the top's whole sign-off run on run 31 (about 5,100 s on eight
threads, ``--record``), started after run 28 had finished. Its verdict::

    SIGNOFF OPEN wcb_top (not signed off): 27 passed; open: ir, slack;
    not applicable: frozen, antenna, rebuilt, faults, record

Among the 27: grid (VDD_WCB in one piece again), clocks (port skew within
its limit in every mode, which run 21 missed), gatesim (all 24 runs,
test=power included), drc, lvs, electrical, mutants, power (643.2 mW, each
partition at its own run's 142.4 mW) and levels (run 28's PASS on the same
GDS and RTL). The open items:

==========  ==========================================================
Check       Run 33
==========  ==========================================================
slack       setup -32.0 ps in func at the slow corner (1,026 of 4,483
            endpoints, -6.1 ns in all): flush beats into the FIFO and
            the partitions' crossbar input pins; hold -19.7 ps (slow)
            and -21.7 ps (fast) in shift and capture at the crossbar
            input pins; 47 of 54 items pass
ir          VDD 3.38% at the FIFO row (clkbuf_memory_5), VSS 1.83% at
            FIFO bank 1, VDD_WCB 2.56% at u_part0, against 1.6%
            (estimate)
==========  ==========================================================

The deck ran on 422 of the top's 2,106 windows and met no M4.W.3 marker on
the memories' pins this time; the pending row, the tool's item, stays, since
its cause does.

7. Own checks on these layouts
==============================

Flat timing of runs 28 and 33 (``make flat-timing``): functional setup
-29.7 ps at the slow corner (xb2_valid into the enables of u_part2's clock
gates) and +104.5 ps at the fast one; functional hold +23.5 ps and +6.9 ps;
shift and capture hold -19.8 ps at the slow corner (the crossbar inputs)
and -43.8 ps at the fast one (axil_awready and axil_wready on scan_clk).
Run 21's flat misses of -116.9 ps (setup) and -869.5 ps (test hold) are
gone. The short-period case failed as it must.

The scan shift simulation passed on 8 chains of the partition and 36 of the
top, the four-state reset and the off-state runs passed, the power intent of
both levels matched, ``make drc-pads`` found no M4.W.3 marker on either
level, and each of these checks' failing cases failed. The IR maps of runs
28 and 33 are in ``doc/images``.

A clean clone of commit b05bce8 ran ``.ci/run`` with an empty HOME and
passed (exit 0): it rebuilt both levels through their repair rounds, and
its top detailed route and partition repair round were byte for byte those
built here (see section 5). A second clean clone, of commit 4cace10, passed
``.ci/run`` as well (about 21 minutes), and both levels' repair-round DEFs
were byte for byte those that runs 28 and 33 signed (md5 1400c3bb... for the
partition, fb6e1c2e... for the top).
