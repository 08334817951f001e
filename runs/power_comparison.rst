Idle against sustained power, measured
======================================

``make sim-power`` simulated the chip bench's ``workload`` and ``idle`` runs on
the partition's final netlist of commit 9faad52 (inside the chip RTL), read
the activity of ``u_part0`` in each window onto the partition's final database
with its extracted parasitics, and reported power at the typical corner.

============ ================= ========= ========== ============= ======= ========
Window       Time (ns)         Cells     Sequential Combinational Clock   Macros
============ ================= ========= ========== ============= ======= ========
sustained    69,513-169,516    5.092 mW  2.106      0.480         2.506   0.074
idle         22,533-42,533     2.070 mW  0.525      0.352         1.193   0.000
============ ================= ========= ========== ============= ======= ========

Idle standard-cell power is 40.6% of sustained, against the specification's
15%. Activity covered 99.2% of the pins in both windows, and the bench passed
on the netlist in both runs.

The root gate did not toggle in the idle window, and in the sustained window
its gated clock toggled 8,152 times against 31,003 on the clock pin, so it was
open about a quarter of the time at the rated 195 kHz per tube, half the duty
that the plan's estimate assumed. The highest-power instances in idle are the
leaf buffers of the ungated clock tree, which reaches the 17 samplers, the
coarse count and the 33 tube and trigger gates across the whole partition.
The chip's figure, estimated from the partition and the top's 70 ungated
sinks, is 40.9%.

The gating of commit e658f19 is the first attempt against this target. What
remains in idle is the ungated tree and the samplers, which the architecture
keeps on the free-running clock, so further attempts have to shorten that tree
(capture packed along the tube edge) or question the target itself. The item
stands in the pending list with this figure.
