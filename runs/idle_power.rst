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

Release 1.2
-----------

Cause
^^^^^

The split of release 1.1's layout, reconciled one row per clock domain and
branch, names the items that run in idle. The tree builder balances every sink
of a clock against the others, so the ungated sinks of both levels were held at
the gated trees' latency by chains of buffers that switch in every cycle of
both windows: 31 cells a partition for 93 sinks and three gates, and, at the
top, a chain of 14 levels before the top's gates and synchronizers, because
the partitions' own trees make their clock pins the earliest sinks of the
chip. The link and SPI trunks had no row of their own.

Change
^^^^^^

The clock trees of both levels keep the tree builder's result for every
gated branch and rebuild the ungated branch after it (Plan, Clocking for idle
power; ``flow/lib/clock/ungated.tcl``, ``flow/tdc_part/clock.tcl`` and
``flow/ixora_tdc/clock.tcl``):

- Partition: only the three cells on the way to the root and capture gates
  stay, as buf_4. The synchronizers and the rest sit on 13 leaves (buf_1, or
  buf_2 where the sinks would see an edge over 0.23 ns at the slow corner)
  behind a buffer and a delay cell, at or after the latest gated sink less
  0.45 ns. The
  count gate and the count's low bits each get a chain fitted to the tree
  builder's latency, the low bits at the edge buffers' latency.
- Top: only the five cells of the trunk to the four partition clock pins
  stay, as buf_4. Each of the four core-clock gates moves to a hub off that
  trunk with its balancing delay behind it, so that the delay is gated. The
  top's synchronizers sit on leaves behind one chain, and the clock
  multiplexers' test inputs behind chains of their own, all at the tree
  builder's latency plus the trunk's shift at the partition pins (0.42 ns).
- The split (``scripts/power_groups.py``) traces the core, link and SPI pad
  clocks as separate trunks with their gated branches.

The gated trunk on Metal4 and Metal5 of the plan was not built, because the
ungated branch's delay is two small delay cells a partition. No flop moved
behind the capture gate, and the RTL is unchanged.

Measurement
^^^^^^^^^^^

``make sim-power`` on the same bench windows, typical corner, both levels'
final netlists and parasitics. Release 1.1 is the clean checkout of 94e1b7d
with the split of this release; the new figures are the final layouts of the
release commit.

=========================== ================ ================
Chip, mW                    Release 1.1      Release 1.2
                            idle / sust.     idle / sust.
=========================== ================ ================
partition ungated tree      1.459 / 1.459    0.802 / 0.802
partition ungated sinks     1.349 / 1.362    1.326 / 1.339
partition ungated logic     0.100 / 0.230    0.104 / 0.232
partition ungated gates     0.031 / 0.044    0.030 / 0.043
count branch                0.039 / 0.039    0.038 / 0.039
capture branch              0.000 / 1.822    0.000 / 1.815
root branch                 0.010 / 10.346   0.010 / 10.331
tube gates' branches        0.124 / 1.232    0.132 / 1.234
top core trunk, tree        0.546 / 0.546    0.346 / 0.346
top core trunk, sinks       0.164 / 0.167    0.162 / 0.165
top trunk gates and logic   0.013 / 0.019    0.013 / 0.017
top gated branches          0.003 / 0.154    0.006 / 0.179
link trunk                  0.320 / 0.335    0.261 / 0.277
link gated branch           0.000 / 0.671    0.000 / 0.661
SPI trunk and gated branch  0.009 / 0.009    0.009 / 0.009
constant and port logic     0.000 / 0.021    0.000 / 0.020
total                       4.167 / 18.455   3.242 / 17.511
ratio                       22.6%            18.5%
partition u_part0           0.785 / 4.447    0.625 / 4.279
partition ratio             17.7%            14.6%
=========================== ================ ================

The rows add to the total of the power tool within 1% in both runs, which the
comparison checks. The sustained figure falls by 0.94 mW, about as much as
the idle one (0.93 mW), because the trees that went run in both windows. The
partition meets its 15% with 0.4 points to spare, and the chip does not. The
link trunk's tree, which this change leaves to the tree builder, came out
0.06 mW smaller on the new top netlist.

Trials
^^^^^^

