Interface
=========

Ixora-TDC is seen from outside through its pads: 64 tube inputs, a reference
trigger, the core clock and reset, the four-bit link with its forwarded clock,
an SPI slave for the registers and the scan ports. Inside, each of the four
partitions (``tdc_part``) is seen by the top through one hit stream, one
register port and its run and idle signals. This page gives every rule that a
testbench needs at these ports. Times are in half cycles of ``clk_core``
(3.2258 ns at 155 MHz) unless a unit is given.

Chip ports
----------

===================== ====== ============================================================
Port                  Dir    Function
===================== ====== ============================================================
``clk_core_i``        in     core clock, 155 MHz; scan clock at 25 MHz in shift mode
``rst_n_i``           in     chip reset, active low, asserted asynchronously
``tube_i[63:0]``      in     tube discriminator outputs, high during a pulse, asynchronous
``trig_i``            in     reference trigger, a rising edge marks the trigger time
``clk_link_i``        in     link clock, 100 MHz, asynchronous, may stop at any time
``link_clk_o``        out    forwarded link clock
``link_data_o[3:0]``  out    link data beat
``link_frame_o``      out    link frame bit
``spi_sck_i``         in     SPI clock, 20 MHz at most, present only during transfers
``spi_cs_n_i``        in     SPI select, active low
``spi_mosi_i``        in     SPI data in
``spi_miso_o``        out    SPI data out
``test_mode_i``       in     1 in scan shift mode, 0 in operation
``scan_en_i``         in     scan enable
``scan_in_i[3:0]``    in     scan chain inputs
``scan_out_o[3:0]``   out    scan chain outputs
===================== ====== ============================================================

Tube ``n`` belongs to partition ``n / 16`` as local tube ``n % 16``.
``clk_core_i`` and ``clk_link_i`` have a duty cycle of 45 to 55%; the
half-cycle timestamps are exact for 50%. Pulses are
at least 8 ns long and at least 20 ns apart, on every tube and on the trigger.

Edge capture
------------

Every tube and the trigger are sampled on both edges of ``clk_core``. An edge
is given the timestamp of the first sampling instant, rising or falling clock
edge, at which the new level is seen. Timestamps count half cycles modulo 2^18
from an origin that is fixed at chip reset and is the same in every partition.
Widths and differences between timestamps are therefore exact, and only the
origin is left to the implementation.

A rising tube edge is a leading edge and a falling one a trailing edge. While a
partition runs, a leading edge is accepted only when its tube buffer has two
free entries, and a trailing edge only when the leading edge of its pulse was
accepted in the same run. A pulse whose leading edge is refused for want of
free entries is counted in the tube's dropped-pulse counter and never produces
a word. Edges that arrive while the partition is stopped are neither accepted
nor counted. A pulse that is
cut by a stop (leading edge accepted before the stop, trailing edge after it)
produces no word and is not counted.

In correction a leading edge is held per tube until its trailing edge
arrives. Any later leading edge of the tube replaces a held one, and a held
leading edge of an earlier run is dropped once its tube has no edge left to
come from that run, so a pulse never pairs across a stop, however many stops
pass. Each accepted pulse produces exactly one hit word. Words of one tube leave in
the order of their leading edges. The order between tubes is free.

Tube mask
^^^^^^^^^

From release 1.4 each partition has a ``TUBE_MASK`` register (Partition
registers), in which bit ``t`` masks local tube ``t``. It lets a noisy tube be
taken out of the readout. The trigger cannot be masked. ``TUBE_MASK`` is
cleared by the chip reset and kept by a partition reset, as ``T0`` is.

A masked tube's edges are refused at capture and not counted: they produce no
word, no count in ``DROPPED`` and no spectrum entry. The mask acts on edges,
never on the sampled level: while a tube is masked, its edge flops keep the
level that it had at the mask, and a write that masks or unmasks a tube loads
them with its current level in the next cycle, so a change of the mask creates
no edge and cuts no pulse.

From release 2.0 a masked tube opens no clock gate. Only the cycle after a
write that masks or unmasks it opens the capture gate, the falling samples'
gate and the tube's pulse gate, in which its edge flops are loaded and an open
pulse is cleared. In release 1.4 a masked tube opened neither of its own clock
gates but still opened the capture gate for one cycle at each of its edges, and
the falling samples' gate in each cycle in which its level differed from the
one that its edge flops kept.

