=====================================================
Record 49: top sign-off, test clock trunk, port stages
=====================================================

1. Purpose
==========

Runs 49 to 55 make the top's whole sign-off run on the layout rebuilt from
the committed files (run 48), mend the clock check that it failed, and
widen the crossbar window that its slack misses stand on. The partition's
layout is the one that run 44 signed off (md5 of its repair round's DEF
903808a9..., rebuilt byte for byte in run 54).

2. Run 49: whole sign-off of run 48
===================================

``signoff run signoff/wcb_top.toml -j 10 --record`` on run 48 ended in
SIGNOFF FAIL (26 checks pass; clocks failed; slack and ir open):

- clocks: 8 of 373 port registers lay more than 33.3 ps (5% of the period)
  from the mean arrival, the worst
  ``u_rst_ctrl.g_port[1].u_port_sync.sync_second`` at 541.9 ps against a
  mean of 616.2 ps at the slow corner. These are the ready clamp's stage
  and the port reset synchronizers that the placement stage moves to the
  south strip under each ready pin; they hang on a leaf of their own there.
- slack: setup -20.9 ps in func at the slow corner (502 endpoints, flush
  beats of ``u_part3`` into the FIFO's register files), hold -32.6 ps in
  shift and capture at the slow corner and -27.4 ps at the fast one, at
  the partitions' crossbar pins.
- ir: VDD 2.83%, VDD_WCB 2.29%, VSS 2.59% against 1.6%, with every
  partition at the 142.8 mW of run 44 (estimate).
- drc, lvs, routing, gate-level runs, power (646.5 mW, estimate) and the
  rest passed; drc took 4,862 s of the run's 90 minutes.

3. Causes
=========

The test clock enters on the west edge and reaches the core clock mux at
the north centre over a trunk of six ``BUFx12f``. Its nets were made by
``insert_buffer`` as signal nets, and the router took them mostly on M2
(run 48: 42 to 73 um of M2 on each stage); a stage took 40 to 56 ps at the
slow corner, and the trunk about 280 ps. A port's reference pin and the
registers that capture from the port share the trunk, but a port's
reference earns no credit for a shared path: at the slow corner the
trunk's late and early arrivals at the mux output differed by 45.5 ps
(0.3594 against 0.3139 ns in run 49's hold path), all of it taken from
hold in shift and capture. Marked as clocks, the trunk and the delay
chains take the clock layers M4 to M7.

The flow's own extraction differs from the sign-off's: on run 49's layout
the mean arrival of the core registers is 597.2 ps with the flow's
parasitics and 616.2 ps with the sign-off's, which give each cut the kit's
via resistance. The flow balances to its own figure, so the partitions and
port stages land up to about 20 ps off the sign-off's mean. The flow's
extraction was left as it is, since a change would rebuild the signed
partition.

4. Trials
=========

Each trial top was built from run 48's placement in a folder of its own
and timed by ``signoff run signoff/wcb_top.toml --only slack`` (runs 52 and
53 with ``clocks``). Window is the sum, at one crossbar pin, of the setup
slack in func at the slow corner and the worse hold slack in shift at
either corner, from the sign-off's extraction; a pin with a negative window
cannot meet both by any delay in the strip. The windows were read by a
diagnostic STA session on the sign-off's parasitics and constraints; the
table gives each partition's worst pin, in ps.

=====  ===========================================  =======  =======  =======  =======  =======  =======  ========
Run    Change                                       Setup    Hold SS  Hold FF  part0    part1    part2    part3
=====  ===========================================  =======  =======  =======  =======  =======  =======  ========
49     run 48 (whole sign-off)                      -20.9    -32.6    -27.4    -20.2    -13.0    -13.6    -13.3
50     trunk and chains on the clock layers         -19.6    -18.2    -16.9    -1.9     +0.9     -3.0     -18.4
51     50, hold repair with inputs 14.8 ps early    -20.1    -7.5     -10.3    -13.5    -0.8     -9.7     -18.9
52     51 with port stage chains                    -13.8    -19.1    -17.5    -        -        -        -
53     50 with port stage chains                    -7.4     -21.9    -18.3    -4.9     +0.6     +0.2     -3.2
=====  ===========================================  =======  =======  =======  =======  =======  =======  ========

Run 50 took 9 to 14 ps of test-mode hold back, and the worst windows rose
by 10 to 18 ps; in ``u_part3`` two pins (``xb_data[1]`` and ``[2]``) keep
-18 ps, both behind three buffers in the strip.

Run 51 measured the spread of the trunk at the mux in the repair round
(21.6 ps in test mode against 6.8 ps in functional mode at the fast corner)
and repaired hold with every input that much before the mean. The round
padded the strip with hold buffers, and the windows shrank: a buffer adds
its slow-corner delay to setup and its fast-corner delay, about 0.6 of
that, to hold, so padding costs window. The allowance was not kept.

Run 53 keeps the trunk and adds one chain of ``BUFx4`` a port in front of
the stage registers' clock pins, balanced to the mean on the estimates and
again on the extraction: the stage registers came to 595 to 617 ps against
a mean of 594 ps in the flow, and the clock check passed (18 of 18). Its
remaining misses are test-mode hold at the crossbar pins (691 endpoints at
the fast corner), where no pin misses setup: 62 pins of ``u_part0`` and 9
of ``u_part3`` have a negative window, down to -4.9 ps, and at the others
the hold miss is smaller than a hold buffer's cost in setup.

5. Rebuild and sign-off
=======================

Run 54 rebuilt both levels with ``make`` from commit 052fa67: the
partition's repair round again matched run 44's layout byte for byte, and
the top's DEF matched run 53's (md5 bb20d805...). Stage slacks of the top
at the slow corner in the flow's own timing: tree -4.5, global route -83.0,
final -114.3, repair round -13.4 / +10.0 ps.

Run 55, ``signoff run signoff/wcb_top.toml -j 12 --record`` on run 54,
ended in SIGNOFF FAIL (26 checks pass): clocks passed (18 of 18), drc (422
sampled windows, 3,660 s), lvs, routing and the gate-level runs passed; slack
stayed open with run 53's figures (setup -7.4 ps, hold -21.9 ps in shift and
capture at the slow corner, -18.3 ps at the fast one); and levels failed:
no run of the partition had judged its GDS. The rebuilt partition's GDS
differed from the one that run 44 had judged only in the stream's dates,
and the top's power and drop analysis took the partitions at zero power
without failing (power 75.1 mW, VDD_WCB 0.00%). The GDS is now written
without dates (commit b4a3d24), and both levels' GDS files of run 54 were
written again so.

A clean clone of commit 1a28442, built and tested by ``.ci/run`` with an
empty home folder (about 30 minutes, exit 0), gave both levels' DEF and GDS
files byte for byte as the build folder holds them (partition DEF
903808a9..., GDS f99a1bd2...; top DEF bb20d805..., GDS 18cb843c...).

Run 56, the partition's whole run again on run 54's layout with the GDS
written without dates (``signoff run signoff/wcb_part.toml -j 8
--record``), ended in SIGNOFF PASS (28 pass, 6 not applicable) with run
44's figures: setup +0.80 ps, hold +2.83 ps, power 142.84 mW (estimate),
static drop 0.63% on VDD_WCB and 0.62% on VSS (estimates). The layout is run 43's, so run
44's figures stand for it as well.

Run 57, the top's whole run again (``signoff run signoff/wcb_top.toml -j 14
--record``) on the same layout after run 56, counted each partition with
the 142.84 mW of its own run (power 646.4 mW in all, estimate) and ended in
SIGNOFF OPEN: 27 checks pass, among them drc (3,101 s on 422 sampled
windows, no M4.W.3 marker), lvs, levels, clocks and the gate-level runs,
and slack and ir stay open as listed. Its slack is run 55's. Its static
drop, as in run 49, is VDD 2.85% and VSS 2.59% at the FIFO's clock buffers
in the north band (459.6, 263.3 um and 339.5, 263.5 um), between the band's
bump row and the die's north edge, and VDD_WCB 2.29% at ``u_part3``, all
against 1.6% (estimates: typical-only memories). The verdict lines of the
two runs read:

