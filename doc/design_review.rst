========================
wrasse-wcb design review
========================

1. Findings
===========

The plan was reviewed against the requirements by working concrete cases
through it, recomputing its budgets and reporting only faults that could be
shown with a failing case. Findings DR-01 to DR-13 come from the first review
and SR-1 to SR-5 from the second. TR-1 to TR-8 come from a review of the
plan after the register stages and ECC rule that timing closure brought in.
The last row records the macro models. Each
finding is listed below with its severity, the fix now in the specification
(or the reason for none) and the testbench run or flow run that covers it.
Section numbers refer to the specification unless the interface
specification is named.

.. list-table::
   :header-rows: 1
   :widths: 7 38 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - An entry holds sector 0, and a write to sector 2 of the same line is
       matched in the grant cycle. A read set taken in that cycle misses
       sector 2, the entry is released after the sector 0 read and the write
       is lost.
     - high
     - The read set is taken in g+1, after the same-cycle write has set its
       sector bit. Release waits for every read and for zero pending-op
       counts (sections 3.5 and 3.6).
     - +test=hazards, a write to an unwritten sector in the grant cycle on
       every lane. Pipeline model (make model).
   * - DR-02
     - Line A left sector 0 of entry 5 fully valid. Line B reuses the entry
       and writes bytes 0 to 3. A masked write leaves A's valid bits 4 to 31
       set, so B is sent with 28 stale bytes marked valid. Random or March
       contents after power-on or MBIST do the same.
     - high
     - The first write to a sector writes the lane's whole field of both
       mask words (section 3.3).
     - +test=hazards, entry reuse with fewer bytes. +test=power, workload
       after an off-on cycle. +test=mbist, workload after a run.
   * - DR-03
     - A lane merges X, Y, X in read slots a, a+2 and a+4. The first X is
       written at a+5, after the second X has read. With only the last result
       held, the second X merges stale data at a+7 and overwrites the first
       X's bytes.
     - high
     - The forwarding window is set by the read slot, and the lane keeps the
       last two M results (section 3.2).
     - +test=hazards, X, Y, X and X, X, X on every lane. +test=workload.
       Pipeline model (make model).
   * - DR-04
     - With one grant at a time and no handshake on beats, a line takes 8 to
       10 cycles from grant to last beat, so only 400 to 500 beats leave per
       1,000 cycles. Overlapping grants collide at the one FIFO write port or
       overflow the FIFO.
     - high
     - A 4-beat line buffer per partition, up to four grants outstanding
       with four FIFO beats reserved each, and lines sent back to back in
       grant order (sections 3.5 and 4.1).
     - +test=workload, beats_per_kcycle of at least 1,000.
       +test=backpressure, FIFO near full with every partition granted.
   * - DR-05
     - pm_sleep_req falls after pm_off_req has risen. A level rule removes
       isolation on a stale rail-good and the rail then collapses under open
       clamps. An edge rule leaves the readies low for good if the switch
       honoured the withdrawal. A core reset while off with pm_sleep_req high
       waits for idle from clamped partitions and never raises pm_off_req.
     - high
     - A closed four-phase handshake (interface specification, section 3.5,
       and section 4.4).
     - +test=power, withdrawal during the drain and after pm_off_req, core
       reset while off, rail-good after zero and after many cycles.
   * - DR-06
     - The isolation and pm_off_req flip-flops are on scan chains. Whenever
       the isolation bit shifts to 1, every partition scan_out reads 0, and
       pm_off_req toggles at the pin during shift.
     - high
     - In test mode, gates after the flip-flops force isolation off,
       partition reset inactive, the clock gates on and pm_off_req low
       (section 4.5).
     - Scan shift simulation through every chain with the isolation flip-flop
       loaded with 1, and a check that pm_off_req stays low in shift.
   * - DR-07
     - Twelve macros stacked in two columns need 172 um in a 175 um
       partition, with no room for halos. The area left out hold buffers and
       routing growth, which would give 64 to 72% utilization instead of 62%.
     - high
     - The mask files sit side by side at the north end of each column (144
       um stack). The partition is sized from placed area at 62%, about 161
       x 187 um, in a die of about 725 x 242 um (sections 8.2 to 8.4).
     - First placement of both levels. Floorplan check (utilization,
       channels, orientation).
   * - DR-08
     - Error counters and the log on clk_axi sample every other clk_core
       edge, so one-cycle events from lanes of one parity are never counted
       and some poisoned writes are never logged.
     - medium
     - The counters and the log are clk_core registers in the top, read over
       the synchronous path (section 4.3).
     - +test=ecc, single-bit errors in every lane with exact counts.
       +test=poison, poisoned writes in both clk_core phases.
   * - DR-09
     - An entry holds no byte-valid state, so a line filled by four
       full-sector writes is flushed only at the age limit or the high-water
       mark.
     - medium
     - The valid mask is read, merged and forwarded at every merge, and a
       sector-full bit is set at M (section 3.2).
     - +test=hazards, four full-sector writes flush at once.
       +test=workload, full lines drain at full rate.
   * - DR-10
     - With whole-line poison on, beat 0 leaves through the empty-FIFO bypass
       before the poison of beat 1 is known. A sector with no valid byte
       leaves a line with no last beat, and the option's wait never ends.
     - medium
     - Writes with no byte enable are dropped at the input, the last beat is
       known from the read set, every beat carries the line-poison bit, and
       the option is applied per beat in the top (sections 3.1, 3.5, 4.2).
     - +test=poison, option on with poison in the last sector, and writes
       with no byte enable. +test=latency, option on and off.
   * - DR-11
     - MBIST can start during traffic or with the partitions off, which
       overwrites live data or never completes.
     - medium
     - MBIST is a power-controller state entered only from AWAKE. It holds,
       drains, runs, resets the partitions and releases (section 4.6).
     - +test=mbist, requests in mid-traffic and while off.
   * - DR-12
     - The locked cell limits (136,000 and 56,000) let a partition far
       beyond the machine's fit of about 110,000 synthesized cells pass the
       size check.
     - medium
     - No change to the limit. It is a ceiling at twice the estimate, since
       synthesis settings alone move the count by half. The first synthesis
       count decides LANES and is held to the fit by the project's own count
       (section 2.3).
     - First synthesis count, recorded in runs/.
   * - DR-13
     - pm_rail_good, rst_core_n and axil_aresetn fall under synchronous port
       budgets, so their synchronizers go unchecked.
     - medium
     - They are asynchronous inputs bounded by a maximum delay with no hold
       check, each listed as a reset or synchronizer crossing (sections 6.2
       and 9.2).
     - Sign-off crossings and constrained checks at the top.
   * - SR-1
     - An empty partition reports idle while a write accepted in the last
       ready cycle is still in its input register. The partition is isolated
       and switched off, and the write is lost.
     - high
     - st_idle is a drain acknowledge. It is high only after fg_hold has
       been registered for a cycle, with xb_ready low and every buffer empty
       (interface specification, section 5.4).
     - +test=power, a sleep request with a write in the last ready cycle to
       an empty partition.
   * - SR-2
     - The first beat of a line is offered as soon as it is corrected. The
       last sector then shows an uncorrectable error, so the line is poisoned
       after beat 0 has left with its line-poison bit clear.
     - high
     - fq_first rises only when every beat of the line is corrected and
       buffered (section 3.5). The latency budget still closes at 13 cycles
       (section 9.3).
     - +test=ecc, uncorrectable error in the last sector with whole-line
       poison on. +test=latency.
   * - SR-3
     - rst_core_n falls just before a clk_core edge and reaches the reset
       inputs of synchronous-reset registers directly. Some registers of the
       running domain take the reset in that edge and others do not, for
       example the credit counter but not the output register.
     - high
     - Both assertion and release of each functional reset pass through its
       synchronizer. The test-mode bypass to the raw port is kept (section
       6.2).
     - +test=reset_core and +test=reset_axi, each reset alone in
       mid-traffic and an access in the first cycle after it ends.
   * - SR-4
     - A core reset arrives after pm_off_req has risen and before the rail
       is off. The controller comes out of reset without the pending off and,
       with pm_sleep_req low, would power on into a falling rail.
     - high
     - Settled in the specification. Once pm_off_req has risen, the chip
       holds pm_sleep_req high until pm_rail_good has fallen, across a core
       reset too, so the reset rule returns to OFF_REQ (section 4.4).
     - +test=power, core reset between pm_off_req and the fall of
       pm_rail_good.
   * - SR-5
     - A steady stream of full lines keeps a partial line that is past its
       age limit from ever being flushed, because full lines come first.
     - medium
     - Candidates are taken by age first, then full lines, then the
       high-water mark (interface specification, section 5.3).
     - +test=hazards, one partial line aged under a stream of full lines.
   * - TR-1
     - fg_hold now reaches the partitions through a register and st_idle
       returns through two. When the hold drops for a cycle (a sleep request
       served as WAKE ends, a drain withdrawn and requested again, or
       CTRL.ENABLE set just before a sleep request), the controller could
       read an idle left from the earlier hold while a write is accepted,
       isolate and lose the write.
     - high
     - st_idle is trusted from the sixth cycle of DRAIN or of the MBIST
       drain, one cycle more than the round trip needs (section 4.4). A
       sweep of 176 power-offs lost writes with a count of 2 and none
       from 3 on.
     - +test=power, the three cases with every port offering writes in
       every cycle.
   * - TR-2
     - The plan let a flush read that finds its lane queue empty take the
       read slot at once, without the in-flight check, so a flush granted
       right after a first write could read the earlier line's word.
     - high
     - The rule is stated for every flush read, queued or not (section
       3.5). The lanes already applied it to both.
     - +test=hazards, one write allocating an entry under a held flush
       command on every lane and both parities.
   * - TR-3
     - Only the outward controls were staged. The power and MBIST drain,
       st_idle and the MBIST results still crossed the die in one cycle.
     - medium
     - The power drain passes one register per partition and is ORed there
       with the flush flag, so a flush command still reaches fg_drain in
       cycle 2. st_idle and the MBIST results return through two registers.
     - Placed timing of the top (run table). +test=latency keeps 13 cycles.
   * - TR-4
     - The per-partition registers had no stated reset value, so during a
       core reset with the rail off the clamps could open on an unpowered
       partition.
     - medium
     - The registers have no reset of their own and follow the power
       controller's outputs, which are reset to isolated and in reset.
     - Four-state reset check and off-state check (make own-checks).
   * - TR-5
     - The test-mode forcing sat before the new registers, so in capture the
       partition reset and MBIST start followed scan data.
     - low
     - The forcing follows the last stage, and MBIST start is forced low in
       test mode there too.
     - Scan shift check with the isolation flip-flop loaded with 1.
   * - TR-6
     - Whether a command written right after a core reset acts was left to
       the synchronizer's settling.
     - low
     - A command completing within four cycles after the reset rises may be
       dropped, and one from the fifth cycle on is taken (interface
       specification, section 7.2).
     - +test=reset_core, FLUSH and MBIST_START in each of cycles 0 to 6
       after the rise.
   * - TR-7
     - The ECC count was undefined for a merge whose byte enables cover the
       faulty half or the whole sector.
     - low
     - A read counts at most one event of each kind, whatever its byte
       enables (interface specification, section 4.3).
     - +test=ecc, single and double errors under full-half and full-sector
       writes.
   * - TR-8
     - The power sequence gave controller cycles, which differ from the
       cycles at the partition pins by the new register.
     - low
     - The sequence is stated at the partition pins and clamps, and the
       controller changes the reset and isolation one cycle early (interface
       specification, section 3.5).
     - Open. No committed test checks the cycles at the partition pins,
       which the testbench cannot see.
   * - Models
     - The platform's Verilog models of fakeram7_64x21 and fakeregfile_64x64
       OR a write into the stored word, and the 64x64 model has a single
       port. Simulation with them keeps stale bits and cannot show a read and
       a write in the same cycle.
     - medium
     - The project simulates its own behavioural models with the LEF pin
       names (section 5).
     - Every testbench run, on the RTL and on the netlists.
