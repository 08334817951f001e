Idle against sustained power on the chip
========================================

``make sim-power`` runs the chip bench's ``idle`` and ``workload`` tests on the
chip's final netlist with the partition's final netlist in all four copies,
records the activity of the whole chip in the ``idle`` and ``sustained``
windows that the bench prints, and reads it onto both netlists linked flat with
the top's and the partition's final parasitics, at the typical corner. The
specification's ratio counts standard cells alone, so SRAMs and pads are left
out. The partition's own figure is read from ``u_part0`` in the same activity
and judged against the same limit.

Every cell is sorted by ``scripts/power_groups.py``. Its owner is its partition
copy or the top unit in its name. Its branch comes from tracing each clock from
its pad or port through buffers, inverters and gates:

================== ==============================================================
Branch             Cells
================== ==============================================================
ungated trunk      partition sinks on ``clk``, their tree, and the gates fed there
capture            behind the capture gate (from the second attempt on)
root               behind the partition's root gate
tube               behind a tube's pulse or storage gate or the trigger store gate
top ungated        top sinks on the pad clocks, their tree, the partitions' clock
                   pins and the seven top gates
top gates          behind the seven top gates
================== ==============================================================

A combinational cell counts with the least gated register, SRAM or port that it
feeds. The script checks that the cells it lists add up to the tool's total
within 1%.

Windows are 22,533 to 42,533 ns (idle) and 69,513 to 169,516 ns (sustained,
12.3 M hits/s) with seed 1, and activity covers 99.1% of the chip's pins in
both.

First measurement
-----------------

On the build of main at a2073e0 (the first attempt's gating, partition
1,301 x 786 um), with the scripts of 9517026:

.. code-block:: text

   chip idle/sustained 43.6% (limit 15%), 9.221 mW against 21.130 mW
   partition idle/sustained 40.6% (limit 15%)

==================== ========= ========= ===========================================
Chip, mW             Idle      Sustained Largest part in idle
==================== ========= ========= ===========================================
ungated trunk        6.949     7.054     tree 4.414, sinks 2.041, gates 0.316
root                 0.032     10.291
tube                 1.229     1.952     input logic of the edge buffers 1.220
top ungated          1.005     1.028     tree 0.770, sinks 0.218
top gates            0.006     0.779
other logic          0.000     0.027
four partitions      8.212     19.305    2.053 each
top units and tree   1.009     1.825     tree 0.754, readout buffer 0.115
total                9.221     21.130
==================== ========= ========= ===========================================

Three quarters of the idle figure is the partitions' ungated trunk, and most of
that is its tree. Each partition had 58 tree buffers for 148 sinks and 34
gates, spread over the whole partition, because every tube gate sat beside its
tube's storage. The first stage of those buffers' input multiplexers switched
with the coarse count in every cycle, which is the tube branch's 1.2 mW.

Second attempt
--------------

The RTL change (6ced743) adds a capture gate at the partition's clock, opened
in the same cycle by any sample that moves, an open pulse, a change of
``run_i``, a flush, an expiring trigger or the reset. Behind it are the
samplers' delayed rising sample and held level, the run state and epoch, the
trigger slots and valid bits, and all 33 tube and trigger gates. Every flop
behind it is clocked whenever its input differs from its state, so the
behaviour is that of the ungated design. The samplers' synchronizers, the
falling sample's first rising-edge flop and the coarse count stay ungated. The
count reaches the edge buffers' input logic only in a cycle that writes, and
each trigger's expiry comparison only while its slot is valid.

The flow change (e715911) packs the cells on the clock port's net into rows
along the tube edge after the first placement (``flow/tdc_part/capture.tcl``):
109 cells in four rows at 40% fill. They stay fixed for the rest of the
placement.

.. code-block:: text

   chip idle/sustained 27.4% (limit 15%), 5.251 mW against 19.169 mW
   partition idle/sustained 23.2% (limit 15%), 1.083 mW against 4.657 mW

