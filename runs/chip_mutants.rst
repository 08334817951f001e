Mutation analysis of the chip
=============================

Sign-off's ``mutants`` check draws 30 mutants over every module of the chip,
the partitions included, and 20 more in control logic. It reads the RTL with
Yosys, puts all mutants into one flattened netlist behind a selection module,
and builds that netlist with the chip testbench in Verilator 5.046. Each mutant
is run against the twelve testbench runs, and with no mutant selected every run
must pass. The check was run with
``signoff run signoff/ixora_tdc.toml --only mutants -j 2`` at the default draw.

Control runs
------------

On commit a2073e0, nine of the twelve runs failed with no mutant selected, and
every error was a lost word of tube 13::

   [173532.2 ns] ERROR word missing: tube 13 pulse at 25522 width 4
   [173532.2 ns] ERROR word missing: tube 13 pulse at 25972 width 255
   BENCH FAIL (19 errors)

The netlist places a mutant between the pin and its input pad, with the mutant's
enable taken from the selection module. That module sets a variable at
elaboration from ``+signoff_mutant``::

   assign _04203_ = tube_i[13] & ~(_04347_[21]);
   sg13g2_IOPadIn u_pad_tube_i_13 (.p2c(_03944_), .pad(_04203_));

Verilator evaluates this assignment only in its settle function, at start. The
two samplers of the tube read the pad output in the active region and see its
start value for the whole run. A display on the pin and the gate in a copy of
the bench showed the pin toggling and the gate held at 0.

The pins are written in an initial block without delays, and after that only
through the virtual interface, by the pulse generator and the SPI master.
Verilator 5.046 then treats the pins as set once. The same happens to any
continuous assignment that joins such a pin with a variable set at
elaboration. The smallest case found is:

.. code-block:: systemverilog

   interface pins_if;
       logic tube;
   endinterface

   class driver;
       virtual pins_if vif;
       function new(virtual pins_if vif); this.vif = vif; endfunction
       task run();
           #10 vif.tube = 1;
           #10 vif.tube = 0;
       endtask
   endclass

   module dut (input tube);
       int off = $test$plusargs("off");
       wire gate = tube & ~off[0];
       always @(gate) $display("%0t tube=%b gate=%b", $time, tube, gate);
   endmodule

   module tb;
       pins_if pins ();
       dut u (.tube(pins.tube));
       driver d;
       initial pins.tube = 0;
       initial begin
           d = new(pins);
           d.run();
           #10 $finish;
       end
   endmodule

Verilator 5.046 (``--binary --timing``) prints only ``0 tube=0 gate=0``. The
project's simulator prints the pulse at 10 and its end at 20. Verilator also
prints both once the pin's initial block holds a delay, or once ``off`` is a
constant. On the analysis's own netlist and bench, with the files of its build
command and no mutant selected, the workload run gives:

=============================================== =========== ===============
Simulator                                       Result      Words checked
=============================================== =========== ===============
Verilator 5.046, the analysis's build           BENCH FAIL  1190 (19 lost)
the project's simulator, same files             BENCH PASS  1247
Verilator 5.046 with the bench fix below        BENCH PASS  1209
=============================================== =========== ===============

The word counts differ because each simulator draws its own random pulses from
the same seed.

The fault is Verilator's, but it follows from how the bench drives the pins,
so the bench was changed and not the design (commit f3b2911). The
pin set-up block of ``tb/ixora_tdc_tb.sv`` ends with a ``#0`` (lines 61 to 65,
a blank line, a comment of three lines and the delay). That makes the block a
timed process, so that Verilator orders logic on the pins in the active region.
The writes themselves still happen at time 0 before the delay. The fix applies
to every pin of the block, tube 31 included, where another draw
(``--seed 2``) had lost words. That draw was not repeated.

Survivors
---------

With the fix, all twelve runs pass with no mutant selected, and the analysis
caught 20 of the 30 mutants over all modules and 17 of the 20 in control logic.
Five of the ten survivors over all modules were answered by new checks in two
existing runs (commit 2b284b6), and one of the three in control logic by a
further tube in the spectrum run (commit 937c595). No run was added.

