Release 1.4
===========

Release 1.4 is commit 745425a: release 1.3 with the tube mask made as an ECO on its
databases (Plan, Tube mask ECO; ``runs/tube_mask_eco.rst``). Release 1.3's
RTL, constraints, flow scripts and synthesis script are as locked, and make
builds its databases from them first. Its design (the RTL and bench patches,
the ECO stages and the sign-off configurations) is that of 5742f39, at which
both ECO'd levels were first signed off; the commits after it change the
project's own checks (032ae1d, which prints a pending item as a listed miss
and keys the ECO'd databases' rows by the ECO'd levels), the pending list's
reasons and the documents. An earlier release commit, e1ae70b, failed
CI: its floorplan check judged the ECO'd partition's utilization without
reading the pending list.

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

Release runs
------------

``signoff run --release`` ran on both ECO'd levels in the working checkout,
on the databases signed off above, each with 4 cores and a folder of its own
(``build/signoff/NAME.release``): the partition's at 032ae1d, the chip's at
745425a after it, so that the chip's levels check read the partition's
record run. Both gave SIGNOFF PASS, in 33 and 44 minutes:

.. code-block:: text

   signoff run signoff/tdc_part_eco.toml --release -j 4
   PASS  frozen       6 of 6 items passed, 140 s
   PASS  equiv        6 of 6 items passed, 360 s
   PASS  slack        39 of 39 items passed, 810 s
   PASS  drc          3 of 3 items passed, 1168 s
   PASS  mutants      2 of 2 items passed, 1962 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS tdc_part_eco: 31 passed; not applicable: rebuilt, levels, faults

   signoff run signoff/ixora_tdc_eco.toml --release -j 4
   PASS  frozen       18 of 18 items passed, 70 s
   PASS  slack        48 of 48 items passed, 131 s
   PASS  lvs          26 of 26 items passed, 703 s
   PASS  drc          3 of 3 items passed, 2530 s
   PASS  mutants      2 of 2 items passed, 2615 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS ixora_tdc_eco: 32 passed; not applicable: rebuilt, faults

Their figures are those of the record runs: setup +0.297 and +0.132 ns, hold
+0.086 and +0.074 ns at the fast corner.

CI in a clean clone
-------------------

Commit 032ae1d was cloned into an empty folder with an empty build folder
(a link to an empty folder under ``/var/cache``) and ``.ci/run`` ran there
with an empty HOME: ``ci: every step passed``, exit 0, in 38 minutes. It
rebuilt release 1.3 and the ECO'd partition; their final DEFs have the
working checkout's MD5 sums (tdc_part 611f269b225d2975eabed74a9ec7455a,
ixora_tdc 812acf285e10c7e727fc2c3e0af3d395, tdc_part_eco
573813e098ba4953e8c3814d824d4709). Its ECO layout checks:

