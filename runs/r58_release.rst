================================================================
Record 58: sign-off from a clean checkout, north band M8 for VDD
================================================================

1. Purpose
==========

Runs 58 to 61 make ``make signoff`` from a clean checkout, in a folder of
its own with an empty build folder, and lower the top's ``VDD`` drop, the
one rail whose requirement the top meets or misses alone.

2. Run 58: clean checkout of commit 873de11
===========================================

A clone of commit 873de11 (the testbench with random values on idle
crossbar lines, and ``SIGNOFF_THREADS``) ran ``make -j2 THREADS=4
SIGNOFF_THREADS=12 signoff`` from an empty build folder. The clone lay
outside the folder that holds the locked limits, so the lock check was not
applicable there; run 61 repeats it where the lock is compared.

- Flows: both levels in 17 minutes. The DEF and GDS files of both levels
  matched run 54 byte for byte (partition DEF 903808a9..., GDS
  f99a1bd2...; top DEF bb20d805..., GDS 18cb843c...).
- Partition, 56 minutes at 12 threads: SIGNOFF PASS wcb_part (28 passed;
  not applicable: lock, frozen, antenna, rebuilt, levels, faults). Setup
  +0.80 ps, hold +2.83 ps (shift, fast corner), drop 0.63% on VDD_WCB and
  0.62% on VSS, power 142.9 mW (estimates; 142.84 mW in run 56, before the
  idle crossbar values), mutants 30 of 30 caught.
- Top: stopped after 25 of its checks had ended, with drc still running,
  because run 60 had replaced its layout. Every ended check passed except
  slack and ir, with run 57's figures (setup -7.4 ps, hold -21.9 / -18.3
  ps; VDD 2.85%, VDD_WCB 2.29%, VSS 2.59%).

3. Cause of the VDD drop
========================

The worst ``VDD`` drop of run 57, 19.9 mV at ``clkbuf_memory_5`` (459.6,
263.3 um), lies among the FIFO's register files in the north band, between
the ``VDD`` bumps at x = 325 and 425 um. In the band M8 is the only layer
that spreads the current sideways between bumps 100 um apart, and of its
17 straps there six carried ``VDD``, six ``VSS`` and five ``VDD_WCB``,
which has no load above the partition row (section 5 of the floorplan
document: with M8 taken as ideal, the second grid's drop halved). The
five switched straps join the four partitions' switched grids, which have
no other link; one of them is enough for that.

4. Run 59: the change in the floorplan's grid
=============================================

A script after the grid generator kept the lowest switched strap in the
band and gave the other four to ``VDD``, with vias copied from the nearest
``VDD`` straps to ``VDD``'s M7 and M9 at every crossing (652 vias). The
placement came out as run 54's, cell for cell, but the tree stage did not,
and neither did the later stages (flow: tree +0.1, global route -24.6,
final -48.3, repair round -14.9 ps, against -4.5, -83.0, -114.3 and -13.4
ps). ``signoff run --only ir,slack,clocks`` read setup -32.9 ps in func at
the slow corner (606 endpoints, ``u_fifo.read_ptr`` into
``u_regs.rdata_q``) and hold -20.9 ps at the crossbar pins, with ``VDD``
at 2.33% (the partitions were read at zero power in that folder, which
does not touch ``VDD``). The change was moved.

5. Run 60: the change after routing
===================================

M8 and M9 carry supply only, so the same script runs in the top's repair
round once detailed routing and fill are done (``flow/grid_band_wcb_top.tcl``,
commit 6bbfad4). The rebuilt partition (its repair round runs again, since
the round's script changed) matched run 54 byte for byte, and so did its
timing views; the top's final stage matched run 54 too, and the top's
repair-round DEF differs from run 54's only in its special nets.
``signoff run signoff/wcb_top.toml --only ir,slack`` with the partition's
run at hand:

=========  ========  ========
Rail       Run 57    Run 60
=========  ========  ========
VDD        2.846%    2.333%
VDD_WCB    2.293%    2.293%
VSS        2.593%    2.593%
=========  ========  ========

Slack was run 57's to the picosecond (setup -7.4 ps, hold -21.9 ps at the
slow corner and -18.3 ps at the fast one). ``VDD`` now meets the 2.4% that
the requirements allow a rail that the top feeds alone, and still misses
the limit of 1.6%. All drops are estimates (typical-only memory views).

6. Run 61: clean checkout of commit 6bbfad4
===========================================

A clone of commit 6bbfad4 beside the folder that holds the locked limits,
with an empty build folder, ran ``make -j2 THREADS=4 SIGNOFF_THREADS=12
signoff``: 123 minutes in all, exit status 0 (the target fails only on a
failed check or script; the top's open items are listed in
``signoff/pending``).

- Flows, 20 minutes: the partition's DEF and GDS matched run 54 byte for
  byte (903808a9..., f99a1bd2...), and the top's matched run 60 (DEF
  7e1058ad..., GDS 91384008...).
- Partition, 42 minutes: ``SIGNOFF PASS wcb_part: 29 passed; not
  applicable: frozen, antenna, rebuilt, levels, faults``. The lock check
  passed (0 of 2 locked files missing or changed). Setup +0.80 ps, hold
  +2.83 ps (shift, fast corner), drop 0.63% on VDD_WCB and 0.62% on VSS,
  power 142.9 mW, mutants 30 of 30 caught (estimates where memories count).
- Top, 60 minutes: ``SIGNOFF OPEN wcb_top (not signed off): 28 passed;
  open: ir, slack; not applicable: frozen, antenna, rebuilt, faults``. Lock,
  levels (the partition's run says PASS), clocks (18 of 18; worst port
  register 15.1 ps from the mean, limit 33.3 ps), drc (3,522 s, 258 rules),
  lvs, routing, grid, the gate-level runs and mutants (27 of 30, the three
  survivors of the checks document, section 10) passed. Slack: setup -7.4
  ps in func at the slow corner (15 endpoints, ``u_part3/fb_data`` into the
  FIFO's register files, estimate), hold -21.9 ps in shift and capture at
  the slow corner and -18.3 ps at the fast one (691 endpoints, crossbar
  pins). Drop: VDD 2.333%, VDD_WCB 2.294%, VSS 2.593% with each partition
  at 142.9 mW; power 646.7 mW (estimates).
- Own scripts on the same folders: scan shift 36 chains pass (102,312
  compares; the partition's 8 chains 19,448), four-state reset pass
  (control outputs known from cycle 8), off state pass (68 beats), UPF pass
  at both levels, flat timing as listed in ``signoff/pending`` (func slow
  setup -5.8 ps, shift and capture hold -22.4 ps slow and -40.1 ps fast),
  drop maps of all five rails drawn (``doc/images``), pad check 0 M4.W.3
  markers at both levels.

``make clock-report`` on run 61's build gave the table of run 54 in the
floorplan document, section 9, to the tenth of a picosecond: mean arrival
at the top's core registers 596.3 ps (func, slow), 811.9 ps (shift, slow);
partition pins at 349.2 to 360.6 ps, their registers at 598.7 to 610.1 ps.

Continuous integration (``.ci/run`` with an empty home folder) passed on a
clean clone of commit 6bbfad4 in about 30 minutes.
