=====================================================
Record 70: test muxes at the partition clock pins
=====================================================

1. Purpose
==========

Runs 70 to 78 close the top's slack. The crossbar pins missed hold in shift
and capture, where the tester's inputs have no hold margin, and a hold
buffer cost more setup than they had (record 62). Functional hold at the
same pins passed by about 25 ps. The fix clocks the partitions earlier in
test mode only, through a mux in front of each partition's clock pin, and
the repair round was then brought to the figures that sign-off reads. Each
run was judged with ``signoff run signoff/wcb_top.toml --only slack`` in a
folder of its own, on the partition of run 61, which every run rebuilt
byte for byte (DEF 903808a9...).

2. Mechanism
============

The partition's clock pin is driven by an ``AO22x2`` whose inputs both take
the partition's gated clock and whose select is the core mux's (test_mode).
The tree stage builds the balance chain on the functional input, and the
test input takes the clock ahead of the two chain buffers nearest the mux.
The window at the crossbar pins was read from run 73's sign-off sessions:
at all 1,492 pins, hold in shift at the fast corner was 7.9 to 8.9 ps below
functional hold, against 40.8 ps below at ``u_part0/xb_data[2]`` in run 62,
with the 20 ps lower input budget in both. The partitions' outputs into the
top lose hold in test mode by as much: the flush beats into the FIFO kept
46.1 ps at the fast corner in shift in run 75.