.. code-block:: text

   check_floorplan: ixora_tdc, build/ixora_tdc_eco/final.odb, stage final
   MISS die_area_limit               9.073 mm2, at most 7 mm2, listed in signoff/pending as ixora_tdc_eco.floorplan.die_area_limit
   check_floorplan: PASS but for 1 listed miss: die_area_limit
   check_floorplan: tdc_part, build/tdc_part_eco/final.odb, stage final
   MISS utilization                  64.03% (530402 um2 of placed cells over 828352 um2 of rows in the core, target 62% +-2), listed in signoff/pending as tdc_part_eco.floorplan.utilization
   check_floorplan: PASS but for 1 listed miss: utilization
   check_flow: PASS (both ECO'd levels)
   test_checks: PASS
   test_eco_patch: 3 passed, 0 failed
   test_compare_views: 13 passed, 0 failed

``.ci/run`` ran again in a fresh clone of 9a850d2 (run records and documents
after 745425a), with an empty build folder and an empty HOME: ``ci: every
step passed``, exit 0, in 33 minutes, with the same three DEF MD5 sums.

make signoff in the clean clone
-------------------------------

After its CI, the clean clone was fast-forwarded to 745425a (run records,
the README and the pending list's reasons) and ``make signoff`` ran there at
the Makefile's 8 threads, on the databases that its CI had built from empty:
``make tdc_part ixora_tdc`` and the ECO's stages found their content stamps
current, and the ECO'd chip's GDS was built. It ended with ``signoff: every
step passed`` in 103 minutes. The ECO'd chip's final DEF is release 1.3's
(812acf285e10c7e727fc2c3e0af3d395), as in the working checkout.

.. code-block:: text

   make signoff, clean clone at 745425a
   PASS  frozen       6 of 6 items passed, 141 s
   PASS  drc          3 of 3 items passed, 1406 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS tdc_part_eco: 31 passed; not applicable: rebuilt, levels, faults
   PASS  frozen       18 of 18 items passed, 74 s
   PASS  drc          3 of 3 items passed, 2488 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS ixora_tdc_eco: 32 passed; not applicable: rebuilt, faults
   compare_views: PASS but for 6 listed misses (limits 20 ps, 1 fF, corners slow typ fast), listed in signoff/pending as tdc_part_eco.views.port_match
   flat_timing: setup_func_slow wns 0.216 ns, hold_func_fast wns 0.064 ns, setup_shift_slow 1.138 ns, hold_shift_fast 0.064 ns: PASS
   clock_tree: insertion_func_slow 4.040 ns, skew_func_slow 0.617 ns, skew_u_part0_func_slow 0.340 ns: PASS
   check_floorplan: PASS but for 1 listed miss (die_area_limit at the chip, utilization at the partition)
   check_flow: PASS (both ECO'd levels)
   SCAN PASS (both levels), XPROP PASS (RTL and netlist), RESTART PASS
   eco-power PASS: chip idle 2.813 mW after the ECO against 2.802 mW released, +0.011 mW, limit +0.030 mW (at most 2.832 mW)
   clock_tree (partition alone): skew_tdc_part_func_slow 0.340 ns: PASS
   tm2_spacing: PASS
   equiv-tdc_part: PASS, build/tdc_part_eco/final.v is EQUIVALENT (exit 0), 816 points compared
   equiv-ixora_tdc: PASS, build/ixora_tdc/final.v is EQUIVALENT (exit 0), 970 points compared
   register_trace PASS: 321 of 321 registers of u_spectra proved (synthesized and final ECO'd netlists)
   signoff: every step passed

The clean clone's ``make signoff`` did not rebuild release 1.3 itself: its
CI had done that from an empty build folder with the same rules, and the
clone of e1ae70b below rebuilt it inside ``make signoff``.

Clean checkout of e1ae70b
-------------------------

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

Release 1.3's own configurations
--------------------------------

Release 1.3's configurations still run on its databases, which the
working checkout holds with release 1.3's MD5 sums: ``signoff run
signoff/tdc_part.toml`` gave SIGNOFF PASS with 29 checks in 40 minutes at
745425a. ``signoff run signoff/ixora_tdc.toml`` gave SIGNOFF PASS with 31 checks in 38
minutes at d3e0d57 (run records after 745425a), with the partition's run above in ``build/signoff/tdc_part``, which
its ``lvs`` and ``levels`` checks read. A first chip run stopped with an
error at ``lvs`` (``nothing shows that this macro is clean``): the
partition report in that folder was from an earlier session, written before
the partition's GDS was last built (each build writes the GDS again, with new
dates, ``runs/gds_repeatability.rst``). That run was stopped and run again
once the partition's run on the current GDS stood there, and then passed:

.. code-block:: text

   signoff run signoff/tdc_part.toml -j 4
   SIGNOFF PASS tdc_part: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   signoff run signoff/ixora_tdc.toml -j 4
   PASS  lvs          26 of 26 items passed, 612 s
   PASS  drc          3 of 3 items passed, 2252 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS ixora_tdc: 31 passed; not applicable: frozen, rebuilt, faults

The commits after 9a850d2 rework how the project's checks judge listed
misses (db7d89c, one shared verdict in ``scripts/pending.tcl`` and
``scripts/pending.py``) without changing a verdict: the ECO'd and released
layout checks, the flat timing and TopMetal2 checks and the view comparison
gave the same verdicts on the same databases, and their fault tests passed,
in the working checkout, and ``.ci/run`` in a fresh clone of 7bae4ae, with
an empty build folder and an empty HOME, ended with ``ci: every step passed``
in 34 minutes, with the same three DEF MD5 sums and the new fault case of a
met item whose row is still there failing the check as it must.

Not run
-------

The idle power of a masked hot tube is estimated, not simulated.
