==================================
wrasse-wcb interface specification
==================================

1. Design
=========

The write-combining buffer ``wcb_top`` takes posted 32-byte writes on four
crossbar ports, combines them per 128-byte line and sends the combined lines
upward to the L2 as 32-byte beats on a credit-based port. Crossbar port N
(``xbN_``) is served by partition ``u_partN``, an instance of ``wcb_part`` on
the switched supply VDD_WCB. The top, on the always-on supply VDD, holds the
flush scheduler, the upward FIFO, the AXI4-Lite registers, the power
controller, the clamps, MBIST and test access. Because the partition is
hardened on its own, its ports and its contract with the top are specified
here as well (section 5).

1.1 Conventions
---------------

A cycle is one clk_core period. Cycle n starts at rising edge n, and a signal
that is high in cycle n is sampled high at edge n+1. A transfer on a valid and
ready pair takes place in the cycle in which both are high. Every rising edge
of clk_axi is also a rising edge of clk_core, so an AXI4-Lite handshake is said
to complete in the clk_core cycle that ends at the clk_axi edge that samples
it. Addresses are byte addresses. In a write address, bits [6:5] select the
sector and bits [39:7] are the line tag.

The reset column of the port tables gives the value that an output holds while
the logic behind it is in reset. A dash means that the output is not reset and
has meaning only with its valid.

2. Ports of wcb_top
===================

2.1 Clocks and resets
---------------------

The clock and reset inputs are listed below. The external timing of every port
is given in the specification, section 9.2.

============  ===  =====  ======  ===========================================
Name          Dir  Width  Clock   Meaning
============  ===  =====  ======  ===========================================
clk_core      in   1              Core clock, 666.7 ps (1.5 GHz)
clk_axi       in   1              AXI4-Lite clock, 1,333.3 ps, divided from clk_core outside the block, rising edges aligned with clk_core
rst_core_n    in   1      async   Reset of the clk_core domain, active low
axil_aresetn  in   1      async   Reset of the clk_axi domain, active low
============  ===  =====  ======  ===========================================

2.2 Crossbar write ports
------------------------

Each of the four crossbar ports has the signals below, with N from 0 to 3.

==============  ===  =====  ========  =====  =========================================
Name            Dir  Width  Clock     Reset  Meaning
==============  ===  =====  ========  =====  =========================================
xbN_valid       in   1      clk_core         A write is offered
xbN_ready       out  1      clk_core  0      The partition can take a write, driven from a flip-flop
xbN_addr        in   40     clk_core         Byte address, bits [4:0] ignored
xbN_data        in   256    clk_core         Write data, byte k in bits [8k+7:8k]
xbN_be          in   32     clk_core         Byte enables
xbN_poison      in   32     clk_core         Byte poison, ignored where the byte enable is 0
xbN_src         in   12     clk_core         Source ID, kept only in the error log
==============  ===  =====  ========  =====  =========================================

2.3 Upward port
---------------

The upward port has the signals below. It has no ready, because a beat is sent
only against a credit.

==========  ===  =====  ========  =====  =================================================
Name        Dir  Width  Clock     Reset  Meaning
==========  ===  =====  ========  =====  =================================================
up_valid    out  1      clk_core  0      A beat is sent in this cycle
up_addr     out  35     clk_core  0      Address bits [39:5] of the beat (line tag and sector)
up_data     out  256    clk_core  0      Beat data
up_mask     out  32     clk_core  0      Valid bytes of the beat, never all zero
up_poison   out  32     clk_core  0      Poisoned bytes, a subset of up_mask
up_last     out  1      clk_core  0      Last beat of a line
up_credit   in   1      clk_core         Returns one credit in each cycle in which it is high
==========  ===  =====  ========  =====  =================================================

The payload outputs hold the last beat's values while up_valid is low, and the
receiver ignores them then.

2.4 AXI4-Lite slave
-------------------

The AXI4-Lite slave has 12 address bits and 32 data bits. Its signals are
listed below.

============  ===  =====  =======  =====  ====================================
Name          Dir  Width  Clock    Reset  Meaning
============  ===  =====  =======  =====  ====================================
axil_awvalid  in   1      clk_axi         Write address valid
axil_awready  out  1      clk_axi  0      Write address ready
axil_awaddr   in   12     clk_axi         Write byte address, bits [1:0] ignored
axil_wvalid   in   1      clk_axi         Write data valid
axil_wready   out  1      clk_axi  0      Write data ready
axil_wdata    in   32     clk_axi         Write data
axil_wstrb    in   4      clk_axi         Write byte strobes
axil_bvalid   out  1      clk_axi  0      Write response valid
axil_bready   in   1      clk_axi         Write response ready
axil_bresp    out  2      clk_axi  0      Always OKAY (0)
axil_arvalid  in   1      clk_axi         Read address valid
axil_arready  out  1      clk_axi  0      Read address ready
axil_araddr   in   12     clk_axi         Read byte address, bits [1:0] ignored
axil_rvalid   out  1      clk_axi  0      Read data valid
axil_rready   in   1      clk_axi         Read data ready
axil_rdata    out  32     clk_axi  0      Read data
axil_rresp    out  2      clk_axi  0      Always OKAY (0)
============  ===  =====  =======  =====  ====================================

