========================
wrasse-wcb design checks
========================

1. Checks
=========

Four checks of the project's own cover what the sign-off command does not: a
scan shift simulation through every chain of the final netlists, a four-state
reset run of the RTL, a four-state run with the partitions switched off, and a
reading of the power intent on the placed layouts. Each is a make target, and
each has a case under ``tests/cases/`` that must make it fail. The targets are
listed below.

=====================  =====================================  ==========================================
Target                 Design under check                     Failing case
=====================  =====================================  ==========================================
scan-check             Final netlists of both levels          scan-check-case: one scan link cut
reset-x-check          RTL of wcb_top                         reset-x-check-case: one reset removed
off-state-check        RTL of wcb_top                         off-state-check-case: one clamp bit open
upf-check              Placed layouts of both levels          upf-check-case: a domain names a missing instance
=====================  =====================================  ==========================================

``make own-checks`` runs the four checks and ``make own-check-cases`` the
four cases. A run passes only when the simulator exits with 0 and the
testbench prints its own pass line, so a crash, a time-out or a missing file
fails the check.

2. Scan shift
=============

2.1 Chain tracing
-----------------

The netlist of each level is ``eco.v``, which the repair round writes beside
its database, so the chains are simulated with the clock tree, hold buffers
and repair of the signed layout. A tracer walks every chain back from its scan output to its scan
input. A chain may pass through buffers and inverters between flip-flops, and
at the top through the clamp gates between a partition's scan output and the
top's. The inversion of a gate is taken from the kit's Liberty function, which
must be unate in the input on the chain.

Every scan flip-flop of the kit (SDFH) has only an inverted output, so each
flip-flop inverts once. The tracer gives each chain its length and its
inversion from scan input to scan output. It fails when a chain does not start
at its own scan input, when a scan flip-flop is on no chain, when an SE pin
does not come from ``scan_en``, and when the test enable of a clock gate does
not come from ``scan_en``. The chains of the top are numbered as in the
specification, section 7, with chains 8p to 8p+7 in ``u_partp``.

2.2 Shift simulation
--------------------

The netlist runs from an unknown state with the kit's cell models, without
their timing, in shift mode (``test_mode`` and ``scan_en`` at 1) on a 10 ns
``scan_clk``. The kit's models exist for the regular threshold cells only, so
a copy of the netlist names those in place of the low and super-low ones,
which have the same function and pins.

Each chain is fed its own stream: a single one, seven zeros, 32 alternating
bits in a phase set by the chain number, and then bits of a 16-bit LFSR seeded
by the chain number. Its scan output is compared in every cycle. It must be
unknown until exactly the traced length has been shifted and must then repeat
the stream with the traced inversion. A short, long, cut, crossed or stuck
chain therefore shows a mismatch. The stream runs for the longest chain plus
100 cycles, so that at least 100 bits leave every chain.

At the top the run has two phases. In the first, the top's four chains shift a
constant chosen so that the isolation flip-flop of the power controller, and
the off-request flip-flop where its chain allows, hold 1, while the 32
partition chains shift their streams. The testbench checks that the isolation
flip-flop does hold 1 in those cycles. This is the case of DR-06: the
test-mode gates must keep isolation off, so the partition chains must still
shift through the clamps. In the second phase the top's chains shift their
own streams. ``pm_off_req`` must stay at 0 in every shift cycle.

3. Four-state reset
===================

The RTL of ``wcb_top`` runs in four states from an all-unknown start, with
clk_core, clk_axi and scan_clk running in functional mode. Both resets are
held low for 16 clk_core cycles (8 clk_axi cycles, the shortest reset of the
interface specification, section 7.1) and then released, with
``pm_rail_good`` high and ``pm_sleep_req`` low. From cycle 8, when every
output must hold its reset value, to 300 cycles after the release, none of the
outputs below may be unknown:

- ``xb0_ready`` to ``xb3_ready``, ``up_valid`` and ``up_last``
- ``pm_off_req``, ``pm_awake``, ``mbist_done`` and ``mbist_fail``
- ``axil_awready``, ``axil_wready``, ``axil_bvalid``, ``axil_arready`` and
  ``axil_rvalid``
