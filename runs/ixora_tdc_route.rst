Chip scan, routing and GDS
==========================

The chip top was taken from synthesis through scan stitching, global and
detailed route, the final database, DEF, netlist and SPEF, and the GDS with its
seal ring and metal fill (``make ixora_tdc-cts ixora_tdc-final`` with
``THREADS=8``, on the partition views and GDS written at 20:04). Synthesis to
the routed timing reports takes about 25 s of tool time. The GDS merge and
seal ring take 10 s, and the kit's metal fill about 5 minutes. A run of the
same flow at 4 threads gave the same figures at every stage.

============ ========= ========= ========= ========= ======== ========= ======================
Stage        WNS (ns)  TNS (ns)  Hold slow Hold fast Overflow DRC       Area
============ ========= ========= ========= ========= ======== ========= ======================
place        -3.672    -18.20    -0.413    -0.196    \-       \-        4,359,330 um2, 79%
cts          +0.316    0         +0.259    +0.103    \-       \-        4,364,107 um2, 79%
grt, before  +0.364    0         \-        +0.063    0        \-        \-
grt          +0.762    0         +0.236    +0.100    0        \-        4,366,925 um2, 79%
route        \-        \-        \-        \-        \-        64, then 0 \-
final        +0.764    0         +0.209    +0.087    \-       0         4,366,936 um2, 79%
sign-off     +0.768    0         \-        +0.078    \-       0         die 9.624 mm2
============ ========= ========= ========= ========= ======== ========= ======================

Setup is at the slow corner and hold at both, from the flow's own reports
(``reports/STAGE.rpt``); final is extracted. The area is that of cells and
macros in the core. Place is before the tree, with ideal clocks.

Scan
----

The top's 888 flops are swapped for their scan twins after the floorplan and
stitched after the first placement (``flow/ixora_tdc/scan.tcl``). The RTL
already runs chain i from the ``scan_in_i[i]`` pad through chain i of
``u_part0`` to ``u_part3``, and leaves ``u_part3``'s ``scan_out_o`` open, so no
RTL change is needed. The stitching checks each partition pin against the
chain through the buffers that placement added, and joins ``u_part3``'s
outputs to the top's chains by net edits. The top's flops are cut into four
bands south to north, given to the chains in the order of their pads on the
east edge. Within a chain the falling-edge flops come first, then the rising
ones, each grouped by clock root (the core clock pad and the link and SPI test
multiplexers). A lockup latch goes between two groups of one edge and at the
end of each chain, 11 in all, and no group ends on a synchronizer's first
stage. The chain order is in ``reports/scan_chains.rpt``, and
``flow/ixora_tdc/chains.tcl`` traces every chain pad to pad in the database:

.. code-block:: text

   chain 0: u_part0, u_part1, u_part2, u_part3, 222 top flops, 3 lockup latches
   chain 3: u_part0, u_part1, u_part2, u_part3, 222 top flops, 2 lockup latches
   chains PASS (888 of 888 scan flops)

A copy with one end latch bypassed failed the trace. The functional
constraints now hold the scan enable low only under sign-off, as the
partition's do, so that the flow buffers it (155 buffers, no net over 8 loads)
and repairs hold on the chains. Shift hold at fast is +0.087 ns, the same path
as in func. Where a chain enters a falling-edge flop of the top straight from
``u_part3``'s end latch, both act on the falling edge, so that step is an
ordinary path of one edge: its hold at fast is +0.16 to +0.40 ns.

Routing
-------

Signals route on Metal2 to Metal5 with the library's layer adjustments. The
top's ports are pads, so the global-route stage now skips port buffers where a
level's setup says so. Before global routing, 450 antenna diodes are placed
beside the partitions' input pins and beside every gate that a partition
drives. Global routing ended without overflow (tightest gcell 93% of what
detailed routing can fill), and repair then added 22 buffers and 16 hold
buffers. Antenna repair added 3 diodes at global route and 2 in detailed
routing, which went from 64 markers to none in one round. check_wiring and
check_antennas are clean, with 503,756 um of signal wire and 42,827 vias.