A write takes effect in the partition's core cycle in which ``reg_ack_o`` is
high. At the partition's tube pin, an edge that arrives at or after the rising
clock edge that raises ``reg_ack_o`` is handled under the new mask, and one
that arrives 4 core cycles or more before that edge under the old one. At the
chip pins, an edge before ``spi_cs_n_i`` rises at the end of the write is
handled under the old mask, and one 1 us or more after it under the new one. An
edge in between is handled under either, and never gives a wrong word.

No pulse is paired across a change of the mask, in either order:

- While a tube is masked, capture holds it as if its last leading edge had been
  refused. So the first trailing edge after an unmask is not accepted, and the
  next accepted edge of the tube is a leading one.
- A write that masks a tube with a leading edge accepted and its trailing edge
  not yet accepted drops that leading edge. Its pulse produces no word and is
  not counted. Correction drops the tube's held leading edge once no edge of the
  tube accepted before the mask is left to come, so it never waits for a
  trailing edge that the mask refuses.
- Pulses of the tube whose two edges were both accepted before the mask produce
  their words as usual.

========================================================= ======================
Pulse                                                     Result
========================================================= ======================
both edges before the mask                                one word
leading edge before the mask, trailing edge after it      no word, not counted
leading edge while masked                                 no word, not counted
leading edge while masked, trailing edge after the unmask no word, not counted
both edges after the unmask                               one word
========================================================= ======================

The mask can be written whether the partition runs or not, and a mask written
while the partition is stopped holds when it runs again. Stops, restarts and
partition resets keep it. A masked tube's synchronizers keep running, as every
tube's do.

Hit word
--------

========= ======= ===========================================================
Bits      Field   Value
========= ======= ===========================================================
31:26     tube    chip tube number, ``{part_id, local tube}``
25:8      time    ``(lead - walk[width] - t0[tube]) mod 2^18``
7:0       width   ``trail - lead``, saturated at 255
========= ======= ===========================================================

``lead`` and ``trail`` are the timestamps of the pulse's edges. A pulse longer
than 255 half cycles, however long, has width 255. ``walk[width]`` is entry
``width`` of the partition's walk table and ``t0[tube]`` is the tube's t0
register, both in half cycles and unsigned.

Spectra
-------

Each partition keeps the timestamps of its last four triggers, whether it
runs or not; a partition reset keeps them. A trigger stays
valid for 2^17 half cycles (65,536 core cycles) after it was seen, and all four
are invalid after reset, so a trigger is never matched again after the count
wraps and no hit is binned after reset until a trigger arrives.

The match is made against the store as it stands when the pulse reaches
correction. A trigger timestamped at or before the pulse's trailing edge is
always in it by then. While the readout buffer has room, a pulse reaches
correction within 2 us of its trailing edge. A pulse held back behind four
newer triggers can, however, find no match, and one held for longer than 2^17
half cycles is matched by the rule below against whatever the store then
holds. Each word is matched against the latest valid trigger whose timestamp
is at or before the pulse's leading edge, that is, the one with the least
``(lead - trig) mod 2^18`` below 2^17. A pulse with no such trigger adds one to
the partition's unmatched counter and is not binned. Otherwise

``d = (lead - walk[width] - trig - offset) mod 2^18``

where ``offset`` is the partition's window offset register. The pulse is binned
when ``d < 254``, in bin ``floor(d * 125 / 248)``, which gives 128 bins of
6.4 ns. Bins 62 and 124 receive one code each and every other bin two. The
spectrum uses the walk-corrected time before the t0 subtraction, so that it
shows the absolute t0. A count saturates at 65535. No increment is lost: the
spectra queue holds back the corrector when it is full.

A clear command for a tube sets its 128 bins to zero. Increments of that tube
that were issued before the command are lost, and those issued after it count
from zero, however close they come. An increment counts as issued when it
enters the spectra queue. A clear written while another is pending waits for
acknowledge until the first one ends (at most 64 core cycles). After a chip
reset both spectra SRAMs are cleared, which takes 512 core cycles; meanwhile
``idle_o`` is low, BIN reads and CLEAR writes wait, and binned hits queue.
Spectra keep filling while calibration is disabled, so a tube's spectrum
should be cleared before calibration is enabled again after a long pause.

Link
----