2.5 Power, test and self-test
-----------------------------

The power handshake, the test ports and the self-test ports are listed below.
Chains 8p to 8p+7 of scan_in and scan_out belong to ``u_partp`` and chains 32
to 35 to the top.

=============  ===  =====  ========  =====  ===========================================
Name           Dir  Width  Clock     Reset  Meaning
=============  ===  =====  ========  =====  ===========================================
pm_sleep_req   in   1      clk_core         The chip asks for VDD_WCB to be switched off
pm_rail_good   in   1      async            VDD_WCB is up and good
pm_off_req     out  1      clk_core  0      The partitions are drained and isolated and the rail may go off
pm_awake       out  1      clk_core  0      The block is in AWAKE, DRAIN or MBIST and takes part in traffic
test_mode      in   1      static           1 selects scan_clk and the test-mode forcing of section 3.7
scan_en        in   1      scan_clk         1 shifts the scan chains, 0 in functional mode
scan_clk       in   1                       Scan clock, 10 ns
scan_in        in   36     scan_clk         Scan chain inputs
scan_out       out  36     scan_clk  0      Scan chain outputs, 0 in the RTL because chains are stitched after synthesis
mbist_start    in   1      clk_core         A rising edge requests one memory self-test run
mbist_done     out  1      clk_core  0      The last run has ended, high until the next request is taken
mbist_fail     out  1      clk_core  0      The last run found a fault, valid while mbist_done is high
=============  ===  =====  ========  =====  ===========================================

3. Protocols
============

3.1 Crossbar write ports
------------------------

A crossbar port follows the valid and ready rules. The sender asserts
xbN_valid without waiting for xbN_ready and then keeps valid and the payload
stable until the transfer. The payload is ignored while xbN_valid is low.
xbN_ready comes from a flip-flop in the partition through an AND clamp in the
top, so it never depends on xbN_valid in the same cycle. It is low while
CTRL.ENABLE is 0, while the power controller or MBIST holds the inputs, while
the partition has no room for another write, while the core or the partition
is in reset, and while the partitions are isolated.

A write whose byte enables are all zero is accepted and dropped. It allocates
no entry, sends no beat and is not counted. Address bits [4:0] are ignored, so
a write with nonzero low bits acts on the sector given by bits [39:5].
Poison bits whose byte enable is 0 are ignored.

3.2 Combining and the upward stream
-----------------------------------

Each partition combines the writes of its own port per line, in the order in
which they were accepted. For every byte, the last accepted write that enables
it gives the data and the poison bit. A stored 16-byte half with a single-bit
error is corrected when it is read. A half with an uncorrectable error poisons
every valid byte of that half that the write being merged does not overwrite,
and on a flush read every valid byte of that half.

A line leaves the partition when it is flushed (section 5.3 gives when). It is
sent upward as one beat per sector that holds at least one valid byte, in
ascending sector order, with up_last on the last beat. The beats of one line
are consecutive in the upward stream. Idle cycles may fall between them when
credits run out, but no beat of another line does. up_addr is the line tag
followed by the sector number. up_mask holds the valid bytes and up_poison the
poisoned ones. The data of a byte that is not valid or that is poisoned is
undefined.

With CTRL.LINE_POISON set, every beat of a line that holds any poisoned byte
after correction is sent with up_poison equal to up_mask. With it clear,
up_poison carries the byte poison.

Every accepted write with at least one byte enable appears in exactly one
upward line. A flush of a line carries every write to that line that was
accepted before a cut and none that was accepted after it. The cut is the
line match of the grant cycle g (section 5.2), so a write matched in g or
earlier is in the flush. A write is matched two cycles after its transfer, or
later while earlier writes wait in the partition's input, so a write
transferred in g-1 or later goes to a new entry. Writes after the cut go to a
new entry for the same line, and that entry is sent upward after the flushed
one.

3.3 Upward port and credits
---------------------------

A beat is transferred in every cycle in which up_valid is high. The block
holds a credit counter, which is loaded with CREDIT_INIT while the core is in
reset. Each cycle with up_credit high adds one credit and each beat uses one.
The following rules hold at every cycle n:

- The number of beats sent up to cycle n is at most CREDIT_INIT plus the
  number of cycles before n in which up_credit was high.
- When a beat is waiting, a credit returned in cycle c lets it out with
  up_valid high no later than cycle c+3.

The receiver must keep the number of credits held by the block at 255 or
fewer. It returns no credit while the core is in reset, and none for a beat
sent before a core reset.

3.4 AXI4-Lite slave
-------------------