==================== ========= ========= ===========================================
Chip, mW             Idle      Sustained Largest part in idle
==================== ========= ========= ===========================================
ungated trunk        4.171     4.285     tree 2.455, sinks 1.507
capture              0.000     1.779
root                 0.010     10.073
tube                 0.114     1.253
top ungated          0.950     0.973     tree 0.715, sinks 0.218
top gates            0.006     0.779
other logic          0.000     0.027
four partitions      4.296     17.397    1.074 each
top units and tree   0.955     1.772
total                5.251     19.169
==================== ========= ========= ===========================================

The chip bench passes on the RTL (``signoff run signoff/ixora_tdc.toml --only
design,bench``: 14 and 17 items), and the bench passes on the netlists in both
power runs. The partition closes timing: ``signoff run signoff/tdc_part.toml
--only slack,clocks,electrical`` passes 39, 10 and 19 items with setup slack
+0.170 ns and hold +0.090 ns, against +0.305 ns and +0.072 ns before. The top
was not rebuilt, since its netlist and the partition's pins are unchanged.

The trunk's tree is still the largest idle item. A tree buffer costs about
9 uW in idle even on a short net, and the tree builder gave the strip 44
buffers, most of them leaves with three to five sinks, because its clusters
are kept within a small diameter and the strip is 1.29 mm long.

Third attempt
-------------

The second attempt's report leaves three items in idle: the ungated tree, the
ungated sinks and count wires that switch in every cycle. The RTL change
(901ebf3) steps the count's upper thirteen bits behind a count gate that the
low four bits' carry opens, and gives the edge buffers and the trigger unit
each a masked copy of the count, which is the count whenever its user reads it
and still otherwise. The flow change (98a249d) packs the cells on the clock
port's net into one block about square (30 rows of 106.6 um) in the middle of
the tube edge, because the strip's length, not its sink count, set the number
of leaf buffers. The farthest tube is then about 600 um from its samplers, and
the tubes' 1.5 ns bound holds with about 0.9 ns to spare.

.. code-block:: text

   chip idle/sustained 22.1% (limit 15%), 4.266 mW against 19.339 mW
   partition idle/sustained 17.7% (limit 15%), 0.837 mW against 4.720 mW

==================== ========= ========= ===========================================
Chip, mW             Idle      Sustained Largest part in idle
==================== ========= ========= ===========================================
ungated trunk        3.233     3.396     tree 1.679, sinks 1.340, logic 0.183
count                0.043     0.045
capture              0.000     2.020
root                 0.011     10.917
tube                 0.032     1.189
top ungated          0.940     0.963     tree 0.705, sinks 0.218
top gates            0.006     0.779
other logic          0.000     0.031
four partitions      3.320     17.579    0.830 each
top units and tree   0.946     1.760
total                4.266     19.339
==================== ========= ========= ===========================================

The chip bench passes on the RTL (14 and 17 items) and on the netlists. The
partition closes timing: slack, clocks and electrical pass with setup slack
+0.102 ns and hold +0.100 ns, and the flow's final stage reports +0.107 ns, no
router DRC and 73% utilization. A first version of the masking, one copy for
both users, put the edge acceptance into the trigger expiry's path to the
capture gate and missed setup by 0.121 ns in the flow, so each user got its own
copy.

What limits it
--------------

The chip reaches 22.1% against the limit of 15%, and the partition alone
17.7%. Of the 4.27 mW that stay in idle, 3.96 mW are three items that run the
same in both windows:

======================================= ========= =============================================
Item                                    Idle mW   Why it runs
======================================= ========= =============================================
partitions' ungated tree                1.679     about 30 buffers a partition, most of them a
                                                  chain that holds the 93 ungated flops at the
                                                  gated trees' latency of 1.6 to 1.8 ns
