Integration
===========

Ixora-TDC is a 64-tube drift-chamber TDC on IHP SG13G2, a die of 4093.44 by
2358.72 um (9.655 mm2) in a ring of 113 of the kit's 80 by 180 um pads, and is
the only chip on the chamber's readout mezzanine. It takes 64 tube inputs and a
reference trigger, a 155 MHz core clock and a reset, sends hit words on a
four-bit link with a forwarded clock, and is configured over an SPI slave. The
behaviour at the pins is specified in Interface.

Hand-off views
--------------

``make handoff`` builds both levels from a clean checkout and writes the views
below into ``build/handoff/tdc_part/`` and ``build/handoff/ixora_tdc/``. Corner
names are those of the kit's Liberty files: ``slow`` is 1.08 V and 125 C with
maximum RC, ``typ`` is 1.20 V and 25 C, and ``fast`` is 1.32 V and -40 C with
minimum RC.

=========== ===================================== ================================
View        Files                                 Content
=========== ===================================== ================================
GDS         ``tdc_part.gds``, ``ixora_tdc.gds``   the partition with its SRAMs, and
                                                  the die with pad ring, partitions
                                                  and SRAMs merged
LEF         ``tdc_part.lef``                      abstract of the partition, from
                                                  its final database
Liberty     ``tdc_part_slow.lib``,                timing model of the partition at
            ``tdc_part_typ.lib``,                 its pins, each corner written in
            ``tdc_part_fast.lib``                 a session of its own
netlist     ``tdc_part.v``, ``ixora_tdc.v``       routed netlists, the partitions
                                                  as instances of ``tdc_part``
SPEF        ``tdc_part.spef``, ``ixora_tdc.spef`` parasitics extracted from the
                                                  final layouts with the kit's
                                                  nominal rules
SDC         ``*.func.sdc``, ``*.shift.sdc``       constraints of operation and of
                                                  scan shift for each level
=========== ===================================== ================================

The chip itself has no abstract or timing model, because it is the top of the
hierarchy. Flat timing of the chip reads both netlists, links the top and reads
the partition's parasitics once for each of its four instances.

Pin timing
----------

Every figure is at the pad's outside pin. Board loads are 10 pF on the link
outputs, including ``link_clk_o``.

Core clock and asynchronous inputs
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

================= ================================ ============================
Pin               Figure                           Value
================= ================================ ============================
``clk_core_i``    frequency in operation           155 MHz (6.451 ns)
                  frequency in scan shift          25 MHz at most (40 ns)
                  jitter and duty-cycle error      within the 0.2 ns of setup
                                                   uncertainty, timed at 50%
                  insertion delay to any register  5.9 ns at most
``tube_i[63:0]``  pulse length                     8 ns at least
``trig_i``        spacing between pulses           20 ns at least
                  pad to partition pin             3.0 ns at most, on chip
                  timestamp resolution             3.2258 ns (half a cycle)
``rst_n_i``       assertion                        asynchronous
                  length                           40 ns, and 3 cycles of
                                                   ``clk_link_i`` when it runs
                  release                          asynchronous, synchronized
                                                   in each clock domain
================= ================================ ============================

Tubes and trigger are sampled on both clock edges, so any phase between them
and ``clk_core_i`` is allowed.

Link
^^^^

==================== ================================= ========================
Pin                  Figure                            Value
==================== ================================= ========================
``clk_link_i``       frequency                         100 MHz, asynchronous to
                                                       ``clk_core_i``
                     setup uncertainty                 0.3 ns
                     stops                             at any time, without
                                                       notice
``link_clk_o``       waveform                          ``clk_link_i`` forwarded,
                                                       not inverted
                     driver and load                   30 mA pad, 10 pF
``link_data_o[3:0]`` change against ``link_clk_o``     within 1.5 ns of its
``link_frame_o``                                       falling edge, before or
                                                       after
                     driver and load                   30 mA pad, 10 pF
receiver             sampling edge                     rising edge of
                                                       ``link_clk_o``
                     window at a 50% duty cycle        3.5 ns on each side of
                                                       the sampling edge, less
                                                       board skew
==================== ================================= ========================

The delay from ``clk_link_i`` to ``link_clk_o`` is not bounded and is not
needed by the receiver. It is estimated at 5 to 6 ns at the slow corner, most
of it in the output pad. The framing, the commit rule and the behaviour over a
stop of ``clk_link_i`` are given in Interface, Link.

SPI
^^^

=================== ================================= =========================
Pin                 Figure                            Value
=================== ================================= =========================
``spi_sck_i``       mode                              0 (idles low)
                    frequency                         20 MHz at most (50 ns)
                    setup uncertainty                 1 ns
``spi_mosi_i``      setup to SCK rising               10 ns
``spi_cs_n_i``      hold after SCK rising             5 ns
``spi_miso_o``      valid after SCK falling           20 ns at most
                    change                            only after SCK falls
``spi_cs_n_i``      high between transfers            20 ns at least
                    high after a transfer, for its    1 us
                    reply to be complete
=================== ================================= =========================

Transfers are 32 bits, most significant first, in the format of Interface,
SPI. A read's reply is shifted out in the next transfer.

Test
^^^^

=================== ================================= ========================
Pin                 Figure                            Value
=================== ================================= ========================
``test_mode_i``     level                             static for the whole mode
``scan_en_i``
``scan_in_i[3:0]``  driven after ``clk_core_i`` rises 10 to 15 ns
``scan_out_o[3:0]`` valid after ``clk_core_i`` rises  30 ns at most (strobe
                                                      10 ns before the next
                                                      rising edge)
                    change                            only after
                                                      ``clk_core_i`` rises
=================== ================================= ========================

In scan shift the other synchronous pins (SPI and link) are held to the same
tester timing against ``clk_core_i``.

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
=========== ================================================================

Scan chains
-----------

There are four chip chains, shifted at 25 MHz on ``clk_core_i``. Chain i
enters at ``scan_in_i[i]`` on the west edge, passes through chain i of
``u_part0``, ``u_part1``, ``u_part2`` and ``u_part3`` in that order, then
through the top's own chain i, and leaves at ``scan_out_o[i]`` on the east
edge. Every partition chain ends in a lockup latch, and so does each part of a
top chain that ends on one clock root and is followed by another. A chip chain
is about 5,140 flops long (four partition chains of 1,230 and 222 top flops),
so one load takes about 0.21 ms.

Clocks and reset at the pins
----------------------------

``clk_core_i`` must run while ``rst_n_i`` is released, because the core
domain leaves reset on its edges and the four coarse counters start together
on one of them. ``clk_link_i`` may be absent during and after a reset. The link
domain then leaves reset on its first edges when it starts, and until then
data and frame are low. ``spi_sck_i`` runs only during transfers, and the SPI
slave needs no clock to leave reset. After a chip reset every partition is
stopped, and a run bit must be set before any edge is accepted. The stop and
restart sequence is given in Restart sequence.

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
