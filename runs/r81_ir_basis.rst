===================================================
Record 81: the top's drop on the requirements' basis
===================================================

1. Question
===========

Run 80 left the top's ir open: VDD 2.33%, VDD_WCB 2.29% and VSS 2.58%
against 1.6% (estimates). This record finds what the drop check counts as
power, and what the drop is on the basis that the requirements state
(Requirements, power and IR drop: the memories at 6, 2 and 1 mW).

2. Power that the drop check counts
===================================

The sign-off command's power reports of run 80 (``power/instances.tsv`` of
both levels) give the kit's placeholder memory views 4.23 mW
(fakeram7_64x256), 8.20 mW (fakeregfile_64x64) and 4.19 mW (fakeram7_64x21)
each at the workload's activity, nearly all internal power on the clock
pins. The drop check adds the limits' ``macro_mw`` (6, 2 and 1 mW) to that,
so a partition counts 142.9 mW (its 12 memories 102.5 mW) and the top 646.4
mW (the six FIFO register files 61.2 mW). With each memory at its figure
alone a partition takes 76.4 mW (cells 40.4 mW, memories 36.0 mW), against
the plan's estimate of 75 mW, and the top 331.3 mW. The check has no
setting that takes a memory at a figure alone, so the pending row for
``wcb_top:ir`` now starts with ``tool:``.

3. Where the drop lies (analysis runs, not committed)
=====================================================

Sign-off's drop script of run 80 was rerun with one layer's resistance at
nearly zero, to find where VSS drops (worst 18.09 mV at ``clkbuf_memory_1``,
339.5 / 263.5 um, among the FIFO register files):

==========================  =====  =====  =======
Layers taken as ideal       VSS    VDD    VDD_WCB
==========================  =====  =====  =======
none (run 80)               2.58%  2.33%  2.29%
M8                          1.27%  1.50%  1.19%
M9                          1.30%  2.00%  0.48%
M8 and M9                   1.14%  1.42%
M7                          1.83%  2.06%  0.07%
M5, M6 and M7               0.99%  1.34%
M1 and M2                   2.26%
==========================  =====  =====  =======

Even ideal M8 and M9, the only layers that can change on the routed layout
without moving a signal, would leave VDD at 1.42%; about half of the band's
drop lies in M5 to M7 under the FIFO. A fifth grid was tried in the same
way: each M9 track over the partition row and the band shared between two
nets (over the partitions VDD_WCB and VSS, over the band VDD and VSS). It
gave VSS 2.48% and VDD_WCB 2.00%, but the always-on cells of the south
strip then lost the M9 tracks that feed them (VDD 5.46%); over the band
alone it gave VDD 2.27% and VSS 2.51%. Neither was built.

4. Run 81: make ir-basis
========================

``make ir-basis`` with run 80's sign-off folders on the same layouts (DEF
ef346424) ran OpenROAD's drop analysis, the engine of the sign-off command,
on the top's routed DEF and the sign-off file's sources, three nets side by
side, in 6 minutes:

- measured basis (646.4 mW): worst 18.084 mV, against sign-off's 18.085 mV;
- requirements' basis (331.3 mW): VDD 1.581% (11.07 mV, north band at
  459.6 / 263.3 um), VDD_WCB 1.227% (8.59 mV, ``u_part3``), VSS 1.447%
  (10.13 mV, 339.6 / 263.5 um), each within 1.6%. All estimates.

The layout tool's own solver, given the same inputs, read VSS 3.05%, VDD
2.37% and VDD_WCB 1.58% on the measured basis and VDD 1.63%, VDD_WCB 0.85%
and VSS 1.76% on the requirements' basis. The two solvers place the
partitions' and memories' current differently; the stand-in follows the
engine that sign-off uses, and this difference is listed in the README.

5. Open
=======

- ``wcb_top:ir`` stays open as a ``tool:`` row; VDD on the requirements'
  basis is 0.02 points inside the limit.
- The partition's drop on the requirements' basis was not run; sign-off
  passes it at 142.9 mW (0.63%).
