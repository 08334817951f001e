Stop and restart inside the loss envelope
=========================================

The sustained workload with stops and restarts is the chip testbench's
``+test=envelope +seed=1`` run. It drives all 64 tubes at half the rated load
(97.5 kHz per tube, Poisson arrivals, 6.24 M hits/s) for 265 us with a trigger
about every 10 us, stops the link clock twice for 40 us, and stops and
restarts every partition once, partitions 0 and 1 after the first link stop
and partitions 2 and 3 after the second. The scoreboard matches every word
against the pulses of its tube: a required pulse without a word, a word that
matches no pulse, a second word for one pulse or a wrong field fails the run.

The figures below come from ``signoff run signoff/ixora_tdc.toml --only
design,bench -j 2`` on commit b4dd17e (RTL as frozen at 9faad52), which ran
all twelve runs: design and bench passed, 17 of 17 items. The envelope run
ended with ``BENCH PASS`` after 492 us of simulated time. Its log lines for the
record were added to the run's own task in that commit (the link stop, stop
and restart notes and the per-partition totals, lines 337, 339, 343, 346, 350,
352, 356, 359 and 363 to 374 of ``tb/ixora_tdc_tb.sv``), and change nothing
that the run checks.

The run was repeated on the final design, in the chip's sign-off run of
commit 893a8b6 (the idle-power changes to capture and the count gate opened in
reset included). Its envelope log gives the same stops, restarts, pulses and
words as the lines below, and ``make sim-restart`` on that commit again gave
1 of 16 core cycles from the run bit to capture accepting at every start and
restart.

Words
-----

::

    [317986.3 ns] partition 0: 414 pulses sent, 409 words received, 0 optional pulses without a word
    [317986.3 ns] partition 1: 403 pulses sent, 399 words received, 1 optional pulses without a word
    [317986.3 ns] partition 2: 416 pulses sent, 409 words received, 0 optional pulses without a word
    [317986.3 ns] partition 3: 446 pulses sent, 442 words received, 0 optional pulses without a word
    [491856.3 ns] longest wait of a word 12494 half cycles (tube 32)
    [491856.3 ns] 1659 words checked, 94 SPI transfers, 0 pulses outstanding, 11613 link beats with the frame bit high

========= ====== ======== ======== ========= ========== =========
Partition Pulses Words    Lost     Duplicate Corrupted  No word
                 received                               allowed
========= ====== ======== ======== ========= ========== =========
0         414    409      0        0         0          5
1         403    399      0        0         0          4
2         416    409      0        0         0          7
3         446    442      0        0         0          4
all       1679   1659     0        0         0          20
========= ====== ======== ======== ========= ========== =========

The pulses without a word are those that the interface allows to go without
one: pulses cut by their partition's stop, pulses led while the partition was
stopped, and one pulse of partition 1 that the scoreboard held optional, which
may produce a word or none (an edge inside the 24-cycle window of a run-bit
write). Lost, duplicated and corrupted words are zero because any one
of them fails the run, which passed. The longest wait of a word, from its
trailing edge to its last beat, was 40.3 us against the bench's bound of
100 us.

Restarts
--------

The run-bit writes, as the run printed them:

========= ========================== ============================
Partition Stopped (select rose)      Restarted (select rose)
========= ========================== ============================
0         110.7 us, half cycle 34332 114.3 us, half cycle 35451
1         131.0 us, half cycle 40601 134.6 us, half cycle 41720
2         251.2 us, half cycle 77872 254.8 us, half cycle 78992
3         271.4 us, half cycle 84141 275.0 us, half cycle 85260
========= ========================== ============================

The testbench sees the chip only at its pins, so it cannot count the cycles
from the run bit's arrival in the core domain to capture accepting. Those are
counted by ``make sim-restart``, which runs the same bench and seed in the
simulator with a monitor bound into every partition's capture. That run draws
its random traffic differently from Verilator, so its times lie within a few
hundred ns of those above, with the same sequence of writes:

========= ============================ ================= ===========================
Partition Restart                      Run bit to        Run bit to first
                                       capture accepting accepted edge
========= ============================ ================= ===========================
0 to 3    first start after setup      1 of 16 cycles    29 to 260 cycles
0         after its stop               1 of 16 cycles    31 cycles
1         after its stop               1 of 16 cycles    101 cycles
2         after its stop               1 of 16 cycles    19 cycles
3         after its stop               1 of 16 cycles    24 cycles
========= ============================ ================= ===========================

Every restart stays within the bound of 16 core cycles, and the RTL's own
assertion (``restart_bound`` in ``tdc_capture``), which passed in the
sign-off run too, holds acceptance to one cycle after ``run_i``. The first
accepted edge depends only on when traffic next arrives. The same monitor on
``+test=restart``, whose probe pulses reach every tube 25.5 cycles after
select rises, saw the first edge accepted 23 to 24 cycles after the run bit.

Link stops
----------

::

    [54128.8 ns] link stop of 40000 ns
    [94128.8 ns] link clock running again
    [194568.8 ns] link stop of 40000 ns
    [234568.8 ns] link clock running again

==== ============ ======= =========================== ===========
Stop Start        Length  Running clock after it      Envelope
==== ============ ======= =========================== ===========
1    54.1 us      40.0 us 100.4 us, to the next stop   40 us, 100 us
2    194.6 us     40.0 us 257.3 us, to the run's end   40 us, 100 us
==== ============ ======= =========================== ===========

Both stops are at the envelope's limits of Interface, Link, Loss envelope, and
the load is at its mean rate. ``STATUS[6]`` read 1 after the run, as the run
checks, and no tube dropped a pulse (``DROPPED`` read 0 on all 64 tubes).

Link rate
---------

``+test=link_rate +seed=1`` in the same sign-off run printed
``FIGURE link_mhits_per_s 12.500``: 576 words held behind a stopped link
arrived at 12.5 M words/s, the rate of one word per eight beats at 100 MHz.

Not checked
-----------

The bench's restart probes, which are meant to require a pulse on every tube
of the restarted partition 24 cycles after the write, are moved by the pulse
generator behind the tube's traffic, which the run schedules for its whole
length at the start. In this run 62 of the 64 probes moved to between 236 and
314 us and so tested nothing about the restart, and the log's ``restart probe
... moved`` lines show it. Traffic pulses after each write's window are still
required, so every restart was followed by required words. The pin-level bound
of 24 cycles is exercised by ``+test=restart``, where the probes stay in place.
The load is Poisson at the envelope's mean rate and was not driven to its
burst allowance of 250 pulses.
