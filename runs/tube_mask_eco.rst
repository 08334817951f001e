Tube mask ECO
=============

The tube mask (Interface, Tube mask) was made as an ECO on release 1.3's
partition database in nine trial layouts of ``build/tdc_part_eco``, each from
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
      beside their released pins, kept hold gate                            +0.08 more but moved ``reg_addr_i``'s setup
                                                                            arc by 824 ps and was taken out
8     a copy of the driver for new loads of a full 146       325    +0.23   read data; the partition signs off, but the
      net (fanout 10 and 9 in trial 7)                                      chip's sign-off finds its view's minimum
                                                                            period 6.549 ns, over the 6.451 ns clock
9     the readback in 16 flops of its own, ORed at 178       347    +0.42   read data, as released; minimum period
      the port through a port buffer; leaves on as                          6.347 ns; sign-off passes at both levels
      many parent nets as they need
10    trial 9 with the new flops' reset and scan   178       347    +0.36   views still outside 20 ps; minimum period
      enable on the last nets of their trees, and                           6.593 ns, over the 6.451 ns clock; not
      no scan link after a flop that drives a port                          taken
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
multiplexer, and drove far loads with ``sg13g2_buf_4``. Trial 8 signed off
at the partition (30 checks), but the chip's sign-off failed its slack check
on the partition's minimum period: the view's minimum period follows the
partition's worst path, which the readback's OR after the read selection had
cut from +0.41 to +0.18 ns in the flow's report. Trial 9 gives the readback
16 flops of its own, loaded with the read register, and ORs the two at the
port, so that the read path is the released one again.

The released partition
----------------------

Trial 9 is the released database. Its comparison (``build/tdc_part_eco/eco_patch.rpt``)
rebuilds the changed endpoints at their own pins; the 16 flops of each of
``fall_held``, ``level_q``, ``leading_held`` and ``held_valid``, the two gate
enables, the 16 ports of ``reg_rdata_o`` and the 48 new flops differ. It
verifies the patched netlist at every endpoint with fresh patterns and finds
no difference.

The layout stages (``eco_place.log``, ``eco_route.log``)::

   clock: 198 leaves, 30 with room, 53 free loads in all
   clock: leaf buffer added, eco_clock1_leaf_0 (sg13g2_buf_8) on clknet_5_16__f__00155_ at (1443.0, 25.0) for 8 flops
   clock: new flops clocked from 2.094 to 2.151 ns at slow, the root branch's other flops from 2.046 to 2.124 ns
   scan: chain 0 has 1277 flops, 1229 before, 48 new, ends at u_out.hit_data\[23\]$_DFFE_PP0P_
   loads: 45 buffers for far loads on released nets
   route: 0 antenna violations, 0 wiring faults, 0 nets without wires
   route: clock net clknet_5_16__f__00155_ routed again, from 151.6 um and 27 vias to 249.5 um and 39 vias

