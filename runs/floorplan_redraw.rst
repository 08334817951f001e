Redraw of the partition and the top column
==========================================

The first full pass drew the partition at 62% of its synthesized contents
(1,301 x 786 um) and placed the two readout SRAMs flat in a 740 um column, which
gave a die of 9.624 mm2 with most of the column's rows empty. This redraw
narrows the column to 265 um with the SRAMs upright, widens the partition to
the width that the column leaves and sizes its height from the placed area, and
measures utilization on the final layout over the standard-cell rows (Plan,
Die, core and partition outline). Every run below is the flow of the commit
named, at 6 to 10 threads; global route is judged on the router's overflow after
its extra rounds (``GRT-9038``), and where a line of an older run was
overwritten, the figure it printed at the time is given instead.

Partition
---------

The core width comes from the chip (1,526.40 um, then 1,530.24 um so that the
die keeps its 4,080 um), and the height from 405,676 um2 of synthesized cells
grown by 1.27 to their placed area, at 62% of the rows that the SRAMs leave.
The flow closed at once, and the final layout used 61.99% of its rows.

======================== ================= ================= =================
Figure                   first pass        redraw 94adef0    redraw 414af75
======================== ================= ================= =================
core                     1,291.7 x 774.9   1,526.4 x 710.6   1,530.2 x 706.9
rows                     747,609 um2       831,407 um2       828,352 um2
placed cells (final)     514,901 um2       514,317 um2       513,506 um2
utilization of the rows  68.87%            61.86%            61.99%
setup, slow (flow)       +0.30 ns          +0.22 ns          +0.27 ns
hold, fast (flow)        +0.07 ns          +0.08 ns          +0.08 ns
router violations        0                 0                 0
======================== ================= ================= =================

Top column
----------

The first drawing put each upright SRAM in the middle of its half of a 258 um
column with one 10 um halo for every macro. The partitions' halos then cut
10 um off each lane as well, and the column held only 125,335 um2 of rows.
The partitions got a halo of their own (4 um, cut after the SRAMs' rows), and
the column was widened to 265 um after the placed area at 250 um (85,565 um2 in
the column before the tree) showed that it would end near 75%.

Global route of that floorplan overflowed in both lanes within 200 um of the
channel, where the four partitions' pin corners meet:

.. code-block:: text

   Metal2          169672         11973            7.06%             0 /  9 / 2428
   Metal4          495547         29720            6.00%             0 /  3 / 992
   Tightest area (2188.8, 1065.6) (2217.6, 1094.4) um: 132% of what detailed
   routing can fill; 0.3% of the die is above 100%.

Above the SRAMs only Metal5 is free, so every vertical wire of the column runs
in the two lanes on Metal2 and Metal4. The changes that followed, each aimed at
that cause:

===================================================== ============================== =========
Change                                                 Global route after its rounds  Kept
===================================================== ============================== =========
SRAMs centred in their halves, pin corners of 300 um   237 tracks left (GRT-0752)     --
SRAMs at the outer ends, band of 58 um between them    239 tracks left                yes
pin corners of 150 um in place of 300                  158 tracks left                yes
SRAMs' own TopMetal1 stripes, column straps 50.4 um    2,788 tracks on 1,449 edges    yes
Metal2 and Metal3 cut by 0.45 and 0.4 at the top       1,265 tracks on 820 edges      yes
routability-driven placement                           1,265 tracks, no change        no
50% density over the middle 360 um of the column       17,939 tracks, GRT-0116        no
SRAM pins towards the east lane (R90)                  2,514 tracks on 1,329 edges    no
rebuild after the views stage changed (17e697b)        478 tracks on 358 edges        --
===================================================== ============================== =========

The first three rows count what the incremental route left, the others the
router's own overflow line, which counts more; the two are not comparable. The
density cap over the middle pushed the top's cells into the channels and
nearly doubled the wire length (1.14 mm against 0.67 mm), and the east-facing
pins doubled the overflow, so both were taken back. The drop to 478 tracks came
with the rebuild of both levels after the views stage was changed, with no
change to the top's own scripts; its cause was not traced. Detailed routing was
started on each kept floorplan and ended with no violation every time, so the
SRAMs' pins, which now leave against Metal2's direction, are all reached.

Figures of the redrawn chip at commit 17e697b:

============================== ================== ==================
Figure                         first pass         redraw
============================== ================== ==================
die                            4,093 x 2,351 um   4,095.8 x 2,215.1 um
die area                       9.624 mm2          9.073 mm2
column                         740 um, flat SRAMs 265 um, upright
column rows, placed cells      --                 149,851, 94,870 um2
utilization of the column      --                 63.31%
cells outside the column       2,103 um2          7,673 um2 (411 cells)
setup, slow (flow), func       +0.80 ns           +0.58 ns
hold, fast (flow), func        +0.08 ns           +0.10 ns
router violations              0                  0
============================== ================== ==================

Not run here: sign-off on these layouts; its runs are recorded apart.
