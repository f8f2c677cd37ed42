========================
wrasse-wcb specification
========================

1. Design
=========

wrasse-wcb is the write-combining buffer of one GPU L2 fabric slice. It takes
posted 32-byte writes from four crossbar ports, combines them per 128-byte
line with byte granularity, and drains whole lines upward to the L2 as 32-byte
beats over a credit-based port. Stored data is protected by SEC-DED. The merge
banks sit in four identical partitions on the switched supply VDD_WCB, which
the chip switches off when the L2 idles. The top holds the flush scheduler,
the upward FIFO, the AXI4-Lite registers, the power controller, the clamps,
MBIST and test access, all on the always-on supply VDD. The kit is ASAP7, and
the clock is 1.5 GHz at the slow corner (SS, 0.63 V, 100 C).

The behaviour at the ports and registers is given in the interface
specification. This document gives the structure behind it, the floorplan and
the budgets.

2. Levels and units
===================

2.1 Levels
----------

The design has two levels. The partition ``wcb_part`` is hardened once and
placed four times as ``u_part0`` to ``u_part3``, west to east, each built
without parameter overrides. The top ``wcb_top`` contains the four instances
and its own logic.

2.2 Units
---------

The units are listed below with their planned sizes. The cell counts are
planning estimates and are replaced by the first synthesis count.

=========  =========================  =============================================  =========  ======
Level      Unit                       Function                                       Cells      Macros
=========  =========================  =============================================  =========  ======
wcb_part   wcb_xb_in                  Input register, 2-entry skid buffer            2,000
wcb_part   wcb_line_cam               64 line tags and states, match and allocate    9,000
wcb_part   wcb_lane (x LANES)         Op queue, merge pipeline, forwarding           12,000     2
wcb_part   wcb_mask_port (x2)         Mask register files of a lane pair             1,000      2
wcb_part   wcb_flush_eng              Line selection, flush reads, line buffer       5,000
wcb_part   wcb_part_mbist             March sequencer for 12 macros                  2,000
wcb_part   total with buffers                                                          70,000     12
wcb_top    wcb_clk_ctrl               Test-clock muxes, partition clock gates        200
wcb_top    wcb_rst_ctrl               Reset synchronizers and test bypass            100
wcb_top    wcb_axil_regs              AXI4-Lite slave and register file              3,000
wcb_top    wcb_pwr_ctrl               Power controller and MBIST state               500
wcb_top    wcb_clamp (x4)             AND clamps on every partition output           1,600
wcb_top    wcb_flush_sched            Grant queue, FIFO reservation, drain           2,000
wcb_top    wcb_err_log                Error counters and first-error log             800
wcb_top    wcb_up_fifo                64-beat FIFO with empty bypass                 4,000      6
wcb_top    wcb_up_port                Credit counter, line poison, output register   2,000
wcb_top    wcb_mbist_ctrl             FIFO sequencer, partition start and status     1,500
wcb_top    total with port buffers                                                   28,000     6
=========  =========================  =============================================  =========  ======

The figures of a lane and a mask port are per instance, and the clamp figure
covers all four clamps.

2.3 Sizing parameter
--------------------

The sizing parameter is ``LANES`` of ``wcb_part``, 4 by default, with 2 as the
only other legal value. At 2, lane l owns sectors 2l and 2l+1, each with its own
data and check macro, and serves both from its one read slot every two cycles.
The macro count is unchanged and the cell count falls by about a third. At 2
the throughput of the interface specification, section 6.2, cannot be met, because two lanes give one merge
per cycle with no room for flush reads. A line with both sectors of one lane
is also flushed two cycles later than section 6.1 of the interface
specification gives. The first synthesis counts both values
against the machine's fit of about 110,000 synthesized cells per level, and the
choice is recorded with the run.

2.4 Wrappers
------------

SRAM macros, clock gates, clock muxes and synchronizers are instantiated only
through the wrappers listed below.

================  ========================================================
Wrapper           Contents
================  ========================================================
wcb_sram_64x256   fakeram7_64x256 and its MBIST input mux
wcb_sram_64x21    fakeram7_64x21 and its MBIST input mux
wcb_rf_64x64      fakeregfile_64x64 and its MBIST input mux
wcb_clock_gate    ICGx1_ASAP7_75t_R
wcb_clock_mux     Kit cells selecting between two clocks
wcb_sync          Two-flop synchronizer, first stage kept off the scan chains
wcb_rst_sync      Two-flop reset synchronizer with a test-mode bypass
================  ========================================================

