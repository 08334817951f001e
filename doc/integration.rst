Integration
===========

Ixora-TDC is a 64-tube drift-chamber TDC on IHP SG13G2, a die of 4,088.64 by
2,245.32 um (9.180 mm2) in a ring of 113 of the kit's 80 by 180 um pads, and is
the only chip on the chamber's readout mezzanine. It takes 64 tube inputs and a
reference trigger, a 155 MHz core clock and a reset, sends hit words on a
four-bit link with a forwarded clock, and is configured over an SPI slave. The
behaviour at the pins is specified in Interface.

Hand-off views
--------------

``make handoff`` builds both levels and writes the views below into
``build/handoff/tdc_part/`` and ``build/handoff/ixora_tdc/``. Each view is made
by the stage or script named beside it from the final database of its level,
whose layout ends with the closing ECO (Plan, Closing ECO), and none is
committed. The tube mask is part of the RTL from release 2.0, so both levels'
views come from one build, and no ECO'd level is handed off. Corner names are
those of the kit's Liberty files, each with its own RC corner:

======== ================= ============================================
Corner   Cells             Parasitics
======== ================= ============================================
``slow`` 1.08 V, 125 C     1.12 times the nominal extraction
``typ``  1.20 V, 25 C      the nominal extraction
``fast`` 1.32 V, -40 C     0.88 times the nominal extraction
======== ================= ============================================

The kit's extraction rules for the layout tool are nominal only. Its maximum
and minimum rule sets, written for another extractor, lie 12% above and 12%
below that extractor's nominal set over the partition's nets, so the slow and
fast parasitics are the nominal extraction scaled by those factors, which is
also how sign-off sets this kit's RC corners.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - View
     - Files
     - Made by
   * - GDS
     - ``tdc_part.gds``
     - the GDS merge of the final DEF with the kit's cells and SRAMs
       (``flow/lib/gds.py``)
   * - GDS
     - ``ixora_tdc.gds``
     - the GDS merge of the final DEF with the kit's cells, pads, bond pads and
       SRAMs and the partition's GDS, then the kit's seal ring and metal fill
       (``flow/ixora_tdc/ixora_tdc.mk``, ``flow/lib/gds.py``)
   * - LEF
     - ``tdc_part.lef``
     - the abstract of the partition's final database, written in the session
       of its slow view (``flow/lib/views.tcl``)
   * - Liberty
     - ``tdc_part_slow.lib``, ``tdc_part_typ.lib``, ``tdc_part_fast.lib``
     - the timing model at the pins, one session a corner, each with the
       corner's libraries and parasitics (``flow/lib/views.tcl``)
   * - netlist
     - ``tdc_part.v``, ``ixora_tdc.v``
     - the final stage, without supply pins (``flow/lib/final.tcl``); the chip
       holds the partitions as instances of ``tdc_part``
   * - netlist
     - ``tdc_part_power.v``, ``ixora_tdc_power.v``
     - the final database written with its supply connections
       (``flow/handoff/netlist.tcl``)
   * - SPEF
     - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - the final stage's extraction with the kit's nominal rules
       (``flow/lib/final.tcl``), scaled to each RC corner
       (``flow/lib/rc_corner.py``)
   * - SDC
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - ``constraints/LEVEL.MODE.sdc`` read on the final database with the scan
       controls held as in sign-off and written out again, so that the port
       budgets that count from the mean clock arrival name their reference pin
       (``flow/handoff/sdc.tcl``)

In the partition's operating constraints, and so in its Liberty views, the
``scan_in_i`` inputs have no setup check, since no scan input reaches a
register while ``scan_en_i`` is low; their hold check stays, and the shift
constraints time them against the shift clock. The partition's corner pins keep
each bus together and in bit order.

The chip's SPEF leaves out the nets between the ports and the pads, whose only
metal is the pads' own pins, already counted in the pad cells' Liberty. The
chip itself has no abstract or timing model, because it is the top of the
hierarchy. Flat timing of the chip reads both netlists, links the top and reads
the partition's parasitics once for each of its four instances.

Pin timing
----------

The timing of every chip pin at the slow and fast corners, in operation and in
scan shift, is given in Pin timing, which ``make pin-timing`` generates from
the final routed chip. The budgets that it is held to are those of Interface
and of the tester timing in the constraints. At a 50% duty cycle of
``clk_link_i`` the link receiver has 3.5 ns on each side of its sampling edge,
less board skew, because data and frame change within 1.5 ns of the falling
edge of ``link_clk_o``.

Supplies and power grid
-----------------------

========== =============== ======================= ==========================
Supply     Nominal         Range of the corners    Pads
========== =============== ======================= ==========================
VDD, VSS   1.2 V           1.08 to 1.32 V          8 each: 3 on the north and
                                                   3 on the south edge (one
                                                   at each corner and one over
                                                   the column), 2 west
IOVDD,     3.3 V           3.0 to 3.6 V            4 IOVDD, one on every edge,
IOVSS                                              and 5 IOVSS, one on the
                                                   north, south and west
                                                   edges and two on the east
                                                   edge, where both supplies
                                                   flank the link pads
========== =============== ======================= ==========================

The grid has two levels, whose static drops add. Each partition is allowed 1%
of the supply and the top 2%, so that the chip stays within 3% per rail.