Each trial ran both levels' flow in a scratch build folder from the working
tree, then ``make sim-power`` and the project's flat timing there. The
committed states are e827f7e (all but the leaf sizing) and f8c25b3.

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 40

   * - Trial
     - Chip
     - Partition
     - Decided
   * - partition rebuilt with buf_2 leaves, trunk cells as built; release 1.1's top
     - 20.2%
     - 15.2%
     - the partition's tree fell from 1.459 to 0.944 mW
   * - buf_1 leaves, trunk cells buf_4
     - 19.7%
     - 14.6%
     - kept
   * - top rebuilt: gates and synchronizers off the trunk, chains placed at the synchronizers
     - 18.8%
     - 14.6%
     - flat skew 0.883 ns at slow, over 0.8 ns: chains moved beside the trunk cell, with a buffer at the end
   * - chains beside the trunk cell, the clock multiplexers' test inputs on chains of their own
     - 18.8%
     - 14.6%
     - hold in shift mode -0.007 ns at fast (SPI to register file): steps of 0.1 ns, test inputs at or after their aim
   * - steps of 0.1 ns (e827f7e)
     - 18.9%
     - 14.6%
     - sign-off's clock check: 176 ps at the partition's leaves and 185 ps at the top's, over 150 ps
   * - leaves sized for the edge, bound 0.2 ns
     - 19.3%
     - 15.0%
     - over the partition's limit: clusters refined, bound 0.23 ns
   * - clusters refined, bound 0.23 ns (f8c25b3)
     - 18.5%
     - 14.6%
     - kept; flat timing and sign-off's clock, slack and electrical checks pass

Hold repair
^^^^^^^^^^^

``make sim-hold`` (``scripts/hold_activity.tcl``) reads the idle window onto
every hold cell of the top and of one partition copy, with the power
comparison's window check:

=============== ====================== ====================================
Layout          Hold cells             Switching in idle
=============== ====================== ====================================
release 1.1     383 (106 top, 277      1, on ``u_link_monitor.heartbeat_q``
                partition)             (100 M/s); 0.90 uW for all hold cells
release 1.2     557 (211 top, 346      1, on ``u_link_monitor.silent_q[0]``
                partition)             (110 M/s); 1.08 uW for all hold cells
=============== ====================== ====================================

No hold cell of the partition sits on a net that switches in idle, the
count's nets included. The script stops with an error when the activity does
not cover the window (seen with a window 10 us too long).

The chip's power comparison and the hold report link both levels flat through
one procedure of ``scripts/power_window.tcl``. Before and after that change,
``make sim-power`` on the final layouts of main's build wrote the same chip and
partition reports byte for byte (18.5% and 14.6%).

Clock branches
^^^^^^^^^^^^^^

The flow's branch report of the partition's final layout at the slow corner
(``build/tdc_part/reports/final_branches.rpt``), against release 1.1's:

========== ======== ====================== ================ =================
Branch     Sinks    Cells, release 1.1     Cells, 1.2       Latency, 1.2 (ns)
========== ======== ====================== ================ =================
ungated    93       31, 13 levels          21, 7 levels     1.728 to 1.968
capture    42       33                     33               1.948 to 2.002
root       1,537    243                    243              1.805 to 2.009
tube       3,241    554                    554              1.884 to 2.004
count      13       4                      4                2.092 to 2.094
========== ======== ====================== ================ =================

Release 1.1's ungated branch reached its sinks at 1.773 to 1.836 ns. The
partition's skew is 0.372 ns at slow and 0.163 ns at fast in the project's
flat timing, and the chip-wide skew 0.462 ns at slow and 0.189 ns at fast.
The earliest sinks of the four partition copies come at 3.225, 3.223, 3.245
and 3.243 ns at slow, 22 ps apart, with the top's hubs on the net of
``u_part0``'s clock pin.

The top's report (``build/ixora_tdc/reports/final_branches.rpt``, latencies
from the core clock pad with the partitions' views), against release 1.1's
final layout read the same way:

============== ============ ====================== ================ =================
Branch         Sinks, 1.1   Cells, release 1.1     Cells, 1.2       Latency, 1.2 (ns)
               and 1.2
============== ============ ====================== ================ =================
ungated        48, 47       27, 14 levels          21, 8 levels     1.602 to 3.438
u_fitter       214, 213     35                     35               3.595 to 3.716
u_regfile      309, 311     52                     50               3.671 to 3.822
u_merge        39, 39       7                      9                3.531 to 3.573
u_readout_fifo 41, 41       8                      11               3.552 to 3.584
============== ============ ====================== ================ =================

The ungated branch's sinks are the four partition clock pins (1.602 ns), the
clock multiplexers' test inputs and the top's synchronizers. Each gated
branch gains its delay chain and the buffer at its end. The chip's insertion
delay is 3.978 ns at slow (3.48 ns in release 1.1), against 5.9 ns.

