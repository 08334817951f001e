Chip sign-off on the redrawn layout
===================================

``signoff run signoff/ixora_tdc.toml --record -j 10`` ran on the build of
commit 893a8b6, after the partition's own run had passed on the same GDS and
RTL. It took about 35 minutes, 33 of them in the kit's decks, which ran the
main and the extra rules because sign-off counts the top's own 6,204 cells,
under the 10,000 above which a release may leave the extra rules out.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  placement    3 of 3 items passed, 6 s
   PASS  antenna      1 of 1 items passed, 7 s
   PASS  grid         11 of 11 items passed, 28 s
   PASS  structure    7 of 7 items passed, 29 s
   PASS  parasitics   3 of 3 items passed, 34 s
   PASS  slack        48 of 48 items passed, 42 s
   PASS  crossings    9 of 9 items passed, 42 s
   PASS  electrical   19 of 19 items passed, 43 s
   PASS  corners      12 of 12 items passed, 43 s
   PASS  equiv        6 of 6 items passed, 89 s
   PASS  clocks       16 of 16 items passed, 89 s
   PASS  constrained  19 of 19 items passed, 91 s
   PASS  sdc          22 of 22 items passed, 92 s
   PASS  exceptions   3 of 3 items passed, 100 s
   PASS  bench        17 of 17 items passed, 109 s
   PASS  macros       11 of 11 items passed, 123 s
   PASS  routing      5 of 5 items passed, 182 s
   PASS  power        5 of 5 items passed, 301 s
   PASS  gatesim      24 of 24 items passed, 359 s
   PASS  ir           2 of 2 items passed, 474 s
   PASS  coverage     3 of 3 items passed, 476 s
   PASS  rtl          6 of 6 items passed, 555 s
   PASS  lvs          26 of 26 items passed, 557 s
   OPEN  mutants      1 of 2 items passed, 966 s
   FAIL  drc          3 of 5 items passed, 2014 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL ixora_tdc (not signed off): 28 passed; failed: drc; open: mutants; not applicable: frozen, rebuilt, faults, record

``drc`` failed only because the two density rows of the pending list had
nothing left under them, which the flow's own fill now clears
(``runs/chip_fill.rst``); no marker of the kit's decks was counted. The rows
were removed after the run. ``mutants`` stands open with its row: 24 of 30
caught over all modules against 26, control logic 17 of 20
(``runs/chip_mutants.rst``).

============================== ============ ============
Figure                         first pass   redraw
============================== ============ ============
setup, func, slow              +0.797 ns    +0.469 ns
setup, shift, slow             +1.924 ns    +1.934 ns
hold, fast                     +0.078 ns    +0.076 ns
static IR drop                 0.39%        0.44%
die (sign-off's figure)        9.624 mm2    9.104 mm2
coverage, lines and branches   99.1%, 95.5% 99.1%, 97.4%
mutants, all and control       not run      80%, 85%
synthesized cells (top)        3,991        3,996
all levels' cells              91,067       93,181
DRC markers, router violations 73, 0        0, 0
============================== ============ ============
