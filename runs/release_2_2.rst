Release 2.2
===========

Release 2.2 is release 2.1 with one fault of the top's RTL mended, and the chip
laid out again from synthesis in release 2.1's die. The partition does not
change: its netlist, layout and final DEF (MD5 5de4760e...) are those of
release 2.1, and its sign-off at 0e437d7 stands. The chip's layout below is
that of commit 48c56a3; the commits after it change documents, run records, the
pending list, the unit benches' shared include and the generated pictures and
data sheet, and fold repeated code with the same netlists and layouts (below).

A link stop lost under a STATUS read
------------------------------------

A read of ``STATUS`` took the register into its result on the edge at which
``start_q`` was high, and set ``stop_clear_q`` on that edge. The link monitor
cleared its stop flag one edge later and gave a new stop priority only in that
later cycle. A stop flagged on the capture edge therefore set the flag after
the result had taken 0, and the clear one edge later removed it, so neither
that read nor the next reported the stop. The read now clears the flag
combinationally from ``start_q`` and the decoded ``STATUS`` read, on the capture
edge itself, where a stop flagged on the same edge wins (1c11073). The flag
register and its term in the register file's clock gate went.

The unit bench ``make sim-status-stop`` (``tests/status``) reads ``STATUS``,
stops ``clk_link_i`` after the last SCK edge of a second read so that select
rises 3 to 15 core cycles after the last link edge (49 steps a quarter cycle
apart), fetches the reply with an ``ID`` read, restarts the link clock after
3 us and reads ``STATUS`` again 2 us later. The stop must show in one of the two
replies. Four starts after chip resets at random phases of the link clock:

============================ ===================================== ==============
RTL                          Steps that lost the stop               Verdict
============================ ===================================== ==============
release 2.1 (6fe404f)        16 of 196, select 8.25 to 9.5 core     FAIL
                             cycles after the last link edge
release 2.2 (1c11073)        0 of 196; the stop showed in the       PASS
                             first reply 90 times, the second 106
============================ ===================================== ==============

Seeds 2 to 7 gave 13 to 19 lost stops each on release 2.1's RTL, all between
8.25 and 9.75 cycles, and none on release 2.2's. The fault case
``rtl_status_clear_late`` in ``make test-sim-checks`` puts the clear a cycle
late again and is caught (``stop lost, select 8.50 core cycles after the last
link edge``).

The link's port flops
---------------------

The first layout of the mended RTL (1c11073, the flow of release 2.1) passed
every project check, but the chip's sign-off failed on one clock item::

    FAIL  clocks       15 of 16 items passed, 58 s
            fail port_skew/func/slow_1p08V_125C/clk_link: 0.52296 ns (at most 0.5),
            u_link_island.frame_q$_DFF_NP0_/CLK at 2.898, mean 2.375; 5 of 5 port registers over

The link's data and frame flops take the falling edge through an inverter. The
tree stage chose the inverters' input among the island's own nets by the
placement estimate, and the tree builder had given the island's branch a
longer chain this time (10 cells, 4.379 ns, against 8 and 3.940 ns in release
2.1), whose two large delay cells left the best choice 0.290 ns late at
placement and 0.523 ns late once routed (0.030 ns at placement in release 2.1).
The inverters now hang on a delay chain of their own from the island's root,
fitted to the mean arrival of the link's registers (or on the root itself,
where that lies nearer): 0.074 ns at placement, 0.167 ns in sign-off's timing
(2.532 against a mean of 2.365 ns).

That moved the port flops 0.38 ns earlier against the forwarded clock, whose
pad was fed through a fixed ``dlygate4sd3`` cell. The second layout left 0.05
ns of hold at the link's outputs before repair, the hold repair put delay cells
on the data, and the link's setup fell to +0.104 ns at slow. The tree stage now
tries the three delay cells ahead of the clock pad and keeps the one that
leaves the most of the smaller of the outputs' setup and hold slacks before any
hold repair (48c56a3):

================== =============== ============== ===============================
Cell at the pad    Setup (slow)    Hold (fast)    at placement, before hold repair
================== =============== ============== ===============================
dlygate4sd1 (kept) 0.693 ns        0.475 ns
dlygate4sd2        0.735 ns        0.376 ns
dlygate4sd3        0.860 ns        0.051 ns
================== =============== ============== ===============================