Flops that run in idle
^^^^^^^^^^^^^^^^^^^^^^

Every sink on an ungated branch of the final layouts, from the flow's branch
walk, with the reason it must run:

.. list-table::
   :header-rows: 1
   :widths: 40 8 52

   * - Sinks
     - Count
     - Why they run in idle
   * - partition: ``u_sampler.u_rise_sync.stage1`` and ``.q`` of each tube and of the trigger
     - 34
     - two-flop synchronizers of each tube pin and the trigger, sampled on the rising edge; an edge can come in any cycle, and their change opens the capture gate
   * - partition: ``u_sampler.u_fall_sync.stage1`` and ``.q``
     - 34
     - the same on the falling edge
   * - partition: ``u_sampler.fall_held``
     - 17
     - takes the falling sample to the rising edge, so that the half-cycle path ends at a flop and not at the capture gate's enable
   * - partition: ``u_capture.count_low[0..3]``
     - 4
     - the coarse count's low bits, which count every cycle from reset so that timestamps stay absolute, and whose carry opens the count gate
   * - partition: ``u_reset_sync.stage1`` and ``.q``
     - 2
     - the reset synchronizer
   * - partition: ``gate_enable`` and ``idle_o``
     - 2
     - the root gate's enable and the idle output, which must follow the gate's terms while the root gate is closed
   * - top: ``u_clock_reset`` release flops and core reset synchronizer
     - 4
     - reset release of the core domain and the partitions
   * - top: ``u_link_monitor`` (heartbeat and acknowledge synchronizers, silence counter, flags)
     - 12
     - detect a stop of ``clk_link_i``, which can come in any cycle
   * - top: ``u_readout_fifo.g_commit_sync``
     - 20
     - the link side's commit pointer into the core domain
   * - top: ``u_regfile`` select and toggle synchronizers
     - 4
     - an SPI transfer can start in any cycle
   * - link: ``u_readout_fifo.g_write_sync``
     - 20
     - the write pointer into the link domain
   * - link: ``u_clock_reset.u_link_sync``, ``u_link_tx.u_request_sync``, ``u_link_monitor.heartbeat_q``
     - 5
     - link reset, request and the heartbeat that the core-side monitor watches

The four partition clock pins, the clock multiplexers' inputs and the scan
lockups are on the same branches. No flop moved behind the capture gate in
this release: the only candidate, the falling sample's rising-edge flop,
would put a half-cycle path from the falling-edge synchronizer into the
capture gate's enable.

What limits it
^^^^^^^^^^^^^^

