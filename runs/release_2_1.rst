Release 2.1
===========

Release 2.1 is release 2.0 with three faults of its RTL mended, all of which
show on legal input at the pins, and both levels laid out again from synthesis
with the die of release 2.0. The layouts below are those of commit 6272e54;
the commits after it change documents, run records, the pending list and the
generated pictures and data sheet.

Correction below one edge per cycle
-----------------------------------

The corrector issued an edge only against 4 credits for the out queue and 4
for the spectra queue. A trailing edge holds its word credit for 7 cycles,
from issue until its word leaves the out queue, and its code credit for 8 or
more, until the spectra queue issues its increment, so the credits carried at
most 0.8 edges per cycle. The spectra queue issued one increment every second
cycle for both banks together, which is exactly the rate that one edge per
cycle needs, so every cycle that found the queue empty was lost and the code
credits ran out.

The out queue and its credits are now 7 words, which the 7-cycle loop needs
with ``hit_ready_i`` high, and the queue holds 30 bits a word, since the
partition number comes from the pins as the hit register loads. The spectra
queue and its credits are 12 increments. Each spectra bank takes an access
every second cycle, the banks in alternate cycles, so the two take up to one
increment per cycle. An increment writes its own bin under the macro's bit
mask, and each bank keeps its last write (address, bin and count, or a clear
of the whole word) to stand in for a read of the same bin that came before
that write. The partition bench ``make sim-correction`` (``tests/correction``)
drives four partitions at ``TUBE_DEPTH`` 3, 8, 12 and 16:

====================================== ============================ ============================
Case (limit)                           release 2.0's RTL            release 2.1
====================================== ============================ ============================
burst, depth 12 and 16, last word      271.8 cycles (244.0 first to 202.8 cycles (175.0)
after the first edge (216)             last word)
steady, words of 9,600, depth 3 to 16  8,736, 8,772, 8,804, 8,836   9,600 at every depth, none
                                                                    dropped
binned burst, depth 12 and 16          307.8 cycles (280.0)         202.8 cycles (175.0), 96 in
                                                                    the bins
binned steady, words, depth 3 to 16    7,688, 8,431, 8,779, 8,811   9,600, all in the bins,
                                       (8,525 unmatched at 12)      none unmatched
====================================== ============================ ============================

With 8 code credits the bench also passed, but a run of trailing edges to one
bank leaves a backlog of four increments, so the credits stay at 12. The mend
grew the partition's synthesized standard cells from 410,365 to 425,638 um2;
the first
version, with an 8-word out queue, 16 increments and the whole 64-bit word in
each bank's bypass, took 438,143 um2. The queues read an empty slot past their
last one, so that the partition's equivalence check and the register trace can
prove the netlist from any start (without it the check found no relation
between the registers, exit 2).

An edge at a reset's release
----------------------------

The falling-edge synchronizers have no reset and sample through a reset while
the flops behind them are cleared, so a tube or the trigger held high over the
reset looked like a rising edge in the first cycle after the release. The
trigger store took a trigger with the release's count, and a running tube
took a leading edge. Now the edge flops of every tube and of the trigger load
the sampled level in the two cycles after the release, as in a mask's realign
cycle, with the capture and falling-sample gates open for them. The bench
``make sim-reset-edge`` (``tests/reset_edge``):

======================================== ============================== ==========================
Case                                     release 2.0's RTL              release 2.1
======================================== ============================== ==========================
16 tubes high over 12 resets, run_i 0 to words at the release in every     none, and one word of its
2 cycles after                           round (for example width 3,    width from each ordinary
                                         lead 3 half cycles after it)   pulse after it
trigger high over 4 resets, hit at d 40  binned in bin 15 or 14,        unmatched, in no bin
                                         ``UNMATCHED`` 0
======================================== ============================== ==========================

The restart check (``make sim-restart``) still finds capture accepting 1 of 16
core cycles after the run bit at every start and restart.

