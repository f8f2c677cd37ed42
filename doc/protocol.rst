=====================================
wrasse-wcb protocol models
=====================================

1 Models
========

The exactly-once rule and the drain order of the specification (section 3.4)
are checked in two Murphi models before the partition RTL is complete. Both
run at two entries, two lanes (one sector each) and two lines, the smallest
size at which a flush start, a same-cycle write and the X, Y, X forwarding
pattern collide. ``make model`` translates each model with rumur, compiles the
C output with ``cc -O2 -mcx16``, runs it with a limit of five minutes and
fails if a good model reports an error or a broken variant does not. The runs
are outside CI and write to ``build/protocol/``.

The models are listed below.

==================  =====================================================  ==============
Model               Contents                                               Deadlock check
==================  =====================================================  ==============
wcb_pipeline.m      one partition cycle by cycle: entry table, lane        flush finishes
                    queues, lane stages, forwarding history, flush engine  within 20 cycles
wcb_messages.m      two partitions, scheduler, FIFO, upward port and       stuck states
                    credits, drain, hold, idle and the power handshake
==================  =====================================================  ==============

1.1 Pipeline model
------------------

Every rule firing is one clk_core cycle. The inputs of a cycle are a write
(line and sector, or none) at the line match and a flush grant (entry, or
none). The model holds the tables of the partition as follows.

==============  =================================================================
Table           Fields
==============  =================================================================
entry           valid, flushing, line, sector-written bits, pending-op count per
                sector
lane queue      two ops in order (merge with entry, write and first flag, or
                flush read)
lane pipeline   ops read two and four cycles ago, with their read data or M result
history         the M results of the two previous read slots (entry and data)
flush engine    state (idle, granted, reading), entry, read set, reads still to
                queue, reads done, cycles since the grant
data macro      contents per entry and sector
==============  =================================================================

Data is abstract. Each accepted write is numbered, and a sector holds the set
of write numbers merged into it, so a merge is a union and a lost update is a
missing number. A released entry has undefined macro contents, which stands
for the data of an earlier line, a March pattern or a power-up value.

Lane 0 reads on even cycles and lane 1 on odd ones. A merge read in cycle t
reaches M in t+3 and is written in t+5. A flush read leaves the C register in
t+3. The first write to a sector merges with an empty set and does not read
the history. Other merges take the newest history result of their entry and
otherwise the read data.

The model checks these properties:

* A merge never uses the data of an earlier line and never drops a write that
  landed in its sector before it.
* A flush read returns exactly the writes that landed in the sector.
* An entry is released only when every write that landed in it has been
  flushed, and no write is flushed twice or written into a released entry.
* Every write has been flushed once the partition is empty.
* At most one entry is flushing, and one line has at most one open entry.
* A flush is released within 20 cycles of its grant.

1.2 Message model
-----------------

Every rule firing is one message or one step of a unit, in any order. The
crossbar offers writes on two ports to any line and sector, each write either
whole (all bytes) or partial. A partition accepts a write into its input
register while its registered ready is high, matches or allocates an entry,
offers a flush candidate in the order of the specification (oldest past the
age limit, a full entry, the oldest at the high-water mark, the oldest under
drain), takes a grant, reads and releases the entry, and sends the line's
beats on a send command. The top grants while four FIFO beats can be
reserved, sends lines in grant order, and returns the unused reservation at
the last beat. The upward port sends a beat for each credit and the L2 returns
credits.

The power controller raises hold and the drain on ``pm_sleep_req``, waits for
``st_idle`` from every partition, then isolates, resets the partitions and
raises ``pm_off_req`` in one step. It powers on when ``pm_rail_good`` is high
again after a low with ``pm_sleep_req`` low. The chip raises
``pm_sleep_req`` once, may withdraw it before ``pm_off_req``, and turns the
rail off and on. Two start-state choices give four environments: the age
limit enabled or 0, and a strict chip that never withdraws the request and
writes no flush command while it is high.

A message that arrives in a state that does not expect it is an error: a grant
without a candidate or to an isolated partition, a send with no line ready, a
beat out of grant order or without FIFO space, a credit beyond the initial
count, and a rail-good rise that the controller does not wait for.

The model checks these properties:

* Every write leaves upward exactly once.
* The beats of one line are not interleaved with another line.
* At the last beat of a line, no older write of that line and port is still
  inside, so two entries of one line leave oldest first.
* No write is inside a partition when it is reset for power-off.
* Readies are low while hold is registered or the partition is isolated.
* Credits are conserved and the reservation covers every granted line.
* Every path ends in the one allowed end state, where every write has left
  and the block is awake. Any other state without a successor is a deadlock.

2 Sizes and results
===================

The sizes of the two models are given below.

