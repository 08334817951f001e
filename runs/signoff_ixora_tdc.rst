Chip sign-off from a clean checkout
===================================

``signoff run signoff/ixora_tdc.toml --record -j 8`` ran on the clean checkout
of commit 6766b2d, after the partition's own run there had given SIGNOFF PASS,
which the ``levels`` check requires. The run took about 21 minutes, most of it
in the kit's DRC deck over the 9.62 mm2 die. It gives SIGNOFF FAIL: every check
passes but ``drc``, whose markers are all density rules, and ``mutants``, which
stands open with a ``tool:`` reason.

.. code-block:: text

   PASS  size         2 of 2 items passed, 1 s
   PASS  structure    7 of 7 items passed, 2 s
   PASS  crossings    9 of 9 items passed, 5 s
   PASS  parasitics   3 of 3 items passed, 13 s
   PASS  slack        48 of 48 items passed, 14 s
   PASS  electrical   19 of 19 items passed, 19 s
   PASS  corners      12 of 12 items passed, 24 s
   PASS  placement    3 of 3 items passed, 37 s
   PASS  equiv        6 of 6 items passed, 38 s
   PASS  design       14 of 14 items passed, 48 s
   PASS  antenna      1 of 1 items passed, 81 s
   PASS  clocks       16 of 16 items passed, 86 s
   PASS  constrained  19 of 19 items passed, 86 s
   PASS  sdc          22 of 22 items passed, 86 s
   PASS  exceptions   3 of 3 items passed, 86 s
   PASS  grid         11 of 11 items passed, 141 s
   PASS  bench        17 of 17 items passed, 152 s
   PASS  gatesim      24 of 24 items passed, 230 s
   PASS  power        5 of 5 items passed, 231 s
   OPEN  mutants      0 of 1 items passed, 232 s
   PASS  ir           2 of 2 items passed, 258 s
   PASS  macros       11 of 11 items passed, 258 s
   PASS  coverage     3 of 3 items passed, 267 s
   PASS  rtl          6 of 6 items passed, 267 s
   PASS  routing      5 of 5 items passed, 268 s
   PASS  lvs          26 of 26 items passed, 356 s
   FAIL  drc          3 of 11 items passed, 1240 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF FAIL ixora_tdc (not signed off): 27 passed; failed: drc; open: mutants; not applicable: lock, frozen, rebuilt, faults, record

The density markers, from the run's report:

.. code-block:: text

   fail rule/AFil.g: Min. global Activ density [%]: 35.00
   fail rule/GFil.g: Min. global GatPoly density [%]: 15.00
   fail rule/M1Fil.h to M5Fil.h: Metal and filler coverage below 25% in 3 to 18 windows of 800 x 800 um
   fail rule/M2.j: Min. global Metal2 density [%]: 35.00

The GDS carries the kit's metal fill but no Activ or GatPoly fill, because the
kit's filler ran with ``no_activ`` to keep the build short, and the top column
and channels hold little metal of their own. An own Activ and poly fill in tiles
and a denser metal fill there are the next step. No other rule fired; the
bond-pad markers inside the kit's pads (Pad.fR) are not counted by the deck.

==================================== ============ ===========================
Figure                               Value        Bound
==================================== ============ ===========================
setup slack, func, slow              +0.797 ns    0
setup slack, shift, slow             +1.924 ns    0
hold slack, fast                     +0.078 ns    0
clock latency from clk_core_i        2.45 ns      5.9 ns
top registers' clock skew            0.663 ns     chip-wide 0.8 ns over all
                                                  sinks (project check: 0.220)
port skew at the link registers      0.589 ns     --
clock slew at registers, typical     54.9 ps      150 ps
static IR drop                       0.39%        2%
power on the workload, typical       38.1 mW      --
die                                  9.624 mm2    7 mm2 goal
synthesized cells (top)              3,991        72,000
all levels' cells                    91,067       --
link rate, full buffer               12.5 M/s     12.5 M/s
DRC markers, router violations       73, 0        0, 0
==================================== ============ ===========================