Faults found and mended
-----------------------

The first extracted timing read -1.551 ns setup (TNS -126.6) on the reset's
bound into the partitions, and the input ports failed max slew. The extractor
takes each pad's own pin shapes for wire:

.. code-block:: text

   *D_NET *3192 1.6209
   *I *8771:pad B *D sg13g2_IOPadIn
   4 *8771:pad 1.51897

The pad's Liberty pin capacitance already holds that, and sign-off's own
extraction gives these nets no wire. The final stage now leaves the 88
pad-side nets out of the SPEF, which gave -0.002 ns on ``link_data_o[3]``.
The link's data then sat at the late end of its window (setup 0.00 ns, hold
1.4 ns), since the forwarded clock reaches its pad straight from the
multiplexer. A delay cell ahead of ``u_pad_link_clk_o`` moved setup to
+0.645 ns. Sign-off's clock check then failed on the link's port registers:

.. code-block:: text

   fail port_skew/func/slow_1p08V_125C/clk_link: 0.51529 ns (at most 0.5),
        u_link_tx.data_q[2]$_DFF_NP0_/CLK at 2.639, mean 2.123; 5 of 5 port registers over

These falling-edge flops take their clock through an inverter behind a leaf
buffer, and the tree builder does not count the inverter. The inverter now
takes its clock one buffer up the tree, which passed the check and gave
+0.764 ns.

The GDS script exited with status 0 when it refused a layout, because klayout
ignores the message of a SystemExit. It now fails with status 1, and it accepts
the empty placeholder cells of the two-port SRAM as well as the one-port ones.
The kit's seal ring script takes its width along y, so the first GDS carried
a ring 2,351 um wide and 4,093 um tall, with one side through the middle of the
core. The GDS target now gives it the die's height as width, and the ring
matches the die (4093.44 x 2351.16 um).

Sign-off cannot read the final DEF, since it loads no LEF of the bond pad, so
``make ixora_tdc-final`` also writes ``final_open.odb`` with the open OpenROAD,
which the configuration names under ``[files]``.

The stricter copy of the kit's antenna deck, which counts no driver that only
a higher metal joins, found no marker in the final GDS (25 minutes, one core).
On an earlier layout of this flow, whose GDS still had the turned seal ring,
it flagged two nets in the top column at ratios of 396 and 329 (limit 200), so
the copy does find faults.

Sign-off results
----------------

``--only placement,macros,grid,routing,antenna`` passed all five checks (die
9.624 mm2, 101,600 um2 of cells, 503,760 um of wire). ``--only
slack,electrical,clocks`` passed all three, with +0.768 ns setup and +0.078 ns
hold. The 11 output pad pins that drive the board's 10 pF are listed under
``[[timing.macro_pin]]`` and the lockup latches under ``[[allow]]``. A further
run of parasitics, corners, constrained, exceptions and structure passed, and
two checks failed there:

.. code-block:: text

   fail input_delay/shift: clk_link_i, scan_in_i[0], scan_in_i[1] and 5 more:
        no [[timing.port]] gives input_ns
   fail unlisted/func: 294 crossings with no [[crossing]] entry

The select synchronizer and the six handshake and Gray synchronizers were
then listed under ``[[crossing]]``. With the shift-mode port budgets and the
remaining crossing entries that the configuration has since gained, a rerun
of sdc, crossings, structure, constrained and exceptions on the same layout
passed all five checks.

Not checked
-----------

DRC, LVS, power, IR drop and equivalence were not run. Activ and poly were not
filled, so density was not checked. The scan chains were traced but not
flushed in simulation. The GDS target does not depend on the partition's GDS,
so a rebuilt partition needs ``make ixora_tdc-final`` run again by hand.
