============================================================
Record 82: sign-off with the drop stand-in, and release 1.0
============================================================

1. Purpose
==========

Runs 82 and 83 repeat ``make signoff`` from clean checkouts, now with the
stand-in for the top's drop (``make ir-basis``, record 81) in the target,
and run 83 makes the hand-off views of release 1.0. The sign-off command was
version 1.6d in both, as in run 80. Its drop check was run again to see
whether the ``tool:`` row for ``wcb_top:ir`` still stands.

2. Run 82: clean checkout of commit b0f7d2d
===========================================

A clone of commit b0f7d2d beside the locked limits ran ``make -j2 THREADS=4
SIGNOFF_THREADS=12 signoff`` from an empty build folder: exit status 0 in
82 minutes. Both flows gave the layouts of runs 79 and 80 byte for byte
(MD5 of the DEF files: partition 903808a9..., top ef346424...), and every
figure of both sign-off reports equals run 80's, except the time of the RTL
simulation.

- ``SIGNOFF PASS wcb_part: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults``. Lock compared and passed. Setup +0.80 ps, hold
  +2.83 ps, drop 0.63%, power 142.9 mW (estimates), mutants 30 of 30.
- ``SIGNOFF OPEN wcb_top (not signed off): 29 passed; open: ir; not
  applicable: frozen, antenna, rebuilt, faults``. Setup +0.28 ps, hold
  +4.96 ps, drc in 2,079 s, mutants 28 of 30 with the two survivors of run
  69. The drop check reads as before:

  ::

    fail drop/VDD: 2.3329 % (at most 1.6), 16.3 mV at clkbuf_memory_5 (459.648, 263.25)
    fail drop/VDD_WCB: 2.2941 % (at most 1.6), 16.1 mV at u_part3 (683.733, 112.86)
    fail drop/VSS: 2.5836 % (at most 1.6), 18.1 mV at clkbuf_memory_1 (339.498, 263.52)

  The check still counts each memory at its Liberty power plus
  ``macro_mw`` (646.4 mW), and its settings still hold no way to take a
  memory at a figure alone, so the ``tool:`` row stands.

- Own scripts in the same run:

  ::

    SCAN PASS: 8 chains, 19448 compares over 2431 cycles
    SCAN PASS: 36 chains, 102312 compares over 2842 cycles
    RESET X PASS: every control output known from cycle 8 to 315
    OFF STATE PASS: 68 beats, nothing unknown past the clamps
    pass ir-basis-agree worst 18.084 mV against sign-off's 18.085 mV (within 0.05 mV)
    pass ir-basis-VDD 1.581% (11.07 mV at FILLER_970_8489, 459.6480 263.2500 um) against 1.6%
    pass ir-basis-VDD_WCB 1.227% (8.59 mV at u_part3, 683.7330 112.8600 um) against 1.6%
    pass ir-basis-VSS 1.447% (10.13 mV at FILLER_972_6266, 339.6060 263.5200 um) against 1.6%

  The power intent of both levels and the memory pin check (0 markers)
  passed. Flat timing gave the five listed misses, as in run 80: setup
  -17.8 ps in func, hold -24.9 ps (slow) and -26.1 ps (fast) in shift and
  capture.

The top's VDD_WCB drop map of this run was a strip without area: the
sign-off file of that net holds one pin for each partition, four points on
one line, and the map was drawn over the extent of its points. Commit
e500841 draws every map over the level's die and each pin of a net with
fewer than 100 pins as a square.

3. Partition release bars
=========================

``signoff run signoff/wcb_part.toml --release`` on run 82's build, in a
folder of its own at 4 threads, took 74 minutes beside the top's run and
passed (``release`` true in its report):

::

  SIGNOFF PASS wcb_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's release bars were not run: they allow no open item, and the top
has one (ir).

4. Timing views of the partition
================================

The sign-off notes of version 1.6d warn that a block's timing views written
with several corners loaded give the fast view the slow corner's
clock-to-output, and that an input driver in the constraints is counted
into every arc. The flow already writes each corner in a session of its own
(``flow/abstract.tcl``) with the input drivers left out. In run 82's views
the first clock-to-output table of the partition starts at 333.5 ps (slow),
250.2 ps (typical) and 203.2 ps (fast), so the fast view carries its own
delays.

5. Run 83: release 1.0
======================

A clone of commit e500841 (run 82's commit with the drop maps drawn over
the die) beside the locked limits ran ``make -j2 THREADS=4
SIGNOFF_THREADS=10 signoff`` from an empty build folder and then ``make
THREADS=4 views``: exit status 0 for both, 88 minutes and one minute. The
layouts are those of run 82 byte for byte (MD5 of the DEF files 903808a9...
and ef346424..., of the merged GDS files f99a1bd2... and 8906d3d5...), and
every figure of both sign-off reports equals run 80's except the time of
the RTL simulation.

=========  =====================================================================  ==========  ==========
Level      Verdict                                                                Setup (ps)  Hold (ps)
=========  =====================================================================  ==========  ==========
wcb_part   SIGNOFF PASS: 29 passed; not applicable: frozen, antenna, rebuilt,     +0.80       +2.83
           levels, faults
wcb_top    SIGNOFF OPEN (not signed off): 29 passed; open: ir; not applicable:    +0.28       +4.96
           frozen, antenna, rebuilt, faults
=========  =====================================================================  ==========  ==========

The own scripts gave the lines of run 82 (section 2): scan, reset, off
state, power intent, the memory pin check and the drop stand-in passed,
and flat timing gave the five listed misses. The drop maps in
``doc/images`` are this run's. ``make views`` wrote and read back all 16
views of each level, and every read-back check passed. Release 1.0 is these views; the
commits after e500841 change only documents, records and the text of the
pending row for the top's drop.

6. Not checked
==============

The top's release bars were not run (section 3). The partitions' drop inside
the top on the requirements' basis was not run; the partition's own drop
passes at 142.9 mW.
