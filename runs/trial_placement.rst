Trial placement of both levels
==============================

Both levels were placed at full size at 6.451 ns with scan flops and clock
gates in, 5% derates and the specification's uncertainty, using the RTL of
commit bd54743 (``TUBE_DEPTH`` 8 passed by the Makefile) and the flow of
commits 25a129f and a690329. Setup is at the slow corner with ideal clocks
before the tree.

========== ========== ========= ========= ============ ============ ================
Level      Stage      WNS (ns)  TNS (ns)  Hold slow    Hold fast    Area
========== ========== ========= ========= ============ ============ ================
tdc_part   place      +0.268    0         -0.596       -0.246       707,096 um2, 70%
tdc_part   cts        +0.016    0         +0.245       +0.100       726,162 um2, 72%
ixora_tdc  place      -3.538    -17.69    -0.812       -0.464       die 9.655 mm2
ixora_tdc  cts        +0.154    0         +0.279       +0.100       die 9.655 mm2
========== ========== ========= ========= ============ ============ ================

Partition
---------

The core was sized for 62% of the synthesized cell and macro area
(621,337 um2 in a core of 1291.68 x 778.68 um). The scan flop swap brings the
placed utilization to 70% and the clock tree and hold repair to 72%. The worst
placed paths were ``scan_en_i`` to a falling-edge sampler (+0.27 ns), the
corrector's time subtraction from ``f_tube`` to ``g_time[17]`` (+0.27 ns, 28
cells) and the test-mode reset multiplexer (+0.32 ns), so no RTL change was
needed for timing.

Chip
----

The die follows from the partition outline (1301.28 x 786.24 um), the 740 um
top column, 30 um channels, the core ring and 180 um pads with the seal ring
and bond pads outside them: 4093.44 x 2358.72 um, 9.655 mm2. That misses the
7 mm2 goal by 2.66 mm2. Even with the pads at the die edge the outline gives
7.93 mm2, so the goal needs a smaller partition (a lower ``TUBE_DEPTH`` or
denser placement) or a different pad arrangement; it stands as an open item.

The only placed setup misses were the five link outputs (-3.54 ns): before the
tree the forwarded clock ``link_fwd`` is ideal and leaves out its own output
pad (4.36 ns into 10 pF), which the data path includes. After the tree the
window is met (+0.15 ns setup, +1.20 ns hold at slow).

Not run here: routing, extraction, and skew over the partitions' registers.