The slave has one write and one read in progress at a time. It accepts AW
and W independently and in either order, and writes the register at the
clk_axi edge that completes the later of the two handshakes. axil_bvalid rises
in the next clk_axi cycle and stays high until axil_bready, and the next AW and
W are accepted only after the B handshake. axil_arready is high while no read
response is pending, and axil_rvalid rises in the clk_axi cycle after the AR
handshake. Every response is OKAY. Section 4 gives the effect of each access.

The cycle numbers of sections 4.4, 5.2 and 6.1 count from the clk_core cycle
that ends at the edge completing the later of the AW and W handshakes. This is
the W handshake when AW is accepted no later than W, which is how the flush
latency is measured.

3.5 Power handshake
-------------------

The power controller switches the partitions off and on in a closed four-phase
handshake with the chip's switch controller. Its states are reported in
STATUS.POWER_STATE, and the specification, section 4.4, gives the state table.
The normal sequence is shown below, with cycle numbers counted in clk_core.
The cycles of the partition reset, the clock gates and the isolation are
those seen at the partition pins and at the clamps, after their per-partition
registers.

=====  ======  ==================================================================
Step   Cycle   Event
=====  ======  ==================================================================
1      n       pm_sleep_req rises in AWAKE, and the state becomes DRAIN in n+2
2      n+4     Every crossbar ready is low, and fg_drain has been high at every partition since n+3
3      i       Every partition has reported st_idle (section 5.4), read from cycle 6 of DRAIN on. The state becomes OFF_REQ and pm_awake falls
4      i+1     Isolation is applied at the clamps
5      i+2     Partition reset is asserted while the partition clocks still run
6      i+5     The partition clock gates close, so edge i+5 is the last partition clock edge
7      i+6     pm_off_req rises
8              The chip switches VDD_WCB off and pm_rail_good falls
9              The synchronized pm_rail_good is low, and the state becomes OFF
10             The chip lowers pm_sleep_req, switches the rail on, and raises pm_rail_good once the rail has settled
11     w       The synchronized pm_rail_good is high with pm_sleep_req low. The state becomes WAKE, pm_off_req falls, and the partition clocks run from w+1 with reset held
12     w+16    Partition reset is released
13     w+20    Isolation is removed, pm_awake rises and the state becomes AWAKE
=====  ======  ==================================================================

The chip must keep to the following rules, because the controller relies on
them:

- pm_sleep_req may fall at any time before the chip has seen pm_off_req high.
  The controller samples it through one register, so a fall at the pin in
  cycle c acts in cycle c+1. In DRAIN the drain then ends and the readies
  return without isolation. In OFF_REQ the partitions are already isolated.
  A fall at the pin in cycle i+4 or earlier cancels the off, and the
  controller runs the power-on sequence of steps 11 to 13 without raising
  pm_off_req. A fall in cycle i+5 comes too late, so pm_off_req rises in
  i+6, the switch-off of steps 8 and 9 completes, and the power-on follows.
- Once it has seen pm_off_req high, the chip holds pm_sleep_req high until
  pm_rail_good has fallen, across a core reset of the block as well.
- The switch completes every off that pm_off_req has requested, even if
  pm_off_req falls in a core reset before the rail is off. The delay from
  pm_off_req to the fall of pm_rail_good may be anything from zero cycles up.
- pm_rail_good falls only after pm_off_req has risen, and then stays low for
  at least 4 clk_core cycles.

pm_off_req rises only after every write accepted before the readies fell has
left its partition. Beats still in the FIFO are sent upward as credits allow,
whatever the power state. Once raised, pm_off_req stays high until the power-on
sequence starts. A power-on starts only when pm_sleep_req is low and
pm_rail_good is high after having been low. A sleep request that arrives
during WAKE is served from AWAKE once the power-on sequence has completed.

From the cycle in which isolation is applied until it is removed, the
partitions can be unpowered and their outputs unknown. No output of the top
and no register read is unknown in that time, because every partition output
is clamped to zero. The partitions' flip-flops hold arbitrary values after
power-on until the partition reset of step 11.

3.6 Memory self-test
--------------------

A run is requested by a rising edge of mbist_start or by writing 1 to
CTRL.MBIST_START. The pin is registered once, so a rising edge in cycle c is a
request in cycle c+1. mbist_start reads as low during a core reset, so a level
held high through the reset counts as a rising edge when the reset ends. The request is served only from the AWAKE state with
pm_sleep_req low, and stays pending until then. The controller then holds every
crossbar ready low, drains every entry, waits until the FIFO is empty and the
last beat has been sent, and runs the March C- sequencers of the four
partitions and of the FIFO. When they finish, the results are captured in the
MBIST register and on mbist_done and mbist_fail, the partitions are held in
reset for 16 cycles, and the readies return. pm_awake stays high. A run takes
at most 10,000 clk_core cycles from the end of the drain. Every write accepted
before the hold is sent upward exactly once, and the stored lines are not
otherwise affected.