3. Partition data path
======================

3.1 Input and line match
------------------------

A write enters an input register that feeds a 2-entry skid buffer, so that
``xb_ready`` can be a flip-flop output. A write with no byte enable set is
dropped here, so every written sector holds at least one valid byte.

The line match compares the tag (address bits [39:7]) against all 64 entries
in one cycle. An entry matches only when it is valid and not flushing. On a
miss the first free entry is allocated in the same cycle from a free vector
registered in the previous cycle. A write matched or allocated in cycle t is
visible to the match in cycle t+1, so back-to-back writes to one line share an
entry. With no match and no free entry the input stalls.

A matched write waits one cycle in a merge op register before it enters its
lane's queue. Every op that reaches a lane therefore comes from flip-flops,
which keeps the one-cycle match out of the path to the macro enables. A held
write enters its lane ahead of a flush read of the same cycle, so the write
matched in a grant cycle is still merged before the flush read of its sector.

Each entry holds the state listed below.

===================  =====  ===================================================
Field                Bits   Use
===================  =====  ===================================================
tag                  33     Address bits [39:7]
valid                1      The entry holds a line
flushing             1      A flush has started, so new writes miss the entry
sector written       4      The sector has been written since allocation
sector full          4      All 32 bytes of the sector are valid
age                  8      Saturating, ticks every 16 cycles, cleared at allocation
pending ops          4 x n  Merges queued or in flight, one count per sector
===================  =====  ===================================================

The source ID is not stored per entry. It travels with a poisoned write only as
far as the error event.

3.2 Merge lanes
---------------

Lane s owns sector s of every entry. Its data macro (64x256) and check macro
(64x21) are single-port, so a merge takes a read slot and, five cycles later, a
write slot of the opposite parity. Read slots fall on even cycles for lanes 0
and 2 and on odd cycles for lanes 1 and 3, counted by a phase flip-flop that
is 0 in the first cycle after reset. The valid and poison masks of a lane pair
(lanes 0 and 1, lanes 2 and 3) sit in two two-port 64x64 register files. The
even lane of a pair reads them on even cycles and writes them on odd ones, and
the odd lane the other way round, so the two lanes never use one port in the
same cycle. A sector's 32-bit field sits in bits [32(s mod 2)+31 : 32(s mod
2)] of the 64-bit word.

The stages of a merge whose read slot is cycle t are listed below.

=====  ==========  ============================================================
Cycle  Stage       Work
=====  ==========  ============================================================
t      read slot   Address and enable to the data, check and mask memories
t+1    R           Macro outputs registered (218 ps access)
t+2    C           Two syndromes, single-bit correction and uncorrectable flags, registered
t+3    M           Byte merge with the write or with a forwarded result, mask update, re-encode, registered
t+4                Result held, while the lane uses its next read slot
t+5    write slot  Data, check bits and masks written from the M result
=====  ==========  ============================================================

A lane reads every two cycles and writes five cycles after the read, so the two
merges read before a merge are written after its read. The lane keeps a
two-deep history of M results, and M takes the newest result whose entry and
sector match instead of the macro data. The window is set by the read slot and
not by what is still unwritten at M. In the pattern X, Y, X the first merge of
X is written at a+5, after the second X has read at a+4 but before it reaches M
at a+7, and the history still supplies it.

A merge forms its result byte by byte. A byte that the write enables takes the
write's data and poison. Any other byte keeps the corrected or forwarded value.
The valid mask is the old mask ORed with the byte enables. A half with an
uncorrectable error poisons every valid byte of that half that the write does
not overwrite. When the valid mask becomes all ones, the entry's sector-full
bit is set at M, so a line with 128 valid bytes is known without a flush read.

3.3 First write to a sector
---------------------------

The first write to a sector of a newly allocated entry skips the data read,
because the macro still holds the data and check bits of an earlier line. It
writes the new bytes with zeros elsewhere and writes the lane's whole 32-bit
field of both mask words, valid from the byte enables and poison from the
poison bits ANDed with the byte enables. No mask bit of an earlier line, a
March pattern or a power-up value survives. The first write still takes a read
slot and still enters the forwarding history.