511 cells were added (the patch's gates, 48 flops, six leaf buffers on three
parent nets, three driver copies, 45 buffers for far loads, 16 port buffers
and the repair's buffers) and eight removed, the port buffers of
``reg_rdata_o`` that the readback's OR gates and their new port buffers
replace. The partition's rows are then 64.03% full, over the 62% +-2 of the
floorplan target, which the ECO cannot meet without a new outline
(``signoff/pending``). No released cell moved or changed size. The
nearest leaf of the root-gated branch with fanout to spare is 215 um from the
register decode, so the new flops hang on new leaf buffers. Their three
parent nets were routed again (up to 98 um more wire), and other clock nets
were pushed aside by the detailed router. In a timing session of each final
database at the slow corner, every released clock sink arrives 9 to 78 ps
later than in release 1.3 (1,556 of 4,956 by more than 20 ps, the most at
``u_control.t0[35]``).

Views
-----

The ECO'd partition's timing views differ from the released ones by more than
20 ps at most ports (``make eco-views``)::

   FAIL slow: 1858.755 ps at reg_rdata_o[15] from clk rising_edge sdf_cond 1'b1 rise_transition, above 20 ps
   FAIL slow: 11.6000 fF at reg_rdata_o[6] capacitance, above 1 fF

The hold arcs of ``test_mode_i`` and ``scan_en_i`` grow by 0.82 and 0.52 ns,
since the new flops' reset and scan enable pins hang on nets near the ports.
``reg_rdata_o`` now leaves through the readback's OR gates and new port
buffers placed beside the gates, so its output transition grows by up to
1.86 ns and its clock-to-output with it. The later clock moves
other outputs by up to 143 ps (``hit_data_o``) and input setup arcs by up to
0.31 ns (``rst_n``).

Path reports of both final databases at the slow corner, in a timing session
of each with its own extraction, show where the differences come from:

- the reset tree: the patch joined seven new reset pins to a buffer next to
  the tree's root (its fanout from 1 to 8) and two to the test-mode reset
  multiplexer itself, so that every released reset pin's recovery path is
  0.14 to 0.17 ns longer and the new pins' paths from ``test_mode_i`` are
  short; the scan enable's new loads sit near its port in the same way;
- the clock: clock nets whose wires the ECO did not touch carry 6 to 15% more
  capacitance in the ECO'd extraction (``clknet_2_0_0__00155_`` 0.107 against
  0.118 pF, ``clknet_4_3_0__00155_`` 0.082 against 0.095 pF), from new wires
  beside them; the root branch arrives 24 ps later at the input of
  ``clkbuf_4_3_0__00155_``, 30 ps later at the parent nets of the new leaves
  and 57 to 81 ps later at those parents' other sinks;
- scan stitching: a new flop linked after ``u_out.hit_data[0]`` doubles that
  flop's output load (15 to 31 fF), which adds 72 ps to ``hit_data_o[0]``
  beside the later clock;
- the readback: ``reg_rdata_o[15]`` now leaves from the readback flop through
  an ``sg13g2_or2_1`` (0.374 ns) and a port buffer, and arrives at 3.179 ns
  against 2.631 ns released; the OR gate alone is more than 20 ps, so no
  layout of the readback that the plan places at the port meets the bound at
  ``reg_rdata_o``.

Trial 10 (``runs/tube_mask_eco_trial10.diff``, applied to
``flow/tdc_part/eco.tcl`` and run as ``make tdc_part_eco`` in a build folder
of its own) moved each new flop's reset and scan enable pin to the nearest
last net of its tree with room and took no scan link after a flop that drives
a port. Worst differences at the slow corner, trial 9 against trial 10:
``test_mode_i`` 830.6 and 179.2 ps, ``scan_en_i`` 536.2 and 454.9 ps,
``rst_n`` 302.3 and 177.9 ps, ``hit_data_o`` 167.4 and 87.9 ps, but ``run_i``
203.2 and 250.8 ps, ``idle_o`` 67.3 and 101.3 ps, ``reg_ack_o`` 76.7 and
106.4 ps, ``scan_in_i`` 24.0 and 67.3 ps, and ``reg_rdata_o`` 1,858.8 ps in
both. Its minimum period is 6.593 ns, over the 6.451 ns clock, which the
chip's sign-off fails (as in trial 8), and the flow's setup slack fell from
+0.42 to +0.36 ns. It was not taken, and trial 9 stays the released
database. The later clock, from the coupling on untouched clock wires and the
new leaves' parent nets, and the readback's OR gate are what remain; the
first would need the new wires kept off the clock's tracks. The chip's
sign-off and the project's flat timing of the ECO'd chip judge the new views
and netlists (Release 1.4). The miss stands in ``signoff/pending``.

Not checked
-----------

The idle power of a masked tube at four times the rated rate is estimated
(Plan, Tube mask ECO), not simulated. The comparison's random verification is
backed by sign-off's equivalence check and by ``make equiv-tdc_part_eco``, a
proof of the final netlist against the patched RTL; the released netlist
against the same RTL is not equivalent, as it must be.