The results of a run stay until the next request is taken. Taking a request
clears mbist_done, mbist_fail and the DONE, FAIL, PART_FAIL and FIFO_FAIL
fields at once, even when the run itself must wait for AWAKE. A request
arriving from the cycle in which a run starts until the cycle in which its
results are captured (the cycle before mbist_done rises) is dropped, because
that run serves it. A request that
arrives after the capture, while the partitions are still held in reset at the
end of the run, is taken. It clears the results just captured, and a new run
follows once the state has returned to AWAKE.

3.7 Test mode
-------------

test_mode and scan_en are static in functional mode (both 0). With test_mode
at 1, the core and AXI clock trees take scan_clk, the reset synchronizers pass
rst_core_n and axil_aresetn through directly, the partition clock gates are on,
isolation is off, partition reset follows rst_core_n alone and pm_off_req is
low. Scan shift and capture run only with VDD_WCB on.

4. Registers
============

4.1 Access
----------

Every address returns OKAY. An unmapped address reads 0 and ignores writes.
Writes to read-only fields are ignored. axil_wstrb is honoured per byte.
Reserved bits read 0. The access types are RW (read and write), RO (read only)
and W1 (writing 1 starts an action, the field reads 0).

The registers CTRL, AGE_LIMIT, HIGH_WATER and CREDIT_INIT are held in the
clk_axi domain. Every other register is a clk_core register, read over the
synchronous path, and returns a value sampled in some clk_core cycle between
the AR handshake and axil_rvalid.

Note that FLUSH and MBIST_START share the low byte of CTRL with ENABLE and
LINE_POISON. A command must therefore be written together with the current
values of both settings (0x5 flushes with the reset settings).

4.2 Register map
----------------

The register map is listed below.

======  ===========  ========  ==============================================
Offset  Name         Domain    Contents
======  ===========  ========  ==============================================
0x000   CTRL         clk_axi   Enable, whole-line poison, flush and MBIST commands
0x004   AGE_LIMIT    clk_axi   Age at which an entry is flushed
0x008   HIGH_WATER   clk_axi   Occupancy at which the oldest entry is flushed
0x00C   CREDIT_INIT  clk_axi   Credits loaded at core reset
0x010   OCCUPANCY    clk_core  Valid entries per partition
0x014   STATUS       clk_core  FIFO level, power state, drain, awake
0x018   ECC_CORR     clk_core  Corrected-error count
0x01C   ECC_UNCORR   clk_core  Uncorrectable-error count
0x020   POISON_CNT   clk_core  Poisoned writes accepted
0x024   ERR_ADDR_LO  clk_core  Address [31:0] of the first poisoned write
0x028   ERR_ADDR_HI  clk_core  Address [39:32], source, partition and valid of the log
0x02C   ERR_CLEAR    clk_core  Clears the counters and the log
0x030   MBIST        clk_core  Self-test status
======  ===========  ========  ==============================================

4.3 Fields
----------

The fields of every register are listed below.

===========  =======  ===========  ======  =====  ==========================================
Register     Bits     Field        Access  Reset  Meaning
===========  =======  ===========  ======  =====  ==========================================
CTRL         [0]      ENABLE       RW      1      0 holds every crossbar ready low
CTRL         [1]      LINE_POISON  RW      0      1 poisons every valid byte of a line that holds poison
CTRL         [2]      FLUSH        W1      0      Starts a drain of every entry
CTRL         [3]      MBIST_START  W1      0      Requests a self-test run
AGE_LIMIT    [7:0]    AGE_LIMIT    RW      64     Units of 16 clk_core cycles, 0 disables the age reason
HIGH_WATER   [6:0]    HIGH_WATER   RW      48     Entries, values above 64 never trigger
CREDIT_INIT  [7:0]    CREDIT_INIT  RW      16     Loaded into the credit counter while the core is in reset
OCCUPANCY    [6:0]    PART0        RO      0      Valid entries in u_part0, 0 to 64
OCCUPANCY    [14:8]   PART1        RO      0      Valid entries in u_part1
OCCUPANCY    [22:16]  PART2        RO      0      Valid entries in u_part2
OCCUPANCY    [30:24]  PART3        RO      0      Valid entries in u_part3
STATUS       [6:0]    FIFO_LEVEL   RO      0      Beats in the FIFO, 0 to 65, up to 64 in the register files and one read out to the head, not counting the output register
STATUS       [10:8]   POWER_STATE  RO      3      0 AWAKE, 1 DRAIN, 2 OFF_REQ, 3 OFF, 4 WAKE, 5 MBIST
STATUS       [12]     DRAIN        RO      0      A drain is in progress (flush command, power or MBIST)
STATUS       [13]     AWAKE        RO      0      Value of pm_awake
ECC_CORR     [31:0]   COUNT        RO      0      Sector reads with a corrected half, saturating
ECC_UNCORR   [31:0]   COUNT        RO      0      Sector reads with an uncorrectable half, saturating
POISON_CNT   [31:0]   COUNT        RO      0      Accepted writes with poison on an enabled byte, saturating
ERR_ADDR_LO  [31:0]   ADDR         RO      0      Address [31:0] of the logged write, as received
ERR_ADDR_HI  [7:0]    ADDR         RO      0      Address [39:32] of the logged write
ERR_ADDR_HI  [19:8]   SRC          RO      0      Source ID of the logged write
ERR_ADDR_HI  [21:20]  PART         RO      0      Partition that accepted the logged write
ERR_ADDR_HI  [31]     VALID        RO      0      The log holds a write
ERR_CLEAR    [0]      CLEAR        W1      0      Clears the three counters and the log
MBIST        [0]      DONE         RO      0      Same as mbist_done
MBIST        [1]      FAIL         RO      0      Same as mbist_fail
MBIST        [2]      BUSY         RO      0      A run is requested or running
MBIST        [7:4]    PART_FAIL    RO      0      Bit 4+p is set when u_partp failed
MBIST        [8]      FIFO_FAIL    RO      0      The FIFO register files failed, set in the run at the first failing compare
===========  =======  ===========  ======  =====  ==========================================