Each hit word is sent as eight four-bit beats, most significant nibble first.
Data and frame change within 1.5 ns of the falling edge of ``link_clk_o``
and are sampled by the receiver on its rising edge. ``link_frame_o`` is low on
the first beat of a word and high on the other seven. When there is no word to
send, and while ``clk_link_i`` has not yet run after a chip reset, data and
frame are low. Words follow each other with no idle beat while
the readout buffer holds words, which gives 12.5 M words/s.

The receiver keeps its beat count across a stop of the link clock. It starts a
candidate word on every beat with the frame bit low, and accepts the word when
it has sampled seven consecutive beats with the frame bit high after that
beat. A beat with the frame high and no candidate word is ignored.

The readout buffer commits a word on the rising edge of ``clk_link`` at which
the receiver samples its last beat. A word that is committed is never sent
again, and a word that is not committed is sent again whole. A monitor in the
core domain flags a stop of ``clk_link_i``. A stop of 11 core cycles or more
from one rising edge of ``clk_link_i`` to the next is flagged, and one of 8 or
fewer never. Every flagged stop sets ``STATUS[6]``, also one that falls in the
previous handshake. Once the clock returns, the flag is synchronized into
the link domain, and the serializer abandons the word in flight unless its
last beat has been committed, and starts it again from beat 1 (frame low). So
the receiver above sees every word exactly once, whatever the length of the
stop and wherever it falls in a word. A restart only sets the beat count back
to beat 1: the word, the next word already read and a read in flight are kept.
A commit and a restart on the same edge give the commit, and the next word then
starts at beat 1. A stop that falls while the previous flag is still being
acknowledged is merged into it, which is safe because the receiver keeps its
state. A stop of more than 8 and less than 11 core cycles may or may not
restart the word; either way the receiver sees it once.

Loss envelope
^^^^^^^^^^^^^

The link capacity (12.5 M words/s) equals the rated load (64 tubes at 195 kHz,
12.48 M hits/s), so a backlog drains only while the load is lower. No word is
lost while, in every interval T, the chip receives at most 6.24 M hits/s x T +
250 pulses (half the rated load, or 97.5 kHz per tube, with bursts of up to 250
pulses) and each tube at most 97.5 kHz x T + ``TUBE_DEPTH``/2 pulses (4 as
built), and while each link stop lasts at most 40 us and is followed by at
least 100 us of running link clock. A 40 us stop at that load leaves about
250 of the 512 words of the readout buffer in use. Beyond the envelope, words
are held back in the tube buffers, and pulses are dropped and counted there
once a tube buffer has fewer than two free entries. A word that has entered
the readout buffer is never lost. The merge grants a word only while at most
508 words are in use, since up to three words can be in flight, so with
arrivals spread out the buffer can stop at 509 to 511 words with
``STATUS[5]`` low. A word waits at most 100 us from its trailing edge to its
last beat while the load stays inside the envelope above.
The ``envelope`` run stops the link twice for 40 us, 100.4 us apart, at half
the rated load, and loses, duplicates and corrupts no word.

SPI
---

The slave works in mode 0 (SCK idles low, MOSI is sampled on the rising edge,
MISO changes on the falling edge), most significant bit first, in transfers of
exactly 32 bits. MOSI and select need 10 ns of setup and 5 ns of hold to the
rising edge of SCK, and MISO is valid 20 ns after the falling edge. Select must
stay high for at least 20 ns between transfers. A transfer of another length
is ignored and leaves the reply unchanged, so the next transfer shifts out the
reply to the last transfer of 32 bits.

=========== ==================================================================
MOSI bits   Field
=========== ==================================================================
31          1 for a write, 0 for a read
30:16       register address
15:0        write data, ignored on a read
=========== ==================================================================

MISO shifts out the reply to the previous transfer.

=========== ==================================================================
MISO bits   Field
=========== ==================================================================
31          1 when the previous transfer has completed, else 0
30:16       address of the previous transfer
15:0        read data of the previous read, or the data of the previous write
=========== ==================================================================