- ``scan_out``

The block must also have woken by the end, with ``pm_awake`` and every
crossbar ready at 1, so a design held in reset cannot pass. The design's
assertions are switched off for the first 8 cycles, because their reset
disable does not act while the reset is still unknown.

4. Partitions off
=================

The RTL of ``wcb_top`` is reset, wakes, and takes two full lines on each
crossbar port, which flush on their own. ``pm_sleep_req`` is then raised. When
``pm_off_req`` rises, every output of the four partition instances is forced
to unknown, and ``pm_rail_good`` falls three cycles later. The top runs on for
200 cycles. Every register is read over AXI4-Lite in that time, and a flush
command is written. Then ``pm_sleep_req`` falls and ``pm_rail_good`` rises.
The forces are released once the partition reset ends, before the clamps
open. After ``pm_awake`` rises, each port writes two full lines and one line
with 8 bytes of one sector, and a flush command sends the partial lines.

Every upward beat is compared with the written data, mask, address and
last-beat flag, and every expected beat must arrive exactly once with one
credit returned per beat. From the first wake to the end, the following must
never be unknown: every output port, the outputs of the scheduler, the FIFO,
the power controller, the error log and the MBIST controller, and, while the
partitions are off, every clamp output. Each register read while off must be
known, and the drain flag must have cleared.

5. Power intent
===============

``upf/wcb_part.upf`` puts the partition in one domain on VDD_WCB and VSS.
``upf/wcb_top.upf`` puts the top in a domain on VDD and VSS and the four
partition instances in a domain on VDD_WCB, which the chip switches outside
the block, so neither file holds a switch. The clamps of the top are described
as isolation at the parent with clamp value 0, controlled by ``part_iso`` of
the power controller. The clamps already sit in the RTL, so no cells are to be
inserted for that strategy. There is no retention and no level shifter,
because both supplies are 0.7 V.

The check reads each file with the layout tool's ``read_upf`` on the placed
layout of its level. It fails when no domain is read, when a domain names an
instance that is not in the layout, or when the number of isolation strategies
differs (none in the partition, two in the top).

6. Limits
=========

The checks leave the following out:

- The scan runs have no timing, so hold races in the shift path, scan_clk
  skew and capture mode are not checked; sign-off times shift and capture.
- The tracer takes the side inputs of the clamp gates as non-controlling.
  Only the simulation shows that the test-mode gates make them so.
- The off-state run forces the partition outputs but not their internal
  state. The RTL partitions come back from power-on with the state that
  their reset left, not with arbitrary values.
- ``read_upf`` reads the isolation signal as a name of the RTL hierarchy. The
  placed top is flattened, so the signal is not looked up in the layout.
- Both RTL runs use the behavioural macro models, which keep their contents
  through the off period.

7. Flat timing
==============

7.1 Design
----------

The sign-off command times each level alone and reads the partition at the top
through its timing views, so paths that cross a partition boundary are timed
only with the abstract. The flat run times them through both netlists. The
top's final netlist is linked with each of ``u_part0`` to ``u_part3`` bound to
the partition's final netlist. The top's parasitics are read at the top, and
the partition's parasitics are read once for each instance with ``read_spef
-path``. The inputs are the output folders of the two sign-off runs, given as
make variables and read as listed below.

================  ===========================  ==========================================
Variable          Default                      Files read
================  ===========================  ==========================================
FLAT_PART_OUT     ``build/signoff/wcb_part``   ``layout/final.v``, ``parasitics/SS.spef`` and ``FF.spef``
FLAT_TOP_OUT      ``build/signoff/wcb_top``    ``layout/final.v``, ``parasitics/SS.spef`` and ``FF.spef``
================  ===========================  ==========================================

The layout tool runs one session for each mode and corner, six in all. Each
session reads the kit's Liberty of its corner for every threshold, the memory
views, and the top's SDC of the mode, and then propagates every clock. The
sessions are listed below.