OCCUPANCY is read from a clk_core copy of the partitions' counts, so a read
returns the counts of one clk_core cycle earlier. The counters count events,
so several in one cycle add. A read with a
corrected half and an uncorrectable half counts in both, and a read counts at
most one event of each kind, whatever its byte enables. ECC events are
counted for every merge read and flush read of the data macros whose data is
used. A merge read whose data is replaced by a forwarded result counts
nothing, because the macro can still hold a word of an earlier line that the
forwarded merge has not yet overwritten. A flush read does not rewrite the
word, so a stored single-bit error is counted again at each later read. The
log holds the
first poisoned write after reset or after a clear. When several partitions
report one in the same cycle, the lowest partition number is logged and every
one is counted.

4.4 When a write takes effect
-----------------------------

The cycle from which each register write acts is listed below, counted from
the clk_core cycle 0 in which its W handshake completes.

===========  ============================================================
Field        Effect
===========  ============================================================
ENABLE       Crossbar readies follow the new value from cycle 3
LINE_POISON  Beats with up_valid in cycle 1 or earlier use the old value, in cycle 3 or later the new one, in cycle 2 either
FLUSH        fg_drain is high at every partition in cycle 2 (section 5.2, T1)
MBIST_START  The request is registered by cycle 3
AGE_LIMIT    Reaches the partitions by cycle 3 and acts in their candidate order from cycle 4
HIGH_WATER   Reaches the partitions by cycle 3 and acts in their candidate order from cycle 4
CREDIT_INIT  Loaded into the credit counter in every cycle of a core reset, so the value held when the core leaves reset counts
CLEAR        Counters and log are cleared at the end of cycle 1. An event that leaves a partition (``st_*``, section 5.1) in cycle -1 or earlier is cleared, and one from cycle 0 on is counted and can be logged
===========  ============================================================

5. Partition interface
======================

5.1 Ports of wcb_part
---------------------

The partition's ports are listed below. Its clock ``clk`` is clk_core in
functional mode and scan_clk in test mode. Every output comes from a
flip-flop, or from a flip-flop through at most one gate, and every input is
registered or used in little logic. The ``xb_`` ports lie on the partition's south
edge and every other port on its north edge.

===============  ===  =====  =====  ====================================================
Name             Dir  Width  Reset  Meaning
===============  ===  =====  =====  ====================================================
clk              in   1             Partition clock from the top's clock gate
rst_n            in   1             Synchronous reset from the power controller, active low, registered in the partition, so it acts one cycle late
xb_valid         in   1             Crossbar write, as xbN_valid
xb_ready         out  1      0      As xbN_ready before the clamp
xb_addr          in   40            As xbN_addr
xb_data          in   256           As xbN_data
xb_be            in   32            As xbN_be
xb_poison        in   32            As xbN_poison
xb_src           in   12            As xbN_src
fq_cand          out  1      0      A flush candidate is offered
fq_first         out  1      0      Every beat of the granted line is corrected and buffered
fq_nbeats        out  3      \-     Beats of the granted line, 1 to 4, valid while fq_first is high
fq_occupancy     out  7      0      Valid entries, including one being flushed
fg_grant         in   1             One-cycle pulse, flush the candidate
fg_send          in   1             One-cycle pulse, send the buffered line
fg_drain         in   1             Level, offer every valid entry
fg_hold          in   1             Level, stop taking writes
fb_valid         out  1      0      A flush beat
fb_addr          out  35     \-     Address bits [39:5] of the beat
fb_data          out  256    \-     Corrected beat data
fb_mask          out  32     \-     Valid bytes
fb_poison        out  32     \-     Poisoned bytes after correction
fb_last          out  1      \-     Last beat of the line
fb_line_poison   out  1      \-     The line holds a poisoned byte, on every beat
cfg_age_limit    in   8             AGE_LIMIT
cfg_high_water   in   7             HIGH_WATER
st_idle          out  1      0      Drain acknowledge (section 5.4)
st_ecc_corr      out  4      0      One-cycle pulse per sector, a read with a corrected half
st_ecc_uncorr    out  4      0      One-cycle pulse per sector, a read with an uncorrectable half
st_poison        out  1      0      One-cycle pulse per accepted write with poison on an enabled byte
st_poison_addr   out  40     \-     Address of that write, as received
st_poison_src    out  12     \-     Source ID of that write
test_mode        in   1             As the top's test_mode
scan_en          in   1             As the top's scan_en
scan_in          in   8             Chains 0 to 7 of the partition
scan_out         out  8      0      Chains 0 to 7, 0 in the RTL
mbist_start      in   1             One-cycle pulse, start a run
mbist_done       out  1      0      The run has ended, high until the next start
mbist_fail       out  1      0      A compare failed in the run
===============  ===  =====  =====  ====================================================

