Restart sequence
================

A partition is stopped and restarted by its run bit, ``CONTROL[p]`` at address
0x0001, written over SPI. The link needs no register access, because the chip
restarts it by itself when ``clk_link_i`` returns, and a chip reset is the
``rst_n_i`` pin. Partition ``p`` has its registers at SPI address
``0x4000 + 0x1000 * p`` plus the register address (``PSTATUS`` of partition 2
is 0x6113). The reply to a read comes in the next transfer. Times are in core
cycles of 6.451 ns. The rules behind the steps, the pulses that straddle a stop
or a restart and the testbench run behind each count are given in Interface,
Run, stop and restart.

Partition
---------

.. csv-table::
   :header: Step, Access or event, Wait and bound
   :widths: 6 38 56

   1, "read ``CONTROL``, then write it with bit ``p`` cleared and the other bits unchanged", "The run bit reaches the partitions 3 to 4 cycles after ``spi_cs_n_i`` rises at the end of the write. A leading edge that reaches the pins 24 cycles or more after select rises is not accepted."
   2, "read ``STATUS`` until bit ``p`` (idle) is 1, or ``PSTATUS[1]`` of the partition", "The accepted edges drain to words and the merge takes the last one. While the readout buffer has room this takes at most 2 us. Behind a full buffer it waits for the link."
   3, "to change the partition's t0 by hand, also clear ``CONTROL[4]``", "Wait until ``STATUS[7]`` (fitter busy) reads 0."
   4, "touch the stopped partition: ``COMMAND[0]`` (partition reset), ``WALK``, ``T0``, ``OFFSET``, ``CLEAR``", "A partition reset holds register requests for 4 cycles after the write."
   5, "read ``CONTROL``, then write it with bit ``p`` set", "Capture accepts 1 cycle after the run bit reaches the partition, against the bound of 16 cycles. At the pins, a leading edge 24 cycles (155 ns) or more after ``spi_cs_n_i`` rises is accepted."
   6, "optionally read ``PSTATUS``", "``PSTATUS[2]`` (run) is 1, and the epoch bit has toggled once for each stop."

Link
----

.. csv-table::
   :header: Step, Access or event, Wait and bound
   :widths: 6 38 56

   1, "``clk_link_i`` stops", "No beat is sent. The merge keeps filling the readout buffer until 508 words are in use, and words then wait in the tube buffers."
   2, "the stop reaches 11 core cycles from the last rising edge of ``clk_link_i``", "The link monitor flags it in ``STATUS[6]`` (its heartbeat unchanged for 9 core cycles). A stop of 8 core cycles or fewer is never flagged, and a stop in the previous handshake sets ``STATUS[6]`` too. The heartbeat runs ahead of the link's root gate, so an idle link whose clock runs raises no stop."
   3, "``clk_link_i`` returns", "On the link edge at which the synchronized flag arrives, the 3rd to 5th after the clock returns, the word in flight either completes and is committed or is sent again whole from beat 1 (frame low). When the link was idle and its root gate closed, the stop request opens the gate through the wake's two synchronizer flops, and the restart lands up to two link edges later. Words then follow with no gap until the backlog drains."
   4, "read ``STATUS``", "Bit 6 shows that a stop was seen and is cleared by the read. Bit 5 is 1 only while the readout buffer holds 512 words and reads 0 for a buffer that the merge has stopped filling at 509 to 511 words."

No word is lost while the load and the stops stay inside Interface, Link,
Loss envelope.

Chip reset
----------

.. csv-table::
   :header: Step, Access or event, Wait and bound
   :widths: 6 38 56

   1, "hold ``rst_n_i`` low", "40 ns at least, and 3 cycles of ``clk_link_i`` while it runs. Every register is reset at once, and no transfer or edge is accepted."
   2, "release ``rst_n_i`` with ``clk_core_i`` running", "The core domain leaves reset on the 2nd rising edge of ``clk_core_i`` and the partitions 3 edges later (one flop at the top and two in the partition), all four on the same edge. The link domain leaves reset on the 2nd edge of ``clk_link_i``, whenever that clock runs."
   3, "first SPI transfer", "It may start in the first core cycle after release and gets a reply of all zeros. A write that a reset meets is lost."
   4, "wait before ``BIN`` reads and ``CLEAR`` writes", "Both spectra SRAMs are cleared in 512 core cycles, during which these accesses wait for acknowledge."
   5, "write ``CONTROL`` with the run bits, as in step 5 of Partition", "Every partition is stopped after reset, so no edge is accepted until this write."

What a chip reset clears and what it keeps is given in Interface, Resets.
