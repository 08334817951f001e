Testbench start states and the reset faults
===========================================

The chip testbench (twelve runs) first ran on the RTL of commit b765b07 in
the simulator and in Verilator from three start states.

================== ========================================= ==============
Start state        Before (b765b07)                          After (ca25b76)
================== ========================================= ==============
all zero           9 of 12 fail, no word ever sent           12 pass
all one            12 pass                                   12 pass
random             12 stop at 3 ns on an assertion           12 pass
four-state         12 pass                                   12 pass
================== ========================================= ==============

From all zero the corrector's credits read 0: the bench holds ``rst_n_i`` low
from time 0, so no falling edge reached the asynchronous resets, and the gated
branches, shut during reset, gave the registers no clock edge either. From a
random start the core reset came from the synchronizer output alone, so the
register file's assertion saw a released reset while the pin was still low.
The fix asserts each domain's reset from the pin at once (the synchronizers
still time the release), holds every clock gate open during reset, and gives
the SPI slave a reset window of its own, since its clock does not run during a
chip reset.

A later run of the mutation analysis found that, with no mutant on, the
spectrum run failed on the RTL as the analysis's front end reads it: every
increment to lanes 1 to 3 of a bypassed spectrum word was lost. The indexed
part-select of the read-modify-write word was replaced by an explicit case on
the lane (commit 9faad52), after which the run passes there too. The same
failure was seen on the RTL before the clock-gating change of e658f19, so that
change did not cause it.