============  =======  =====  =====  =====  ======  ===============================
Model         Entries  Lanes  Lines  Ports  Writes  Other
============  =======  =====  =====  =====  ======  ===============================
pipeline      2        2      2      1      4       queue depth 2, history depth 2
messages      2 each   2      2      2      2       FIFO 3 beats, 1 credit,
                                                    high-water 2, one sleep request
============  =======  =====  =====  =====  ======  ===============================

The good models gave the results below with ``make model`` on 4 threads. Run
time is the verifier alone and varied by about 15% between runs. Translation
and compilation of all eight verifiers take about 100 s more.

============  ===========  ============  ========  ==================================
Model         States       Rules fired   Run time  Result
============  ===========  ============  ========  ==================================
pipeline      397,146      739,458       1.7 s     no error, 6 of 6 cover points hit
messages      3,780,102    14,092,590    17.6 s    no error, 4 of 4 cover points hit
============  ===========  ============  ========  ==================================

The pipeline model with five writes gives 2,325,912 states in 11 s and no
error. An earlier version of the message model, with three writes, two sleep
requests and a flush command allowed at any time, explored more than 288
million states in 20 minutes without finishing, so it was cut to two writes,
one sleep request and one flush command. Two writes are enough for two entries of one line,
for two ports and for the write accepted in the hold cycle.

Each cover point is a scenario that the model must reach, and an unreached
cover point fails the run. The pipeline model covers a merge forwarded from
the previous merge, a merge forwarded past a younger merge of another entry
(X, Y, X), a flush read waiting for a merge of its entry, a flush read taking
the bypass, the input stalled behind a flush read, and a write to an unwritten
sector in the grant cycle. The message model covers a write accepted in the
cycle hold rose, a second entry for a line that is flushing, a withdrawn sleep
request and a completed power cycle.

Each broken variant changes one constant and must report an error trace. The
variants gave the results below.

==================================  ===============================  =================================================
Variant                             Stands for                       Error reported
==================================  ===============================  =================================================
pipeline, HISTORY_DEPTH 1           one-deep forwarding history      merge used macro data of an earlier line
pipeline, READ_SET_DELAY 0          read set taken in the grant      entry released with a write that was never
                                    cycle                            flushed
pipeline, FLUSH_WAITS false         flush read not held behind a     flush read returned data of an earlier line
                                    merge of its entry
messages, IDLE_NEEDS_HOLD false     st_idle without registered hold  write lost at partition reset
messages, POWER_DRAIN_ON_IDLE       power drain ended like the       deadlock
false                               register flush
messages, CANDIDATE_LATCHED false   grant flushes the current        grant with no entry to flush
                                    candidate, not the offered one
==================================  ===============================  =================================================

3 Rules decided in the models
=============================

The rules below were not fixed by the specification and had to be decided to
write the models. Each is a rule for the RTL.

1. The partition latches the entry that it offers when ``fq_cand`` rises and
   keeps ``fq_cand`` high until ``fg_grant``. A grant always flushes the
   latched entry, even if its reason has gone. A drain can end while a grant
   is in flight (``pm_sleep_req`` withdrawn), and without the latch the
   partition holds a grant with nothing to flush.
2. The power controller keeps ``fg_drain`` asserted from the start of its
   drain until every partition reports ``st_idle``. It must not end the drain
   when every occupancy is zero, as the register flush does. A write accepted
   in the cycle that hold rises is still in the input register when occupancy
   reads zero, and with the age limit at 0 it would never be flushed, so
   ``pm_off_req`` would never rise.
3. ``st_idle`` requires hold to have been registered, because a write can be
   accepted in the cycle hold rises. ``st_idle`` falls when hold falls.
4. A withdrawal of ``pm_sleep_req`` is honoured only while draining. Once every
   partition is idle, isolation, partition reset and ``pm_off_req`` follow
   without checking the request again.
5. The forwarding history shifts once per read slot of its lane, and a slot
   without a merge (a flush read or no op) shifts in an empty result. The
   history therefore holds exactly the two merges whose writes fall after the
   current read. A merge takes the newest matching result.
6. The first write to a sector does not read the history, since a result of
   the earlier line of that entry index could still be there.
7. A flush read waits while a merge of its entry is in either of the two
   previous read slots of its lane. A flush read takes the read slot in the
   cycle that it is queued only when the lane queue is empty.
8. A flush read is queued ahead of a merge of the same cycle. While a flush
   read is waiting to be queued on a lane, the input stalls writes to that
   lane, so merges to other entries cannot starve the flush.
9. The release check of an entry uses the pending counts after the write-backs
   of the same cycle, so an entry can be released in the cycle of its last
   write-back.

4 Tests from the counterexamples
================================

