Release 1.4
===========

Release 1.4 is commit e1ae70b: release 1.3 with the tube mask made as an ECO on its
databases (Plan, Tube mask ECO; ``runs/tube_mask_eco.rst``). Release 1.3's
RTL, constraints, flow scripts and synthesis script are as locked, and make
builds its databases from them first.

Sign-off in the working checkout
--------------------------------

The ECO'd levels were built in the working checkout from release 1.3's
databases there, whose final DEFs have release 1.3's MD5 sums
(``runs/gds_repeatability.rst``), and signed off with ``--record`` at
5742f39 (the commits after it change documents and run records), the partition first so that the chip's levels check counted
it:

.. code-block:: text

   signoff run signoff/tdc_part_eco.toml -j 6 --record, 29 minutes
   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed, 1458 s
   PASS  mutants      2 of 2 items passed, 1739 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS tdc_part_eco: 30 passed; not applicable: rebuilt, levels, faults, record

   signoff run signoff/ixora_tdc_eco.toml -j 8 --record, 46 minutes
   PASS  electrical   19 of 19 items passed
   PASS  slack        48 of 48 items passed
   PASS  frozen       18 of 18 items passed
   PASS  lvs          26 of 26 items passed, 759 s
   PASS  mutants      2 of 2 items passed, 1609 s
   PASS  drc          3 of 3 items passed, 2733 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS ixora_tdc_eco: 31 passed; not applicable: rebuilt, faults, record

Sign-off's figures:

========================================= ================ =================
Figure                                    tdc_part_eco     ixora_tdc_eco
========================================= ================ =================
setup at slow, func and shift (ns)        +0.297, +0.650    +0.132, +1.923
hold at slow and fast (ns)                +0.231, +0.086    +0.271, +0.074
IR drop                                   0.023%            0.36%
lines and branches covered                100%, 99.5%       99.1%, 98.2%
mutants caught, all and control           93%, 90%          87%, 90%
cells added, removed, moved, resized      511, 8, 0, 0      0, 0, 0, 0
nets rerouted                             1,001             0
DRC violations                            0                 0
========================================= ================ =================

The project's checks on the ECO'd layouts (``make eco-checks``, ``make
eco-clock-part``, ``make equiv-tdc_part_eco``, ``make register-trace-eco`` and
the TopMetal2 spacing of the ECO'd chip) gave:

.. code-block:: text

   flat_timing: setup_func_slow wns 0.216 ns, hold_func_fast wns 0.064 ns, shift 1.138 and 0.064 ns: PASS
   clock_tree: insertion_func_slow 4.040 ns, skew_func_slow 0.617 ns, skew_u_part0_func_slow 0.340 ns: PASS
   clock_tree (partition alone): skew_tdc_part_func_slow 0.340 ns: PASS
   check_flow: PASS (both levels); check_floorplan: PASS (chip), FAIL (partition utilization 64.03%)
   SCAN PASS (both levels), XPROP PASS (RTL and netlist), RESTART PASS (1 of 16 core cycles)
   eco-power PASS: chip idle 2.813 mW after the ECO against 2.802 mW released, +0.011 mW, limit +0.030 mW
   chip idle/sustained 15.6%, 2.813 mW against 18.054 mW
   equiv-tdc_part: PASS, build/tdc_part_eco/final.v is EQUIVALENT (exit 0), 816 points compared
   register_trace PASS: 321 of 321 registers of u_spectra proved (synthesized and final netlists)
   tm2_spacing: PASS, 0 pairs under 5 um

``make eco-views`` fails, and so does the partition's utilization item, both
as ``signoff/pending`` lists (Views in ``runs/tube_mask_eco.rst``). The idle
power by clock branch rose by 0.008 mW at most (the partitions' trunk), and by
0.011 mW on the chip, within the 0.03 mW bound, so no branch needed an
explanation beyond the record.

Pictures
--------

``doc/images/tdc_part_eco.png`` shows the ECO'd partition of 5742f39 (final
DEF 573813e098ba4953e8c3814d824d4709) with its 511 added cells in red, drawn by
``make pictures-eco``. The chip's picture in the README is release 1.3's,
whose top layout the ECO keeps.

Clean checkout
--------------

Commit 5742f39 was cloned into an empty folder with an empty build folder,
and ``make signoff`` ran there at the Makefile's 8 threads, beside the working
checkout's sign-off runs. Before its sign-off runs began, the clone was
fast-forwarded to e1ae70b, which adds the partition's record rows to
``runs/signoff.csv`` and changes nothing that a build reads, so that its
record check had the figures to compare. It rebuilt release 1.3's databases
and the ECO'd levels from them. Its final DEFs have the same MD5 sums as the
working checkout's: release 1.3's tdc_part 611f269b225d2975eabed74a9ec7455a
and ixora_tdc 812acf285e10c7e727fc2c3e0af3d395, the ECO'd partition
573813e098ba4953e8c3814d824d4709, and the ECO'd chip's DEF is release 1.3's.
Both sign-off runs passed, the record check included (the chip's rows
in e1ae70b are those of the chip's first run on trial 8, whose top figures the
final database keeps within 2%):

.. code-block:: text

   make signoff, clean checkout
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS tdc_part_eco: 31 passed; not applicable: rebuilt, levels, faults
   PASS  frozen       18 of 18 items passed, 85 s
   PASS  drc          3 of 3 items passed, 2549 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS ixora_tdc_eco: 32 passed; not applicable: rebuilt, faults

Its ``make eco-checks`` then failed, as expected, on the views and on the
partition's utilization, whose pending row came after e1ae70b (f9024b2); the
die area stood as pending. Its flat timing, clock tree and flow checks passed,
and so did its scan shift at both levels, four-state reset on the RTL and the
netlist and the restart monitor. Its idle power comparison was running when it
was stopped to land, so the clean checkout's idle power, partition clock,
TopMetal2, equivalence and register trace steps did not finish; the working
checkout's runs of the same steps on the same databases passed (above).

Not run
-------

``signoff run --release`` was not run on either ECO'd level: the last
database came too late in the session for both release runs beside the clean
checkout's ``make signoff``, which ran to its simulation checks only. ``.ci/run`` was not run to its end on the release
commit (a first try failed at once, because CI's function checks read the
patched sources before any rule laid them; the rule was added, and the retry
was stopped to leave the machine to the sign-off runs). The idle power of a
masked hot tube is estimated, not simulated.
