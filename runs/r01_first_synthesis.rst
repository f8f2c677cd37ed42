==========================================
Run 01 to 03: first synthesis and LANES
==========================================

1. Purpose
==========

The first synthesis of the full-size RTL counts the partition at both legal
values of the sizing parameter LANES and decides its value. The top was
synthesized with the partition as a black box.

2. Results
==========

The counts below come from the project's synthesis script at the slow corner,
four threads, LVT and RVT cells, with every register kept.

============================  ========  =========  ===========  =====================
Run                           Cells     Registers  Clock gates  Estimated WNS (ps)
============================  ========  =========  ===========  =====================
01 wcb_part, LANES = 4        67,144    18,282     552          -167
02 wcb_part, LANES = 2        48,841    12,892     384          -139
03 wcb_top, partition as box   4,977       780       4          +2
============================  ========  =========  ===========  =====================

A trial without inferred clock gates gave 87,805 cells at LANES = 4, so clock
gating stays on.

3. Decision
===========

LANES stays at 4. The count at 4 (67,144) lies within 2% of the planned
68,000 cells and far inside the machine's fit of about 110,000 synthesized
cells per level. At 2 the lanes give one merge per cycle with no room for
flush reads, and a partition-level run measured 834 accepted writes per
1,000 cycles and a grant-to-first-beat time of 8 cycles against the limit of
6, so the throughput and flush latency targets of the specification
(section 9) would be missed.

4. Worst paths
==============

The estimate's two worst partition paths were both in the RTL:

::

   Path from u_xb_in.skid[0][343] to g_lane[1].u_lane.g_bank[0].u_data.u_macro/ce_in:
     arrives at 708.434, is needed at 541.509, slack -166.926
   Path from rst_n to g_lane[2].u_lane.u_queue.key_q[2][1]/D: slack -129.737

The first runs from the skid buffer through the one-cycle tag match and the
lane's empty-queue bypass into the macro enable. The second is the partition
reset fanning out from its pin. Both are taken up in the RTL, see
record 04.