5.2 Scheduler contract
----------------------

The partition and the top meet the cycle rules below, each level on its own
side. A grant is outstanding from fg_grant until the cycle of the line's last
beat on fb_valid. A partition has at most one grant outstanding.

====  ========  ===================================================================
Rule  Side      Rule
====  ========  ===================================================================
P1    part      When fg_drain is high in cycle d and the partition holds a valid entry that is not flushing, with no grant outstanding, fq_cand is high in d+1
P2    part      After fg_grant in cycle g, the entry is marked flushing at the end of g and the read set is taken from the sector-written bits in g+1. Each lane in the read set issues its flush read in g+1 or g+2 when uncontended, and fq_first is high by g+6. With LANES at 2, a lane that has both its sectors in the read set issues the second flush read two cycles after the first, and fq_first is high by g+8
P3    part      After fg_send in cycle s, the n beats (n = fq_nbeats) leave on ``fb_*`` in cycles s+1 to s+n in ascending sector order, with fb_last on the last. fq_first falls in s+1
T1    top       When a write of 1 to CTRL.FLUSH completes its W handshake in cycle 0, fg_drain is high at every partition in cycle 2
T2    top       When fq_cand is high in cycle c, the partition has no grant outstanding, fewer than 4 grants are outstanding and 4 FIFO beats can be reserved, a single requester gets fg_grant in c+1. Several requesters are granted one per cycle in round-robin order, starting after the last one granted
T3    top       Grants are sent in grant order. The partition at the head of the grant queue gets fg_send in cycle max(f+1, L), where f is the first cycle in which its fq_first is high and L is the cycle of the previous line's last beat, so lines follow with no idle cycle
T4    top       When a beat is on ``fb_*`` after the clamp in cycle b, the FIFO is empty and a credit is held, up_valid is high in b+1
====  ========  ===================================================================

fq_cand is low from the cycle after fg_grant until the flushed entry has been
released and the line's last beat has left on ``fb_*``, and it can be high
again in the cycle after the later of the two. The entry is released when
every read of its read set is done and its pending-op counts are zero, which
may be before fg_send. fq_first rises only when every beat of the line is
corrected and in the line buffer. fb_line_poison is the OR of the line's
poison after correction and is the same on every beat. Each grant reserves 4
FIFO beats, and the beats that the line does not use are returned at its last
beat, so the FIFO never overflows. The drain flag of a flush command clears
when every partition reports fq_occupancy of 0 in the same cycle and no grant
is outstanding.

Every grant is honoured. fg_grant in cycle g answers fq_cand of cycle g-1,
and the partition flushes the entry that this fq_cand offered, which the
candidate order of section 5.3 chose in cycle g-2. The entry is flushed even
when its reason no longer holds in g (for example after a power drain was
withdrawn).

5.3 Candidate order
-------------------

A shared prescaler ticks every 16 cycles. Each entry has an 8-bit saturating
age that is cleared when the entry is allocated. An entry is past the age
limit when its age is at least cfg_age_limit and cfg_age_limit is not 0. The
oldest entry is the one with the highest age, with ties going to the lowest
index. Among valid entries that are not flushing, the partition offers the
first that matches in the order below.

=====  ===================================================================
Order  Candidate
=====  ===================================================================
1      The oldest entry past the age limit
2      The oldest entry with all 128 bytes valid
3      The oldest entry, while fq_occupancy is at least cfg_high_water
4      The oldest entry, while fg_drain is high
=====  ===================================================================

Age comes first, so that a stream of full lines cannot starve a partial line.
A cfg_high_water of 0 makes every valid entry a candidate.

5.4 Drain acknowledge and isolation
-----------------------------------

