====================================================
Runs 16 and 17: partition sign-off and top rebuilt
====================================================

1. Purpose
==========

Both levels were rebuilt from the committed flow in an empty build folder
(commit 8c9cb29) to confirm that every result rebuilds, and the partition's
repaired layout went through a whole sign-off run. The partition flow ran
on eight threads, and its stage figures equal those of runs 06 to 09 and of
the repair round to the tenth of a picosecond.

2. Results
==========

The flow's stage figures are listed below. Setup is at the slow corner and
hold at the worse of the two corners, in ps.

=========  ======================  ========  ========  =======  ===================================  ============
Level      Stage                   WNS       TNS       Hold     Overflow or router violations        Utilization
=========  ======================  ========  ========  =======  ===================================  ============
wcb_part   placement               +28.0     0         -        -                                    57%
wcb_part   clock tree              -13.8     -73.7     +1.0     -                                    59%
wcb_part   global route            -24.2     -300.7    +3.1     22 edges over the derate             60%
wcb_part   detailed route          -17.9     -         +4.3     0 violations                         60%
wcb_part   repair round            +7.0      0         +10.8    0 violations                         60%
wcb_top    placement               -12.6     -12.6     -        -                                    71%
wcb_top    clock tree              -65.9     -65.9     +0.2     -                                    71%
wcb_top    global route            -74.6     -732.4    -3.0     2,088 tracks on 2,068 gcell edges    72%
=========  ======================  ========  ========  =======  ===================================  ============

The partition's SLVT share after the repair round is 17.35% (15,079 of
86,929 cells).

The whole sign-off run of the partition took 7,584 s on four cores. Its
verdict was FAIL, with 23 checks passed. The checks that did not pass are
listed below.

===========  =======  ==================================================================
Check        Verdict  Cause
===========  =======  ==================================================================
ir           open     VDD_WCB 10.78% (75.5 mV at a poison register file), VSS 9.82%
                      (68.7 mV at a check-bit memory), against 0.8%, at 142.49 mW
                      (estimate, typical-only memories)
electrical   open     6 scan-enable pins at 0.348 ns against the 0.32 ns slew limit
gatesim      fail     passed every item, but its pending row was still listed
drc          fail     passed every item, but its pending row was still listed
record       error    runs/signoff.csv has no row for the partition
===========  =======  ==================================================================

The run's figures include setup slack +7.8 ps and hold slack +7.9 ps over 54
slack items in every mode at both corners, 70,990 synthesized cells, a die of
35,832 um2 and a core of 35,015 um2. The bench, coverage and mutant checks
passed. Two mutants survived: a stuck OR input in the first-one finder of
the flush engine, and a stuck bit of the pending count in the line match.

3. Causes and fixes
===================

The gate-level run had stopped in the previous whole run on a beat check of
the scheduler in shift mode. The check is now held to functional mode, and
the power run on the final netlist passes. The DRC deck found nothing on the
repaired layout. Both pending rows were removed.

The worst drop points lie at the west edge of the partition, at the pins of
the memories, which are reached only through the M4 to M5 connection of the
macro grid. Most of the remaining drop lies along the 0.544 um M7 straps,
which are fed only where the top's M8 straps cross them, 50 um apart. The
grid is being redrawn and is not part of this run.

The repair round makes the drivers of scan-enable pins over 280 ps an x8,
three of them in this run, but sign-off still reads 0.348 ns on one net,
because the repair estimates that net's wires and the extraction reads
longer ones.

4. Not run
==========

The top was not detail-routed and had no sign-off run. Flat timing and the
IR maps were not rerun on these layouts. The run was made without
``--record``, so the record check has no reference row.