3.4 Error correction
--------------------

Each 256-bit sector is two 128-bit halves (bytes 0 to 15 and 16 to 31), each
protected by a (137,128) Hsiao SEC-DED code with 9 check bits. The 18 check
bits of a sector sit in bits [17:0] of the 64x21 macro, half 0 in [8:0] and
half 1 in [17:9]. Bits [20:18] are written as zero and never read. Every read
corrects a single-bit error per half and flags a double error. The flags are
reported per sector as one-cycle events, which the top counts.

3.5 Flush and the exactly-once rule
-----------------------------------

The partition offers a flush candidate in the order given in the interface
specification, section 5.3, with age first, then full lines, then the
high-water mark, then the drain. On a grant in cycle g the flush engine marks
the entry flushing at the end of g. In g+1 it takes the read set from the
sector-written bits, which by then include a write matched in g, and queues
one flush read to each lane in the set. A flush read may take the lane's read
slot only when no older merge of the same entry and sector lies between its
read and write slots, which is the case when neither of the two read slots
before it went to such a merge. The rule holds whether the read waits at the
head of its queue or reaches an empty queue in a read slot, so every flush
read sees settled data, check bits and masks.

Each lane queue is in order, so every write matched before the flushing bit
was set is merged before the flush read of its sector. A write in the grant
cycle sees the entry as not flushing and is queued ahead of the flush reads.
Later writes miss the entry and allocate a new one. A write therefore lands in
that flush or in a new entry, exactly once.

The corrected sectors are gathered in a 4-beat line buffer. The last beat is
known from the read set, and the line-poison bit, the OR of the line's poison
after correction, is known once the last sector is in. ``fq_first`` rises only
when every beat of the line is corrected and buffered. A line is therefore
never offered before its later sectors are read, and the whole-line poison
option can be applied per beat in the top.

A partition has one flush in progress at a time, and the top takes lines into
one FIFO in grant order. Two entries of the same line in one partition are
therefore drained oldest first.

3.6 Release
-----------

The entry is released when every read of its read set is done and its
pending-op counts are zero. Release can come before the line has been sent,
because the line buffer holds the data. The partition offers its next
candidate in the cycle after both the release and the last beat of the line
on ``fb_*``, so a grant always finds the previous line gone from the
partition.

4. Top
======

4.1 Flush scheduler
-------------------

The scheduler grants flushes round robin among partitions with a candidate,
at most one grant per cycle. It keeps up to four grants outstanding, one per
partition, and each grant reserves four FIFO beats. The beats that a line does
not use are returned at its last beat. Grants wait in a queue in grant order,
and the partition at the head is told to send once its line is complete. The
next partition in the queue is told in the cycle of the previous line's last
beat, so lines follow each other with no idle cycle and the FIFO write port
takes one beat per cycle.

``fg_drain`` is high while the drain flag of a flush command is set, or while
the power controller or MBIST drains. ``fg_hold`` is high while CTRL.ENABLE is
0, or while the power controller or MBIST holds the inputs.

The scheduler does not read ``fb_valid``. A partition sends exactly
``fq_nbeats`` beats in the cycles after ``fg_send``, so the scheduler counts
the beats of each line from its own send, and the FIFO write, the credits and
the reservations run from that count. Assertions check that the partition's
``fb_valid`` and ``fb_last`` match the count.

The settings, the isolation controls, the partition reset, ``fg_hold``, the
power controller's drain and the MBIST start leave the west column through one
register per partition,
because a single cycle cannot span the 700 um from the west column to
u_part3 with logic on both ends. These controls are static or change only
through the power controller's sequence, whose cycle counts allow for the
extra stage. ``fg_grant``, ``fg_send`` and ``fg_drain`` are on the flush
latency chain and get no stage. Each partition has its own copy of the
flip-flop that drives them, so that each copy can stand next to its
partition's pins.

4.2 FIFO and upward port
------------------------

The FIFO is six 64x64 two-port register files side by side, 384 bits per beat.
The fields of a beat are listed below.

============  ====  ==========================================
Field         Bits  Source
============  ====  ==========================================
data          256   fb_data
mask          32    fb_mask
poison        32    fb_poison
address       35    fb_addr (address bits [39:5])
last          1     fb_last
line poison   1     fb_line_poison
spare         27    Written as zero
============  ====  ==========================================