Of the 3.24 mW that stay in idle, the partitions' 372 ungated flops take
1.33 mW, the ungated trees of both levels 1.15 mW (0.20 mW a partition, of
which about 40 uW is the 1,100 um wire from the clock pin to the capture
block and 90 uW the leaf nets' sink pins), the link trunk 0.26 mW and the
top's synchronizers 0.16 mW. Without any ungated tree in the partitions the
chip would read about 14.6%. The sinks are the architecture's synchronizers
of both edges of every tube, and the next steps would change the RTL: the
rising-edge flop that takes each falling sample behind the capture gate (64
flops, about 0.22 mW in both windows, with a half-cycle path from the
falling-edge sampler into the capture gate's enable), or a link trunk rebuilt
like the core's.

Not run
^^^^^^^

The link clock domain's tree is as the tree builder makes it. The idle
estimate after the tree stage was read by the scratch power script of the
ungated cells only, not kept.

Release 1.3
-----------

Cause
^^^^^

Release 1.2 left the chip at 18.5% with three levers of the plan untried: the
falling samples' rising-edge flops behind a gate, the gated trunk on Metal4
and Metal5, and the link trunk. The idle power of each cell of release 1.2's
layout (``report_power -instances`` on the idle window of one partition and
of the top, a scratch script that was not kept) named three more items that
ran for nothing:

- the count's low bits ran unmasked across the partition: synthesis had folded
  the AND gates that let the count out of the capture block into the edge
  buffers' and the trigger's logic, so their repair buffers and readers
  switched in every idle cycle (the row of the partition's ungated logic,
  0.104 mW, and the tube gates' logic, 0.105 mW);
- the delay chains that balance the core clock at the link and SPI clock
  multiplexers' test inputs switched in every cycle in operation (about
  50 uW);
- four trunk cells of the top that each drove one partition clock pin a few
  microns away (about 85 uW in the trial that showed them).

Change
^^^^^^

- RTL (Plan, Capture): the 17 flops a partition that take the falling samples
  to the rising edge sit behind a gate of their own, ``u_capture.u_fall_gate``,
  which opens in a cycle in which any falling sample differs from its flop and
  in reset. An assertion in the RTL checks that each still follows its falling
  sample on every rising edge. The count's masks are a module that synthesis
  keeps whole (``rtl/lib/bus_mask.sv``). At the top, the core clock reaches
  each clock multiplexer's test input through a gate that only test mode
  opens.
- Partition layout: the falling samples' gate hangs on the synchronizers'
  hub, and its flops are packed into the capture block beside the
  synchronizers, on leaves of their own. The cells that read the count's low
  bits are packed there too. The capture block's cells go to the legalizer
  once the tree is built, and each bus of the corner pins keeps its bits
  together and in order.
- Top layout: trunk cells that drive a single load within 100 um go where
  every partition pin has the same number of them; the test gates take the
  trunk's net itself and keep the tree builder's latency at their
  multiplexers; the branches are timed with ``test_mode_i`` high while they
  are fitted; the tree stage ends with a hold repair in the shift mode.
- Constraints: the partition's scan inputs are false for setup in operation.

Trials
^^^^^^

Each trial ran both levels' flow in a scratch build folder from the working
tree at 8 threads, then ``make sim-power`` and, from the third on, the
project's flat timing there.

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 40

   * - Trial
     - Chip
     - Partition
     - Decided
   * - falling sample's flop behind the capture gate, the capture block
       released to the legalizer, scan inputs false for setup in operation
     - 17.5%
     - 12.9%
     - kept for the next steps; the first build of it missed sign-off's
       setup by 0.080 ns on a scan input (false since), stopped the tree
       stage on an overlap (cells released since) and its top's global route
       left 486 crowded edges, over the bound of 400; with the bound at 600
       detailed routing ended with no violation, and the bound stayed
   * - the count's masks kept whole, their readers packed beside the count
     - 16.2%
     - 11.7%
     - kept: the partition's ungated logic fell from 0.173 to 0.019 mW over
       the four copies
   * - test gates in front of the multiplexers' test inputs, single-load
       trunk cells taken out
     - 15.8%
     - 11.7%
     - kept; the flat timing then missed setup by 0.431 ns (the falling
       sample into the capture gate's enable) and shift hold by 0.061 ns
       at fast (the write pointer into the link domain)
   * - the link trunk rebuilt like the core's, its synchronizers on leaves
       behind a chain fitted to the builder's latency
     - 15.8%
     - 11.7%
     - not kept: the link trunk's tree went from 0.211 to 0.209 mW, since
       its wire from the pad to the multiplexer and on to the forwarded
       clock's pad stays
   * - the partition's gated trees from buf_8 and buf_16 alone
     - --
     - --
     - not kept: at the tree stage the latest gated sink came at 2.231 ns
       against 2.200 ns, and the synchronizers' chain kept its two cells
   * - the partition's clock nets routed on Metal4 and Metal5 alone
     - --
     - --
     - not kept: the final latencies came within 0.009 ns of routing on
       Metal2 to Metal5 (root 1.856 to 2.115 ns against 1.864 to 2.124 ns)
   * - the falling samples' flops behind a gate of their own on the
       synchronizers' hub, packed and on leaves of their own
     - --
     - --
     - kept: the flops at 2.05 to 2.08 ns, inside the gated branches; the
       top's global route then left 505 crowded edges
   * - corner pins kept together by bus; the test gates fed from the trunk;
       shift-mode hold repair at the end of the tree stage
     - 15.8%
     - 11.6%
     - kept: 311 crowded edges, flat timing passes in every mode and corner
       (hold +0.079 ns at fast)

Measurement
^^^^^^^^^^^

``make sim-power`` on the same bench windows, typical corner, both levels'
final netlists and parasitics of commit bd195e0, built at 8 threads (the
figures of the release commit's clean checkout are in Release 1.3's record).
``make signoff`` in a clean checkout of f5477d6, whose final layouts have the
same MD5 sums, gave the same chip and partition figures. Release 1.2 is the
table above. The split counts the falling samples' branch
with the tube gates' branches, whose gates sit in ``u_capture`` too.

=========================== ================ ================
Chip, mW                    Release 1.2      Release 1.3
                            idle / sust.     idle / sust.
=========================== ================ ================
partition ungated tree      0.802 / 0.802    0.733 / 0.733
partition ungated sinks     1.326 / 1.339    1.052 / 1.064
partition ungated logic     0.104 / 0.232    0.052 / 0.242
partition ungated gates     0.030 / 0.043    0.040 / 0.057
count branch                0.038 / 0.039    0.047 / 0.047
capture branch              0.000 / 1.815    0.001 / 2.021
root branch                 0.010 / 10.331   0.010 / 10.615
tube gates' branches        0.132 / 1.234    0.034 / 1.242
top core trunk, tree        0.346 / 0.346    0.353 / 0.353
top core trunk, sinks       0.162 / 0.165    0.161 / 0.164
top trunk gates and logic   0.013 / 0.017    0.018 / 0.023
top gated branches          0.006 / 0.179    0.004 / 0.164
link trunk                  0.261 / 0.277    0.292 / 0.309
link gated branch           0.000 / 0.661    0.000 / 0.635
SPI trunk and gated branch  0.009 / 0.009    0.007 / 0.007
constant and port logic     0.000 / 0.020    0.000 / 0.025
total                       3.242 / 17.511   2.802 / 17.702
ratio                       18.5%            15.8%
partition u_part0           0.625 / 4.279    0.504 / 4.333
partition ratio             14.6%            11.6%
=========================== ================ ================

The rows add to the power tool's total within 1%, which the comparison
checks. Idle power fell by 0.44 mW. The sustained figure rose by 0.19 mW, in
the root and capture branches, whose trees the tree builder built anew for the
new netlist (root 10.615 against 10.331 mW); the bench and its windows are
unchanged, and no activity was added to the sustained window. Against release
1.2's sustained figure the chip would read 16.0%. The top's core trunk and
the link trunk came out 0.01 and 0.03 mW above release 1.2's, from the tree
builder's new trunks; in this build no trunk cell drives a single load, so
none went. The partition reads 11.6%.

Hold repair
^^^^^^^^^^^

``make sim-hold`` on the same layouts: 447 hold cells (128 at the top, the
shift-mode repair's among them, and 319 in the partition), one of which
switches in idle, on ``u_regfile.reply_q[4]`` (0.05 M/s, 0.102 uW for all
hold cells). No hold cell of the partition switches in idle.

Clock branches
^^^^^^^^^^^^^^

The flow's branch reports of the final layouts at the slow corner
(``build/tdc_part/reports/final_branches.rpt`` and the top's):

========== ======== ================ ================= ====================
Branch     Sinks    Cells, 1.2       Cells, 1.3        Latency, 1.3 (ns)
========== ======== ================ ================= ====================
ungated    76       21, 7 levels     19, 7 levels      1.720 to 1.958
fall       17       --               3, 1 level        2.022 to 2.034
capture    42       33               36                1.918 to 1.973
root       1,538    243              248               1.827 to 2.039
tube       3,240    554              558               1.923 to 1.991
count      13       4                5                 2.047 to 2.050
top        45       21, 8 levels     13, 7 levels      1.704 to 3.659
ungated
========== ======== ================ ================= ====================

The partition's ungated sinks are its 68 synchronizer flops, the reset
synchronizer, the count's low bits, the gate enable and idle flops; its four
gates are the root, capture, count and falling samples' gates. The top's
report lists the two test gates' branch (``u_clock_reset``) with no latency,
since the report times the operating mode, in which those gates pass no
clock. The project's flat timing gives 0.338 ns of skew within a partition
and 0.605 ns chip-wide at slow, and an insertion delay of 4.017 ns.

Flops that run in idle
^^^^^^^^^^^^^^^^^^^^^^

As in release 1.2, less the falling samples' rising-edge flops (17 a
partition), which now run only when a falling sample changes. The falling
samples' gate and the top's two test gates take the clock in idle and pass
none.

What limits it
^^^^^^^^^^^^^^

Of the 2.80 mW that stay in idle, the partitions' 304 ungated flops take
1.05 mW, the partitions' ungated trees 0.73 mW (0.18 mW a partition, most of
it in the leaves that carry the synchronizers' clock pins and in the wire from
the clock pin to the capture block, as the per-cell reading of the first
trial showed), the top's core trunk and synchronizers
0.51 mW and the link trunk 0.29 mW. They run alike in both windows. With
every lever of the plan tried, 15% would take another 0.17 mW out of both
windows: the sinks are the synchronizers of both edges of every tube, and the
trees are the wires that reach them and the partitions' clock pins.

Not run
^^^^^^^

The per-cell idle power that found the three items above came from scratch
scripts, not kept. The trials of the gated trunk on Metal4 and Metal5 ran the
partition alone, not the top or the power comparison.
