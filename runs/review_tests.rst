Tests for the open review rows and the fitter's t0 accuracy
===========================================================

``FIT_MIN`` now resets to 16384 (commit 4abacba), and Interface, Fitter states
that the fitted t0 of a steady spectrum of ``FIT_MIN`` counts has a standard
deviation of at most half a half cycle. The chip bench expected the old reset
value of 1024 in ``restart`` and ``resets``, and both runs failed on it after
the change:

.. code-block:: text

   fail run/test=resets,seed=1: ... ERROR first transfer after all resets together: register 0003 reads 4000, expected 0400
   fail run/test=restart,seed=1: ... ERROR top register 0003 reads 4000, expected 0400

Both now expect 16384. No other run relied on the value, since ``fitter``
writes its own ``FIT_MIN``. The RTL was not changed.

Review rows and their tests
---------------------------

========= =============================================================== =========================
Row       Test                                                            Fault case
========= =============================================================== =========================
R5        ``make sim-spectra``: a bin counted 40 past 65535 reads 65535,  ``spectra_count_wraps``
          its neighbours keep their counts, and it counts from 0 after a
          clear
R20       ``+test=restart``: leading edges cut by a stop on all 16 tubes  ``bench_held_paired``
          of partition 2, the tubes quiet through the next run, then
          pulses that rise while stopped and fall in the third run (tubes
          0 to 7) or lie in it; one word per tube
R21       ``+test=resets``: after each of its two chip resets, pulses at  ``bench_partition_late``
          one instant on tube 6 of every partition, with equal walk
          entries, give equal times
R23       ``+test=spectrum``: a partition reset during the clear after    ``bench_powerup_kept``,
          power-up and during the clear after a later chip reset, with    ``bench_reset_clear_cut``
          counts in the words cleared last. ``+test=fitter``: a           ``bench_fit_clear_cut``
          partition reset inside the clear after a fit of tube 15
R27       ``make sim-fitter``: 48 fits of a steady spectrum, t0 standard  ``fitter_fit_min_1024``
          deviation at most 0.5 half cycles
R28       ``+test=quiet``: tube 17 held for a count period plus 300 half  ``bench_match_by_time``
          cycles and binned against a trigger that came after its
          leading edge; tube 18 held past the lifetime and unmatched
========= =============================================================== =========================

For R28 the model's trigger match was changed to the rule of Interface,
Spectra: the last four triggers seen when the pulse reaches correction, valid
for 2^17 half cycles after they were seen, matched by the least
``(lead - trig) mod 2^18`` below 2^17. Its fault case puts back the old match
(a trigger at or before the leading edge in time), which predicts tube 17 as
unmatched.

The partition resets of R23 are placed by time from the pins, so their places
inside the clears were read once from the RTL with a probe outside the bench
(the sign-off bench may not look inside the design):

================================= =============== ====================== ==============
Clear                             Length (hc)     Reset arrives          Clear runs on
================================= =============== ====================== ==============
after power-up, partition 1       1040            522 hc in, word 126    to word 255
after a chip reset, partition 0   1044            524 hc in, word 126    to word 255
after the fit of tube 15          126             56 hc in, word 14      to word 31
================================= =============== ====================== ==============

The probe gave the same places at seeds 2 and 3 from a random start state
(``+verilator+rand+reset+2``), where the five changed runs also pass in
Verilator. Tubes 8 to 15 lie in words 128 to 255, so every count that the checks read was
still to be cleared when the reset came. A fitter clear can be reached only at
the last tube of a partition. The reset's place rests on the fitter's pace,
measured on the RTL, and a change of that pace could move it out of the clear
with no run failing. For tubes 0 to 14 the fitter's next bin read
waits for the clear and holds the partition's register port, so an SPI reset
written during the clear is served after it ends, which the probe showed for
resets written during such clears in a first placement of the check.

Fitter accuracy
---------------

The fitter's bench serves tube 37 a spectrum drawn afresh for each fit from a
steady distribution (Testbench runs, Unit benches) and checks each written t0
against the fit of Interface, Fitter on the served counts. Seed 1, commit
315034b:

============ ===== ========= ============== ===========
``FIT_MIN``  Fits  Mean t0   SD (hc)        Result
============ ===== ========= ============== ===========
16384        48    141.08    0.279          pass
1024         48    141.83    0.930          fail (fault case)
============ ===== ========= ============== ===========

Over seeds 1 to 8 the deviation was 0.20 to 0.28 at 16384 and 0.93 to 2.43 at
1024. The bench's ``+edge_hc`` moves the leading edge within its bin (48 fits,
seed 1):

========== ================ ================
Edge (hc)  SD at 16384      SD at 1024
========== ================ ================
40.0       0.410            1.155
40.25      0.144            1.031
40.5       0.000            0.898
40.75      0.279            0.930
41.0       0.449            0.838
41.5       0.245            0.834
========== ================ ================

The margin at 16384 depends on where the edge falls in its bin and is smallest
with the edge on a whole code (0.45 against 0.5). The mean t0 lies 0.3 to 1.0
half cycles after the edge, a bias that Interface does not bound. At 1024 this
distribution gives about one half cycle of spread rather than the two that
Interface names, so the fault case fails by less than the specification's own
figure suggests.

Fault cases
-----------

``make test-sim-checks SIM_CHECKS="sim-fitter sim-spectra sim-bench"`` at
315034b, 13 s at 2 threads:

.. code-block:: text

   clean sim-fitter: PASS
   clean sim-spectra: PASS
   clean sim-bench (fitter, quiet, resets, restart, spectrum): PASS
   fault fitter_fit_min_1024 (sim-fitter): caught, ERROR t0 standard deviation 0.930 half cycles over 48 fits, limit 0.5
   fault spectra_count_wraps (sim-spectra): caught, ERROR 40 increments past the limit: tube 5 bin 20 reads 65535, expected 39
   fault bench_held_paired (sim-bench): caught, ERROR tube 32: 1 words after a leading edge held across two stops, expected 2
   fault bench_partition_late (sim-bench): caught, ERROR after a chip reset: partition 2 gives time 6763 for the aligned pulse, expected 6765 as in partition 0
   fault bench_powerup_kept (sim-bench): caught, ERROR bin after a partition reset during the clear after power-up: register 5fff reads 0000, expected ffff
   fault bench_reset_clear_cut (sim-bench): caught, ERROR tube 8 bin 63 reads 0, expected 3 to 3
   fault bench_fit_clear_cut (sim-bench): caught, ERROR tube 15 bin 6 reads 0, expected 1 to 1
   fault bench_match_by_time (sim-bench): caught, ERROR tube 17 bin 50 reads 1, expected 0 to 0
   test_sim_checks: PASS

The scan, four-state and power checks were not run, because they need the
routed netlists, which this build folder does not hold.

Bench time
----------

``signoff run signoff/ixora_tdc.toml --only design,bench -j 2``:

======================= ====================== ======================
Figure                  Before (4abacba)       After (83c3b73)
======================= ====================== ======================
bench check             FAIL (2 runs), 53.1 s  PASS, 12 of 12, 56 s
``rtl_simulation_s``    26.5 s                 28.6 s
runs one after another  23.7 s                 26.7 s
simulated core cycles   957,065                997,605
======================= ====================== ======================

The sequential times come from the bench built by sign-off, both folders run
back to back on the same machine. Runs that did not change differed by up to
1.2 s between the two passes, so the simulated cycles (4.2% more, most of it
the fit of tube 15 in ``fitter``) are the steadier measure. Every run stays
within its watchdog (``quiet`` 1.11 ms of 1.4 ms, the others at most 0.75 ms
of 1 ms).