A bypass takes a beat straight to the output register when the FIFO is empty.
The upward port sends a beat whenever it holds a credit, from a 9-bit credit
counter loaded with the 8-bit CREDIT_INIT while the core is in reset. With CTRL.LINE_POISON
set, the output register takes up_poison equal to the mask for a beat whose
line-poison bit is set. The option is applied per beat, so it needs no wait in
the top and the bypass stays in use.

4.3 Registers, error counters and log
-------------------------------------

The AXI4-Lite slave and the control registers (CTRL, AGE_LIMIT, HIGH_WATER,
CREDIT_INIT) are clocked by clk_axi. The error counters and the error log are
clk_core registers in ``wcb_err_log``, because lane events are one-cycle
clk_core pulses that a clk_axi register would miss in every other cycle. The
slave reads every clk_core register over the synchronous clk_core to clk_axi
path. A command bit (FLUSH, MBIST_START, CLEAR) is high for one clk_axi cycle,
which the core sees for two cycles. The core acts on its rising edge only,
so each write of a command acts once.

4.4 Power controller
--------------------

The power controller runs the four-phase handshake of the interface
specification, section 3.5, and also runs MBIST. Its outputs in each state are
listed below. Isolation drives the clamps, and hold and drain drive
``fg_hold`` and ``fg_drain``.

=======  ====  =========  ===============  ===========  ====  =====  ==========  ========
State    Code  Isolation  Partition reset  Part. clock  Hold  Drain  pm_off_req  pm_awake
=======  ====  =========  ===============  ===========  ====  =====  ==========  ========
AWAKE    0     off        off              on           no    no     0           1
DRAIN    1     off        off              on           yes   yes    0           1
OFF_REQ  2     on         on               until reset  yes   no     at the end  0
OFF      3     on         on               off          yes   no     held        0
WAKE     4     on         first 16         on           yes   no     0           0
MBIST    5     off        last 16          on           yes   yes    0           1
=======  ====  =========  ===============  ===========  ====  =====  ==========  ========

In OFF_REQ the partition reset is applied while the partition clocks still
run, so that it takes effect, and pm_off_req rises after the clocks have
stopped, within 8 cycles of isolation. In OFF, pm_off_req keeps the value it
had on entry, which is 1 after OFF_REQ and 0 after a core reset. The transitions are listed below. A core reset sends
the controller to OFF from every state.

=======  =======  ==================================================================
From     To       Condition
=======  =======  ==================================================================
AWAKE    DRAIN    pm_sleep_req high
AWAKE    MBIST    A run is pending and pm_sleep_req is low
DRAIN    AWAKE    pm_sleep_req low, which wins over idle in the same cycle
DRAIN    OFF_REQ  Every st_idle high, no grant outstanding and pm_sleep_req high
OFF_REQ  OFF      Synchronized pm_rail_good low after pm_off_req has risen
OFF_REQ  WAKE     pm_sleep_req low before pm_off_req has risen, with pm_rail_good high
OFF_REQ  OFF      pm_sleep_req low before pm_off_req has risen, with pm_rail_good low
OFF      OFF_REQ  pm_sleep_req high while pm_off_req is low (after a core reset)
OFF      WAKE     pm_sleep_req low and synchronized pm_rail_good high
WAKE     AWAKE    20 cycles after entry
MBIST    AWAKE    The sequencers are done, the results captured and the 16-cycle partition reset is over
=======  =======  ==================================================================

After a core reset with pm_sleep_req high the controller goes straight to the
off-requested state, because partitions in reset hold nothing to drain. Since
the chip holds pm_sleep_req high until pm_rail_good has fallen once pm_off_req
has risen, a core reset during a switch-off returns to OFF_REQ and never
forgets the pending off. Partition idle is read only while the partitions are
not isolated, because the clamps hold st_idle low otherwise. Counting the
cycle in which DRAIN or MBIST is entered as cycle 0, st_idle is trusted from
cycle 6. fg_hold passes one register on its way to the partitions and st_idle
two on its way back, and fg_hold can have been low in the cycle before entry
(a sleep request served as WAKE ends, a drain withdrawn and requested again,
or CTRL.ENABLE set just before). A write can then be accepted in cycle 1. It
holds st_idle low at the pin from cycle 3, which the controller sees in cycle
5, so one cycle is spare. A st_idle from before the hold is seen in cycle 2
at the latest.