=======  ==========================  ===========================
Mode     Constraints                 Corners
=======  ==========================  ===========================
func     ``wcb_top_func.sdc``        slow (SS), fast (FF)
shift    ``wcb_top_shift.sdc``       slow (SS), fast (FF)
capture  ``wcb_top_capture.sdc``     slow (SS), fast (FF)
=======  ==========================  ===========================

The top's SDC derates only the register files of the FIFO. The partition's
memories also have a typical view only, so the run gives all three memory
types the same 10% derate that the partition's SDC sets.

7.2 Run-time libraries
----------------------

Two kinds of Liberty file are read as copies that make writes under
``build/flat/liberty``. The clock arc of the kit's clock gate carries a
condition on its enables, and the timer passes no edge through a gate whose
enable or test enable is held at 1. The partitions' clocks pass such gates in
test mode, so the copies of the sequential files drop that condition. The
layout tool also takes a cell for a macro only by the ``is_macro_cell``
attribute, which the memory files lack. The SDC's mean clock arrival must
leave the memories out, so the copies of the memory files carry the
attribute. Without it, a memory clock pin about 1.5 ns late in shift mode was
chosen as the reference of the port delays.

7.3 Report and verdict
----------------------

``make flat-timing`` writes ``build/flat/flat.rpt``, which holds for each
session its inputs, the number of loaded nets without parasitics, the lines
``worst slack max X`` and ``worst slack min X`` in ps, the total negative
slack and the three worst paths of each kind. A session fails on a negative
slack unless ``signoff/pending`` lists its key, which is
``flat-MODE-CORNER-setup`` or ``flat-MODE-CORNER-hold``. It also fails when a
slack is missing, infinite or not a number, when a driver with a load has no
parasitics, and when the tool stops. Drivers without a load, such as unused
inputs and spare adder outputs, are not annotated and are not counted. Every
session runs, and the target fails if any of them failed.

``make flat-timing-case`` cuts the clk_core period to 300 ps in a copy of the
functional SDC and runs the slow session with an empty pending list, which
must fail on setup. A second run with a partition folder that holds no outputs
must fail as well.

7.4 Limits
----------

- The port delays of the SDC follow the mean clock arrival, which in a flat
  session is taken over the partitions' registers as well as the top's. Port
  paths can therefore differ from the top's own sign-off, which judges them.
- The layout tool counts coupling capacitance as capacitance to ground.
- The memory views are typical-only, so every path through a memory is an
  estimate.

8. IR maps
==========

The sign-off IR check writes ``ir/NET.voltage.csv`` for each supply net into
its output folder. The file has one row for each supply pin of each instance,
with the columns ``Instance``, ``Terminal``, ``Layer``, ``X location``,
``Y location`` (um) and ``Voltage`` (V). ``checks/ir_map.py`` draws the drop
of one file as a PNG picture over the level's die, which it reads from the
DIEAREA line of the level's routed DEF, north up. The drop is counted from
0.7 V on VDD and VDD_WCB and from 0 V on VSS. The die is divided into 240
square bins across, and each bin shows the worst drop of the pins in it. Bins
without a pin, such as the memories' interiors, are grey. A file of fewer
than 100 pins is drawn with a square nine bins wide around each pin, because
the top's VDD_WCB file holds one pin for each partition and nothing else. The
colour scale runs in mV from 0 to the worst drop, which is printed above the
map and marked on it with a white cross. The script also prints the worst drop
with its place.

``make ir-maps`` draws the pictures listed below. The output folders are the
make variables IR_PART_OUT and IR_TOP_OUT, by default ``build/signoff/wcb_part``
and ``build/signoff/wcb_top``.

==========  ===========  ==============================
Level       Net          Picture
==========  ===========  ==============================
wcb_part    VDD_WCB      ``build/ir/wcb_part_VDD_WCB.png``
wcb_part    VSS          ``build/ir/wcb_part_VSS.png``
wcb_top     VDD          ``build/ir/wcb_top_VDD.png``
wcb_top     VDD_WCB      ``build/ir/wcb_top_VDD_WCB.png``
wcb_top     VSS          ``build/ir/wcb_top_VSS.png``
==========  ===========  ==============================