fg_hold high in cycle h makes xb_ready low from cycle h+1. st_idle is high
only when the partition has registered fg_hold for at least one cycle,
xb_ready is low, and its input register, skid buffer, lane queues and
pipelines, entries and line buffer are all empty. A write accepted in the last
cycle before xb_ready fell therefore keeps st_idle low until it has been
flushed.

Every partition output, scan_out included, passes through an AND clamp in the
top before anything in the top reads it. While isolated, the clamps hold every
partition output at zero, so st_idle reads low and the top reads partition
idle only while the partitions are not isolated. The clamps are transparent in
test mode.

6. Performance
==============

6.1 Flush latency
-----------------

The flush latency is the number of clk_core cycles from the cycle in which the
W handshake of a write of 1 to CTRL.FLUSH completes (cycle 0) to the first
cycle in which up_valid is high. It is measured with the block awake and
ENABLE at 1, with exactly one written line in the block, an empty FIFO and at
least one credit held. The line is partly written, younger than the age limit,
below HIGH_WATER, and its last write was accepted at least 16 cycles before
cycle 0. The latency must be at most 13 cycles with LINE_POISON at 0 and at 1.
The cycles of the contract add up as follows.

=====  =========================================
Cycle  Event
=====  =========================================
0      W handshake of CTRL.FLUSH
2      fg_drain high (T1)
3      fq_cand high (P1)
4      fg_grant (T2)
10     fq_first high at the latest (P2)
11     fg_send (T3)
12     First beat on ``fb_*`` (P3)
13     up_valid high (T4)
=====  =========================================

6.2 Sustained throughput
------------------------

The sustained workload offers a write on all four ports in every cycle. Each
port writes its own lines, which no other port touches, one line after
another. A line takes 16 writes of 8 enabled bytes without poison. Write i of
a line goes to sector i mod 4 and enables bytes 8q to 8q+7 of that sector,
where q is i div 4, so the line is full after its last write. Registers keep
their reset values, and the receiver returns one credit 4 cycles after each
beat. The figures are taken over the window from cycle 1,000 to cycle 8,999,
counted from the first write transfer, and rounded down.

=========================  ==================================================  ===========
Figure                     Definition                                          Target
=========================  ==================================================  ===========
writes_per_kcycle          1,000 x (writes accepted in the window by the       at least
                           partition that accepted fewest) / 8,000             1,000
beats_per_kcycle           1,000 x (cycles in the window with up_valid high)   at least
                           / 8,000                                             1,000
flush_latency_cycles       Section 6.1                                         at most 13
=========================  ==================================================  ===========

7. Resets
=========

7.1 Reset synchronizers
-----------------------

rst_core_n and axil_aresetn are asynchronous. In functional mode both the
assertion and the release pass through a two-flop synchronizer in the domain
of each, so every register has a synchronous reset. Within 4 cycles of the
domain's clock after a reset input falls, every output of that domain holds its
reset value, and it keeps that value until at least 2 cycles after the input
rises. A reset input must stay low for at least 8 cycles of its domain's
clock, with the clock running. At power-up both resets are asserted.

7.2 Core reset alone
--------------------

A core reset clears every entry, the FIFO, the credit counter (which loads
CREDIT_INIT), the drain flag, the error counters and log, the MBIST status and
any pending MBIST request. It holds every crossbar ready and up_valid low.
Writes accepted but not yet sent upward when the reset takes effect are lost,
and beats sent before that are valid. The power controller leaves reset in
OFF with the partitions isolated and in reset and pm_off_req low. With
pm_sleep_req high it moves to OFF_REQ and raises pm_off_req, because partitions
in reset hold nothing to drain. With pm_sleep_req low it runs the power-on
sequence once pm_rail_good is high, so the first write can be accepted after
pm_awake rises. up_credit is ignored while the core is in reset.

The clk_axi domain keeps running. CTRL, AGE_LIMIT, HIGH_WATER and CREDIT_INIT
keep their values. A read of a clk_core register returns its reset value while
the core is in reset. A FLUSH, MBIST_START or CLEAR whose W handshake
completes before rst_core_n rises is dropped, and the write itself completes
with OKAY. The core leaves reset two or three cycles after rst_core_n rises,
depending on when the synchronizer's first stage settles, and a command stays
visible to the core for two cycles after its handshake. A command whose W
handshake completes within 4 clk_core cycles after the rise may therefore be
taken or dropped. A command completing from the fifth cycle on is always
taken.

7.3 AXI reset alone
-------------------

An AXI reset returns CTRL, AGE_LIMIT, HIGH_WATER and CREDIT_INIT to their reset
values and holds axil_awready, axil_wready, axil_arready, axil_bvalid and
axil_rvalid low. An AXI transaction in progress when the reset takes effect is
abandoned without a response. The core keeps running on the reset values, so
ENABLE returns to 1 and a crossbar held by ENABLE at 0 starts taking writes
again. The credit counter, the drain flag, the counters, the log and the
MBIST status are clk_core state and are not affected. The slave leaves reset
two or three clk_axi cycles after axil_aresetn rises, depending on when the
synchronizer's first stage settles, and takes requests from the next clk_axi
cycle.