4.5 Clamps and test-mode forcing
--------------------------------

Every partition output passes through an AND clamp (``wcb_clamp``) in the top
before anything in the top reads it. The clamps force valids, readies and data
to zero while isolated. They sit in the south strip for ``xb_ready`` and in the
north band for the other outputs, next to the partition pins.

In test mode, plain gates after their flip-flops force isolation off,
partition reset inactive except from the test reset, the partition clock gates
on and pm_off_req low. Scan shift and capture therefore see every partition
and never request the rail off, whatever the scan state of those flip-flops.
Tests run with VDD_WCB on.

4.6 MBIST
---------

MBIST is a state of the power controller, entered only from AWAKE. It holds
the readies, drains every entry, waits for the FIFO and the output register to
empty, and starts the sequencers. Each partition runs March C- over its 12
macros through the wrapper muxes, and the top runs it over the six FIFO
register files. A March C- pass over 64 words takes 640 cycles, so a partition
that tests its data, check and mask memories one group after another needs
about 2,000 cycles. The top captures the results before it resets the
partitions, because the partition reset clears their status. A request while
the partitions are off or in transition waits until AWAKE.

5. Memories
===========

The design contains 54 macros from the ASAP7 platform's fake RAM set, listed
below. Their Liberty is typical-only, so sign-off derates them by 10% and
every result that depends on them is an estimate. Every pin is on the left
edge on M4, and each macro blocks M1 to M4 only.

==================  ==============  ========  =========================  ====  ===
Macro               Size (um)       um2       Use                        Part  Top
==================  ==============  ========  =========================  ====  ===
fakeram7_64x256     33.25 x 46.80   1,556.1   Sector data, one per lane  4
fakeram7_64x21      5.51 x 11.20    61.7      Check bits, one per lane   4
fakeregfile_64x64   8.36 x 28.00    234.1     Valid and poison masks     4
fakeregfile_64x64   8.36 x 28.00    234.1     Upward FIFO                      6
==================  ==============  ========  =========================  ====  ===

The platform's Verilog models of fakeram7_64x21 and fakeregfile_64x64 OR a
write into the stored word, and the 64x64 model has a single port. The project
therefore simulates its own behavioural models with the LEF pin names. A
register-file write stores only the bits whose mask is set, and a read of the
address written at the same edge returns the old word.

6. Clocks, resets and modes
===========================

6.1 Clocks
----------

The clocks are listed below. clk_axi is divided from clk_core outside the
block and arrives with rising edges aligned to clk_core, so it is timed as a
related clock and needs no synchronizer.

=========  ==========  ===========  ================  ================================
Clock      Port        Period       Modes             Loads
=========  ==========  ===========  ================  ================================
clk_core   clk_core    666.7 ps     func              Top and partitions, MBIST
clk_axi    clk_axi     1,333.3 ps   func              AXI4-Lite slave and registers
scan_clk   scan_clk    10 ns        shift, capture    Every scan flip-flop, through the two clock muxes
=========  ==========  ===========  ================  ================================

The clk_core root sits at the north centre of the north band. One clock mux
feeds the core tree and one the AXI tree, and each selects scan_clk in test
mode. Each partition's ``clk`` comes from its own clock gate after the core
mux. The layout puts a test mux in front of each partition's ``clk`` pin,
which passes the gate's clock ahead of part of the partition's balance delay
in test mode (floorplan document, section 9). The partition's SDC names its clock clk_core in func and scan_clk in
shift and capture.

6.2 Resets
----------

The reset sources are listed below.

============  ========  ======================  ================================================
Reset         Clock     Synchronizer            Resets
============  ========  ======================  ================================================
rst_core_n    clk_core  wcb_rst_sync            Every clk_core register of the top, with one
                                                 more synchronizer for each crossbar ready
axil_aresetn  clk_axi   wcb_rst_sync            The AXI4-Lite slave and the control registers
rst_n         clk       Power controller flop   Every register of a partition
============  ========  ======================  ================================================

