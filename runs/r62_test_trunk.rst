===========================================================
Record 62: the test clock's trunk and the crossbar window
===========================================================

1. Purpose
==========

Runs 62 to 69 rebuild both levels on a new machine, read the window at
every crossbar pin of the top, and try one more change against the
test-mode hold miss: a faster ``scan_clk`` trunk, with and without a setup
margin for the repair round's hold buffers. None of the trial layouts was
kept. Each was judged with ``signoff run signoff/wcb_top.toml --only
slack`` in a folder of its own, with the partition of run 61.

2. Run 62: rebuild
==================

``make THREADS=4 -j2`` of both levels from an empty build folder (commit
f90a91e) took 12 minutes and gave the DEF and GDS files of run 61 byte for
byte (partition DEF 903808a9..., GDS f99a1bd2...; top DEF 7e1058ad...,
GDS 91384008...). The top's slack check read setup -7.434 ps and hold
-21.911 ps, as in run 61.

3. The window at the crossbar pins
==================================

The endpoint slacks at all 1,492 crossbar pins of the four partitions were
listed from the sign-off sessions of run 62 (func at the slow corner for
setup; shift, capture and func at both corners for hold). Shift and
capture give the same figures. Hold misses at the fast corner at 689
pins and at the slow corner at 83; 361 of them belong to ``u_part0`` and
311 to ``u_part3``. The worst pin at the fast corner is typical:

========================  ==========  ==========
``u_part0/xb_data[2]``    slow        fast
========================  ==========  ==========
setup in func             +10.9 ps    -
hold in func              -           +25.0 ps
hold in shift             +25.7 ps    -15.8 ps
========================  ==========  ==========

The pin already has one hold buffer, which gives 42 ps at the slow corner
and 17 ps at the fast one. The reference register clocks the input at
493.1 ps at the fast corner on the early side, and the partition pin
arrives at 402.5 ps on the late side, with 133.0 ps of hold in the
partition's view. A further buffer that gives the 16 ps at the fast
corner takes about 28 ps of setup at the slow one, and this pin has
10.9 ps. Counted that way, about 300 pins have no window, most of them at
the fast corner; record 49 counted 71 at the slow corner only.

4. Cause in the test clock's trunk
==================================

In shift at the slow corner the ``scan_clk`` pin arrives at 37.0 ps early
and 42.2 ps late, with 128 ps of slew. The port's own net ran from the pin
on the west edge to the trunk's first buffer and to the ``clk_axi`` mux,
which the tree stage had left about 188 um east of the pin, near its
registers (30 fF). The core mux's output arrives at 279.4 ps early and
318.2 ps late. That 38.8 ps of spread comes off hold at every crossbar
pin, since the port's reference earns no credit for the shared trunk.

5. Trials
=========

Each trial changed the tree stage of the top (``flow/tree_wcb_top.tcl``)
or its repair round; the partition of run 61 was kept, except in runs 65
and 66, where the repair setting reached the partition's round too and
its layout changed, so those two compare nothing and were dropped.

=====  ==========================================================  ========  ========  ========  ========
Run    Change                                                      Setup     Hold      Hold      Hold
                                                                   func SS   func FF   shift SS  shift FF
=====  ==========================================================  ========  ========  ========  ========
62     none (run 61's layout)                                      -7.4      +10.0     -21.9     -18.3
63     buffer at the pin for the mux, trunk of BUFx24 every 110 um -7.6      +9.6      -18.9     -18.6
64     buffer at the pin for the mux, trunk as before              -17.0     +8.8      -10.6     -10.1
65     as 64, hold buffers kept 15 ps from setup (both levels)     -15.4     +4.2      -19.2     -21.6
66     as 64, hold buffers kept 8 ps from setup (both levels)      -16.4     +7.1      -8.1      -22.2
67     as 64, hold buffers kept 15 ps from setup (top only)        -11.1     +8.8      -22.1     -13.9
68     as 64, hold buffers kept 8 ps from setup (top only)         -8.2      +8.9      -18.3     -17.7
=====  ==========================================================  ========  ========  ========  ========

The buffer at the pin took the port's slew to 23 ps and its delay to 7 ps.
In run 64 the test clock reached the core registers 47 ps earlier at the
tree stage (762.2 against 809.6 ps on estimated wires), and the core mux's
output arrived at 236.7 ps early and 272.6 ps late, so the spread fell by
only 2.9 ps. The trunk of BUFx24 every 110 um (run 63) was slower than
the BUFx12f every 80 um, by 33 ps at the tree stage.

In run 64 the repair round spent the hold that the trunk gave on more hold
buffers at ``u_part1``'s pins, where sign-off read setup 14 ps worse than
the round's own -3.2 ps. Keeping the hold buffers clear of setup (runs 67
and 68) moved the misses back to hold. No run improved both setup and hold
on run 62, and the tree, the repairs and the clock-gate loads came out
differently each time the tree stage ran.

6. Result
=========

No trial was kept. The crossbar pins need about 25 ps more window, which
the trunk alone does not give: only shallower trees at both levels do
(floorplan document, section 9). The trials, the rebuild and the pin
listing are the fourth attempt on the top's slack after records 34 and 49.

7. Run 69: clean checkout of commit c52c590
===========================================

A clone of commit c52c590 beside the locked limits ran ``make -j2
THREADS=4 SIGNOFF_THREADS=12 signoff`` from an empty build folder in 65
minutes (exit 0). Since run 61 only the testbench changed: the grant order
with the FIFO near full and the upward payload held while ``up_valid`` is
low (checks document, section 10). Both flows gave run 61's DEF files byte
for byte (partition 903808a9..., top 7e1058ad...), so the clock report
of record 58 stands for them.

- SIGNOFF PASS wcb_part: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults. Lock compared and passed. Setup +0.80 ps, hold
  +2.83 ps, power 142.9 mW, drop 0.63% on VDD_WCB (estimates). Mutants
  30 of 30 caught, and 19 of 20 in control logic with one proved
  equivalent; the survivor is the pending count's bit 3.
- SIGNOFF OPEN wcb_top: 28 passed; open: ir, slack; not applicable:
  frozen, antenna, rebuilt, faults. Setup -7.4 ps (15 endpoints), hold
  -21.9 ps at the slow corner (83 endpoints) and -18.3 ps at the fast one
  (691), drop VDD 2.33%, VDD_WCB 2.29%, VSS 2.59% (estimates), power
  646.7 mW, drc in 1,598 s. Mutants 28 of 30 and 20 of 20 in control
  logic; the survivors are the clock gate's test enable and the beat
  register's poison load.
- Own checks: scan 8 and 36 chains (19,448 and 102,312 compares), reset
  and off state (68 beats), power intent of both levels, drop maps and the
  memory pin check (0 markers) passed; flat timing gave the five listed
  misses (-5.8 ps setup, -22.4 and -40.1 ps hold).

CI (``.ci/run`` with an empty home folder, in a clean clone of c52c590)
passed in 12 minutes.