The core acts on a transfer once it sees select high. An overlong flag in the
SCK domain, which select does not reset, is set by a 33rd edge and cleared when
the 32nd edge of the next transfer writes the holding register, so a 33rd SCK edge marks
a transfer too long. Bit 31 of the reply is on MISO from the fall of select.
From the 32nd rising SCK edge of a transfer until the core has taken it, bit 31
reads 0, so it reads 1 only once that transfer has completed. Once bit 31 reads 1, the reply's other bits stay unchanged
until select rises.
A top-register access completes within 8 core cycles of select rising, and a
partition access within 1 us, so a reply is valid when select stays high for
1 us after a transfer. A write of ``CONTROL`` reaches the partitions' ``run_i``
within 5 core cycles of select rising. A transfer that ends while the
previous one is still in progress is ignored and its reply shows bit 31 low.
The first transfer after reset gets a reply of all zeros.

Registers
---------

Addresses with bit 14 low are top registers. Addresses with bit 14 high reach
partition ``address[13:12]`` at its register address ``address[11:0]``.
Unlisted addresses read 0 and ignore writes. Bits that a table does not list
read 0 and ignore writes.

Top registers
^^^^^^^^^^^^^

======= ============= ===== ======= ================================================
Address Name          Type  Reset   Function
======= ============= ===== ======= ================================================
0x0000  ``ID``        RO    0x1DC0  design identifier
0x0001  ``CONTROL``   RW    0       [3:0] run bit of each partition, [4] calibration enable
0x0002  ``STATUS``    RO    --      [3:0] idle of each partition, [4] readout buffer empty,
                                    [5] readout buffer holds 512 words, [6] link stop seen since last read,
                                    [7] fitter busy
0x0003  ``FIT_MIN``   RW    16384   least sum of a tube's bins for a fit
0x0004  ``FIT_COUNT`` RO    0       successful fits, modulo 2^16
0x0005  ``FIT_TUBE``  RO    0       [5:0] tube that the fitter works on
======= ============= ===== ======= ================================================

Partition registers
^^^^^^^^^^^^^^^^^^^

============= ============== ===== ======= =========================================
Address       Name           Type  Reset   Function
============= ============== ===== ======= =========================================
0x000-0x0FF   ``WALK[w]``    RW    --      walk value for width ``w``, half cycles
0x100-0x10F   ``T0[t]``      RW    0       t0 of local tube ``t``, half cycles
0x110         ``COMMAND``    WO    --      [0] partition reset
0x111         ``CLEAR``      RW    --      write: clear the spectrum of tube [3:0];
                                           read: [0] a clear is pending
0x112         ``OFFSET``     RW    0       window offset, half cycles
0x113         ``PSTATUS``    RO    --      [0] epoch, [1] idle (the register port
                                           itself left out), [2] run
0x114         ``UNMATCHED``  RO    0       binned-pulse misses for want of a trigger,
                                           saturating at 65535
0x115         ``TUBE_MASK``  RW    0       [15:0] bit ``t`` masks local tube ``t``
                                           (Tube mask), from release 1.4
0x120-0x12F   ``DROPPED[t]`` RO    0       pulses dropped at tube ``t``, saturating
                                           at 65535
0x800-0xFFF   ``BIN``        RO    0       spectrum count, tube [10:7], bin [6:0]
============= ============== ===== ======= =========================================

The walk table is an SRAM and is not reset. A write returns read data 0. Register accesses work whether the
partition runs or not, before its first run too.

Requests that meet
^^^^^^^^^^^^^^^^^^

- A walk write and a hit that reads the same entry: the hit uses either the old
  or the new value; the order is free.
- A t0 write and a word of that tube in correction: the word uses either value.
- A read of a bin while an increment of that bin is in flight: the read returns
  the count with or without that increment; the order is free.
- A clear and increments of the same tube: as given under Spectra.
- An SPI access and a fitter access to one partition: they are served one at a
  time, the SPI access first when both wait. A fitter write of ``T0`` and an
  SPI write of the same register: the later one served wins.
- Two run-bit changes within 16 core cycles: the last one holds.

Partition ports
---------------