Every register has a synchronous active-low reset, because no ASAP7 scan flop
has an asynchronous one. In functional mode both the assertion and the release
of each functional reset pass through its synchronizer, so no raw reset
reaches logic that the running domain samples. In test mode each synchronizer
is bypassed by a mux to its raw port. The partition reset is a synchronous
output of the power controller. The asynchronous inputs are rst_core_n,
axil_aresetn and pm_rail_good. Each is bounded by a maximum delay of one
clk_core period with no hold check, and each is listed as a reset or
synchronizer crossing in the sign-off configuration.

6.3 Modes
---------

The modes are set by case analysis on two ports, as listed below.

========  =========  =======  ===================
Mode      test_mode  scan_en  Clocks
========  =========  =======  ===================
func      0          0        clk_core, clk_axi
shift     1          1        scan_clk
capture   1          0        scan_clk
========  =========  =======  ===================

7. Test
=======

Every flip-flop is on a scan chain except the first stage of each
synchronizer. The chains are listed below. Each stays inside its own supply
domain, and the chains of one level are balanced in length.

========  ======  ===============  ==========
Level     Chains  Top scan ports   Supply
========  ======  ===============  ==========
u_part0   8       0 to 7           VDD_WCB
u_part1   8       8 to 15          VDD_WCB
u_part2   8       16 to 23         VDD_WCB
u_part3   8       24 to 31         VDD_WCB
wcb_top   4       32 to 35         VDD
========  ======  ===============  ==========

Scan shift runs at 100 MHz on scan_clk. The clock gates take their test
enable from scan_en and are also forced on by test_mode, so capture clocks
every partition. The test-mode forcing of section 4.5 keeps isolation off,
partition reset inactive and pm_off_req low while chains shift arbitrary
values through the power controller's flip-flops.

8. Floorplan
============

8.1 Regions
-----------

The outline is about 725 x 242 um, 3:1. The regions are listed below, with the
south-west corner at the origin.

=============  ===========================  =============================================
Region         Place                        Contents
=============  ===========================  =============================================
south strip    x 45 to 725, y 0 to 8        Crossbar port buffers, ready clamps
partition row  x 45 to 725, y 8 to 195      u_part0 to u_part3, 12 um channels
channel        x 45 to 725, y 195 to 204    Partition north pins to the north band
north band     x 45 to 725, y 204 to 242    Output clamps, flush scheduler, FIFO macros in a row, upward port, clk_core root
west column    x 0 to 45, full height       AXI4-Lite, registers, power controller, resets, MBIST controller, scan ports
=============  ===========================  =============================================

The crossbar ports face south, under the partition that serves each. The
upward port faces north. AXI4-Lite, the power handshake, the test ports and
rst_core_n and clk_axi face west, and clk_core enters at the north centre.

8.2 Partition
-------------

Inside a partition the data flows south to north. The line match sits in the
south centre next to the crossbar pins. Lanes 0 and 1 with their macros form
the west macro column and lanes 2 and 3 the east column. West macros are
mirrored so that every macro's pin edge faces the centre, with the lane logic
in front of it. Each column is stacked as listed below, from south to north.

========  ==========================================  ===========
Position  Macros                                      Height (um)
========  ==========================================  ===========
1         Data macro of the even lane                 46.80
2         Check macros of both lanes, stacked         22.40
3         Data macro of the odd lane                  46.80
4         Valid and poison files side by side, 8 um   28.00
          apart
total                                                 144.00
========  ==========================================  ===========

The flush engine and the beat outputs sit at the north centre. Each macro
needs a channel in front of its pin edge for about five hold buffers per input.
The ``xb_`` pins lie on the south edge and every other pin on the north edge.

8.3 Partition size
------------------

A partition's macros take 7,407 um2 (4 x 1,556.1 + 4 x 61.7 + 4 x 234.1). The
cells take about 9,000 um2 at synthesis, a planning estimate. The 1,740 macro
inputs (4 x 264 + 4 x 29 + 4 x 142) need hold buffers of about 600 um2, and
the growth from scan netlist to routing adds 8 to 24% on ASAP7. The cells then
take 10,400 to 11,900 um2. At 62% utilization the partition needs

  (7,407 + 10,400) / 0.62 = 28,700 um2 to (7,407 + 11,900) / 0.62 = 31,100 um2.

