==========================================
Runs 06 to 12: first clock tree and route
==========================================

1. Purpose
==========

The partition was taken through clock tree, global and detailed routing
after the RTL timing fixes of record 04, and the top through global
routing, to see every remaining problem at a routed stage.

2. Results
==========

Setup is at the slow corner and hold at the worse of the two corners, in ps.

=========  ==========================  ========  =========  =================  =========================
Level      Stage                       WNS       TNS        Hold               Overflow
=========  ==========================  ========  =========  =================  =========================
wcb_part   placement                   +28.0     0          not timed          not routed
wcb_part   clock tree                  -13.8     -73.7      +1.0               not routed
wcb_part   global route                -24.2     -300.7     +3.1               22 edges over the derate
wcb_part   detailed route, extracted   +17.7     0          -19.6 (-1,271)     0 router violations
wcb_top    placement                   -32.6     -130       not timed          not routed
wcb_top    clock tree                  -218.1    -3,273     +0.1               not routed
wcb_top    global route                -465.7    -111,354   -37.6              5,587 congested gcells
=========  ==========================  ========  =========  =================  =========================

The partition's SLVT share was 17.8% after routing, against the limit of
28%.

3. Diagnosis and fixes
======================

Four changes decided the partition's result:

=========================================  =====================================  =====================================
Change                                     Before                                 After
=========================================  =====================================  =====================================
One BUFx4 at every port, 15 fF output      worst output arrival 242 ps            123 ps after extraction
load, 150 ps output aim
Memory clock pins on a buffer of their     hold -74.4 ps, 8,218 hold buffers      +0.9 ps, 4,338 buffers at the tree
own beside a register leaf
Macros snapped to routing tracks           detailed route stopped, 1,976 pins     0 router violations
                                           without access
Scan flops free to resize and swap Vt      +0.8 ps placed                         +12.1 ps placed
=========================================  =====================================  =====================================

The partition's remaining misses are hold into the memory data inputs at the
fast corner once wires are extracted, where the memory clock lands about
25 ps after some launching registers. Hold repair after detailed routing is
the next stage.

At the top the clock tree spreads from 257 to 556 ps (299 ps of skew),
because the partitions' insertion delay of about 300 ps is balanced against
the gated branches, and the north band is congested. A trial with a 76 um
north band (die 770.8 x 293.8 um) reached -331 ps and 3,186 congested gcells,
but moves the outline to 2.6:1.

4. Not checked
==============

The netlists of these stages were not proved against the RTL, and the
early sign-off run was not repeated on the new DEFs. The partition's timing
views for the top came from the clock tree stage on estimated wires.
