Release 1.0 from a clean checkout
=================================

Commit ff4a74b was cloned into an empty folder with an empty build folder, and
``make signoff`` ran there at the Makefile's 8 threads: both levels from the
RTL to GDS, ``signoff run`` on each level, then the project's own layout,
timing, simulation and equivalence checks. It took 79 minutes. Beside it,
once the partition's run had passed, ``signoff run --release`` ran on both
levels with folders of their own, at 4 threads each. The commits after
ff4a74b change documents, run records, two fault cases of the project's own
checks, the pending list's wording and the ``signoff`` target's handling of a
failing simulation check, and no file that a build or a sign-off check reads.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS tdc_part: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   OPEN  mutants      1 of 2 items passed, 1246 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 2 set aside)
   PASS  drc          3 of 3 items passed, 2076 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF OPEN ixora_tdc (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults

   release runs
   SIGNOFF PASS tdc_part: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF FAIL ixora_tdc (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults

The partition is signed off, at a release too. The chip passes every check
but ``mutants``, which the pending list holds open, so its plain run ends
OPEN and its release run, which allows nothing open, FAIL. Both ``record``
checks passed, so the figures of both levels agree within 2% with
``runs/signoff.csv``, which came from the runs on the build of main. The
partition's release run left out the kit's extra DRC rules, as a release of
over 10,000 cells does; the chip's own 6,204 cells kept them.

Project checks
--------------

================================ ======== ==============================================
Check                            Verdict  Figure
================================ ======== ==============================================
flow check, both levels          PASS     no unconstrained endpoint, unrouted net or
                                          illegal macro; setup +0.302 ns, hold +0.099 ns
                                          (partition, flow's timing)
floorplan check, both levels     PASS     partition 62.49% of its rows, column 62.16%
flat timing, chip                PASS     setup +0.463 ns, hold +0.095 ns
clock tree, both levels          PASS     insertion 3.48 ns, skew 0.297 ns chip-wide
TopMetal2 spacing                PASS     0 pairs under 5 um
scan shift, both levels          PASS     4 chains, 20,572 bits at the chip
four-state reset, RTL, netlist   PASS     17 control outputs
idle against sustained power     FAIL     22.6% chip, 17.7% partition (listed)
equivalence, both levels         PASS     813 and 964 points
================================ ======== ==============================================

The floorplan figures were corrected from this run's log after release 1.1:
this record first gave 62.88% and 63.20%, which the log does not show.

``make signoff`` ran ``sim-checks`` without ``-k``, so the failing power check
stopped the fitter and spectra benches and the restart monitor that follow it.
They were run at once in the same checkout (``make -k sim-units
sim-restart``) and passed, with capture accepting 1 of 16 core cycles after
every run-bit write. The target now keeps going past a failing simulation
check.