::

    SIGNOFF PASS wcb_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN wcb_top (not signed off): 27 passed; open: ir, slack; not applicable: frozen, antenna, rebuilt, faults, record

6. Flat timing
==============

``make flat-timing`` on the sign-off folders of runs 44 and 55 (the
partition's layout is the same in both of its runs) read both levels'
netlists and extractions flat; run again on the folders of runs 56 and 57
it gave the same figures, each miss listed (exit 0):

=================  =========  =========  ==============================================
Mode and corner    Setup      Hold       Worst path
=================  =========  =========  ==============================================
func slow          -5.8       +21.3      ``xb_data`` into ``u_xb_in.in_data`` (setup)
func fast          +119.4     +7.4
shift slow         +1,295.0   -22.4      crossbar inputs into ``u_xb_in`` (hold)
shift fast         +1,593.5   -40.1      ``u_regs.rvalid_q`` to ``axil_rvalid`` (hold)
capture slow       +1,295.0   -22.4      as shift
capture fast       +1,593.5   -40.1      as shift
=================  =========  =========  ==============================================

Flat timing reads the crossbar inputs 14 ps worse in setup than sign-off
does through the partition's timing view, and finds an output hold miss at
``axil_rvalid`` in test mode at the fast corner that sign-off's output hold
check does not: the AXI registers hang behind 22 ``BUFx4`` delay buffers
(eight in front of the ``clk_axi`` mux's test input, fourteen behind it),
which shrink more at the fast corner than the core registers' tree, whose
delay is mostly wire. The misses stand in ``signoff/pending``.

``checks/drc_pin_pads.py`` read the drc markers of runs 56 and 57: no
M4.W.3 marker at either level (752 and 3,230 memory supply pins placed).