=================================== ============== ============== ==============
Chip layout                         first          second         final
                                    (1c11073)      (trial, not    (48c56a3)
                                                   committed)
=================================== ============== ============== ==============
port flops from the link's mean     0.523 ns       --             0.167 ns
flow's setup at slow, final         +0.490 ns      +0.104 ns      +0.357 ns
flow's hold at fast, final          +0.112 ns      +0.090 ns      +0.093 ns
link window at slow (data)          --             --             -1.09 to +1.06
=================================== ============== ============== ==============

Sign-off
--------

- ``signoff run signoff/ixora_tdc.toml -j 12`` on the first layout (RTL of
  1c11073, the flow of release 2.1): the ``clocks`` check failed on the link's
  port flops (above); the run was stopped after ``lvs``, every other check up
  to there having passed.
- ``signoff run signoff/ixora_tdc.toml -j 12 --record`` at 48c56a3, 36
  minutes: SIGNOFF FAIL on ``levels`` alone (``build/signoff/tdc_part/report.json
  says PASS, but changed since: rtl/top/top_regfile.sv``), since the
  partition's report predated the top's RTL change; 29 checks passed and the
  figures were recorded: setup +0.374 ns (MISO at slow), hold +0.338 ns at slow
  and +0.087 ns at fast, the link's port flops 0.167 ns from their mean, IR
  0.60% and 0.46%, DRC 0, LVS pass, gate-level runs 24 of 24, lines 99.1%,
  branches 97.8%, mutants 90% and 70% with the extra bench.
- ``signoff run signoff/tdc_part.toml --release -j 12`` at a36ee8d, 11
  minutes: SIGNOFF PASS, 29 checks, record included, with release 2.1's
  figures (setup +0.284 ns, hold +0.263 and +0.097 ns, IR 0.020%, lines 100%,
  branches 98.7%, mutants 93.3% and 90%).
- ``signoff run signoff/ixora_tdc.toml -j 12`` at e3fa7a3 (the layout of
  48c56a3 and its recorded figures), 41 minutes: SIGNOFF PASS, 31 checks,
  record and levels included, with the same figures.
- ``.ci/run`` in a clean clone of e3fa7a3 with an empty build folder and HOME:
  ``ci: every step passed``, 32 minutes; the final DEFs' MD5 sums equal the
  working checkout's (``tdc_part`` 5de4760e..., ``ixora_tdc`` a7579c10...).

Excerpts of the final runs' console (the remaining checks passed as well):

``signoff run signoff/ixora_tdc.toml -j 12`` at e3fa7a3::

    PASS  crossings    10 of 10 items passed, 32 s
    PASS  slack        48 of 48 items passed, 39 s
    PASS  electrical   19 of 19 items passed, 40 s
    PASS  clocks       16 of 16 items passed, 42 s
    PASS  bench        17 of 17 items passed, 176 s
    PASS  gatesim      24 of 24 items passed, 317 s
    PASS  coverage     3 of 3 items passed, 455 s
    PASS  ir           2 of 2 items passed, 572 s
    PASS  lvs          26 of 26 items passed, 661 s
    PASS  mutants      2 of 2 items passed, 1064 s
            note: all: 86.7% by the design's own bench alone, which is what binds at a release
            note: control: 65.0% by the design's own bench alone, which is what binds at a release
    PASS  drc          3 of 3 items passed, 2361 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS ixora_tdc: 31 passed; not applicable: frozen, rebuilt, faults

The link's port flops in that run (``clocks``)::

    port_skew/func/slow_1p08V_125C/clk_link: 0.16656 ns (at most 0.5),
    u_link_island.data_q[0]$_DFF_NP0_/CLK at 2.532, mean 2.365; 0 of 5 port registers over

``signoff run signoff/tdc_part.toml --release -j 12`` at a36ee8d::

    PASS  crossings    4 of 4 items passed, 55 s
    PASS  electrical   19 of 19 items passed, 105 s
    PASS  bench        15 of 15 items passed, 105 s
    PASS  slack        39 of 39 items passed, 106 s
    PASS  coverage     3 of 3 items passed, 145 s
    PASS  clocks       10 of 10 items passed, 177 s
    PASS  lvs          11 of 11 items passed, 405 s
    PASS  drc          3 of 3 items passed, 530 s
    PASS  ir           2 of 2 items passed, 542 s
    PASS  gatesim      24 of 24 items passed, 558 s
    PASS  mutants      2 of 2 items passed, 663 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS tdc_part: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