Each counterexample and each covered collision becomes a directed test. Cycle
0 is the first cycle after partition reset, counted at the line match (the
input register adds one cycle at ``xb_valid``). Line A and line B are two
128-byte lines, and sector numbers are address bits [6:5]. At LANES=4 lane s
owns sector s, and the tests must be repeated on every lane, with the cycles
shifted by one for odd lanes.

4.1 One-deep history (X, empty slot, X)
---------------------------------------

One port writes sector 1 of line A in cycle 2 and again in cycle 6, with
different byte enables and no other write to lane 1. The lane reads the
first write in cycle 3 and writes it in cycle 8, after the second read in
cycle 7. With a one-deep history, the second merge sees only the empty
result of slot 5 and uses stale macro data. The flushed sector must hold the
bytes of both writes. The same test with a write to sector 1 of line B in
cycle 4 is the X, Y, X pattern of DR-03, which the good model reaches with
writes in cycles 1, 3 and 5 to lines A, B and A. The X, X, X pattern writes
line A three times, two cycles apart.

4.2 Read set taken in the grant cycle (DR-01)
---------------------------------------------

A port writes sector 0 of line A in cycle 1, which allocates an entry. In
cycle 2 the flush of that entry is granted and the same port writes sector 1
of line A, which matches the entry because it is not yet flushing. The read
set taken in cycle 2 holds only sector 0, so the entry is released after the
write to sector 1 completes and that write is never sent. The line must leave
with two beats, sectors 0 and 1.

4.3 Flush read ahead of its merge
---------------------------------

A port writes sector 0 of line A in cycle 0. In cycle 1 the flush is granted
and the port writes sector 1 of line A. The merge of sector 1 reads in cycle
3 and writes in cycle 8. A flush read that does not wait reads sector 1 in
cycle 5 and gets the old contents of the macro. The line must leave with the
bytes of both writes. Run this test after the entry index has held another
line, so that stale data is visible.

4.4 Write accepted in the cycle hold rises
------------------------------------------

With one write already waiting on ``xb0_valid`` and every partition empty,
``pm_sleep_req`` is raised so that ``fg_hold`` rises in the cycle in which
``xb0_ready`` is still high and the write is accepted. ``st_idle`` must stay
low until the write has left upward, and the write must appear on ``up_``
before ``pm_off_req`` rises. Repeat with the write offered one cycle earlier
and one cycle later.

4.5 Power drain with the age limit at 0
---------------------------------------

AGE_LIMIT is written 0 and HIGH_WATER is left at 48. The test of 4.4 is run
again on partition 0 while partition 1 is empty. ``pm_off_req`` must rise
within a bound of a few hundred cycles without any write to CTRL.FLUSH. A
drain that ends when every occupancy reads zero leaves the write parked and
``pm_off_req`` low forever.

4.6 Sleep request withdrawn while a grant is in flight
------------------------------------------------------

AGE_LIMIT is 0 and one partial write to line A sits in partition 0, below the
high-water mark. ``pm_sleep_req`` is raised, and lowered again in the cycle
after ``fq_cand`` rises, so that ``fg_drain`` falls while ``fg_grant`` is on
its way. The partition must flush line A on that grant, ``fq_cand`` must not
fall before the grant, and the readies must return without isolation. Repeat
with the request lowered one and two cycles later.

4.7 Two entries of one line
---------------------------

Port 0 writes sector 0 of line A, the flush of its entry is granted, and port
0 writes sector 0 of line A again in the next cycle, which allocates a second
entry. The first line must leave upward before the second, and the bytes of
the second write must be the last ones written to line A.

5 What the models leave out
===========================

Both models leave out the byte lanes, byte masks, poison and SEC-DED. A
sector is a set of write numbers, so the full-sector bit of the pipeline
model and the line-poison bit are not modelled, and the whole-line poison
option is outside both models. The pipeline model leaves out the input
register and skid buffer (a stalled write is simply not accepted in that
cycle), the age counters and candidate order (any open entry may be granted
in any cycle), the mask register files and their shared ports, and LANES=2.
It also leaves out the merge op register between the match and the lanes. A
write matched in cycle t enters its lane queue in t+1 in the design and in t
in the model. The order of a held write ahead of a flush read of the same
cycle, which keeps the write matched in the grant cycle ahead of its flush
read, is therefore covered by the testbench's grant-cycle runs and not by the
model.

The message model leaves out cycle timing. The lanes are folded into one
step that takes the read set and the data and releases the entry, which
relies on the lane order that the pipeline model checks. Registered signals
other than ``st_idle``, ``fq_cand`` and the partition ready are read without
delay. The 16-cycle reset and the 4-cycle isolation delay of power-on are one
step. Core reset, AXI reset, MBIST and CTRL.ENABLE are not modelled, and the
register flush command is written once, after every write has been
accepted. The model has one sleep request, so a withdrawal followed by a full
power cycle is not checked. Round-robin fairness is not modelled, because any
order of grants is allowed.
