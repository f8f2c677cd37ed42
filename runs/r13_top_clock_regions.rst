====================================================
Run 13: top with a hand-built trunk and fenced units
====================================================

1. Purpose
==========

After run 12 the top missed by 466 ps at global route, with a tree skew of
299 ps between the partitions' clock pins and the top's registers and a
congested north band. This run tried a designed clock structure, fences for
the top's units and a taller north band in one step.

2. What was tried
=================

The north band grew to 190 rows (51.3 um) and the die to 770.8 x 268.9 um
(2.87:1). About 716 beat wires from partitions 0 and 1 must pass the FIFO
row's west edge, and 38 um of band gave about 624 horizontal tracks at a 25%
derate, so 51.3 um gives a 1.5 times margin. A 10 um strip above each
partition held its stage registers, a box in the south strip under each
crossbar ready held its clamp and reset synchronizer, and the west column was
fenced for the power controller, registers and MBIST controller. clk_core was
built as an H from a root buffer at the north centre to the four partition
clock gates, and the top's register trees were delayed to the partitions'
insertion delay of 276 ps read from the partition's slow view.

3. Results
==========

=======  ========================================  ==========================================
Stage    Run 12 (committed flow)                   Run 13
=======  ========================================  ==========================================
place    -32.6 / -130                              -345.7 / -166,489
cts      -218.1 / -3,273, hold +0.1                -364.8 / -202,719, hold +0.7
route    -465.7 / -111,354, hold -37.6, 5,587      -1,264.0 / -735,155, hold -128.1, 11,350
=======  ========================================  ==========================================

Figures are setup WNS / TNS in ps, hold WNS and congested gcells.

4. Diagnosis
============

The trunk was undone by repair: five small load-slew buffers were inserted
between the root and the east branch, and the core clock mux drove the trunk
with 135 ps of slew, so u_part3's clock pin arrived at about 602 ps instead
of 315 ps. The delay pads overshot on clk_axi by 104 ps. The fenced west
column and the full-width strips pushed the congestion to the west end of the
north band, up to 1,031 congested horizontal gcells in a 50 x 10 um bin. The
placer keeps every other cell out of a region even when it is marked
inclusive, which an early version with a north-band region showed at
-2,367 ps.

5. Decision
===========

The changes were not kept. The next attempt keeps the committed placement,
marks the trunk nets as well as its buffers untouchable, buffers the clock mux
at its output, and sizes the north band at 51 um without fences. The beat
merge and the first-poison selection are candidates for placement next to the
FIFO row, so fewer wires cross the band.