``make clock-report`` on the layout of run 78 (the flow's extraction) gives
the arrivals below in ps. The partitions' registers are balanced to the
top's core registers in functional mode and arrive earlier in shift, where
they had arrived 4 ps before to 13 ps after the top's mean at the fast
corner (run 54, floorplan document, section 9).

==============================  ==========  ==========  ==========  ==========
Mean arrival at                 func SS     func FF     shift SS    shift FF
==============================  ==========  ==========  ==========  ==========
partition registers, alone      259.3       160.1       259.3       160.1
top core registers              588.1       374.5       801.7       496.4
partitions' registers, top      601.9 to    372.5 to    769.5 to    468.8 to
                                608.9       384.8       776.9       482.0
partitions' clock pins          352.4 to    217.0 to    520.0 to    313.3 to
                                359.4       229.3       527.4       326.5
==============================  ==========  ==========  ==========  ==========

In shift the partitions' registers arrive 25 to 32 ps before the top's mean
at the slow corner and 14 to 27 ps before it at the fast one.

3. Runs
=======

=====  ===============================================================  =========  =========  ==============
Run    Change                                                           Setup      Hold       Setup misses
=====  ===============================================================  =========  =========  ==============
62     none (run 61's layout, record 62)                                -7.4       -21.9      15
70     mux in the RTL clock control, hold repaired in the test modes'   -79.2      +0.4       1,313
       own constraints
71     as 70, hold repaired with the inputs at the mean as before       -35.1      +0.7       745
72     as 71, hold buffers taken out of paths short of setup            -38.1      -9.5       566
73     mux made by the tree stage, RTL as before; trim in functional    -16.3      -9.1       815
       and shift timing
74     inputs repaired 10 ps before the mean, crossbar inputs 12 ps     -14.1      +6.1       343
       after it, four hold buffers on each first synchronizer stage
75     crossbar inputs repaired against 345 ps in place of 330          -6.5       +6.6       17
76     second trim after the second repair round, 348 ps                -1.4       +8.8       1
77     clk_core to clk_axi repaired with 35 ps of uncertainty           -0.3       +5.4       1
78     BUFx4f taken into the weak-buffer rule                           +0.28      +4.96      0
=====  ===============================================================  =========  =========  ==============

Run 70 put the mux into the RTL's clock control. Hold passed everywhere,
but the repair round's hold repair in the test modes' own constraints, which
sees no functional setup, put 1,896 hold buffers in and left setup at -79.2
ps. With the repair as before (run 71) setup was -35.1 ps: the changed
netlist had moved the placement, and a merge gate of the flush beats stood
100 um east of the upward port's register that it feeds (run 72, ``u_part0``
to ``up_data[158]``, -38.1 ps). From run 73 on the tree stage makes the mux
and the RTL is as before, so placement and tree are those of run 61 up to
the mux.

The repair round reads the top on the flow's own extraction. Three
differences to sign-off were measured and given to the round as targets:

- Crossbar inputs. Sign-off read their setup 14.3 ps below the round (run
  74: -14.1 against +0.2 ps), and each pin that missed still had at least
  20 ps of hold in shift at the fast corner once the delay that setup needs
  was taken out. The round repairs them against 348 ps in place of the
  330 ps budget.
- Inputs in test mode. Repaired at the mean arrival as before, two inputs
  missed hold in shift by up to 9.1 ps (run 73), so the round takes them
  10 ps before the mean, and the crossbar inputs, which the earlier clock
  favours, 12 ps after it.
- Paths from clk_core to clk_axi. Sign-off read the FIFO level's path into
  the AXI read data 12.8 ps below the round (run 76), so the round repairs
  them with 35 ps of setup uncertainty in place of 20.

Hold buffers that the routing stage put in on estimated wires stood on
flush beats into the FIFO that missed setup at sign-off (run 71: three
buffers, 115 ps at the slow corner, with 76 ps of hold at the fast corner).
The round now takes one hold buffer out of each path short of setup where
the worst hold through it, in functional mode and in shift, stays 10 ps
above the buffer's delay at the fast corner, once before the repairs and
once after them.

4. Result
=========

Run 78 is the flow as committed at d5dfcfa. Sign-off's slack check passed
all 54 items: setup +0.28 ps and hold +4.96 ps, the worst of every mode and
corner. The flow's own report of the repair round reads -4.5 ps at
``u_part3``'s flush beat into the upward port's register, where sign-off's
extraction reads it positive. The shares of the misses moved as follows:

==============================  =========================  =========================
Sign-off slack of the top       Run 62                     Run 78
==============================  =========================  =========================
setup, func SS                  -7.4 ps (15 endpoints)     +0.28 ps
hold, shift and capture SS      -21.9 ps (83 endpoints)    passes
hold, shift and capture FF      -18.3 ps (691 endpoints)   passes
hold, worst of all              -21.9 ps                   +4.96 ps
==============================  =========================  =========================

Run 79 is one ``make -j2 THREADS=4 SIGNOFF_THREADS=12 signoff`` from a
clean checkout of commit 1257f07 in an empty build folder. It rebuilt the
partition of run 61 and the top of run 78 (DEF ef346424..., GDS
8906d3d5...). The partition ended in SIGNOFF PASS as before. The top passed
every check but ir and record: the record check found the new slack
figures more than 2% of the period from ``runs/signoff.csv``, which the
slack check then renewed (commit a4cbc2d). The own checks passed, and the
flat timing gave the five listed misses (setup -17.8 ps, hold -24.9 and
-26.1 ps); the flat run takes its reference over the partitions' registers
as well, which the test muxes clock earlier in test mode. Run 80 repeats
run 79 from a clean checkout of a4cbc2d (section 5).

5. Run 80
=========

A clone of commit a4cbc2d beside the locked limits ran ``make -j2
THREADS=4 SIGNOFF_THREADS=12 signoff`` from an empty build folder (exit 0,
about 64 minutes). Both flows gave the DEF files of run 79 byte for byte
(partition 903808a9..., top ef346424...).

- SIGNOFF PASS wcb_part: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults. Lock compared and passed. Setup +0.80 ps, hold
  +2.83 ps, power 142.9 mW, drop 0.63% (estimates).
- SIGNOFF OPEN wcb_top: 29 passed; open: ir; not applicable: frozen,
  antenna, rebuilt, faults. Setup +0.28 ps, hold +4.96 ps, drop VDD 2.33%,
  VDD_WCB 2.29%, VSS 2.58% (estimates), power 646.4 mW, drc in 1,574 s.
  Mutants 28 of 30 and 20 of 20 in control logic, with the survivors of
  run 69.
- Own checks: scan with 8 and 36 chains (19,448 and 102,312 compares),
  reset and off state (68 beats), power intent of both levels, drop maps
  and the memory pin check (0 markers) passed; flat timing gave the five
  listed misses (-17.8 ps setup, -24.9 and -26.1 ps hold).

6. Not checked
==============

The targets of section 3 follow the differences between the flow's
extraction and sign-off's on this layout; a layout that moves can need
other figures. The fast-corner hold of the partitions' outputs into the top
in test mode was read at the worst endpoints only.
