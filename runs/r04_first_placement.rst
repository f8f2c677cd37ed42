===============================
Run 04 and 05: first placement
===============================

1. Purpose
==========

The first placement of both levels on the designed floorplan, with scan flops
swapped in, eight and four chains stitched by location, clock gates, the
functional constraints, derates and uncertainty, judged against the trial
netlist target of -33 ps.

2. Results
==========

=========  ==================  ===========  ===========  ======  ============
Level      Die (um)            WNS (ps)     TNS (ps)     Util.   SLVT share
=========  ==================  ===========  ===========  ======  ============
wcb_part   172.80 x 207.36     -73.4        -9,317       57.8%   27.6%
wcb_top    770.80 x 255.69     -407.0       -104,417     75.1%   0%
=========  ==================  ===========  ===========  ======  ============

Both floorplan checks passed, and the early sign-off run on each placed DEF
ended PARTIAL with lock, taps, sdc, constrained and exceptions passing.

3. Diagnosis
============

In the partition every failing path of the first report ends at a macro
enable or address:

::

   Startpoint: u_xb_in.skid[0][349]$_DFFE_PP_
   Endpoint: g_lane[1].u_lane.g_bank[0].u_check.u_macro
                                -73.4   slack (VIOLATED)

The write is matched, encoded and muxed onto the lane's op inputs, and an op
that finds the lane's queue empty drives the macro in the same cycle. The
path is logic depth, not placement. Further misses of -53 to -20 ps sit in the
lane's C and M stages and in the oldest-entry tournament.

At the top the misses are single-cycle paths across the die: the west
column's settings, resets and scan ports reaching u_part3 up to 770 um away,
and partition outputs into the north band, where the partition's timing
view gave up to 430 ps of clock-to-output because its outputs had no buffer.

4. Fixes that followed
======================

The merge op is registered between the match and the lane, so only flush
reads, whose entry and read set come from flops, may use the lane's
same-cycle read. The partition reset is registered at its pin. The top's
settings and partition reset get pipeline registers, the scan ports lose
their functional-mode budget with a written reason, and the partition's
outputs get strong buffers at the pins.