The script fails, and leaves no picture, on a missing file, a header other
than the one above, a row without six fields, a value that does not parse or
is not finite, a file without rows, a DEF without a UNITS or DIEAREA line and
a pin outside the die. ``make ir-maps-case`` runs the first, fourth, fifth and
the last two of these on files under ``tests/cases/`` or a missing file, and
draws the four partition pins of ``tests/cases/ir_map_pins.csv`` over the
die of ``tests/cases/ir_map_die.def``, which must pass.

The maps judge nothing. The limits of 0.8% for the partition and 1.6% for the
top are judged by the sign-off IR check. That check counts only logic cells
and memories, while the maps also show filler, tap and decap pins, so the
worst drop of a map can differ slightly from the sign-off figure.

9. Pads on memory pins
======================

The memories have LEF views and no layout. A via of the supply grid that
lands on one of their M4 supply pins leaves an M4 pad as tall as the pin,
96 nm, and where no pin metal is drawn around it the deck's M4.W.3 (an M4
vertical width may not be an even multiple of its minimum) flags the pad.
No pad on such a pin can pass that rule and the deck's 24 nm grid rule for
M4 edges at once, so the markers come from the memories' missing metal, not
from the grid. The partition's own sign-off runs show no such marker; the
top's run 21 showed 20, all inside partition u_part3, and they stood in
``signoff/pending`` as the tool's item until runs without them removed it.

``checks/drc_pin_pads.py`` shows that no other M4.W.3 marker hides among
them. It reads the sign-off DRC run's ``drc/violations.txt``, places the M4
supply pins of every memory of the level from the DEF and the memories' LEF
views, and the pins of each partition's memories through the partition's
instances, and fails on any M4.W.3 marker that no pin covers. It judges no
other rule. ``make drc-pads`` runs it on both levels' sign-off folders
(``DRC_PART_OUT`` and ``DRC_TOP_OUT``), and ``make drc-pads-case``, part of
CI, runs it on a one-memory DEF under ``tests/cases/``: a marker on the pin
passes, and a marker 0.5 um off it must end in exit 1. A missing file, a
line without five fields or a value that does not parse ends in exit 2.

On run 21's top, the script placed 3,230 pins and found all 20 markers on
them. Run 33's DRC sampled 422 of the top's 2,106 windows and met no such
marker, so the script had none to place there; the cause stands. The
top's whole runs 49 and 55 drew 422 windows too, met no M4.W.3 marker and
passed drc, so no row stands for the item now; the windows are a sample, so
the script still runs on every sign-off folder.

9a. Top drop on the requirements' basis
=======================================

The sign-off command's drop check counts each memory at its Liberty power
plus the limits' ``macro_mw``, and has no setting that takes a memory at a
figure alone, so ``wcb_top:ir`` is a ``tool:`` row in ``signoff/pending``.
``make ir-basis`` stands in (``checks/ir_basis.py``, ``checks/ir_basis.tcl``):