MISO's bit 31 after a short select gap
--------------------------------------

The register file loaded the reply only after select had passed its two-flop
synchronizer, and MISO showed reply bit 31 until the first falling SCK edge.
With select high for 20 ns the next transfer's first SCK edge comes 30 ns
after select rose, while A's reply reached the pad 18 to 27 ns after it, and
up to 34 ns when the synchronizer resolved late. Now the register file gives
the SPI slave the toggle of the transfer that its reply answers, a core cycle
after loading the reply, and MISO shows bit 31 only while that tag equals the
slave's own toggle, which flips at the 32nd rising SCK edge, or after a
transfer too long. The bench ``make sim-spi-gap`` (``tests/spi``) runs the
chip RTL with MISO 11 ns late at the master and a 5 ns setup window, over 26
phases of the core clock: release 2.0's RTL failed 21 of 26 phases (bit 31 of
1 sampled at one, MISO moving in the window at 20), release 2.1 passes all 26.
The crossing waiver of ``u_regfile.reply_q`` and the SDC's comment now say
that the reply also changes while the next transfer runs.

Each bench was seen to fail on release 2.0's RTL (``make sim-correction
UNIT_RTL=...`` on a checkout of e401697) and has a fault case in ``make
test-sim-checks`` that undoes its mend (credits at 4, no settling cycles, bit
31 without the tag), each caught. The chip bench's runs under the project's
simulator pass but for ``burst``, which fails at seed 1 as it did on release
2.0's RTL (STATUS 41 against 21).

Layout
------

At 62% the repaired partition would need 196 rows (425,299 x 1.28 / 0.62 =
878,037 um2 of rows), and a die of 9.33 mm2 or more, over the 9.3 mm2 goal
and the listed 9.180 mm2. The die is kept at 2,245.32 um instead: the insets
above and below the partitions go from six rows to five (22.68 to 18.90 um),
and each partition takes the rows given up, 192 rows (725.76 um) of core.

================================================== ============ =========== ============ ========
Trial (synthesized um2, partition rows, insets)    Partition    Crowded     Column       Die
                                                   rows full    edges       rows full    mm2
================================================== ============ =========== ============ ========
427,618, 191 rows, six-row insets                  64.17%       --          --           --
427,618, 190 rows (growth 1.23), six-row insets    64.83%       --          --           --
427,618, 193 rows, four-row insets                 63.55%       633         --           9.180
the same, the top's density 0.65                   63.55%       450         56.48%       9.180
427,618, 193 rows, six-row insets                  63.55%       336         --           9.242
425,299, 192 rows, five-row insets                 63.55%       236         60.53%       9.180
425,638, 192 rows, five-row insets (final)         63.45%       225         60.59%       9.180
================================================== ============ =========== ============ ========

With four-row insets the top's placer packed the column's middle band
(149 of the fitter's cells there, against 36 in release 2.0's floorplan) and left 633 crowded gcell
edges against 500; a lower density spread them but pushed cells out of the
column. Five-row insets leave 236. The partition's corner pins were left to
the pin placer, which ordered the buses differently for the new netlist; they
now stand three Metal3 tracks apart in release 2.0's order, so that the top's
wiring does not move with the partition's netlist.

Clock tree
----------

