============================================================
Runs 18 to 21: partition grid, top to GDS and sign-off runs
============================================================

1. Purpose
==========

The partition's static drop was 10.78% on VDD_WCB and 9.82% on VSS in run 16,
against 0.8%, and one scan-enable net broke the 0.32 ns slew limit after the
repair round. The top had reached global routing only. These runs rebuild
the partition's grid, buffer the scan-enable trees on extracted wires, take
the top through detailed routing, its repair round and the GDS merge, and
put both levels through a whole sign-off run.

2. Partition grid
=================

The drop was read from the power and IR checks alone on each trial layout.
Each trial rebuilt the partition from synthesis, and its feed points were the
crossings of the top's M8 straps with the partition's M7 straps.

=====  ==============================================================  ========  =======  =========
Trial  Grid                                                            VDD_WCB   VSS      Repair
                                                                                          round WNS
=====  ==============================================================  ========  =======  =========
16     M7 every 10.8 um, M5 0.12 um every 5.4 um, fed every 50 um      10.78%    9.82%    +7.0
18a    M7 every 2.7 um, M5 0.312 um every 5.4 um, fed every 10.8 um    3.44%     3.01%    +0.4
18b    as 18a, M5 every 2.7 um, third 0.288 um M6 pair                 1.00%     1.16%    -7.3
18c    as 18b, M6 pairs 0.544 um wide                                  0.89%     0.97%    +5.9
=====  ==============================================================  ========  =======  =========

In 18a the worst points moved from the M7 straps to the memories. Only
memory pins broke 0.8% in 18b, and the M5 to M6 vias over a check-bit memory
were 4 arrays of 5 cuts for its 7.4 mA. With 0.544 um M6 each array has 40
cuts, and in 18c every standard cell stays under 0.55%. The worst points are
the check-bit memories (64x21, 5.2 mW each with the specification's macro
allowance) at both partition edges and a poison register file. The figures
rest on the typical-only memory models and are estimates.

3. Scan enable
==============

The repair round read the extraction of the detailed route, but its own
slew repair estimates the wires again, and the scan-enable trees are held
constant in every mode but shift, so no earlier stage sees their slew. In
run 16 one net of 32 scan-enable pins extracted to 0.398 ns. The round now
splits off the loads of any scan-enable net over 280 ps that lie more than
20 um from the driver, with a buffer at their centre, while the timer still
reads the extraction. The worst scan-enable pin then extracted to 0.295 ns.

4. Top
======

The top's clock tree had left the registers inside each partition up to
115 ps earlier than the top's core registers after global routing (top mean
675 ps, partition pin 297 ps plus the partition's own mean insertion of
269 ps), while both levels budget their ports from the same mean arrival.
The partition's slow view session now writes its mean insertion, and buffers
in front of each partition pin bring the partition's registers to the top's
mean, at the clock tree and again after global routing.

A first sign-off run of the top (not kept) failed lvs on a VDD to VSS short
on M4. The GDS merge had let the partition's via cells replace the top's
cells of the same name; the partition's cells now take a prefix. The same
run listed the unread AXI inputs and constant responses, the scan inputs of
the partitions as an unlisted crossing, and two AXI address inputs that met
logic beside their buffer. The first two are now listed with reasons, and
the repair round buffers such inputs. Denser M5 at the top (0.312 um every
2.7 um) cost 100 ps of setup in a trial and was dropped.

The stage figures of run 19 follow. Both levels were built on four threads,
as CI builds them. Setup is at the slow corner and hold at the worse corner,
in ps.

=========  ======================  ========  ==========  =======  ====================
Level      Stage                   WNS       TNS         Hold     Router violations
=========  ======================  ========  ==========  =======  ====================
wcb_part   placement               +4.3      0           -        -
wcb_part   clock tree              -10.9     -23.1       +1.5     -
wcb_part   global route            -10.6     -74.2       +6.3     -
wcb_part   detailed route          +0.6      0           +5.9     0
wcb_part   repair round            +8.0      0           +10.4    0
wcb_top    placement               +21.6     0           -        -
wcb_top    clock tree              -30.6     -126.0      -0.1     -
wcb_top    global route            -64.0     -6,127.4    +4.3     -
wcb_top    detailed route          -101.4    -15,754.8   -45.4    0
wcb_top    repair round            -55.2     -27,090.8   +12.5    0
=========  ======================  ========  ==========  =======  ====================

