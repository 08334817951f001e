Idle against sustained power, estimated from clocked sinks
==========================================================

At synthesis, ``scripts/clocked_sinks.tcl`` walks back from every register and
SRAM clock pin to the first clock gate or to the clock port. On the partition
of commit bd54743 it found 700 of 4,922 clocked sinks on the ungated branch,
256 of them drop counters, 128 pulse-age counters, 72 trigger timestamps and
64 buffer write pointers, all of which change only around an edge.

================================== ============== ==============
Partition sinks                    bd54743        e658f19
================================== ============== ==============
ungated                            700            148
behind the root gate               1,534          1,534
behind a tube's storage gate       2,688          2,768
behind a tube's pulse gate         0              400
behind the trigger store gate      0              72
clock gates                        17             34
================================== ============== ==============

The chip adds 69 ungated sinks (synchronizers, link monitor, reset
control) and 826 behind the seven top gates.

Idle clocks the ungated sinks and the gates alone: about 4 x 182 + 76 = 804
sinks. Under the sustained load the partition root gates are open about half
the time, as the plan assumes (767 sinks), a tube's storage and pulse gates
about 0.3% and 2% of cycles at 195 kHz (about 15 sinks), and the fitter,
readout and serializer gates all the time (365 sinks), with the merge and write
side at about a tenth (8 sinks). That is 4 x (182 + 767 + 15) + 76 + 365 + 8,
about 4,300 sinks in all. The
estimate is therefore 15 to 19% of sustained clock load, depending on the root
gates' duty, against the limit of 15%. It counts clock pins alone and no data
activity, so it is an estimate; the measured comparison of the two workloads
is recorded in ``power_comparison.rst``.