On the first layout of the repaired RTL the chip-wide skew in scan shift at
slow read 0.934 ns against 0.8 (flat clock check), from the SPI slave's counter
at 3.296 ns to the link island's heartbeat flop at 4.230 ns. The top's
registers on the core clock's trunk (the SPI slave, the readout buffer, the
link monitor, the reset synchronizers, the merge and the register file) had
their earliest registers at 3.30 to 3.35 ns, against the partitions' 3.65 to
4.10 ns, up to 0.3 ns ahead of where the placement estimate had put them (the
register file's hub: 3.646 ns estimated, 3.349 ns routed at slow). Their hubs now aim
0.25 ns later than the tree builder's latencies, and the SPI test gate 0.4 ns:

============================================== ========== ======================= ====================
Aims                                           Skew (ns)  Earliest                Latest
============================================== ========== ======================= ====================
the builder's latencies                        0.934      SPI slave, 3.296 ns     island, 4.230 ns
0.25 ns later                                  0.759      SPI slave, 3.477 ns     island, 4.236 ns
0.25 ns later, SPI test gate 0.4 ns (final)    0.650      readout buffer, 3.595   island, 4.244 ns
============================================== ========== ======================= ====================

Sign-off
--------

- ``signoff run signoff/tdc_part.toml -j 6 --record`` at 6272e54, 21 minutes:
  SIGNOFF PASS, 28 checks, figures recorded (setup +0.284 ns, hold +0.263 and
  +0.097 ns, IR 0.020%, DRC 0, LVS pass, lines 100%, branches 98.7%, mutants
  93.3% and 90%).
- ``signoff run signoff/tdc_part.toml --release -j 6`` at 6272e54, 20 minutes:
  SIGNOFF PASS, 29 checks, record included.
- ``signoff run signoff/ixora_tdc.toml -j 8 --record`` at 6272e54, 35 minutes:
  SIGNOFF FAIL on the gate-level runs (0 of 24: the spectra's new read-write
  assertion fired from random starts before the reset acted) and one unlisted
  crossing (``u_regfile.reply_tag_q`` to MISO), 28 checks passing. The
  assertion went and the crossing was listed in f384b47, which leaves both
  netlists and DEFs as they were.
- ``signoff run signoff/ixora_tdc.toml -j 8 --record`` at f384b47, 35 minutes:
  SIGNOFF FAIL on ``levels`` alone, since the partition's report predated the
  assertion's removal from its RTL; every other check passed: setup +0.510 ns,
  hold +0.351 and +0.113 ns, IR 0.84%, DRC 0, LVS pass, gate-level runs 24 of
  24, lines 99.1%, branches 97.8%, mutants 90% and 70% with the extra bench.
- ``signoff run signoff/tdc_part.toml --release -j 12`` at 0e437d7, 14
  minutes: SIGNOFF PASS, 29 checks, record included.
- ``signoff run signoff/ixora_tdc.toml -j 12`` at 0e437d7, 35 minutes:
  SIGNOFF PASS, 31 checks, record and levels included, with the same figures.
- ``.ci/run`` in a clean clone of f384b47 with an empty build folder and HOME:
  ``ci: every step passed``, 30 minutes; the final DEFs' MD5 sums equal the
  working checkout's (``tdc_part`` 5de4760e..., ``ixora_tdc`` 7cbaa136...).

Excerpts of the final runs' console (the remaining checks passed as well):

``signoff run signoff/ixora_tdc.toml -j 12`` at 0e437d7::

    PASS  crossings    10 of 10 items passed, 34 s
    PASS  electrical   19 of 19 items passed, 38 s
    PASS  slack        48 of 48 items passed, 38 s
    PASS  clocks       16 of 16 items passed, 44 s
    PASS  bench        17 of 17 items passed, 154 s
    PASS  gatesim      24 of 24 items passed, 273 s
    PASS  ir           2 of 2 items passed, 343 s
    PASS  coverage     3 of 3 items passed, 458 s
    PASS  lvs          26 of 26 items passed, 499 s
    PASS  mutants      2 of 2 items passed, 843 s
            note: all: 86.7% by the design's own bench alone, which is what binds at a release
            note: control: 65.0% by the design's own bench alone, which is what binds at a release
    PASS  drc          3 of 3 items passed, 1840 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS ixora_tdc: 31 passed; not applicable: frozen, rebuilt, faults

``signoff run signoff/tdc_part.toml --release -j 12`` at 0e437d7::

    PASS  crossings    4 of 4 items passed, 34 s
    PASS  electrical   19 of 19 items passed, 82 s
    PASS  bench        15 of 15 items passed, 87 s
    PASS  slack        39 of 39 items passed, 88 s
    PASS  clocks       10 of 10 items passed, 135 s
    PASS  coverage     3 of 3 items passed, 150 s
    PASS  lvs          11 of 11 items passed, 300 s
    PASS  drc          3 of 3 items passed, 367 s
    PASS  ir           2 of 2 items passed, 473 s
    PASS  gatesim      24 of 24 items passed, 492 s
    PASS  mutants      2 of 2 items passed, 593 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS tdc_part: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

The chip's draw of mutants moved with the new RTL. With the locked bench and
the extra bench's four runs it catches 27 of 30 and 14 of 20 control mutants;
the locked bench alone catches 26 of 30 (86.7%) and 13 of 20 (65%), which is
what ``--release`` counts, against 70%. The extra bench's new run (the trigger
held over a chip reset) catches the control mutant that leaves the settling
flops without reset. The survivors are the trigger's activity term, the walk
memory's read enable and the spectra queue's code write (all), and six
control mutants of resets, the held-edge expiry and the pulse gate's enable.