7.4 Partition reset
-------------------

The partition reset rst_n is a synchronous output of the power controller. It
is low while the core is in reset, from cycle i+2 of a switch-off until cycle
w+16 of the power-on that follows (section 3.5), and for 16 cycles at the end
of an MBIST run. In test mode it follows the test reset alone. In functional
mode the top lowers rst_n only while the crossbar ready is clamped or held by
fg_hold.

8. Concurrent requests
======================

The outcome of every case in which requests can meet on one address or
resource is listed below. Where the order is free, any of the named outcomes
is correct.

================================================  ==============================================================
Case                                              Outcome
================================================  ==============================================================
Back-to-back writes to one line                   A write matched or allocated in cycle t is seen by the match in t+1, so the writes share one entry and merge in acceptance order
Same sector in flight (X, Y, X in one lane)       The merge reads the newest of the two older merges of the same entry and sector instead of the macro, so the result equals the writes applied one by one
Write to the line in the flush-start cycle        A write matched in the grant cycle g sees the entry not flushing, is merged ahead of the flush read and is sent in that flush. A write matched from g+1 on allocates a new entry
Two entries of one line in one partition          The second entry is allocated only once the first one's flush has started, and a partition flushes one entry at a time, so the older entry's beats go upward first
Same line on two ports                            Each partition combines its own writes. The two lines reach the upward port in free order, and bytes written on both ports end in an order that is not defined
FIFO full or no credit                            Beats wait in the FIFO. No grant is given without 4 reservable beats, so lines wait in the line buffers, entries fill and the readies fall. Nothing is dropped
Candidates in several partitions at once          One grant per cycle in round-robin order, starting after the partition granted last (section 5.2, T2)
Lines of two partitions ready to send             They are sent in grant order, the beats of each line in consecutive cycles, so beats of two lines never meet at the FIFO
Credit returned in the cycle of a beat            Both count, so the number of credits held does not change
Flush command during a drain                      The drain flag stays set and the drain goes on. Nothing else changes
FLUSH written with ENABLE at 0                    The readies stay low and the drain empties every partition
Flush command as the drain flag clears            The command wins, the flag stays set and a new drain starts
AGE_LIMIT or HIGH_WATER written during a drain    The new value acts from cycle 3 (section 4.4). While fg_drain is high every entry is offered whatever the settings
Flush command in OFF_REQ, OFF or WAKE             The clamped occupancies are 0, so the flag clears within a few cycles and no beat is sent
Flush command under continuous writes             The drain goes on, flushing lines as they form, until every partition is empty in one cycle
pm_sleep_req withdrawn during DRAIN               The controller returns to AWAKE without isolation, also when the partitions report idle in the same cycle. Lines already granted are sent and the rest stay buffered
pm_sleep_req low in OFF_REQ before pm_off_req     A fall at the pin by cycle i+4 of section 3.5 cancels the off, and the power-on sequence runs once pm_rail_good is high. A fall in cycle i+5 is served as a fall after pm_off_req has risen
pm_sleep_req falls after pm_off_req has risen     The switch-off completes, and the power-on follows once pm_rail_good has fallen and risen
Core reset in OFF_REQ or OFF                      pm_off_req is low during the reset. With pm_sleep_req still high the controller returns to OFF_REQ and raises pm_off_req again
MBIST request with traffic                        The readies are held and every accepted write is sent upward before the run. The readies return after it
MBIST request outside AWAKE                       The request waits and runs once AWAKE is reached with pm_sleep_req low
MBIST request and pm_sleep_req together           The power request is served first, and the MBIST request waits
pm_sleep_req during an MBIST run                  The run completes, and DRAIN follows from AWAKE
MBIST request during a run                        A request from the start of a run until its results are captured is served by that run. One that arrives later, while the partitions are held in reset at the end of the run, clears the results and starts a new run from AWAKE (section 3.6)
Several MBIST requests before a run starts        A rising edge of mbist_start and a write of MBIST_START in one cycle, or a request while one is pending, give one run
ENABLE written during a power or MBIST hold       The readies stay low while the hold lasts and then follow ENABLE
Write with no byte enable                         Accepted and dropped, with no entry, beat, count or log
Write with address bits [4:0] not zero            The bits are ignored for the data and logged as received
AXI read and write of one register together       When the AR handshake and the write fall on the same clk_axi edge, the read returns the value from before the write
LINE_POISON changed with a line in flight         The option is applied per beat as given in section 4.4, so a line in flight can be sent partly under each value
Poisoned writes in one cycle on two ports         Both are counted. With the log empty, the lower partition number is logged
Error event near a clear                          Cleared when it leaves its partition in cycle -1 or earlier of section 4.4, and counted and logged from cycle 0 on
================================================  ==============================================================