A 3:1 outline with four partitions, three channels and the west column in one
row makes the partition 161 um wide (section 8.4), and 187 um of height gives
30,100 um2, in the upper part of the range. The macro stack of 144 um with four
2 um halos leaves about 35 um for the input logic along the south edge. The partition is derived again from the placed area of the first
placement.

8.4 Die size
------------

The row holds four partitions and three channels beside the west column.
The planning figure was

  45 + 4 x 161 + 3 x 12 = 725 um,

and the placed partition of 172.8 um gives a row and die of 770.8 um. The
height is the south strip, the partition, the channel and the north band. The
north band is sized by the beat wires, not by the top's cells. The beats of
partitions 0 and 1 (about 716 wires before they merge) must pass the west
edge of the FIFO row, and a 38 um band gives about 624 horizontal tracks
after a 25% routing derate. A band of 190 rows (51.3 um) gives about 1,100,
which leaves a 1.5 times margin. With the partition of 207.4 um the die is

  770.8 x 268.9 um,

which gives 2.87:1. The north band holds the six FIFO files (8.36 x 28.00 um
each) in a row near its north edge. The top's logic uses a small part of the
area outside the partitions, because the row sets the width and the beat
wires set the height.

8.5 Routing layers and M6 bands
-------------------------------

The layers of each level are listed below.

=========  =================================  ==========================================
Level      Signals                            Supply
=========  =================================  ==========================================
wcb_part   M1 to M6, none in the M6 bands     VDD_WCB and VSS, rails on M1 and M2, straps up to M7, brought out on M7
wcb_top    M1 to M7, none in the M6 bands     VDD and VSS, with VDD_WCB and VSS to the partitions, on M8 and M9
=========  =================================  ==========================================

A third of the M6 tracks is kept free for the slice's crossbar return buses,
which run east to west over the block. The bands are 6.4 um high and repeat
every 19.2 um, so one band in each period covers a third of the height and of
the M6 tracks. Narrow bands spread the reserved tracks over the height, which
leaves no tall stretch of a partition without M6. The bands hold no partition metal on M6,
signal or supply, and they sit at the same heights in every partition. The top
keeps the same heights free of its own M6 across the whole die width. Power
reaches the rows inside a band through M5 straps fed outside it.

8.6 Power grid and IR budget
----------------------------

Bumps lie on a 50 um grid. VDD_WCB and VSS bumps are over the partitions, and
VDD and VSS bumps over the north band and the west column. They are the IR
sources in sign-off. About 12 bump sites fall over each partition, six for
each rail.

Static IR drop must stay within 3% per rail at 1.25 times the sustained
merge-and-flush power. Static drop is linear in current, so the limit is 2.4%
at the power that sign-off measures. The drops of the two levels add on
VDD_WCB and VSS, so the budget is shared out as below, at the nominal 0.7 V.

=========  =======  =======  ===================================================
Level      Share    Drop     Path
=========  =======  =======  ===================================================
wcb_part   0.8%     5.6 mV   Partition grid from the M7 straps to the cells
wcb_top    1.6%     11.2 mV  Bumps through M9 and M8 to the partition straps and the top's cells
total      2.4%     16.8 mV
=========  =======  =======  ===================================================

The top gets two thirds because its current runs laterally from bumps 50 um
apart on two layers, while the partition grid spreads its current over many
short straps.

The macros count 6, 2 and 1 mW per 64x256, 64x64 and 64x21, so a partition's
macros take 36 mW. With about 39 mW for its cells, a partition takes about 75
mW, or 2.5 W/mm2 over 30,100 um2 and 3.1 W/mm2 at 1.25 times. These figures
rest on the typical-only macro models and are estimates. The top grid
therefore needs wide M8 and M9 straps under every bump.

9. Budgets
==========

9.1 Timing
----------

At the slow corner the period is 666.7 ps, with 20 ps setup and 8 ps hold
uncertainty and a 5% derate on cells and nets, early and late. The
typical-only macros get 10%, so a macro read takes 240 ps and its setup 55 ps
(estimates). A register-to-register stage has 646.7 ps after uncertainty.

The tightest paths are the C and M stages of the merge lanes and the
one-cycle line match, which fans out over 64 entries. The C and M stages need
LVT cells, and SLVT must stay within 28% of the cells. The placed-netlist
target is a worst setup slack no worse than -33 ps (5% of the period) after
placement, with scan flip-flops, clock gates, derates and uncertainty in.
Registers on port paths are clocked within 30 ps of the mean clock arrival.