partitions' ungated sinks               1.340     the synchronizers of both edges of 16 tubes
                                                  and the trigger (85 flops a partition), at
                                                  about 3.4 uW each
top ungated clock and sinks             0.940     the top's tree to the four partition clock
                                                  pins (0.705) and the readout buffer's and
                                                  link monitor's synchronizers (0.218)
======================================= ========= =============================================

Removing the whole ungated tree inside the partitions would take both windows
down by 1.68 mW and give 2.59 mW against 17.66 mW, or 14.7%. The sinks and
the top's distribution alone therefore hold the ratio near the limit, and a
real tree keeps it above. The tree's depth comes from the skew bound: the
ungated sinks share launch and capture paths with the root-gated and capture
branches, whose trees are about 13 levels deep over 4,900 sinks, so the tree
builder delays the ungated leaves by the same amount. Further steps are a
tree for the ungated block with its own skew target and fewer, smaller delay
cells, or a change to the target or to the architecture (fewer sampled edges
in idle). A bound for the whole tree does not do it: a trial on a copy of the
third attempt with the tree builder's skew bound at 0.5 ns instead of 0.25 ns
(not kept) cut the ungated tree to 1.468 mW, but the root-gated and capture
trees by more, and gave 22.4% with setup slack +0.004 ns. Each costs timing margin or a change that the specification has to
accept, so the item stays open.

Not checked
-----------

The top was not rebuilt for either attempt, since its RTL and the partition's
pins are unchanged. Its timing with the new partition views and the
partition's sign-off checks beyond slack, clocks and electrical (gate-level
simulation, DRC, LVS, mutants, coverage) were not run. On the third attempt's
partition the four-state reset checks on the RTL and the netlist, the scan
shift through all four chains and the equivalence of the final netlist with
the RTL pass (``make sim-xprop sim-scan-tdc_part equiv-tdc_part``).

The capture block takes the rows, the tube edge and its position from the
database. Placement alone was tried on a copy of the flow with the outline
widened to 1,521 x 733 um (utilization 0.57, corner strip 460 um), where the
block came to 30 rows of 106.6 um from x 707 um. The rest of the flow was not
run on that outline.

``make sim-power`` fails as it should with a limit of 1% (``FAIL chip idle is
22.1% of sustained, above 1%``).

Pending row
-----------

The item stays in the pending list with the chip's measured figure in place
of the partition's:

.. code-block:: text

   ixora_tdc.power.idle_ratio  idle standard-cell power is 22.1% of the sustained workload's on the chip (17.7% in the partition; limit 15%), measured with both levels' final netlists and parasitics: the partitions' ungated tree (1.68 mW of 4.27 mW), held at the gated trees' latency by the skew bound, their 85 synchronizer flops each (1.34 mW) and the top's clock tree and synchronizers (0.94 mW) run in both windows

On the redrawn outline
----------------------

The attempts were made on the first outline. After they were merged with the
redrawn partition (1,530 x 707 um of core, capture block at the middle of the
1,530 um tube edge) and with the count gate opened in reset as well (commit
aaba17e, for the chip's netlist runs from random starts), ``make sim-power``
on the final layouts of both levels gave, by clock branch of the chip:

==================== ========= =========
Chip, mW             Idle      Sustained
==================== ========= =========
ungated trunk tree   1.459     1.459
ungated trunk sinks  1.349     1.362
ungated trunk logic  0.131     0.274
capture branch       0.000     1.822
count branch         0.039     0.039
root branch          0.010     10.346
tube gates           0.124     1.232
top trunk            1.051     1.073
top gates            0.006     0.827
constant, port logic 0.000     0.021
total                4.167     18.455
==================== ========= =========

The chip reads 22.6% and the partition 17.7%, against 22.1% and 17.7% on
the first outline. The ungated trunk and its sinks still make up two thirds
of the idle figure, and the top's trunk most of the rest, so the limits named
above stand.