==================== ====== =====================================================
Port                 Dir    Function
==================== ====== =====================================================
``clk``              in     core clock branch
``rst_n``            in     reset, asserted asynchronously, resynchronized inside
``tube_i[15:0]``     in     tubes, asynchronous
``trig_i``           in     trigger, asynchronous
``part_id_i[1:0]``   in     partition number, static
``run_i``            in     capture accepts edges while high
``idle_o``           out    high when no edge, word or access is in the partition
``hit_valid_o``      out    a hit word is offered
``hit_data_o``       out    [31:0] hit word
``hit_ready_i``      in     the word is taken in a cycle with valid and ready high
``reg_req_i``        in     register request, held until acknowledged
``reg_we_i``         in     1 for a write
``reg_addr_i``       in     [11:0] register address
``reg_wdata_i``      in     [15:0] write data
``reg_ack_o``        out    one-cycle acknowledge; read data is valid with it
``reg_rdata_o``      out    [15:0] read data
``test_mode_i``      in     test mode
``scan_en_i``        in     scan enable
``scan_in_i``        in     [3:0] scan inputs
``scan_out_o``       out    [3:0] scan outputs
==================== ====== =====================================================

A register request holds ``reg_req_i``, ``reg_we_i``, ``reg_addr_i`` and
``reg_wdata_i`` until the cycle in which ``reg_ack_o`` is high, and drops
``reg_req_i`` or starts the next request in the cycle after it. ``hit_valid_o``
and ``hit_data_o`` hold until the word is taken, and stay valid across a stop
of the partition.

Run, stop and restart
---------------------

``run_i`` of partition ``p`` is bit ``p`` of ``CONTROL``. It decides only
whether capture accepts edges. Clearing it stops
acceptance and toggles the partition's epoch, and the edges already accepted
drain to words. At the partition pins, an edge 4 core cycles or more before a
change of ``run_i`` is handled under the old value, and one 16 core cycles or
more after it under the new value. At the chip pins,
a pulse whose leading edge comes 24 core cycles or more after ``spi_cs_n_i``
rises at the end of the write that sets the run bit is accepted, and one whose
leading edge comes 24 core cycles or more after the write that clears it is not.
Pulses with an edge inside either window of 24 core cycles may or may not
produce a word, but never a wrong one.

In the RTL, ``run_i`` is the output of the ``CONTROL`` register, which is
written 3 to 4 core cycles after select rises (toggle synchronizer, command and
write). Capture registers it once (``running``), and the assertion
``restart_bound`` holds this delay to one cycle. The two synchronizer flops of
the sampler overlap that cycle, so an edge that reaches the partition pin at
the write itself is already accepted. After a stop, the wait until the
partition is idle is what makes a partition reset and writes of ``WALK``,
``T0``, ``OFFSET`` and ``CLEAR`` meet no edge, word or increment in flight.

Pulses across a stop or a restart
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Outside the windows of 24 core cycles, the rules of Edge capture give the
following results for a pulse that straddles a stop or a restart.

=============================================== ===============================
Pulse                                           Result
=============================================== ===============================
both edges accepted before the stop             one word, sent after the stop
leading edge accepted before the stop,          no word, not counted
trailing edge after it
leading edge while stopped                      no word, not counted, and its
                                                trailing edge is refused
leading edge while stopped, trailing edge       no word, not counted
after the restart
=============================================== ===============================

``restart`` places pulses across every stop and restart on all tubes of the
partition, and ``envelope`` stops and restarts each partition under load. In
the envelope run 20 of 1,679 pulses went without a word, each of them one of
the cases above or a pulse with an edge inside a window (Stop and restart
inside the loss envelope).

Where each bound is exercised
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The table names, for each step of Restart sequence, the runs of the chip
testbench (``+test=NAME +seed=1``) that measure or exercise its count.
``sim-restart`` is the same bench on the RTL with a monitor in every
partition's capture. Times in the table are in core cycles.

=============== ===============================================================
Step            Runs
=============== ===============================================================
Partition 1     ``restart`` and ``envelope``, in which a word from a pulse led
                after the bound fails the run
Partition 2     ``restart``, and ``link_rate``, in which a stopped partition
                holds its word while the link is stopped
Partition 3     ``idle``, which reads ``STATUS[7]`` as 0 with calibration off
                (no run waits for it)
Partition 4     ``restart`` (``T0`` and ``WALK`` written while stopped),
                ``resets`` and ``burst``
Partition 5     ``sim-restart`` on ``envelope`` and ``restart``, which measures
                1 of 16 cycles at every start and restart. On ``restart`` its
                probes, 25.5 cycles after select, are first accepted 23 to 24
                cycles after the run bit.
Partition 6     ``restart``
Link 1          ``link_rate`` and ``burst``
Link 2          ``link_stops`` and ``resets``, with stops of 8 cycles and
                1.5 ns, and of 25 ns
