Tube mask ECO
=============

The tube mask (Interface, Tube mask) was made as an ECO on release 1.3's
partition database in eight trial layouts of ``build/tdc_part_eco``, each from
the released final database. Each trial changed the RTL patch, the comparison
or the layout stages, and was judged by the comparison's report and by the
routed timing that ``flow/lib/timing.tcl`` writes for the ECO'd partition. The
released partition reads +0.411 ns of setup slack there at the slow corner in
operation, and +0.276 ns in sign-off.

Trials
------

===== ============================================ ========= ====== ======= ===============================================
Trial Change                                       Endpoints Copied Setup   Worst path
                                                   changed   cells  (ns)
===== ============================================ ========= ====== ======= ===============================================
1     mask on each tube's edge strobe              3,280     3,251  --      not laid out: every buffer entry's next state
                                                                            reads the strobe
2     a masked tube's edge flops hold, realign     114       433    -2.10   register decode to the falling samples' gate
      from the decode
3     realign from flops                           146       594    -2.41   read data through a copied read selection
4     mask readback, realign and hold through      146       366    -2.41   capture gate enable, tree rebuilt across the
      kept gates                                                            16 tubes; falling samples' gate -2.35
5     no mask on the two gates' wakes              146       326    -1.47   read data, joined deep in the selection
6     every endpoint rebuilt at its own pin        146       290    -0.44   mask flops' enable from the late register
                                                                            decode
7     placement: flops beside their inputs, joins  146       318    +0.23   read data, +0.23; a registered decode gave
      beside their released pins, kept hold gate                           +0.08 more but moved ``reg_addr_i``'s setup
                                                                            arc by 824 ps and was taken out
8     a copy of the driver for new loads of a full 146       325    +0.23   read data; sign-off passes
      net (fanout 10 and 9 in trial 7)
===== ============================================ ========= ====== ======= ===============================================

Trial 1 showed that a mask on the edge strobe changes the function of every
register that an edge reaches, so a copy of their cones is about 3,000 cells.
From trial 2 on, the mask holds the tube's edge flops instead, and only the
flops that the mask reaches change: 16 each of ``fall_held``, ``level_q``,
``leading_held``, ``held_valid`` and the read data, the two gate enables and
the 32 new flops. Trials 2 to 5 failed on paths that the copied logic
lengthened. A wide OR of wakes, such as a gate enable, is true under almost
every random pattern, so the comparison could not reuse its released tree and
rebuilt it from new cells spread over the partition. Trial 5 therefore leaves
the mask out of both gate enables (Plan, Tube mask ECO), and trial 6 rebuilds
every changed endpoint at its own pin (``--endpoints-only``) rather than deep
in released logic. Trial 7 placed the new flops beside the logic that feeds
them and each joining gate beside the released pin that it drives, gave the
held falling sample a kept gate so that its half-cycle path meets a single
multiplexer, and drove far loads with ``sg13g2_buf_4``.

The released partition
----------------------

Trial 8 is the released database. Its comparison (``build/tdc_part_eco/eco_patch.rpt``)::

   register data inputs              4951       112
   register resets and sets          4951        32
   clock gate enables                  37         2
   all                              10644       146
   verification      28672 fresh patterns (seed 2) at all 10644 endpoints, ... no difference

The layout stages (``eco_place.log``, ``eco_route.log``)::

   clock: 198 leaves, 30 with room, 53 free loads in all
   clock: leaf buffer added, eco_clock_leaf_0 (sg13g2_buf_4) on clknet_5_15__f__00155_ at (1442.0, 28.0) for 8 flops
   scan: chain 0 has 1261 flops, 1229 before, 32 new, ends at u_out.hit_data\[23\]$_DFFE_PP0P_
   loads: _00625_ has no room and no net of its value has, so eco_clone_1, a copy of _19267_, takes its new loads
   place: 28372 cells held, 0 moved, 0 resized
   route: 0 antenna violations, 0 wiring faults, 0 nets without wires
   route: clock net clknet_5_15__f__00155_ routed again, from 65.7 um and 17 vias to 641.5 um and 37 vias

459 cells were added (325 copied, 32 flops, 4 leaf buffers, 2 driver copies,
45 buffers for far loads and the repair's buffers), none removed, and no
released cell moved or changed size. The nearest leaf of the root-gated branch
with fanout to spare is 215 um from the register decode, so the new flops hang
on four new leaf buffers under ``clknet_5_15__f__00155_``. That net was routed
again from the leaves' old place to control, and 15 other clock nets were
pushed aside by the detailed router (up to 8 vias and 6 um more). In a timing
session of each final database at the slow corner, 3,611 of the 4,956 released
clock sinks arrive more than 10 ps later than in release 1.3, 320 more than
20 ps, and the most 174 ps later (``u_corrector.e_since[66]``). The new flops
arrive at 2.32 to 2.34 ns, against 2.05 to 2.29 ns for the branch's other
flops.

Views
-----

The ECO'd partition's timing views differ from the released ones by more than
20 ps at most ports (``make eco-views``)::

   FAIL slow: 896.802 ps at test_mode_i from clk hold_rising rise_constraint, above 20 ps
   FAIL slow: 5.5000 fF at scan_in_i[2] capacitance, above 1 fF

The hold arcs of ``test_mode_i`` and ``scan_en_i`` grow by 0.9 and 0.7 ns,
since the new flops' reset and scan enable pins hang on nets near the ports.
The later clock moves the outputs' clock-to-output by up to 92 ps
(``hit_data_o``) and the inputs' setup arcs by up to 195 ps (``run_i``,
``rst_n``). Meeting 20 ps would need the new leaves on a branch whose wire
does not move and the new reset and enable loads deeper in their trees; no
trial of that was made. The chip does not rely on the views' figures for its
sign-off beyond its own top paths, and the project's flat timing of the ECO'd
chip passes (Release 1.4). The miss stands in ``signoff/pending``.

Not checked
-----------

The idle power of a masked tube at four times the rated rate is estimated
(Plan, Tube mask ECO), not simulated. The comparison's random verification is
backed by sign-off's equivalence check and by ``make equiv-tdc_part_eco``, a
proof of the final netlist against the patched RTL; the released netlist
against the same RTL is not equivalent, as it must be.
