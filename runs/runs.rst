=========
Run table
=========

Every run that decided something is listed below, newest last. Slacks are at
the slow corner (SS, 0.63 V, 100 C) in ps, with 5% derates, 10% on the
typical-only macros and 20 ps setup uncertainty. Figures that rest on the
macros' typical-only timing views are estimates. Area is the standard-cell
area in um2 without macros unless stated.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - 01
     - wcb_part
     - synthesis, LANES = 4
     - -167 (estimate)
     -
     -
     -
     -
     - 17,620 (with macros), 67,144 cells
     - record 01
   * - 02
     - wcb_part
     - synthesis, LANES = 2
     - -139 (estimate)
     -
     -
     -
     -
     - 14,706 (with macros), 48,841 cells
     - record 01
   * - 03
     - wcb_top
     - synthesis
     - +2 (estimate)
     -
     -
     -
     -
     - 4,977 cells
     - record 01
   * - 04
     - wcb_part
     - placement
     - -73.4
     - -9,317
     - not timed
     - not routed
     - not routed
     - 20,197 (57.8%)
     - record 04
   * - 05
     - wcb_top
     - placement
     - -407.0
     - -104,417
     - not timed
     - not routed
     - not routed
     - 146,280 (75%, partitions as macros)
     - record 04
   * - 06
     - wcb_part
     - placement, after the RTL timing fixes
     - +28.0
     - 0
     - not timed
     - not routed
     - not routed
     - 20,024 (57%)
     - record 06
   * - 07
     - wcb_part
     - clock tree
     - -13.8
     - -73.7
     - +1.0
     - not routed
     - not routed
     - 20,786 (59%)
     - record 06
   * - 08
     - wcb_part
     - global route
     - -24.2
     - -300.7
     - +3.1
     - 22 edges over derated capacity, 0 over tracks
     - not routed
     - 20,965 (60%)
     - record 06
   * - 09
     - wcb_part
     - detailed route, extracted
     - +17.7
     - 0
     - -19.6 (TNS -1,271)
     - 0
     - 0
     - 20,965 (60%)
     - record 06
   * - 10
     - wcb_top
     - placement
     - -32.6
     - -130
     - not timed
     - not routed
     - not routed
     - 75%, partitions as macros
     - record 06
   * - 11
     - wcb_top
     - clock tree
     - -218.1
     - -3,273
     - +0.1
     - not routed
     - not routed
     - 75%
     - record 06
   * - 12
     - wcb_top
     - global route
     - -465.7
     - -111,354
     - -37.6
     - 5,587 congested gcells
     - not routed
     - 76%
     - record 06
   * - 13
     - wcb_top
     - global route, hand-built trunk and fences (not kept)
     - -1,264.0
     - -735,155
     - -128.1
     - 11,350 congested gcells
     - not routed
     - 73%
     - record 13
   * - 14
     - wcb_top
     - global route, committed flow on the routed partition's views
     - -583.6
     - -268,012
     - -6.2
     - 8,117 congested gcells
     - not routed
     - 76%
     - record 14
   * - 15
     - wcb_top
     - global route, pair merge, taller band, placed port stages, clock delays
     - -118.1
     - -29,951
     - -36.1
     - 1,271 congested gcells
     - not routed
     - 71%
     - record 14
   * - 16
     - wcb_part
     - repair round, whole sign-off run
     - +7.8 (sign-off)
     - 0
     - +7.9 (sign-off)
     - 0
     - 0
     - 21,158 (60%)
     - record 16
   * - 17
     - wcb_top
     - global route, rebuilt from the committed flow
     - -74.6
     - -732.4
     - -3.0
     - 2,088 tracks over
     - not routed
     - 72%
     - record 16
   * - 18
     - wcb_part
     - repair round, three supply grid trials with power and IR checks
     - +0.4 to +5.9
     - 0
     - +10.0 to +10.6
     - 0
     - 0
     - 60%
     - record 18
   * - 19
     - both
     - repair round and GDS of both levels, four threads
     - part +8.0, top -55.2
     - part 0, top -27,091
     - part +10.4, top +12.5
     - 0
     - 0
     - part 60%, top 72%
     - record 18
   * - 20
     - wcb_part
     - whole sign-off run of run 19
     - 54 of 54 slack items pass
     - 0
     - pass
     - 0
     - 0
     - 60%
     - record 18
   * - 21
     - wcb_top
     - whole sign-off run of run 19
     - -79.7 (sign-off)
     -
     - -398 in shift and capture (sign-off)
     - 0
     - 20 markers (M4.W.3)
     - 72%
     - record 18
   * - 22
     - both
     - repair round and GDS of both levels: pins balanced on the extraction, clk_axi mux at its pin, denser top grid
     - part +8.0, top -13.3 (sign-off -17.9)
     - top -209
     - part +10.4, top +12.2 (sign-off test -152)
     - top 1,668 congested gcells at global route
     - 0
     - part 60%, top 72%
     - record 22
   * - 23
     - wcb_top
     - repair round, default rule on the clock nets
     - -62.7 (sign-off -35.1)
     - -299
     - +11.9 (sign-off test -221)
     - 1,579 congested gcells
     - 0
     - 72%
     - record 22
   * - 24
     - wcb_top
     - repair round, test clock balanced at the clk_axi mux, second repair round
     - -31.9 (sign-off -42.6)
     - -73
     - +12.2 (sign-off test -65)
     - -
     - 0
     - 72%
     - record 22
   * - 25
     - wcb_top
     - repair round, scan_clk trunk, denser M8, three M9 straps
     - -67.1 (sign-off -65.3)
     - -7,492
     - +11.7 (sign-off test -22)
     - 1,241 congested gcells
     - 0
     - 72%
     - record 22
   * - 26
     - both
     - repair round and GDS of both levels: whole pad steps, partition M5 over memories
     - part +6.9, top -16.8 (sign-off -13.7)
     - top -531
     - part +9.9, top +10.3 (sign-off test -64)
     - part 458, top 939 congested gcells
     - 0
     - part 60%, top 72%
     - record 22
   * - 27
     - wcb_top
     - repair round and GDS, hold buffers at the first synchronizer stages
     - -16.9 (sign-off -13.8)
     - -532
     - +10.3 (sign-off test -34)
     - 939 congested gcells
     - 0
     - 72%
     - record 22
   * - 28
     - wcb_part
     - whole sign-off run of run 26: SIGNOFF PASS
     - 54 of 54 slack items pass (+12.96)
     - 0
     - +9.59
     - 0
     - 0
     - 60%
     - record 22
   * - 29
     - wcb_top
     - whole sign-off run of run 27, stopped: grid found VDD_WCB in four pieces
     - -13.8 (run 27, --only slack)
     - -
     - -33.8 in shift and capture
     - -
     - -
     - 72%
     - record 22
   * - 30
     - wcb_top
     - repair round and GDS, switched supply back on the top's M8 outside the partitions
     - -57.1
     - -3,038
     - +12.0
     - 969 congested gcells
     - 0
     - 72%
     - record 22
   * - 31
     - wcb_top
     - repair round of run 30 again, weak buffers made BUFx6f
     - -21.2
     - -3,284
     - +12.1
     - -
     - 0
     - 72%
     - record 22
   * - 32
     - wcb_top
     - whole sign-off run of run 31, stopped: its drop analysis read the partitions at 0 W
     - -32.0 (sign-off)
     - -
     - -21.7 in shift and capture (sign-off)
     - -
     - -
     - 72%
     - record 22
   * - 33
     - wcb_top
     - whole sign-off run of run 31: SIGNOFF OPEN on slack and ir
     - -32.0 (sign-off)
     - -6,099 (sign-off)
     - -21.7 in shift and capture (sign-off)
     - -
     - 0 markers (422 windows)
     - 72%
     - record 22
   * - 34
     - wcb_part
     - input register on the registered ready, 480 ps split: repair round
     - -20.0
     - -
     - +9.1
     - -
     - 0
     - 60%
     - record 34
   * - 35
     - wcb_part
     - 440 ps split: repair round; sign-off slack only
     - -4.4 (-3.5 sign-off)
     - -
     - +11.0 (+0.1 shift, sign-off)
     - -
     - 0
     - 60%
     - record 34
   * - 36 to 39
     - wcb_part
     - test-mode hold in own constraints, then setup again, xb_valid at 420 ps, second round
     - -26.5 to -4.4
     - -
     - +11.0
     - -
     - 0
     - 60%
     - record 34
   * - 40
     - wcb_part
     - clusters of 24 within 40 um, ICGx1 gates
     - -15.6
     - -
     - +10.5
     - -
     - 0
     - 60%
     - record 34
   * - 41, 42
     - wcb_part
     - clusters of 40 within 50 um, ICGx1 gates
     - -4.3
     - -4.3
     - +10.3
     - -
     - 0
     - 61%
     - record 34
   * - 43
     - wcb_part
     - repair round's hold margin 6 ps
     - +1.5
     - 0
     - +7.5
     - -
     - 0
     - 61%
     - record 34
   * - 44
     - wcb_part
     - whole sign-off run of run 43: SIGNOFF PASS
     - +0.80 (sign-off)
     - -
     - -
     - -
     - -
     - 61%
     - record 34
   * - 45
     - wcb_top
     - repair round on run 43's views; sign-off slack only
     - +3.9 (-11.5 sign-off)
     - -
     - +10.4 (-30.0 shift, sign-off)
     - -
     - 0
     - 72%
     - record 34
   * - 46
     - wcb_top
     - rebuilt on run 43's views; sign-off slack only
     - -5.2 (-18.0 sign-off)
     - -377
     - +9.8 (-25.2 shift, sign-off)
     - -
     - 0
     - 72%
     - record 34
   * - 48
     - wcb_top
     - rebuilt from the committed files on run 43's views, as a clean clone does; no sign-off run
     - -6.0
     - -14.5
     - +9.7
     - -
     - -
     - 72%
     - record 34
   * - 49
     - wcb_top
     - whole sign-off run of run 48: SIGNOFF FAIL (clocks: 8 port registers 62 to 74 ps before the mean)
     - -20.9 (sign-off)
     - -
     - -32.6 (shift, sign-off)
     - -
     - 0
     - 72%
     - record 49
   * - 50
     - wcb_top
     - trial: test clock trunk and delay chains on the clock layers; sign-off slack only
     - -22.8 (-19.6 sign-off)
     - -110
     - +10.4 (-18.2 shift, sign-off)
     - -
     - -
     - 72%
     - record 49
   * - 51
     - wcb_top
     - trial: run 50, hold repair with inputs 14.8 ps before the mean; not kept
     - -23.4 (-20.1 sign-off)
     - -621
     - +10.4 (-10.3 shift, sign-off)
     - -
     - -
     - 72%
     - record 49
   * - 52
     - wcb_top
     - trial: run 51 with port stage chains; sign-off slack and clocks
     - -12.6 (-13.8 sign-off)
     - -681
     - +10.1 (-19.1 shift, sign-off)
     - -
     - -
     - 72%
     - record 49
   * - 53
     - wcb_top
     - trial: run 50 with port stage chains; sign-off slack and clocks (clocks pass)
     - -13.4 (-7.4 sign-off)
     - -312
     - +10.0 (-21.9 shift, sign-off)
     - -
     - -
     - 72%
     - record 49
   * - 54
     - both
     - rebuilt from commit 052fa67 with make; partition as run 43, top as run 53, byte for byte
     - -13.4 (top)
     - -312 (top)
     - +10.0 (top)
     - -
     - -
     - 72% (top)
     - record 49
   * - 55
     - wcb_top
     - whole sign-off run of run 54: SIGNOFF OPEN (slack, ir)
     - -7.4 (sign-off)
     - -
     - -21.9 (shift, sign-off)
     - -
     - 0
     - 72%
     - record 49
   * - 56
     - wcb_part
     - whole sign-off run of run 54 (run 43's layout, GDS without dates): SIGNOFF PASS
     - +0.80 (sign-off)
     - -
     - +2.83 (sign-off)
     - -
     - 0
     - 61%
     - record 49
   * - 57
     - wcb_top
     - whole sign-off run of run 54 after run 56: SIGNOFF OPEN (slack, ir)
     - -7.4 (sign-off)
     - -
     - -21.9 (shift, sign-off)
     - -
     - 0
     - 72%
     - record 49
   * - 58
     - both
     - make signoff from a clean checkout of 873de11: partition SIGNOFF PASS; top stopped in drc, superseded by run 60
     - +0.80 / -7.4 (sign-off)
     - -
     - +2.83 / -21.9 (shift, sign-off)
     - -
     - 0 (partition)
     - 61% / 72%
     - record 58
   * - 59
     - wcb_top
     - north band M8 straps of VDD_WCB given to VDD in the floorplan grid; tree and repairs changed
     - -32.9 (sign-off)
     - -
     - -20.9 (shift FF, sign-off)
     - -
     - -
     - 72%
     - record 58
   * - 60
     - wcb_top
     - the same change in the repair round after routing (commit 6bbfad4); VDD 2.33%
     - -7.4 (sign-off)
     - -
     - -21.9 (shift, sign-off)
     - -
     - -
     - 72%
     - record 58
   * - 61
     - both
     - make signoff from a clean checkout of 6bbfad4: partition SIGNOFF PASS, top SIGNOFF OPEN (slack, ir)
     - +0.80 / -7.4 (sign-off)
     - -
     - +2.83 / -21.9 (shift, sign-off)
     - -
     - 0
     - 61% / 72%
     - record 58
   * - 62
     - both
     - rebuild of f90a91e on a new machine: DEF and GDS of run 61 byte for byte
     - -7.4 (sign-off)
     - -
     - -21.9 (shift, sign-off)
     - -
     - -
     - -
     - record 62
   * - 63
     - wcb_top
     - trial: buffer at the scan_clk pin for the clk_axi mux, trunk of BUFx24 every 110 um
     - -7.6 (sign-off)
     - -
     - -18.9 (shift, sign-off)
     - -
     - -
     - -
     - record 62
   * - 64
     - wcb_top
     - trial: buffer at the scan_clk pin for the clk_axi mux
     - -17.0 (sign-off)
     - -
     - -10.6 (shift, sign-off)
     - -
     - -
     - -
     - record 62
   * - 65
     - both
     - trial: as 64 with hold buffers kept 15 ps from setup; the partition changed too, dropped
     - -15.4 (sign-off)
     - -
     - -21.6 (shift FF, sign-off)
     - -
     - -
     - -
     - record 62
   * - 66
     - both
     - trial: as 65 at 8 ps; dropped like 65
     - -16.4 (sign-off)
     - -
     - -22.2 (shift FF, sign-off)
     - -
     - -
     - -
     - record 62
   * - 67
     - wcb_top
     - trial: as 64 with the top's hold buffers kept 15 ps from setup
     - -11.1 (sign-off)
     - -
     - -22.1 (shift, sign-off)
     - -
     - -
     - -
     - record 62
   * - 68
     - wcb_top
     - trial: as 67 at 8 ps
     - -8.2 (sign-off)
     - -
     - -18.3 (shift, sign-off)
     - -
     - -
     - -
     - record 62
   * - 69
     - both
     - make signoff from a clean checkout of c52c590 (two new testbench checks): partition SIGNOFF PASS, top SIGNOFF OPEN (slack, ir)
     - +0.80 / -7.4 (sign-off)
     - -
     - +2.83 / -21.9 (shift, sign-off)
     - -
     - 0
     - 61% / 72%
     - record 62
   * - 70
     - wcb_top
     - trial: test mux in the RTL clock control, hold repaired in the test modes' own constraints
     - -79.2 (sign-off)
     - -
     - +0.4 (sign-off)
     - -
     - -
     - -
     - record 70
   * - 71
     - wcb_top
     - trial: as 70 with hold repaired at the mean as before
     - -35.1 (sign-off)
     - -
     - +0.7 (sign-off)
     - -
     - -
     - -
     - record 70
   * - 72
     - wcb_top
     - trial: as 71 with hold buffers taken out of paths short of setup
     - -38.1 (sign-off)
     - -
     - -9.5 (shift, sign-off)
     - -
     - -
     - -
     - record 70
   * - 73
     - wcb_top
     - test mux made by the tree stage, RTL as before; trim in functional and shift timing
     - -16.3 (sign-off)
     - -
     - -9.1 (shift, sign-off)
     - -
     - -
     - -
     - record 70
   * - 74
     - wcb_top
     - test inputs repaired 10 ps before the mean, crossbar inputs 12 ps after
     - -14.1 (sign-off)
     - -
     - +6.1 (sign-off)
     - -
     - -
     - -
     - record 70
   * - 75
     - wcb_top
     - crossbar inputs repaired against 345 ps
     - -6.5 (sign-off)
     - -
     - +6.6 (sign-off)
     - -
     - -
     - -
     - record 70
   * - 76
     - wcb_top
     - second trim after the repairs, 348 ps
     - -1.4 (sign-off)
     - -
     - +8.8 (sign-off)
     - -
     - -
     - -
     - record 70
   * - 77
     - wcb_top
     - clk_core to clk_axi repaired with 35 ps of uncertainty
     - -0.3 (sign-off)
     - -
     - +5.4 (sign-off)
     - -
     - -
     - -
     - record 70
   * - 78
     - wcb_top
     - BUFx4f in the weak-buffer rule: top slack closed
     - +0.28 (sign-off)
     - -
     - +4.96 (sign-off)
     - -
     - -
     - -
     - record 70
   * - 79
     - both
     - make signoff from a clean checkout of 1257f07: partition SIGNOFF PASS, top SIGNOFF FAIL on record (moved slack figures) with ir open
     - +0.80 / +0.28 (sign-off)
     - -
     - +2.83 / +4.96 (sign-off)
     - -
     - 0
     - 61% / 72%
     - record 70
   * - 80
     - both
     - make signoff from a clean checkout of a4cbc2d: partition SIGNOFF PASS, top SIGNOFF OPEN (ir)
     - +0.80 / +0.28 (sign-off)
     - -
     - +2.83 / +4.96 (sign-off)
     - -
     - 0
     - 61% / 72%
     - record 70
   * - 81
     - top
     - make ir-basis on run 80's layouts and sign-off reports: measured basis equals sign-off's worst drop (18.084 against 18.085 mV); memories at the requirements' figures: VDD 1.58%, VDD_WCB 1.23%, VSS 1.45% (pass)
     - -
     - -
     - -
     - -
     - 0
     - 61% / 72%
     - record 81
   * - 82
     - both
     - make signoff from a clean checkout of b0f7d2d, with make ir-basis: partition SIGNOFF PASS and its release bars pass, top SIGNOFF OPEN (ir, tool row); ir-basis VDD 1.58%, VDD_WCB 1.23%, VSS 1.45%
     - +0.80 / +0.28 (sign-off)
     - -
     - +2.83 / +4.96 (sign-off)
     - -
     - 0
     - 61% / 72%
     - record 82
   * - 83
     - both
     - make signoff and make views from a clean checkout of e500841 (release 1.0): partition SIGNOFF PASS, top SIGNOFF OPEN (ir, tool row)
     - +0.80 / +0.28 (sign-off)
     - -
     - +2.83 / +4.96 (sign-off)
     - -
     - 0
     - 61% / 72%
     - record 82
   * - 84
     - both
     - make signoff from a clean checkout of 2da3726 (v1.0): same layouts and figures as run 83; the new CI gates (stage slack to its listed figure, router markers, unrouted and open nets, top clock cells) pass on its layouts; top proof with the pulse guard on gives no answer in any form tried
     - +0.80 / +0.28 (sign-off)
     - -
     - +2.83 / +4.96 (sign-off)
     - -
     - 0
     - 61% / 72%
     - record 84