The partition's SLVT share is 22.1% (19,159 of 86,637 cells), the top's 0%.
The top's worst setup paths carry partition flush beats from the west
partitions across the north band into the up port, through BUFx2 repair
buffers with slews near 100 ps and hold buffers that the fast corner asked
for.

5. Sign-off runs
================

Run 20 is the partition's whole sign-off run on the layout of run 19
(5,454 s on seven threads, beside the top's run). Its verdict was FAIL with
22 checks passed, among them slack (54 of 54), electrical (19 of 19), bench,
coverage, mutants, gatesim, drc, lvs, equiv and power (143 mW, estimate). IR
drop is open at 0.894% (VDD_WCB) and 0.969% (VSS). The timing audit behind
clocks, sdc, constrained and exceptions did not finish within its 60 minute
time-out under the load of the parallel runs, so those four checks ended in
error. They were started again alone, and had not ended when this record
was written. The run wrote the partition's
13 figures to runs/signoff.csv.

Run 21 is the top's whole sign-off run on the layout of run 19 (4,676 s).
Its verdict was FAIL with 23 checks passed, among them lock, size,
structure, design, crossings, equiv, placement, bench, grid, parasitics,
electrical, corners, power, rtl, coverage, routing, exceptions, constrained,
sdc, lvs and mutants. The checks below did not pass. The lvs and electrical
failures of the first top run are gone.

=========  ==========================================================================
Check      Top's miss in run 21
=========  ==========================================================================
slack      setup -79.7 ps in func (u_part3 flush data into a FIFO register file,
           1,583 endpoints); hold -0.40 ns in shift and capture from clk_axi
           registers into clk_core registers, -0.66 ns on the AXI outputs
clocks     port-register skew 0.88 ns in shift and capture against 0.5 ns
ir         VDD 7.66%, VSS 6.10%, VDD_WCB 5.01% against 1.6% (estimate)
gatesim    test=power stops at a partition's flush assertion in the shift-mode
           phase of the top's netlist
levels     the partition's own run is not a pass
drc        20 markers of M4.W.3 in the top cell near (752, 175) um, over u_part3,
           not yet traced
=========  ==========================================================================

In shift and capture both clock muxes select scan_clk, but the tree builder
put the AXI clock mux at the leaves of the clk_axi tree, so scan_clk reaches
the AXI registers through the mux clones about 0.9 ns before it reaches the
core registers at the end of the deep clk_core tree. The functional tree
delays clk_axi by buffers at its port, which scan_clk does not pass.

The IR maps of both levels were drawn from runs 20 and 21 (``make ir-maps``)
and are in doc/images. The top's drop is spread over the whole FIFO row in
the north band, not only at the memories' pins, so the top's grid there
needs the partition's treatment. The top's VDD_WCB map has only the four
partition pins as points.

Flat timing of both routed levels (``make flat-timing`` on the outputs of
runs 20 and 21) gave the figures below, in ps.

========  ======  =========  =========  ==============================================
Mode      Corner  Setup      Hold       Worst path
========  ======  =========  =========  ==============================================
func      slow    -116.9     -6.8       crossbar data into u_part2's input registers;
                                        hold on the up port's outputs
func      fast    +77.4      -21.8      hold on the up port's outputs
shift     slow    +1,283.7   -869.5     AXI outputs on scan_clk
shift     fast    +1,588.3   -519.0     AXI outputs on scan_clk
capture   slow    +1,283.7   -869.5     as in shift
capture   fast    +1,588.3   -519.0     as in shift
========  ======  =========  =========  ==============================================

The crossbar inputs miss by more in flat timing than at the top (-116.9
against -79.7 ps on other paths), because the partition's input registers
are clocked earlier than its mean insertion, which the top's view and
balance use.

The scan shift simulation on the placed netlists passed on 8 chains of the
partition and 36 of the top, as did the four-state reset, off-state and UPF
checks, and each of their failing cases failed.

6. Not done
===========

The top's setup, its test-mode clocking, its FIFO grid and the gatesim
assertion were not fixed, and the RTL was not frozen. No clean clone of the
last commit went through CI in this session.
