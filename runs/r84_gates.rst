====================================================================
Record 84: CI gates on the routed layouts, and the top's proof guard
====================================================================

1. Purpose
==========

Run 84 repeats ``make signoff`` from a clean checkout of commit 2da3726
(tag ``v1.0``), to give the routed layouts and stage reports on which the
new continuous-integration gates were written and tried: the slack gate
held to each listed figure, the router's marker reports, unrouted and open
nets, and the cells on the top's clock networks. It also tried the top's
equivalence proof with the checker's pulse guard on. None of these changes
touches the RTL, the constraints or the flow, so the layouts stand as
they are.

2. Run 84: clean checkout of commit 2da3726
===========================================

A clone of commit 2da3726 beside the locked limits ran ``make -j2
THREADS=4 SIGNOFF_THREADS=10 signoff`` from an empty build folder. Both
flows gave the layouts of runs 79 to 83 byte for byte (MD5 of the DEF
files: partition 903808a9..., top ef346424...).

The make exited with 0 after 166 minutes (the partition's sign-off took
67 minutes, the top's drc 4,076 s, both slowed by the proofs of section 4
running beside them), and every figure of both reports equals run 83's.
Sign-off command version 1.6d.

- ``SIGNOFF PASS wcb_part: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults``. Setup +0.80 ps, hold +2.83 ps, power 142.9 mW
  (estimates).
- ``SIGNOFF OPEN wcb_top (not signed off): 29 passed; open: ir; not
  applicable: frozen, antenna, rebuilt, faults``. Setup +0.28 ps, hold
  +4.96 ps, mutants 28 of 30 (93.3%) and all control mutants. The drop
  check, tried again, reads as in runs 80 to 83 at 646.4 mW:

  ::

    fail drop/VDD: 2.3329 % (at most 1.6), 16.3 mV at clkbuf_memory_5 (459.648, 263.25)
    fail drop/VDD_WCB: 2.2941 % (at most 1.6), 16.1 mV at u_part3 (683.733, 112.86)
    fail drop/VSS: 2.5836 % (at most 1.6), 18.1 mV at clkbuf_memory_1 (339.498, 263.52)

  Its settings still hold no way to take a memory at a figure alone, so
  the ``tool:`` row stands.
- Own scripts: scan 8 and 36 chains (19,448 and 102,312 compares), reset-x
  (known from cycle 8), off state (68 beats), the power intent of both
  levels, memory pin pads (0 markers) and ``make ir-basis`` (measured basis
  18.084 mV against sign-off's 18.085 mV; requirements' basis VDD 1.581%,
  VDD_WCB 1.227%, VSS 1.447%) passed. Flat timing gave the five listed
  misses (setup -17.8 ps, hold -24.9 and -26.1 ps).

3. Gates on run 84's layouts
============================

With the commits of this record, ``make ci-cases ci-flow ci-equiv`` ran on
a copy of run 84's layouts and stage reports (the flow was not run again),
and passed:

::

  pass flow-wcb_part-final-drc: 0 markers in build/wcb_part/final_drc.rpt
  pass flow-wcb_part-eco-drc: 0 markers in build/wcb_part/eco_drc.rpt
  pass flow-wcb_top-final-drc: 0 markers in build/wcb_top/final_drc.rpt
  pass flow-wcb_top-eco-drc: 0 markers in build/wcb_top/eco_drc.rpt
  route check: wcb_part final, 85514 signal nets with two or more pins
  route check: wcb_part eco, 88530 signal nets with two or more pins
  route check: wcb_top final, 24953 signal nets with two or more pins
  route check: wcb_top eco, 26548 signal nets with two or more pins
  (each: 0 unrouted, 0 open, design_is_routed agrees)
  open flow-wcb_part-cts-setup: -15.1 ps, listed in signoff/pending at -15.1 ps
  open flow-wcb_part-route-setup: -14.2 ps, listed in signoff/pending at -14.2 ps
  open flow-wcb_part-final-setup: -8.1 ps, listed in signoff/pending at -8.1 ps
  open flow-wcb_top-cts-setup: -0.3 ps, listed in signoff/pending at -0.3 ps
  open flow-wcb_top-route-setup: -69.9 ps, listed in signoff/pending at -69.9 ps
  open flow-wcb_top-final-setup: -72.5 ps, listed in signoff/pending at -72.5 ps
  open flow-wcb_top-final-hold: -16.1 ps, listed in signoff/pending at -16.1 ps
  open flow-wcb_top-eco-setup: -4.5 ps, listed in signoff/pending at -4.5 ps
  pass wcb_top-clock-cells: 203 buffers and inverters, 6 cells of the RTL, 4 partition clock muxes
  pass wcb_top-clears: 0 registers with an asynchronous clear or preset