The chip's mutants are drawn as in release 2.1 and give the same counts: with
the extra bench 27 of 30 and 14 of 20 control mutants, with the locked bench
alone 26 of 30 (86.7%) and 13 of 20 (65%).

Project checks
--------------

On the final chip layout of 48c56a3, with the partition's of release 2.1. The
chip's checks, the flat timing and clock trees, ``make sim-checks`` and the pin
timing data sheet ran at 48c56a3; the partition's own flow, floorplan, ECO
report, clock tree, equivalence and register trace ran at 6c0af8e, whose
partition inputs are those of 48c56a3. The SPI gap and ``STATUS`` stop benches
ran again at 6ca1bdf, after their shared include grew, with the same verdicts.

================================= ========================================================
Check                             Result
================================= ========================================================
flow, both levels                 PASS
floorplan, partition              PASS, 63.45% (543,959 um2 over 857,273 um2 of rows)
floorplan, chip                   PASS but for the listed die: column 63.71% (94,496 over
                                  148,316 um2), channels 29.82 um, die 9.180 mm2
closing ECO report, both levels   PASS, nothing to repair (setup +0.213 and +0.346 ns,
                                  hold +0.081 and +0.071 ns at fast)
flat timing                       PASS: setup +0.106 ns func slow, hold +0.093 ns at fast
                                  in both modes
clock trees                       PASS: insertion 4.590 ns, skew 0.577 ns chip-wide in
                                  shift at slow, 0.422 ns in a partition, SRAM lead 0.202
                                  ns
TopMetal2 spacing                 PASS
idle power (``make sim-power``)   PASS: chip 14.0% (2.672 against 19.023 mW), partition
                                  10.8%
scan, four-state reset, restart   PASS: 4 chains, 21,436 bits each; 17 control outputs;
                                  capture accepting 1 of 16 core cycles after the run bit
unit benches                      PASS: fitter, spectra, mask, link, correction, reset
                                  edge, SPI gap, ``STATUS`` stop
equivalence, register trace       PASS: 816 and 973 points; 413 of 413 registers of
                                  u_spectra, the naive pairing failing on the 22 expected
================================= ========================================================

The column holds 63.71% against 60.59% in release 2.1 for about the same cells
(104,686 against 106,051 um2 placed in the chip in all): the placer put 533
cells (10,190 um2) outside the column, against 875 (16,186 um2).

After the release: repeated code folded
---------------------------------------

A read of the change since release 2.1 found code written more than once; the
partition's spectra conditions, its floorplan's row count and the mask and
reset-edge benches' register tasks were found in release 2.1's change and
left then. Each is now written once:

- ``top_regfile``: the six top register addresses are named once
  (``REG_ID`` to ``REG_FIT_TUBE``) and the read multiplexer, the ``CONTROL``
  and ``FIT_MIN`` writes and the ``STATUS`` clear use the names (bd0c318).
- ``tdc_spectra``: the queue head's range test and the banks written by the
  third stage are each computed once, in place of three copies each (ac36caf).
- The chip's clock stage: where the port flops' inverters go back to the
  island's root, ``destroy_chain`` alone removes the chain and its hub, in
  place of a repeat of ``fit_hub``'s teardown (b00066f). The branch does not
  run in this layout; a scratch run with it forced completed and left no
  ``link_port`` cell or net in the clock stage's DEF.
- The partition's floorplan computes the kept row count once (0603630).
- The partition register port's tasks stand once in
  ``tests/part_register.svh`` for the mask and reset-edge benches, and the mask
  bench imports its register addresses from the model package (cea6d52).
- ``make test-sim-checks`` takes its clean runs from its list of checks, and
  the mask bench joins it with two fault cases, both caught (5542947).