Project checks
--------------

On the final layouts of 6272e54:

================================= ========================================================
Check                             Result
================================= ========================================================
flow, both levels                 PASS
floorplan, partition              PASS, 63.45% (543,959 um2 over 857,273 um2 of rows)
floorplan, chip                   PASS but for the listed die: column 60.59% (89,865 over
                                  148,316 um2), channels 29.82 um, die 9.180 mm2
closing ECO report, both levels   PASS, nothing to repair (setup +0.213 and +0.483 ns,
                                  hold +0.081 and +0.105 ns at fast)
flat timing                       PASS: setup +0.097 ns func slow, hold +0.098 ns at fast
                                  in both modes
clock trees                       PASS: insertion 4.633 ns, skew 0.650 ns chip-wide in
                                  shift at slow, 0.422 ns in a partition, SRAM lead 0.202
                                  ns
TopMetal2 spacing                 PASS
idle power (``make sim-power``)   PASS: chip 14.6% (2.802 against 19.136 mW), partition
                                  10.8%
scan shift, four-state reset,      PASS: 4 chains, 21,440 bits each; 17 control outputs;
restart                           capture accepting 1 of 16 core cycles after the run bit
unit benches                      PASS: fitter, spectra, mask, link, correction, reset
                                  edge, SPI gap
equivalence, register trace       PASS: 816 and 973 points; 413 of 413 registers of
                                  u_spectra, the naive pairing failing on the 22 expected
================================= ========================================================

Against release 2.0 the sustained figure rose by 2.48 mW (16.653 to 19.136
mW), most of it in the partitions' root branch (12.301 against 10.005 mW over
the four), and the idle figure by 0.123 mW, so the ratio fell from 16.1% to
14.6%. The ratio also moves with the layout alone: the first layout of the
repaired RTL read 15.1% (2.723 against 17.975 mW), its root branch's clock tree
switching 4.877 mW in the sustained window against 5.785 mW now.

Failed or not checked
---------------------

- The chip's ``signoff run --release`` was not run. The plain runs note that
  the locked bench alone catches 86.7% of the chip's mutants and 65% of its
  control mutants, which is what a release run counts, against 70%.
- The chip bench's ``burst`` run fails at seed 1 under the project's simulator
  (STATUS 41 against 21), as on release 2.0's RTL; sign-off's runs pass it.
- The correction bench places every edge at one phase of the clock and keeps
  ``hit_ready_i`` high; the reset-edge bench holds all tubes together and the
  trigger apart from them; the SPI gap bench models the delay from the core
  clock to the master as one 11 ns transport delay on MISO.
- The interface's statements that a link stop falling in the previous
  handshake is merged into it, and that a stop of 8 cycles and 1.5 ns exercises
  the monitor's bound, were not checked against the RTL.
- The idle ratio read 15.1% on the first layout of the same RTL and 14.6% on
  the final one.
