Restart sequence
================

A partition is stopped and restarted by its run bit, ``CONTROL[p]`` at address
0x0001, written over SPI. The link needs no register access, because the chip
restarts it by itself when ``clk_link_i`` returns. Partition ``p`` has its
registers at SPI address ``0x4000 + 0x1000 * p`` plus the register address
(``PSTATUS`` of partition 2 is 0x6113). The reply to a read comes in the next
transfer. Times are in core cycles of 6.451 ns.

Partition
---------

==== ============================================ =============================
Step Register access                              Wait, bound
==== ============================================ =============================
1    read ``CONTROL``, then write it with bit     A leading edge that reaches
     ``p`` cleared and the other bits unchanged   the pins 24 cycles or more
                                                  after ``spi_cs_n_i`` rises at
                                                  the end of the write is not
                                                  accepted.
2    read ``STATUS`` until bit ``p`` (idle) is    The accepted edges drain to
     1, or ``PSTATUS[1]`` of the partition        words and the merge takes the
                                                  last one. While the readout
                                                  buffer has room this takes
                                                  about 2 us at most (16 tubes
                                                  of 8 entries, the merge
                                                  serving four partitions),
                                                  and behind a full buffer it
                                                  waits for the link.
3    to change the partition's t0 by hand, also   ``STATUS[7]`` (fitter busy)
     clear ``CONTROL[4]`` and wait                reads 0.
4    touch the stopped partition: ``COMMAND[0]``  A partition reset holds
     (partition reset), ``WALK``, ``T0``,         register requests for 4
     ``OFFSET``, ``CLEAR``                        cycles after the write.
5    read ``CONTROL``, then write it with bit     An edge at the partition pins
     ``p`` set                                    16 cycles or more after the
                                                  control write in the core
                                                  domain is accepted. At the
                                                  chip pins, a leading edge 24
                                                  cycles (155 ns) or more after
                                                  ``spi_cs_n_i`` rises is
                                                  accepted.
6    optionally read ``PSTATUS``                  ``PSTATUS[2]`` (run) is 1, and
                                                  the epoch bit has toggled once
                                                  for each stop.
==== ============================================ =============================

Register accesses to a partition work whether it runs or not. Step 2 is what
makes the changes of step 4 meet no edge, word or increment in flight. Two
changes of one run bit within 16 cycles leave the last one in force.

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

Link
----

==== =================================== =====================================
Step Event                               What follows
==== =================================== =====================================
1    ``clk_link_i`` stops                No beat is sent. The merge keeps
                                         filling the readout buffer until
                                         508 words are in use, and words
                                         then wait in the tube buffers.
2    the stop passes 8 core cycles       The link monitor flags it and sets
                                         ``STATUS[6]``.
3    ``clk_link_i`` returns              On the first edges the word in flight
                                         either completes and is committed,
                                         or is sent again whole from beat 1
                                         (frame low). Words then follow with
                                         no gap until the backlog drains.
4    read ``STATUS``                     Bit 6 shows that a stop was seen and
                                         is cleared by the read. Bit 5 is 1
                                         only while the readout buffer holds
                                         512 words, so a buffer that the
                                         merge has stopped filling at 509 to
                                         511 words reads 0.
==== =================================== =====================================

The receiver keeps its beat state over the stop and accepts a word after seven
high frame beats that follow a low one (Interface, Link), so it sees every word
exactly once. No word is lost while the load and the stops stay inside
Interface, Link, Loss envelope: half the rated load, stops of 40 us at most,
and 100 us of running clock after each.