Link 3          ``link_stops``, with a stop in each of the 8 beats, before and
                after its sampling
Link 4          ``link_rate`` and ``envelope``
Chip reset 1    ``resets``, with resets of 40 ns alone and with a partition
                reset, a cut transfer and a link stop
Chip reset 2    ``resets`` and ``reset_sweep``
Chip reset 3    ``resets``, with a transfer in the first core cycle, and
                ``reset_sweep``, with resets 0 to 15 cycles into a write
Chip reset 4    ``spectrum``
Chip reset 5    ``resets`` and ``reset_sweep``, which require pulses after each
                restart
=============== ===============================================================

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Reset
     - Minimum length
     - Effect
   * - chip (``rst_n_i``)
     - 40 ns, and 3 cycles of ``clk_link_i`` when it runs
     - every register of every domain; partitions stopped, epoch 0, counters
       and registers at reset values, readout buffer empty
   * - partition (``COMMAND[0]``)
     - one register write
     - that partition's tube buffers, pipelines, pairing state,
       leading-accepted flags, age counters, spectra queue and counters of
       dropped and unmatched pulses; the coarse count, epoch, t0, offset, walk
       table, trigger store and spectra are kept
   * - link restart
     - a stop of ``clk_link_i`` of 11 core cycles or more
     - the serializer's beat state only; the readout buffer and its pointers
       are kept
   * - SPI (``spi_cs_n_i`` high)
     - 20 ns
     - the slave's shift register and bit count; a transfer in progress is
       abandoned

No port accepts a transfer while the logic behind it is in reset: during a
chip reset the SPI slave ignores transfers and no partition accepts edges, and
during a partition reset its ``hit_valid_o`` is low and register requests wait
for acknowledge until the reset ends, four core cycles after the write. A
partition reset stops neither a spectrum clear in progress nor the clearing of
both spectra after a chip reset; both run to their end. A transfer that starts
in the first cycle after a reset ends is served normally.
At the tube and trigger pins, a change first sampled less than one core cycle
after the partition leaves a chip reset makes no edge, and the pin starts at
its new level. The partition leaves reset on the second rising edge of ``clk``
after ``rst_n`` rises, and on the fifth rising edge of ``clk_core_i`` after
``rst_n_i`` rises (Restart sequence, Chip reset).
After a chip reset every partition is stopped, so no edge is accepted until a
run bit is set.
Words not yet sent when a chip reset empties the readout buffer are lost. The
walk table is not reset (Partition registers) and needs to be written again
only after a power-up.

Fitter
------

While calibration is enabled, the fitter works through tubes 0 to 63 in turn
and starts again at 0. For each tube it reads the partition's ``OFFSET`` and
the tube's 128 bins. Each count is weighted by its bin's width, ``n = 2c`` for
bins 62 and 124 and ``n = c`` for the others. When the sum of the counts is
below ``FIT_MIN`` the tube is left as it is. Otherwise the plateau ``P`` is the
largest ``n``, and ``b`` is the first bin with ``2n >= P``. The fitter writes

``t0 = (offset + first_code(b) + f) mod 2^16``

where ``first_code(b)`` is the least ``d`` that falls into bin ``b``, and ``f``
is 1 when bin ``b`` has two codes, ``b > 0`` and
``2 (P/2 - n[b-1]) >= n[b] - n[b-1]`` (with ``P/2`` rounded down), else 0.
It then clears the tube's spectrum and counts the fit. The fitter reads
``OFFSET`` and the 128 bins, and for a fit reads bins 0 to ``b`` a second time;
counts that changed between the passes are taken as read in the second pass,
and a tube with no bin at half the plateau in that pass is left as it is.
Disabling calibration abandons the tube at its next read (a started ``T0``
write still goes on to its clear and is counted), and enabling it again
resumes at that tube. ``FIT_MIN`` is to be set so that a fit comes well before
any bin can reach 65535.

The t0 accuracy is stated for a steady drift spectrum: over successive fits of
one tube, each of a spectrum of ``FIT_MIN`` counts, the fitted t0 has a
standard deviation of at most half a half cycle (1.61 ns). The reset value of
``FIT_MIN`` meets it. At 1024 counts the plateau is the largest of noisy bins,
and the standard deviation is about one half cycle.
