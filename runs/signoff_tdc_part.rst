Partition sign-off from a clean checkout
========================================

``signoff run signoff/tdc_part.toml -j 8`` ran on a clean checkout of commit
6766b2d, after ``make`` had rebuilt both levels from the committed files in
7 minutes. The first run of the same layout (commit 5d2deb8, with
``--record``) passed 27 checks and failed ``record`` only because a pending row
for the record still stood; the row was dropped and the run repeated. The lock
check was not applicable in that folder, which has no copy of the locked limits
beside it; CI runs it.

.. code-block:: text

   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  structure    7 of 7 items passed, 18 s
   PASS  grid         7 of 7 items passed, 53 s
   PASS  antenna      1 of 1 items passed, 56 s
   PASS  placement    3 of 3 items passed, 58 s
   PASS  equiv        6 of 6 items passed, 71 s
   PASS  crossings    4 of 4 items passed, 96 s
   PASS  parasitics   3 of 3 items passed, 123 s
   PASS  corners      12 of 12 items passed, 124 s
   PASS  electrical   19 of 19 items passed, 125 s
   PASS  slack        39 of 39 items passed, 127 s
   PASS  bench        15 of 15 items passed, 132 s
   PASS  coverage     3 of 3 items passed, 152 s
   PASS  constrained  19 of 19 items passed, 159 s
   PASS  clocks       10 of 10 items passed, 159 s
   PASS  exceptions   3 of 3 items passed, 159 s
   PASS  sdc          20 of 20 items passed, 159 s
   PASS  macros       11 of 11 items passed, 170 s
   PASS  routing      6 of 6 items passed, 171 s
   PASS  lvs          11 of 11 items passed, 289 s
   PASS  power        3 of 3 items passed, 420 s
   PASS  ir           2 of 2 items passed, 554 s
   PASS  rtl          6 of 6 items passed, 613 s
   PASS  gatesim      24 of 24 items passed, 656 s
   PASS  mutants      2 of 2 items passed, 848 s
   PASS  drc          3 of 3 items passed, 871 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS tdc_part: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults

==================================== ============ ===========================
Figure                               Value        Bound
==================================== ============ ===========================
setup slack, func, slow              +0.305 ns    0
setup slack, shift, slow             +0.598 ns    0
hold slack, fast                     +0.072 ns    0
clock skew                           0.145 ns     0.6 ns (project check)
clock slew at registers, typical     55.7 ps      150 ps
static IR drop                       0.026%       1%
power on the workload, typical       3.86 mW      --
utilization, placed                  72.9%        62% at the floorplan
DRC markers, router violations       0, 0         0
line and branch coverage             100%, 98.0%  90%, 90%
mutants caught, all and control      93.3%, 85%   85%, 70%
synthesized cells                    23,378       69,000
==================================== ============ ===========================