9.2 Port budgets
----------------

The external delays of the top's ports are listed below, against each port's
own clock.

============================================  ========  ==================  ==================
Ports                                         Clock     Input delay         Output delay
============================================  ========  ==================  ==================
xbN_valid, addr, data, be, poison, src        clk_core  330 ps
xbN_ready                                     clk_core                      300 ps
up_credit                                     clk_core  270 ps
up_valid, addr, data, mask, poison, last      clk_core                      270 ps
axil_*                                        clk_axi   600 ps of 1,333 ps  600 ps of 1,333 ps
pm_sleep_req, mbist_start                     clk_core  333 ps
pm_off_req, pm_awake, mbist_done, mbist_fail  clk_core                      333 ps
rst_core_n, axil_aresetn, pm_rail_good        async     at most 666.7 ps
test and scan ports                           scan_clk  4 ns of 10 ns       4 ns of 10 ns
============================================  ========  ==================  ==================

The asynchronous inputs are bounded by a maximum delay with no hold check
instead of a port budget.

The partition is timed on its own, so each path that crosses its boundary is
split between the levels as listed below. Each crossbar input meets a plain
register next to the south edge, so the partition needs little of the
period there. The crossbar paths leave the top 110 ps (inputs, 90 ps for
``xb_valid``, which feeds the registered ready) and 100 ps (ready) for the
south strip: the port buffer, the ready clamp, hold buffers
in test mode and the 5% derates on port references that are clocked as deep
as the registers. The north-edge paths, which run flip-flop to flip-flop,
give each level half the period.

=============  =====================  ===========================  ======================
Pins           Delay at the pin       Left inside the partition    Top side
=============  =====================  ===========================  ======================
xb_* inputs    input 440 ps           206.7 ps to the register     110 ps from the port
xb_valid       input 420 ps           226.7 ps to the ready flop   90 ps from the port
xb_ready       output 400 ps          246.7 ps from the flop       100 ps to the port
north outputs  output 333 ps          313 ps from the flop         333 ps to the register
north inputs   input 333 ps           313 ps to the register       333 ps from the flop
=============  =====================  ===========================  ======================

9.3 Flush latency
-----------------

The flush latency of the interface specification, section 6.1, must be at
most 13 cycles. The partition's six cycles from grant to ``fq_first`` come from
the flush read path. The read set is taken in g+1, and the flush read takes the
lane's read slot in g+1 or, for a lane of the other parity, in g+2. R follows
in g+3 and C in g+4, the corrected sector is registered in g+5, and
``fq_first`` is high in g+6. With two cycles for the command to reach
``fg_drain``, one for the candidate, one for the grant, one for the send, one
for the beat and one through the bypass to up_valid, the total is 13 cycles
for the late parity and 12 for the early one. There is no spare cycle, so a
register added anywhere on this chain misses the target.

10. Sign-off figures
====================

The targets of the design and the place where each is measured are listed
below. Every figure that depends on the macro models is an estimate.

===============================  ================================  ============================================
Figure                           Target                            Measured by
===============================  ================================  ============================================
Setup and hold slack             at least 0 in every mode          Sign-off timing, slow and fast corners
Placed worst setup slack         at least -33 ps                   First placement of each level
SLVT share                       at most 28% of cells              The project's own script
Static IR drop, partition        at most 0.8% of 0.7 V             Sign-off IR on VDD_WCB and VSS
Static IR drop, top              at most 1.6% of 0.7 V             Sign-off IR on VDD and VSS
Line match and allocation        one cycle                         Testbench, +test=hazards
writes_per_kcycle                at least 1,000                    Testbench, +test=workload
beats_per_kcycle                 at least 1,000                    Testbench, +test=workload
flush_latency_cycles             at most 13                        Testbench, +test=latency
Partition outputs clamped        every output                      Four-state run with the partitions off
Control outputs after reset      never unknown                     Four-state reset run
Scan chains                      all 36 shift                      Scan shift simulation
Workload after an off-on cycle   passes                            Testbench, +test=power
Partition utilization            62%                               Floorplan check
Channels                         at most 12 um                     Floorplan check
===============================  ================================  ============================================