- ``prepare`` reads the power reports of both levels' sign-off runs, sets
  every memory named under ``[[macro]]`` to its ``macro_mw`` figure (the
  requirements' basis) or to its report's power plus the figure (the
  measured basis), gives each partition instance its level's total, and
  writes the sources of the top's ``[power.sources]`` table. A memory
  without a figure, a report row short of a field, a non-numeric power or a
  missing table fails.
- ``checks/ir_basis.tcl`` runs OpenROAD's drop analysis, the sign-off
  command's engine, on the top's routed DEF, one net a session, with each
  layer's sheet resistance from the kit's RC table at its minimum width (M8
  and M9 take M7's, V9 takes V8's), the net's block pins replaced by 1.6 um
  squares at the sources. Any error fails the session.
- ``agree`` fails unless the worst drop of the measured basis equals the
  sign-off report's ``ir_drop_mv`` within 0.05 mV; ``judge`` fails a net
  whose worst drop on the requirements' basis exceeds the top's
  ``ir_drop_pct``. A missing or unparsed voltage file fails.

``make ir-basis-case`` (in ``make ci``) shows the failures on limits without
the figures, a short report row, a drop of 1.71% and a worst drop 0.1 mV off
the report's, and a pass on the same inputs where they are sound. The
analysis sessions themselves have no case that runs in CI, since they need a
routed top. Run 81: measured basis 18.084 mV against sign-off's 18.085 mV;
requirements' basis VDD 1.58%, VDD_WCB 1.23%, VSS 1.45% (estimates). The
layout tool's own solver reads from 0.71 points lower (VDD_WCB) to 0.47 points higher (VSS) on the measured basis
(record 81); the stand-in follows the engine that sign-off uses.

10. Known weaknesses
====================

The mutant that holds bit 3 of a sector's pending count at 0 where the line
match decrements it survives the testbench. It changes the count only when
the count is 8 or more, and a write is matched only while the merge lane has
room: the op register holds one op, the lane queue four and the result
register one, so a count reaches 6 at most. In every testbench run, with a
monitor added to a scratch copy of the line match, and in a flood of 200
writes to one sector with the credits held, the highest count was 6. This
rests on that reasoning and those runs, and no proof of it has been run.

While a crossbar port's valid is low, the testbench drives random values on
its address, data, byte enable, poison and source lines in every cycle. They
come from a generator of their own, started from the run's seed, so the
writes of each run are the same as with idle lines at zero. The input
register loads those lines whenever ready is high, so logic that treats a
register without an accepted write as a write now sees enabled and poisoned
bytes. This catches the mutant that holds ``in_fresh`` at 1
(``wcb_xb_in.sv``, line 149), which survived while idle lines were zero. An
idle register then reports poison events that no write caused, and the
``poison``, ``regs`` and ``reset_core`` runs fail on POISON_CNT and the
error log.

The interface specification (section 2.3) requires the payload outputs to
hold the last beat while ``up_valid`` is low. In every cycle with
``up_valid`` low, the testbench compares ``up_addr``, ``up_data``,
``up_mask``, ``up_poison`` and ``up_last`` with the last beat and fails with
the cycle and the signal that changed. The comparison starts again at the
first beat after a core reset, because the reset sets these outputs to zero,
and it rests while the scan chains shift. A run in which no such cycle
follows a beat fails. The port has no ready, so every cycle with
``up_valid`` high is a transfer and no rule covers a waiting beat. With the
load enable of the output register held at 1 in a scratch copy of
``wcb_up_port.sv``, 11 of the 12 runs fail, the ``latency`` run first with
``up_addr changed from 480000029 to 48000002c while up_valid is low`` in
cycle 182. The testbench without this comparison passed all 12 runs on that
mutant. The ``workload`` run still passes on it, because its beats leave back
to back and its only cycles with ``up_valid`` low come after the last beat,
when the register reloads the beat that it holds. Between a core reset and
the next beat nothing is compared, and the zero payload that the reset
column of section 2.3 gives is not checked during reset, where the testbench
checks only ``up_valid``. With the comparison in,
the design, bench, coverage and mutant checks of the sign-off command pass
at both levels, with the mutant and coverage figures given below.

The top's mutant run (run 33) left five survivors. The testbench now
catches three of them through the parts described next, and the other two
are described with the current draw below.

Two survivors act only in test mode, so the ``reset_core`` run ends with a
part in capture mode. There ``test_mode`` is 1, ``scan_en`` is 0 and
``scan_clk`` follows clk_core edge for edge, so both clock domains and every
partition run on the test clock. The testbench checks the data, the credits
and the AXI4-Lite handshakes there as in functional mode. The part writes a
line on each port and a poisoned write on port 2, clears the error log over
AXI4-Lite, and requires POISON_CNT and the log's valid bit to read 0
afterwards. It then holds ``rst_core_n`` low for a single cycle, after which
OCCUPANCY must read 0 and a flush command must send no beat, and it ends
with random traffic and a drain. The checks fail on the following mutants:

- ``u_regs.clear_seen`` inverted (``wcb_axil_regs.sv``, line 181). The edge
  detector then passes only a command that is high for two cycles, while a
  clk_axi register stays high for one cycle in test mode, so the clear is
  lost. In functional mode the mutant only moves the clear by one clk_core
  cycle, inside the window in which the interface specification (section
  4.4) lets an event be counted or not, so no functional test can catch it.
- ``test_mode_n`` held at 1 at the reset select of ``u_part1``
  (``wcb_rst_ctrl.sv``, line 54). That partition then enters reset only
  once the staged reset of the power controller has also fallen, two cycles
  into a test reset, so a one-cycle test reset leaves it with its line,
  which it sends at the flush.

The partition reset at the end of an MBIST run (the ``mbist_finish`` arm,
``wcb_pwr_ctrl.sv``, line 247) is seen through the lane phase, which
restarts at every partition reset. The ``mbist`` run starts two runs from
the pin in cycles of opposite parity and measures the flush latency of a
line of one write in lane 0 after each. A run that starts one cycle later
ends one cycle later, and flush commands complete only in even cycles, so
the two latencies must differ by one. They are 13 and 12 cycles, and both
are 13 without the reset.

The top's mutant check on the current RTL (bench, coverage and mutants)
draws 30 mutants. Three of them survived the testbench as it stood: the two
left from run 33 and a new one in the partition's beat register. With the
grant order case below, the same draw leaves two survivors, so 28 of the 30
and all 20 control mutants are caught, with the coverage at 99.6% of lines
and 98.4% of branches. The three mutants are listed below.

=================================================  ============================  ====================================
Mutant                                             Place                         Caught by
=================================================  ============================  ====================================
Constant 4 of the held-beat sum read as 6          ``wcb_flush_sched.sv``, 100   Grant order case, ``backpressure``
Test enable of ``u_part1``'s clock gate held at 1  ``wcb_clock_gate.sv``, 11     Survives
Beat register loads ``fb_poison`` in every cycle   ``wcb_flush_eng.sv``, 437     Survives
=================================================  ============================  ====================================

With bit 1 of the constant 4 inverted, the scheduler counts a grant in
flight as 6 beats. When 55 or 56 beats are in the FIFO's register files, a
second grant in consecutive cycles then comes one cycle late, against rule
T2 of the partition interface. The FIFO is that full only when the upward
port is paced by its credits, so the delay shows only in the order of lines
from different partitions, when a third partition starts to ask in the cycle
of the late grant. The ``backpressure`` run ends with that case. Ports 0 and
2 each hold a one-beat line when a flush command is written, and port 1
offers a one-beat line a set number of cycles after the command. With the
FIFO empty, a sweep over that offset finds the first one at which line 1
leaves after line 2 (offset 2 on the current RTL). At that offset and the
one before it, the case is repeated with the credits held and STATUS.FIFO_LEVEL
at 56, where the first two grants still fit in the 64 beats, so the lines
must leave in the same order. On the mutant, line 1 leaves second at offset
2 and the run fails with ``lines leave in port order 012 with 56 beats in
the FIFO, 021 with none``. The case adds about 1,600 cycles to the run.

With the test enable of ``u_part1``'s clock gate held at 1, the partition
clock runs while its enable is low. This happens only in OFF_REQ once the
clocks have stopped, in OFF, and from a core reset until WAKE. The interface
specification (section 3.5, step 6) states that the clock stops there, but
the partition is then held in reset and clamped, and every power-on runs 16
cycles of reset with the clock on before the clamps open. A monitor on a
scratch copy counted 1,258 such edges in the ``power`` run, each with the
partition in reset and isolated, and the extra edges cost only clock
power. A check that counts the edges at the clock pins of the four
partitions and allows none between two samples with ``pm_off_req`` high
passed every run on the RTL and failed the ``power`` and ``mbist`` runs on
the mutant (``partition 1 clock ran with pm_off_req high``). It reads pins
inside the design, which the sign-off design check does not allow in the
testbench, so it is not part of the testbench and the mutant survives.

With the load enable of the beat register held at 1 for ``fb_poison``, the
register also loads outside the READY and SEND states, while ``fb_valid`` is
low. The interface specification (section 5.1) gives ``fb_poison`` a meaning
only with ``fb_valid``, and the top writes the FIFO only in the beat cycles
that it counts from its own send, so no rule is broken and no check is
written for it.

The clock gate and beat register mutants were each applied to a scratch copy
of the RTL, the beat register in all four partitions, and every output of the
top matched the unmutated design in every cycle of all twelve runs. The
partition's own mutant check (bench, coverage and mutants) caught 30 of its
30 mutants and 19 of its 20 control mutants, with one more proved
equivalent. Its survivor is the pending-count bit described at the start of
this section.

Like the pending count, these two survivors rest on reasoning and scratch
runs, and no proof of them has been run.

11. Flow gates
==============

``make ci`` holds every layout stage of both levels to three gates, in the
``ci-flow`` target. Each reads ``signoff/pending``, where a miss may stand
as a row whose key names the level, the stage and the item, followed by its
figure. A row whose item is met fails the gate, so the row is taken out.

==================================  =====================================  ============================================
Gate                                Reads                                  Fails on
==================================  =====================================  ============================================
``checks/slack_gate.py``            worst setup and hold slack in the      negative slack without a row, or worse than
                                    report of each stage                   the row's figure in ps by more than 0.05 ps,
                                                                           the rounding of the report
``checks/drc_gate.py``              the marker report of the detailed      any marker without a row, or more markers
                                    routes of the final stage and of the   than the row's count; a line that does not
                                    repair round                           parse
``checks/route_check.tcl``          the databases of the final stage and   a signal net of two or more pins without a
(``make route-check``)              of the repair round                    wire (unrouted), or whose wire does not join
                                                                           all its pins (open), without a row or over
                                                                           the row's count
==================================  =====================================  ============================================

The keys are ``flow-LEVEL-STAGE-setup`` and ``-hold`` (figure ``-N.N ps``),
``flow-LEVEL-STAGE-drc`` (``N markers``), and ``flow-LEVEL-STAGE-unrouted``
and ``-open`` (``N nets``). A missing report, database or pending list fails
its gate.

The route check builds the connectivity of each net from the database: the
segments and via landings of its wire, widened by half the layer's wire
width, and the shapes of its pins, joined where they touch on one layer.
Patches of the router are not read, so a net that is joined only through a
patch counts as open. The layout tool's ``design_is_routed`` must agree:
when it finds a net unrouted or open, the check must find one too, and the
other way round.

Each gate has failing cases in ``make ci-cases`` and ``make
route-check-case``: a slack worse than its row, a met slack that is still
listed, a row without its figure, an unlisted negative slack and an unparsed
slack line; a report with two markers, unlisted and over a row of one, a
report that does not parse and a missing report; and a routed partition with
one net's wire removed and one with a cell moved 2 um off its wires. One
case passes on purpose: the slack of a report listed at its own figure.

12. Clock cells of the top
==========================

The top's equivalence proof runs without the checker's pulse guard (tools
README, section 5), so ``make clock-cells`` (``checks/clock_cells.tcl``,
in ``make ci``) looks at the cells that could pulse a clock in the top's
last layout. From clk_core, clk_axi and scan_clk it follows each clock
through every cell that is not a register, a memory or a partition, and
through the clock pin of each clock gate. Every cell on the way must be a
buffer or an inverter, a kit cell that the RTL instantiates (its kind and
instance name in an RTL file, and its full name and kind in the synthesized
netlist: the two clock muxes and the four partition clock gates), or one
of the four muxes that the tree stage puts in front of the partitions'
clock pins. No register may have an asynchronous clear or preset. Run 84:
1,264 clock pins reached through 203 buffers, 6 cells of the RTL and the 4
partition clock muxes, and no asynchronous register.

``make clock-cells-case`` puts an AND gate of u_part0's clock and a
register output in front of u_part0's clock pin, and the check must fail.

The check reads the kind and name of each cell, not its inputs: the select
of a clock mux and the enable of a clock gate are not followed, and a
synchronous reset net, which reaches registers as data, is left to static
timing. A pulse that a permitted cell makes is not looked for.