====== ============================================== ========================================
Mutant Change                                         Check that catches it
====== ============================================== ========================================
6      the full clear at a chip reset ends at word    ``spectrum``: bins of tubes 14 and 15
       239 (``clear_word == 8'd255``, bit 4)          of partition 0 read 0 after a second
                                                      chip reset
22     bit 26 of bank 1's read data stuck at 0 in     ``spectrum``: a lane-1 bin of tube 1 is
       partition 0 (count bit 10 of lane 1)           counted to 1024, and a last hit to
                                                      tube 3 makes the read come from memory
24     bit 15 of a stored trigger time stuck at 1 in  ``spectrum``: tube 45 binned on all four
       partition 2                                    trigger slots
26     the test multiplexer of the link clock stuck   ``resets``: ``link_clk_o`` follows
       at the functional clock                        ``clk_core_i`` in test mode, checked
                                                      inside a chip reset
29     no bin read completes in partition 3           ``spectrum``: a bin of partition 3 read
                                                      after the chip reset
90     bit 1 of the spectra queue's write index       ``spectrum``: four hits on tube 27 fill
       stuck at 0 in partition 1 (control logic)      the queue of partition 1 once round
====== ============================================== ========================================

The lines of ``tb/ixora_tdc_tb.sv`` that commit 2b284b6 added or changed are:

- line 504, which calls the new task ``check_test_clock`` at the end of
  ``test_resets``, and lines 506 to 529, the task;
- line 743, the bin read in partition 3;
- lines 794 to 817, tubes 27, 45 and 50 in the last spectrum phase (tube 27
  from commit 937c595), a fourth trigger round and the unmatched counters of
  partitions 1 to 3;
- lines 819 to 838, the bin counted past 1023 and the second chip reset with
  its three reads.

The bin counted past 1023 needs its last hit on another word of the bank.
Otherwise the pipeline serves every read of the word from the register of the
word last written, and the memory is never read.

The other five survivors over all modules change nothing at the pins in any
functional run:

====== ============================================== ========================================
Mutant Change                                         Why no run can see it
====== ============================================== ========================================
5      first stage of the write-pointer synchronizer  the link domain stays in reset for two
       (bit 1) never reset                            link edges after the pin, and those
                                                      edges load the stage first
11     ``~flush`` inverted in the direct path of the  every word takes the queue, one cycle
       partition's output queue (``tdc_out``)         later and in the same order
19     the chip reset pin stuck at 0 in test mode     in test mode the SPI slave counts past
       for the core domain                            32 bits, so no command reaches the core,
                                                      and no core output reaches a pin
23     read enable high during writes of the walk     the macro writes through to its output,
       table (partition 3)                            and every use of the output follows a
                                                      read of its own
28     a held leading edge of an old epoch never      a tube accepts a trailing edge only
       expires (tube 3 of partition 1)                after its own leading edge, so no
                                                      trailing edge meets the stale entry
====== ============================================== ========================================

Mutant 28 was also tried with a second stop that brings the epoch back, which
did not catch it, and that check was not kept. A second chip reset with the
link clock held was tried on mutant 5 and was not kept either. The three
survivors in control logic are 95 (a partition's sampler reset inverted in
test mode only), 97 (``c_valid`` inverted in the same expiry as mutant 28)
and 98 (a register request taken during the four cycles of a partition reset,
which the pins cannot place, as the testbench's run table states). The proof
gave mutant 97 three verdicts in three runs of the same draw: equivalent, set
aside and survivor.

Results
-------

======================== ============== ==================== ====================
Commit                   Control runs   All modules (85%)    Control logic (70%)
======================== ============== ==================== ====================
a2073e0                  3 of 12 pass   not run              not run
f3b2911 (bench fix)      12 of 12 pass  20 of 30, 66.7%      17 of 20, 85%
2b284b6 (new checks)     12 of 12 pass  25 of 30, 83.3%      17 of 20, 85%
937c595 (tube 27)        12 of 12 pass  25 of 30, 83.3%      17 of 20, 85%
======================== ============== ==================== ====================

The last run took 1347 s at two threads, and its twelve control runs took
21.8 s together. On commit 937c595 sign-off's own ``design`` and ``bench``
checks pass (17 of 17 items), and the project's simulator passes the
``spectrum`` and ``resets`` runs on the RTL.

Open and unchecked at 937c595
-----------------------------

The check still fails over all modules, 25 of 30 against a bar of 26. The five
survivors left need a test through scan or a change of the design, and neither
is in this record. The catch of mutant 24 depends on bit 15 of the trigger
times at the last spectrum phase being 0. That holds at seed 1 and the
present length of the run, and a change that moves the phase by 2^15 half
cycles (106 us) loses it. Only the default draw was run to the end. Gate-level runs of the changed
testbench were not made, because this worktree holds no netlist, and neither
coverage nor a whole sign-off was run.

After the redraw
----------------

The RTL changes after 937c595 (the reset value of ``FIT_MIN`` and the idle
power attempts) moved the draw, so the numbers below are those of the present
draw, whose survivors the pending list named: 5, 11, 18, 23, 24 and 28 over all
modules (24 or 25 of 30 caught, as the time-limited proof step set mutant 28
aside or not). Each survivor was repeated with the analysis's own netlist and
build command against a changed copy of the bench, with and without the
mutant, before the whole check ran again.

====== ============================================== ========================================
Mutant Change                                         Finding and check
====== ============================================== ========================================
23     bit 26 of partition 0's odd-tube bank read     the bin counted past 1023 counted
       data stuck at 0 (count bit 10 of lane 1)       nothing: the chip reset before it stops
                                                      every partition, so the bench expected 0
                                                      and read 0. Partition 0 now runs first;
                                                      the bin reads 1024, 0 with the mutant,
                                                      and the bench fails itself unless it
                                                      expects more than 1023 (``spectrum``)
18     the core reset stuck low in test mode          ``resets``: test mode entered with the
                                                      reset pin high keeps ``CONTROL`` (reads
                                                      0 with the mutant) and ``FIT_MIN``
5      first stage of the write-pointer synchronizer  ``resets``: two words after a chip reset
       (bit 1) never reset                            leave Gray bits 0 and 1 of the write
                                                      pointer high; a 1 ns reset pulse between
                                                      two clock edges in test mode must leave
                                                      the buffer empty, and with the mutant the
                                                      link sends a word within 64 cycles
====== ============================================== ========================================

Both test-mode checks follow from the architecture's description of shift
mode, in which the asynchronous resets are driven from ``rst_n_i`` past their
synchronizers. The partitions are stopped before the short pulse: with them
running, Verilator failed the capture's restart assertion (``run_i |=>
running``, disabled in reset) across the pulse, because it read the disable
condition at clock edges only. The project's simulator passed that version.

The three survivors left over all modules are 11 (every word of partition 3
takes its output queue, one cycle later and in the same order), 24 (the walk
table's read enable held high during writes, so that the macro writes through
to an output register that every use reads again first) and 28 (an expiry
that the tube's leading-edge rule makes redundant). None changes a word, a
register or the order of words at the pins, and none was answered.

================================= ============== ==================== ====================
Run                               Control runs   All modules (85%)    Control logic (70%)
================================= ============== ==================== ====================
release checkout ff4a74b          12 of 12 pass  25 of 30, 83.3%      17 of 20, 85%
first version of the new checks   12 of 12 pass  26 of 30, 86.7%      17 of 20, 85%
aecf8a4                           12 of 12 pass  27 of 30, 90%        17 of 20, 85%
clean checkout 94e1b7d            12 of 12 pass  27 of 30, 90%        17 of 20, 85%
test-mode helper (build of main)  12 of 12 pass  28 of 30, 93.3%      17 of 20, 85%
================================= ============== ==================== ====================

The first version, without the test-mode pulse, caught 23 and 18, and mutant
28 was a survivor in that run; aecf8a4 also catches 5, and 28 was again a
survivor, so the figure does not rest on the proof step setting it aside.
Each run was ``signoff run signoff/ixora_tdc.toml --only mutants -j 6`` on
the build of main, 9 minutes each. The bench of the last run differed from
aecf8a4's in one comment only. Beside them, ``--only
design,bench,gatesim,coverage`` passed on aecf8a4 (17, 24 and 3 items; the
twelve runs on the RTL took 38.7 s together while the analysis ran beside
them, against sign-off's guide of 40 s, and 25 s one after another in the
analysis's build with little else running), and the project's simulator
passed the ``resets`` and ``spectrum`` runs on the RTL. The clean checkout's row is the
whole sign-off of release 1.1, and a second draw (``--seed 2``) is recorded
there too (``runs/release_1_1.rst``).

The last row is the bench after its two test-mode checks were made to share
one task that enters test mode, with the same pins, edges and delays: both
checks fail at the same instants as before on mutants 5 and 18, the twelve
control runs pass, and sign-off's ``design``, ``bench``, ``gatesim`` and
``coverage`` pass (the runs on the RTL took 30.5 s together). In that run the
proof step set mutant 28 aside and its replacement was caught, so 28 of 30.
