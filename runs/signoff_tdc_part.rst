Partition sign-off on the redrawn layout
========================================

``signoff run signoff/tdc_part.toml --record -j 10`` ran on the build of
commit cc90fd8 (the redrawn partition, the idle-power changes to capture and
the count gate opened in reset), made with ``make`` at 8 threads. It took
17 minutes and gave SIGNOFF PASS with 28 checks; ``--record`` wrote its
figures into ``signoff.csv``. The first pass's run on a clean checkout of
6766b2d is in the history of this file.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 7 s
   PASS  structure    7 of 7 items passed, 24 s
   PASS  placement    3 of 3 items passed, 35 s
   PASS  antenna      1 of 1 items passed, 42 s
   PASS  grid         7 of 7 items passed, 68 s
   PASS  equiv        6 of 6 items passed, 68 s
   PASS  crossings    4 of 4 items passed, 121 s
   PASS  bench        15 of 15 items passed, 177 s
   PASS  parasitics   3 of 3 items passed, 180 s
   PASS  electrical   19 of 19 items passed, 183 s
   PASS  corners      12 of 12 items passed, 185 s
   PASS  slack        39 of 39 items passed, 189 s
   PASS  coverage     3 of 3 items passed, 216 s
   PASS  clocks       10 of 10 items passed, 242 s
   PASS  constrained  19 of 19 items passed, 242 s
   PASS  exceptions   3 of 3 items passed, 242 s
   PASS  sdc          20 of 20 items passed, 242 s
   PASS  routing      6 of 6 items passed, 249 s
   PASS  lvs          11 of 11 items passed, 403 s
   PASS  rtl          6 of 6 items passed, 459 s
   PASS  macros       11 of 11 items passed, 516 s
   PASS  power        3 of 3 items passed, 564 s
   PASS  gatesim      24 of 24 items passed, 720 s
   PASS  ir           2 of 2 items passed, 741 s
   PASS  mutants      2 of 2 items passed, 1021 s
   PASS  drc          3 of 3 items passed, 1024 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tdc_part: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

An earlier run on the same layout failed ``rtl`` only: the register check read
the spectra queue's four valid bits and the first stage's valid as differing
from the RTL, while the project's sequential proof of the final netlist against
the RTL passed (``make equiv-tdc_part``, 813 points). They are listed under
``[[retimed]]`` with that reason; where synthesis restructured their next state
was not traced.

============================== ============ ============
Figure                         first pass   redraw
============================== ============ ============
setup, func, slow              +0.305 ns    +0.239 ns
setup, shift, slow             +0.598 ns    +0.520 ns
hold, fast                     +0.072 ns    +0.101 ns
clock latency, slow            --           1.68 ns
clock skew                     --           0.159 ns
static IR drop                 0.026%       0.037%
core                           1,291.7 x    1,530.2 x
                               774.9 um     706.9 um
coverage, lines and branches   100%, 98.0%  100%, 99.0%
mutants, all and control       93.3%, 85%   90%, 85%
synthesized cells              23,378       23,439
DRC markers, router violations 0, 0         0, 0
============================== ============ ============
