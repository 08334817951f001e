Restart sequence
================

A partition is stopped and restarted by its run bit, ``CONTROL[p]`` at address
0x0001, written over SPI. The link needs no register access, because the chip
restarts it by itself when ``clk_link_i`` returns, and a chip reset is the
``rst_n_i`` pin. Partition ``p`` has its registers at SPI address
``0x4000 + 0x1000 * p`` plus the register address (``PSTATUS`` of partition 2
is 0x6113). The reply to a read comes in the next transfer. Times are in core
cycles of 6.451 ns. The last column names the testbench run (``+test=NAME
+seed=1``) that measured or exercised each count, and ``sim-restart`` is the
same bench on the RTL with a monitor in every partition's capture.

Partition
---------

.. list-table::
   :header-rows: 1
   :widths: 6 30 44 20

   * - Step
     - Register access
     - Wait, bound
     - Run
   * - 1
     - read ``CONTROL``, then write it with bit ``p`` cleared and the other bits unchanged
     - A leading edge that reaches the pins 24 cycles or more after ``spi_cs_n_i`` rises at the end of the write is not accepted. The run bit reaches the partitions 3 to 4 cycles after select rises.
     - ``restart``, ``envelope``: a word from such a pulse fails the run
   * - 2
     - read ``STATUS`` until bit ``p`` (idle) is 1, or ``PSTATUS[1]`` of the partition
     - The accepted edges drain to words and the merge takes the last one. While the readout buffer has room this takes about 2 us at most (16 tubes of 8 entries, the merge serving four partitions), an estimate, and behind a full buffer it waits for the link.
     - ``restart``, ``link_rate`` (a stopped partition holds its word while the link is stopped)
   * - 3
     - to change the partition's t0 by hand, also clear ``CONTROL[4]`` and wait
     - ``STATUS[7]`` (fitter busy) reads 0.
     - ``idle`` reads it 0 with calibration off; no run waits for it
   * - 4
     - touch the stopped partition: ``COMMAND[0]`` (partition reset), ``WALK``, ``T0``, ``OFFSET``, ``CLEAR``
     - A partition reset holds register requests for 4 cycles after the write.
     - ``restart`` (T0 and WALK while stopped), ``resets``, ``burst``
   * - 5
     - read ``CONTROL``, then write it with bit ``p`` set
     - Capture accepts 1 cycle after the run bit reaches the partition, against the bound of 16 cycles. At the chip pins, a leading edge 24 cycles (155 ns) or more after ``spi_cs_n_i`` rises is accepted.
     - ``sim-restart`` on ``envelope`` and ``restart``: 1 of 16 at every start and restart; ``restart``: probes 25.5 cycles after select, accepted 23 to 24 cycles after the run bit
   * - 6
     - optionally read ``PSTATUS``
     - ``PSTATUS[2]`` (run) is 1, and the epoch bit has toggled once for each stop.
     - ``restart``

Register accesses to a partition work whether it runs or not. Step 2 is what
makes the changes of step 4 meet no edge, word or increment in flight. Two
changes of one run bit within 16 cycles leave the last one in force. In the
RTL the run bit is the ``CONTROL`` register's own output, written 3 to 4 cycles
after select rises (toggle synchronizer, command and write), and capture
registers it once (``running``), which the assertion ``restart_bound`` holds to
one cycle. The sampler's two synchronizer flops overlap that cycle, so an edge
at the partition pin at the write itself is already accepted.

Pulses that straddle a stop or a restart
----------------------------------------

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
an edge within 24 cycles after the end of       a word or none, never a wrong
either write, at the chip pins                  word
leading edge after the restart bound            accepted under the rules of
                                                Interface, Edge capture
=============================================== ===============================

``restart`` places pulses across every stop and restart on all tubes of the
partition, and ``envelope`` stops and restarts each partition under load. In
the envelope run 20 of 1,679 pulses went without a word, each of them one of
the cases above (Stop and restart inside the loss envelope).

Link
----

.. list-table::
   :header-rows: 1
   :widths: 6 30 44 20

   * - Step
     - Event
     - What follows
     - Run
   * - 1
     - ``clk_link_i`` stops
     - No beat is sent. The merge keeps filling the readout buffer until 508 words are in use, and words then wait in the tube buffers.
     - ``link_rate``, ``burst``
   * - 2
     - the stop passes 8 core cycles
     - The link monitor flags it (its heartbeat unchanged for 9 core cycles) ``STATUS[6]``.
     - ``link_stops`` and ``resets``: stops of 8 cycles and 1.5 ns, and of 25 ns
   * - 3
     - ``clk_link_i`` returns
     - On the first edges the word in flight either completes and is committed, or is sent again whole from beat 1 (frame low), on the link edge at which the synchronized flag arrives. Words then follow with no gap until the backlog drains.
     - ``link_stops``: a stop in each of the 8 beats, before and after its sampling
   * - 4
     - read ``STATUS``
     - Bit 6 shows that a stop was seen and is cleared by the read. Bit 5 is 1 only while the readout buffer holds 512 words, so a buffer that the merge has stopped filling at 509 to 511 words reads 0.
     - ``link_rate``, ``envelope``

The receiver keeps its beat state over the stop and accepts a word after seven
high frame beats that follow a low one (Interface, Link), so it sees every word
exactly once. No word is lost while the load and the stops stay inside
Interface, Link, Loss envelope: half the rated load, stops of 40 us at most,
and 100 us of running clock after each. The envelope run stops the link twice
for 40 us, 100.4 us apart, at that load, and loses, duplicates and corrupts no
word.

Chip reset
----------

.. list-table::
   :header-rows: 1
   :widths: 6 30 44 20

   * - Step
     - Action
     - Wait, bound
     - Run
   * - 1
     - hold ``rst_n_i`` low
     - 40 ns at least, and 3 cycles of ``clk_link_i`` while it runs. Every register is reset at once, and no transfer or edge is accepted.
     - ``resets``: 40 ns, alone and with a partition reset, a cut transfer and a link stop
   * - 2
     - release ``rst_n_i`` with ``clk_core_i`` running
     - The core domain leaves reset on the 2nd rising edge of ``clk_core_i``, the partitions 3 edges later (one flop at the top and their own two), all four on the same edge. The link domain leaves reset on its own 2nd edge, whenever ``clk_link_i`` runs.
     - ``resets``, ``reset_sweep``
   * - 3
     - first SPI transfer
     - It may start in the first core cycle after release and gets a reply of all zeros. A write that a reset meets is lost.
     - ``resets``: a transfer in the first core cycle; ``reset_sweep``: resets 0 to 15 cycles into a write
   * - 4
     - wait before ``BIN`` reads and ``CLEAR`` writes
     - Both spectra SRAMs are cleared, 512 core cycles, during which they wait for acknowledge.
     - ``spectrum``
   * - 5
     - write ``CONTROL`` with the run bits, as in step 5 of Partition
     - Every partition is stopped after reset, so no edge is accepted until this write.
     - ``resets``, ``reset_sweep``: pulses after each restart are required

A chip reset clears the readout buffer, so words not yet sent are lost, and
sets ``T0``, ``OFFSET`` and the top registers to their reset values. The walk
tables are SRAMs and are not reset, so they must be written again only after a
power-up.
