Release 1.2 from a clean checkout
=================================

Commit 8d0eb83 was cloned into an empty folder with an empty build folder,
and ``make signoff`` ran there at the Makefile's 8 threads: both levels from
the RTL to GDS, ``signoff run`` on each level, then the project's own layout,
timing, simulation and equivalence checks. It took 78 minutes. The
partition's run passed. The chip's run failed its ``record`` check alone: the
chip's power figure in ``runs/signoff.csv`` had been recorded by a run with
``--only``, in which the chip's power check found no report of the
partition's own run beside it and counted the partitions by their Liberty
(22.412 mW), while the full run counts each partition with its own run's
power (32.312 mW). Commit c62e029 changes that one figure and nothing else.
The same checkout was brought to c62e029, where the design, the flow and
every build input are those of 8d0eb83, and ``signoff run`` ran on the chip
again in the build of the first run, with the partition's report beside it;
both levels' ``signoff run --release`` ran in folders of their own, the
partition's at 8d0eb83 (its inputs are the same at c62e029) with 3 cores and
the chip's at c62e029 with 4, 34 and 33 minutes.

Commit c62e029 differs from release 1.1 (94e1b7d) in the clock scripts of
both levels and the flow library that they share (Plan, Clocking for idle
power), the scan scripts' tracing through delay cells, the bound on the top's
global route, the power comparison's split, the register trace and the
register check's exception, documents and run records. The RTL, the bench,
the constraints and the floorplans are those of release 1.1.

Sign-off
--------

.. code-block:: text

   make signoff at 8d0eb83
   PASS  mutants      2 of 2 items passed, 1056 s
   PASS  drc          3 of 3 items passed, 1024 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS tdc_part: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   FAIL  record       22 of 23 items passed, 0 s
           fail power_mw: 32.312, recorded as 22.412 (within 0.448)
   SIGNOFF FAIL ixora_tdc (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

   chip at c62e029
   PASS  mutants      2 of 2 items passed, 1348 s
   PASS  drc          3 of 3 items passed, 1828 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS ixora_tdc: 31 passed; not applicable: frozen, rebuilt, faults

   release runs
   SIGNOFF PASS tdc_part: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   PASS  mutants      2 of 2 items passed, 1983 s
           all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 2 set aside)
           control: 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS ixora_tdc: 31 passed; not applicable: frozen, rebuilt, faults

Sign-off's figures, the same in the chip's runs but for its record and the
mutants:

============================== ==================== ====================
Figure                         tdc_part             ixora_tdc
============================== ==================== ====================
setup, func, slow              +0.055 ns            +0.522 ns
setup, shift, slow             +0.503 ns            +1.926 ns
hold, slow (func, shift)       +0.260, +0.260 ns    +0.345, +0.181 ns
hold, fast (func, shift)       +0.082, +0.082 ns    +0.114, +0.095 ns
clock skew, port skew          0.378, 0.254 ns      0.675, 0.429 ns
clock slew at the registers    132 ps               87 ps
static IR drop, worst rail     0.021%               0.33%
DRC, LVS                       0, pass              0, pass
coverage, lines and branches   100%, 99.5%          99.1%, 98.2%
mutants, all and control       27 of 30, 17 of 20   28 of 30, 17 of 20
power (sign-off's workload)    2.475 mW             32.312 mW
============================== ==================== ====================

The mutants' survivors are those of release 1.1 at both levels: 2, 4 and 11
over all modules and 93, 102 and 104 in control logic at the partition, 11,
24 and 28 and 97, 99 and 100 at the chip, where the first run caught 27 of
30. Both of the chip's runs at c62e029 set mutant 28 aside by rule and redrew
it, and caught 28 of 30 and 17 of 20. The partition's runs left out the
kit's extra DRC rules and did not check density (sign-off's notes); the
chip's runs ran the extra rules and density. The partition's setup slack fell
from +0.239 ns to +0.055 ns: its worst paths are the half-cycle paths into
the falling-edge synchronizers, whose clock now comes about 0.3 ns before the
gated trees', against which the port budgets count.

Project checks
--------------

================================ ======== ==============================================
Check                            Verdict  Figure
================================ ======== ==============================================
flow check, both levels          PASS     no unconstrained endpoint, unrouted net or
                                          illegal macro
floorplan check, both levels     PASS     partition 62.53% of its rows, column 63.12%,
                                          channels 29.82 um, die 9.104 mm2
flat timing, chip                PASS     setup +0.506 ns, hold +0.095 ns (func) and
                                          +0.072 ns (shift) at fast
clock tree, both levels          PASS     insertion 3.978 ns, skew 0.462 ns chip-wide and
                                          0.372 ns in each partition, SRAM lead 0.193 ns
TopMetal2 spacing                PASS     0 pairs under 5 um
scan shift, both levels          PASS     4 chains, 20,572 bits at the chip
four-state reset, RTL, netlist   PASS     both levels
idle against sustained power     FAIL     18.5% chip (listed), 14.6% partition (passes)
fitter and spectra benches       PASS     t0 spread 0.279 half cycles over 48 fits
restart monitor                  PASS     capture accepting 1 of 16 core cycles
equivalence, both levels         PASS     813 and 964 points
register trace                   PASS     321 of 321 registers of u_spectra, and the
                                          pairing by bit fails on the five
================================ ======== ==============================================

The target ended with ``signoff: some steps failed`` and exit 1, because of
the chip's record item above and the chip's idle power, which stands in
``signoff/pending`` with the 7 mm2 die goal.

CI
--

``.ci/run`` ran in a second clone at c62e029, with an empty build folder and an
empty HOME, and ended with ``ci: every step passed`` in 25 minutes: both
levels' function checks (lock, design, bench, mutants, coverage) and the unit
benches, the flow at full size through detailed routing and GDS at both
levels, the layout and flow checks with their fault cases, the early
constraint runs, and the equivalence proofs with their fault cases and the
register trace, whose pairing by bit failed on the five registers as it
should.

Layout pictures
---------------

The pictures in ``doc/images/`` were drawn again (``make pictures``) from the
final DEF of both levels in main's build, which is byte-identical to the
clean checkout's, as are the final netlists.

Other runs
----------

- The bound on the top's global route was seen to stop the flow: in a copy of
  the project with the bound set to 100, the global route of the clean
  checkout's tree stage stopped with ``global route: 256 crowded gcell
  edges, over 100`` and exit 1.
- After the comment-only commit ae3b1d8, ``make tdc_part ixora_tdc`` in
  main's build ran the tree stage of both levels again, wrote the same tree
  databases byte for byte, so that no later stage ran, and the final DEF of
  both levels equals the clean checkout's.