=========== ================================================================
Level       Grid
=========== ================================================================
partition   Metal1 rails, TopMetal1 straps (2.2 um at 50.4 um pitch) that are
            also its supply pins, Metal5 straps over the SRAMs joined to
            their Metal4 pins
top         core ring on TopMetal1 and TopMetal2 (10 um a net) joined to the
            supply pads, TopMetal2 straps (10 um at 60 um pitch a net) across
            the whole core and joined to every partition's TopMetal1 pins,
            Metal1 rails out to the ring, TopMetal1 straps in the column
            and, closer, over the upright readout SRAMs, joined to their
            Metal4 pins
=========== ================================================================

Scan chains
-----------

There are four chip chains, shifted at 25 MHz on ``clk_core_i``. Chain i
enters at ``scan_in_i[i]`` on the west edge, passes through chain i of
``u_part0``, ``u_part1``, ``u_part2`` and ``u_part3`` in that order, then
through the top's own chain i, and leaves at ``scan_out_o[i]`` on the east
edge. Every partition chain ends in a lockup latch, and so does each part of a
top chain that ends on one clock root and is followed by another. A chip chain
is about 5,175 flops long (four partition chains of 1,237 or 1,238 and 222 or
223 top flops), so one load takes about 0.21 ms.

Clocks and reset at the pins
----------------------------

``clk_core_i`` must run while ``rst_n_i`` is released, because the core
domain leaves reset on its edges and the four coarse counters start together
on one of them. ``clk_link_i`` may be absent during and after a reset. The link
domain then leaves reset on its first edges when it starts, and until then
data and frame are low. ``link_clk_o`` runs whenever ``clk_link_i`` runs, also
while no word is sent. The chip stops the link clock inside itself at the east
pads while the link is idle (Plan, Link and SPI clocks), which changes nothing
at the pins. ``spi_sck_i`` runs only during transfers, and the SPI
slave needs no clock to leave reset. After a chip reset every partition is
stopped, and a run bit must be set before any edge is accepted. The stop and
restart sequence is given in Restart sequence.

Link island
-----------

The link clock has a root gate of its own, ``u_link_gate``, which clocks the
read side of the readout buffer and the serializer in the top column. The pad
side of the link domain is one island of 13 top cells, clocked by the link
multiplexer's output without a gate. The layout fences it in an exclusive
region of 79.7 by 21.8 um at the east end of the horizontal channel, beside
the link pads, with its lower left corner at (3,653.8, 1,111.5) um on the die,
and only the root gate's output carries the link clock west to the column.

The gate opens on the wake and stays open while the serializer is busy or data
and frame are not idle. The wake is one core-domain flop, high while the
readout buffer holds a word by the core side's pointers or a stop request is
not yet acknowledged, and it reaches the gate through two flops in the island.
``link_clk_o``, the output flops and the heartbeat that the link monitor
watches all sit ahead of the gate, so the forwarded clock runs whenever
``clk_link_i`` runs and an idle link raises no stop. A word written into an
idle link starts once the wake has crossed its two flops (Plan, Link and SPI
clocks), and a restart after a stop of an idle link lands up to two link edges
later than with the gate open (Restart sequence, Link).

The layout places and clocks the island by these names:

=================================== ==========================================
Name                                Role
=================================== ==========================================
``u_link_island``                   the island, instantiated once in the top
``u_link_island/u_link_test_gate``, test gate and link clock multiplexer,
``u_link_island/u_link_mux``        which drives the ungated net
                                    ``clk_link``
``u_link_island/u_link_sync``       link reset synchronizer, ungated
``u_link_island/heartbeat_q``       heartbeat flop, ungated, with its wire
                                    ``heartbeat`` to ``u_link_monitor``
``u_link_island/u_wake_sync``       wake synchronizer, ungated, fed by
                                    ``u_link_monitor/link_wake_q`` on the net
                                    ``link_wake``
``u_link_island/u_link_gate``       root gate, whose output net
                                    ``clk_link_gated`` clocks
                                    ``u_readout_fifo``'s read side and
                                    ``u_link_tx``
``u_link_island/data_q``,           output flops on the falling edge of
``u_link_island/frame_q``           ``clk_link``, beside ``u_pad_link_data_o_*``
                                    and ``u_pad_link_frame_o``
``u_pad_link_clk_o``                forwarded clock, on ``clk_link`` with the
                                    same cells ahead of it as the output flops
=================================== ==========================================

The island's ungated branch is held at the latency of the root gate's branch
by two or three delay cells beside the multiplexer, because in ``shift`` the
link domain runs on ``clk_core_i`` and must stay within the chip-wide skew.
Scan flop replacement keeps the island's flops in their fence. The floorplan
finds the island's cells by the instance name ``u_link_island`` and stops when
there are none, so that name must be kept.

Modes
-----

====== =============== ============= ==========================================
Mode   ``test_mode_i`` ``scan_en_i`` At the pins
====== =============== ============= ==========================================
func   0               0             every clock from its own pad
shift  1               1             ``clk_core_i`` at 25 MHz clocks every
                                     register, ``rst_n_i`` drives every reset
                                     directly and is held high while shifting,
                                     ``clk_link_i`` and ``spi_sck_i`` are
                                     unused
====== =============== ============= ==========================================

The chip leaves ``shift`` with its registers in the state the chains left, so a
chip reset follows before operation.