Synthesis gives the same netlists as before (``tdc_part`` MD5 d0b25686...,
``ixora_tdc`` dcbf36b8...), the floorplan and clock stages the same DEFs,
and the final DEFs are release 2.2's (``tdc_part`` 5de4760e...,
``ixora_tdc`` a7579c10...), so the layouts, pictures and layout figures above
stand. At ac36caf: equivalence of both final netlists to the RTL (816 and 973
points), the register trace (413 of 413), ``make sim-units``, ``make
test-sim-checks`` (every clean run passes, every fault case caught) and ``make
test-equiv`` pass.

Sign-off at ac36caf, the layouts as above:

- ``signoff run signoff/tdc_part.toml --release -j 8``, 17 minutes: SIGNOFF
  PASS, 29 checks, record included, with the same figures (setup +0.284 ns,
  hold +0.263 and +0.097 ns, IR 0.020%, lines 100%, branches 98.7%, mutants
  93.3% and 90%). One drawn mutant moved with the spectra unit's text (``s3_bank
  == 1'(b)`` stuck at 1 gave way to ``bank_write[1]`` inverted), both caught;
  the other 49 and every verdict are as at a36ee8d.
- ``signoff run signoff/ixora_tdc.toml --only mutants -j 6 --out
  build/so_chip_mut``, run beside it as an early look at the chip's draw after
  the top's RTL change: PASS, the same counts as before.
- ``signoff run signoff/ixora_tdc.toml -j 11``, 44 minutes: SIGNOFF PASS, 31
  checks, record and levels included, with the same figures (setup +0.374 ns,
  hold +0.338 and +0.087 ns, IR 0.60%, the link's port flops 0.167 ns from
  their mean, lines 99.1%, branches 97.8%, mutants 90% and 70% with the extra
  bench, 86.7% and 65% with the locked bench alone, six control survivors).

``signoff run signoff/ixora_tdc.toml -j 11`` at ac36caf::

    PASS  slack        48 of 48 items passed, 52 s
    PASS  clocks       16 of 16 items passed, 64 s
    PASS  gatesim      24 of 24 items passed, 371 s
    PASS  coverage     3 of 3 items passed, 581 s
    PASS  ir           2 of 2 items passed, 583 s
    PASS  lvs          26 of 26 items passed, 698 s
    PASS  mutants      2 of 2 items passed, 1134 s
            note: all: 86.7% by the design's own bench alone, which is what binds at a release
            note: control: 65.0% by the design's own bench alone, which is what binds at a release
    PASS  drc          3 of 3 items passed, 2528 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS ixora_tdc: 31 passed; not applicable: frozen, rebuilt, faults

``signoff run signoff/tdc_part.toml --release -j 8`` at ac36caf::

    PASS  slack        39 of 39 items passed, 282 s
    PASS  lvs          11 of 11 items passed, 417 s
    PASS  coverage     3 of 3 items passed, 500 s
    PASS  drc          3 of 3 items passed, 585 s
    PASS  ir           2 of 2 items passed, 676 s
    PASS  gatesim      24 of 24 items passed, 895 s
    PASS  mutants      2 of 2 items passed, 1023 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS tdc_part: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

``.ci/run`` in a clean clone of ac36caf with an empty build folder and HOME:
``ci: every step passed``, 33 minutes; the final DEFs' MD5 sums equal the
working checkout's (``tdc_part`` 5de4760e..., ``ixora_tdc`` a7579c10...).

Failed or not checked
---------------------

- The chip's ``signoff run --release`` was not run. The plain run notes that the
  locked bench alone catches 86.7% of the chip's mutants and 65% of its control
  mutants, which is what a release run counts, against 70%, as in release 2.1.
- The ``STATUS`` stop bench stops the link clock after the last SCK edge of the
  read, for 3 us, on an idle link, and samples MISO with no pad delay. It does
  not try stops near the 8 to 11 cycle bound, a stop in the previous handshake,
  or a second stop before the read, and a stop reported by both replies passes.
- The estimate of the port flops' latency at placement differed from sign-off's
  by 0.23 ns on the first layout; the fit aims at the mean, so the port flops
  keep about 0.35 ns of the 0.5 ns that sign-off allows.
- ``make test-sim-checks`` has no fault case for the link island's bench
  (``make sim-link``), which was seen to fail on broken copies only by hand in
  release 2.0, and its pattern of failure lines names each check once more
  besides its list of checks.
