Release 1.3 from a clean checkout
=================================

Commit f5477d6 was cloned into an empty folder with an empty build folder,
and ``make signoff`` ran there at the Makefile's 8 threads: both levels from
the RTL to GDS, ``signoff run`` on each level, then the project's own layout,
timing, simulation and equivalence checks. Both levels' sign-off runs gave
SIGNOFF PASS, the record check included, the partition's with 29 checks and
the chip's with 31. The whole target took 91 minutes, with the release runs
and CI beside it.

Before that, the same commit's build in the working checkout had given
SIGNOFF PASS on both levels with ``--record``, which wrote ``runs/signoff.csv``
(the partition's run first, so that the chip's counted it). The clean
checkout's final DEF of each level has the same MD5 sum as that build's, so the
layouts are the same. Both levels' ``signoff run --release`` ran on that build
at f5477d6, each in a folder of its own with 4 cores, the chip's beside the
partition's record run: both gave SIGNOFF PASS, the partition's in 27
minutes and the chip's in 41, with 29 and 31 checks. ``.ci/run`` ran in a
third clone at f5477d6 with an empty build folder and an empty HOME.

Commit f5477d6 differs from release 1.2 (c62e029) in the RTL of the capture
block (the falling samples' gate and the count's masks, ``rtl/lib/bus_mask.sv``)
and of the top's clock and reset block (the test gates), the partition's
operating constraints (scan inputs false for setup), the shift constraints
of the chip (a false path that matched nothing), the chip's sign-off
configuration (the scan inputs' budget in operation), the partition's pin
order, the clock scripts of both levels and the flow library, the tree stage's
stamp, documents and run records (Idle against sustained power on the chip,
Release 1.3). The bench and the floorplans' outlines are those of release 1.2.

Sign-off
--------

.. code-block:: text

   make signoff at f5477d6, clean checkout
   PASS  mutants      2 of 2 items passed, 1240 s
   PASS  drc          3 of 3 items passed, 1275 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS tdc_part: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   PASS  mutants      2 of 2 items passed, 1400 s
   PASS  drc          3 of 3 items passed, 2309 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS ixora_tdc: 31 passed; not applicable: frozen, rebuilt, faults

   record runs at f5477d6's design (a63e6d3), working checkout
   SIGNOFF PASS tdc_part: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS ixora_tdc: 30 passed; not applicable: frozen, rebuilt, faults, record

   release runs at f5477d6
   PASS  mutants      2 of 2 items passed, 1618 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS tdc_part: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   PASS  mutants      2 of 2 items passed, 2452 s
   PASS  drc          3 of 3 items passed, 2343 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS ixora_tdc: 31 passed; not applicable: frozen, rebuilt, faults

Sign-off's figures, from the record runs and the same in the clean checkout:

============================== ==================== ====================
Figure                         tdc_part             ixora_tdc
============================== ==================== ====================
setup, func, slow              +0.276 ns            +0.322 ns
setup, shift, slow             +0.652 ns            +1.923 ns
hold, slow (func, shift)       +0.231, +0.231 ns    +0.271, +0.357 ns
hold, fast (func, shift)       +0.077, +0.077 ns    +0.088, +0.088 ns
clock skew                     0.346 ns             0.582 ns
static IR drop, worst rail     0.023%               0.36%
DRC, LVS                       0, pass              0, pass
coverage, lines and branches   100%, 99.5%          99.1%, 98.2%
mutants, all and control       28 of 30, 17 of 20   28 of 30, 17 of 20 (27
                                                    of 30 in the clean and
                                                    release runs)
power (sign-off's workload)    2.363 mW             31.892 mW
synthesized cells              23,602               4,004
============================== ==================== ====================

The mutants' survivors at the partition are 2 (a synchronizer's output never
reset) and 4 (the flush held low in the arbiter's allow) over all modules, and
93, 102 and 104 in control logic (the spectra's busy and issue terms held low,
the trigger sampler's delayed sample never reset); at the chip 11 (the flush's
inverse in the output stage) and 24 (the walk table's write held high), with
29 (a held edge's expiry held low) in the clean and release runs, where mutant
25 was set aside by rule and redrawn, and 96,
98 and 99 in control logic (the partition's reset synchronizer inverted in
test mode, a corrector valid bit inverted in the expiry, the flush held low in
control). No run at the pins shows them, and the bench, locked as released in
1.1, gets no new check.

Project checks
--------------

================================ ======== ==============================================
Check                            Verdict  Figure
================================ ======== ==============================================
flow check, both levels          PASS     no unconstrained endpoint, unrouted net or
                                          illegal macro
floorplan check, both levels     PASS     partition 63.20% of its rows, column 62.28%,
                                          channels 29.82 um, die 9.073 mm2 (listed)
flat timing, chip                PASS     setup +0.289 ns, hold +0.079 ns at fast in
                                          both modes
clock tree, both levels          PASS     insertion 4.017 ns, skew 0.605 ns chip-wide and
                                          0.338 ns in each partition, SRAM lead 0.204 ns
TopMetal2 spacing                PASS     0 pairs under 5 um
scan shift, both levels          PASS     4 chains, 5,138 to 5,142 flops each at the chip
four-state reset, RTL, netlist   PASS     both levels
idle against sustained power     FAIL     15.8% chip (listed), 2.802 against 17.702 mW;
                                          11.6% partition (passes), 0.504 against
                                          4.333 mW
fitter and spectra benches       PASS     t0 spread 0.279 half cycles over 48 fits
restart monitor                  PASS     capture accepting 1 of 16 core cycles
equivalence, both levels         PASS     816 and 970 points
register trace                   PASS     321 of 321 registers of u_spectra, and the
                                          pairing by bit fails on the five
================================ ======== ==============================================

Commit c2b4f2b, after the release, restates the capture block's packing and the
hold modes' constraint files in the flow scripts. Both levels rebuilt from the
floorplan at 8 threads in the working checkout gave placement databases and
final DEFs with the same MD5 sums as the clean checkout of f5477d6. The chip's
GDS files of the two builds have different MD5 sums; that difference was not
examined.

The layout pictures in ``doc/images`` are drawn from the same layouts
(commit 471e5e7), and the pin timing data sheet is generated from the same
routed chip (893cac5).

The target ended with ``signoff: some steps failed`` and exit 1, because of
the chip's idle power alone, which stands in ``signoff/pending`` with the
7 mm2 die goal.

CI
--

``.ci/run`` ran in a clone at f5477d6 with an empty build folder and an empty
HOME, beside the clean checkout's run and the release runs, and ended with
``ci: every step passed`` in 33 minutes: both levels' function checks (lock,
design, bench, mutants, coverage) and the unit benches, the flow at full size
through detailed routing and GDS at both levels, the layout and flow checks
with their fault cases, the early constraint runs, and the equivalence proofs
with their fault cases and the register trace.