Every other stage slack is met. The global routes leave 562 (partition)
and 1,454 (top) gcells over the derated capacity, which the route reports
count; the floorplan document, section 10, now states that the flow goes on
from there and that the gates hold the end of each stage.

Each failing case failed as it must: a slack 0.2 ps worse than its row, a
met slack still listed, a row without its figure, two markers unlisted and
over a row of one, a report that does not parse, a missing report, one
wire removed (``flow-wcb_part-eco-unrouted: 1 nets``), one cell moved 2 um
(``flow-wcb_part-eco-open: 2 nets``, the two nets that the router's own
check also names) and an AND gate of u_part0's clock and a register output
(``1 others: case_clock_and``).

The marker parser was first read against a real report: a detailed route
of the partition's global-route database stopped after its first round, in
a scratch folder outside the flow, left 25,436 markers, and the gate
counted them all by type and layer. That report has two forms of box
(with and without blanks inside the brackets); the case file holds both.

4. The top's proof with the pulse guard on
==========================================

The top's proof (three clocks, free registers, mode replace, the partition
and the FIFO memories as boxes) was run on run 84's netlists with the guard
on, in scratch folders, at 4 threads each:

=============================================  ============  =================================================
Job                                            Netlist       Outcome (exit 2, no answer, in every row)
=============================================  ============  =================================================
as it stands, guard on                         final, synth  refused before the search: several clocks need
                                                             paired registers or crossings as best effort
registers paired (modes replace, strict,       final, synth  stopped at the pairing: not every register finds
settled, reset)                                              a partner by name, first seen at axil_arready
crossings as best effort                       final         stopped at age_limit_core[0], the first register
                                                             that samples another clock: no single partner
crossings as best effort                       synth         the same at u_up_port.up_mask[0]
crossings as best effort, with clock groups    final         the same at age_limit_core[0]
named, or in mode settled
clk_core alone, clk_axi and scan_clk held      final         no relation between the registers found, without
at 0                                                         a reset and (in 849 s) with the core reset named
clk_axi alone, clk_core and scan_clk held      final         no relation found, without a reset, with the AXI
at 0                                                         reset named, and with unset registers chosen
                                                             after it
=============================================  ============  =================================================

The checker's verdict lines are kept in ``tools/equiv_guard_run84.txt``.
With registers paired the partition's proof also stops at the pairing
(first seen at fb_addr[0]), and renaming the reference's register cells
after their outputs changed nothing at the top, so pairing by name does
not serve this reference. Each hint stage of the top instantiates the
partition and was left out until the box's ports were added to it; with
them the proof as it stands passes on run 84's repair-round netlist, as it
does without them.

The top's proof therefore keeps the guard off, with the reason beside the
setting (tools README, section 5), and the miss is listed in
``signoff/pending`` (``equiv-wcb_top-pulse-guard``). ``make clock-cells``
stands in on the top's clock networks (section 3).

5. Continuous integration
=========================

``.ci/run`` with an empty home folder, in a fresh clone of commit abea3bd
(the gates and documents of this record) with an empty build folder,
passed in 26 minutes. Its flow gave run 84's layouts byte for byte
(partition DEF 903808a9..., top DEF ef346424...), every gate of section 3
passed on them and every failing case failed, the top's proof on its
repair-round netlist passed, and so did the clock cells check.
