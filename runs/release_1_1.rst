Release 1.1 from a clean checkout
=================================

Commit 94e1b7d was cloned into an empty folder with an empty build folder,
and ``make signoff`` ran there at the Makefile's 8 threads: both levels from
the RTL to GDS, ``signoff run`` on each level, then the project's own layout,
timing, simulation and equivalence checks. It took 83 minutes. Once each
level's plain run had passed, ``signoff run --release`` ran on it with a
folder of its own, the partition at 3 threads and the chip at 4, beside the
rest of the target. Commit 94e1b7d differs from release 1.0 (ff4a74b) in
the chip bench (three new checks, ``runs/chip_mutants.rst``), the pending
list, the power comparisons' shared file, the ``signoff`` target's handling
of a failing simulation check, two fault cases of the project's own checks,
documents and run records; the RTL, the constraints and the flow are those
of release 1.0, and both levels' layouts came out with the same figures.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS tdc_part: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   PASS  mutants      2 of 2 items passed, 1304 s
           all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 1 set aside)
           control: 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)
   PASS  drc          3 of 3 items passed, 2148 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS ixora_tdc: 31 passed; not applicable: frozen, rebuilt, faults

   release runs
   SIGNOFF PASS tdc_part: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS ixora_tdc: 31 passed; not applicable: frozen, rebuilt, faults

Both levels are signed off. Coverage reads 100% of lines and 99.5% of
branches in the partition (one branch of the spectra unreached) and 99.1% and
98.2% in the chip; mutants 27 of 30 and 17 of 20 at both levels. The chip's
run passed all 31 checks that apply, ``mutants`` among them, with the
survivors 11, 24 and 28 over all modules and 97, 99 and 100 in control logic.
The ``record`` checks passed at both levels, so every recorded figure agrees
within 2% with ``runs/signoff.csv``, which came from the runs on the build of
main; the mutation figures are not recorded figures. The partition's release
run left out the kit's extra DRC rules, as a release of over 10,000 cells
does, and neither of the partition's runs checked density (sign-off's note);
the chip's runs ran the extra rules. On the RTL the bench's twelve runs took
39.2 s together, against sign-off's guide of 40 s, and the link-rate run gave
12.5 M words/s (``bench_link_mhits_per_s``).

Project checks
--------------

================================ ======== ==============================================
Check                            Verdict  Figure
================================ ======== ==============================================
flow check, both levels          PASS     no unconstrained endpoint, unrouted net or
                                          illegal macro; setup +0.302 ns, hold +0.099 ns
                                          (partition, flow's timing)
floorplan check, both levels     PASS     partition 62.49% of its rows, column 62.16%,
                                          channels 29.82 um, die 9.104 mm2
flat timing, chip                PASS     setup +0.463 ns, hold +0.095 ns
clock tree, both levels          PASS     insertion 3.48 ns, skew 0.297 ns chip-wide and
                                          0.294 ns in each partition, SRAM lead 0.199 ns
TopMetal2 spacing                PASS     0 pairs under 5 um
scan shift, both levels          PASS     4 chains, 20,572 bits at the chip
four-state reset, RTL, netlist   PASS     17 control outputs
idle against sustained power     FAIL     22.6% chip, 17.7% partition (listed)
fitter and spectra benches       PASS     t0 spread 0.279 half cycles over 48 fits
restart monitor                  PASS     capture accepting 1 of 16 core cycles
equivalence, both levels         PASS     813 and 964 points
================================ ======== ==============================================

The target ends with ``signoff: some steps failed`` and exit 1, because the
idle power comparison fails; that miss stands in ``signoff/pending`` with the
7 mm2 die goal, and nothing else failed.

The utilization figures correct the ones given before for the same layouts:
release 1.0's record, the README and the table of runs gave 62.88% and
63.20%, which neither the logs of that checkout nor those of main's build
show. The floorplan check in release 1.0's clean checkout printed 62.49% and
62.16%, as here and on main's build.

CI
--

``make ci`` ran in the same checkout after ``make signoff``, with the flow
already built, and ended with ``ci: every step passed`` in 15 minutes: both
levels' function checks (lock, design, bench, mutants, coverage) and the unit
benches, both levels' flow targets, which found every stage up to date, the
layout and flow checks with their fault cases, the early constraint runs and
the equivalence proofs with their fault cases. It was not run from an empty
build.

Other runs on this draw
-----------------------

- A second draw of the chip's mutants (``signoff run signoff/ixora_tdc.toml
  --only mutants -j 6 --seed 2``, on main's build with the bench of 94e1b7d,
  10 minutes) caught 26 of 30 over all modules and 15 of 20 in control
  logic, both at or over their bars. Its survivors were not worked on.
- The stricter copy of the kit's antenna deck, which counts no driver that
  only a higher metal joins (built from the kit's deck at run time, not kept
  in the project), ran on the final chip GDS of main's build, whose design
  and flow files are those of 94e1b7d: no marker in any of its 31 rule
  categories, 26 minutes on one core. That GDS is not byte-identical to the
  clean checkout's, and the two were not compared further.
