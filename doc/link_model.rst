Link model
==========

The ordering and replay rules of the link (Interface, Link) are model-checked
with two Murphi models in ``model/``. Both hold the readout buffer, the
serializer with its commit of the read pointer, the stop monitor with its flag
and acknowledge, and the receiver. Every word written into the buffer carries
a ghost sequence number, and every beat on the wire carries the sequence
number and the index of its word, so that the receiver can tell a lost,
repeated or mixed word. ``model/run.sh`` builds each model with Rumur, compiles
the generated C with ``cc -O2 -mcx16`` and runs it, with the results in
``build/model/``.

Message model
-------------

``model/link_message.m`` treats the stop handshake as four messages on two
ordered channels. The monitor sends ``flag_set`` when a stop times out and
``flag_clear`` when it sees ``ack_set``, and the serializer answers each with
``ack_set`` or ``ack_clear``. A message is taken at any later edge of
``clk_link`` or any later core step, which covers every synchronizer delay. A
message that the state of its receiver does not expect is an error, and so is
a beat with the frame high that reaches a receiver with no candidate word. The
serializer loads the word at the committed read pointer directly and sees the
write pointer at once, so the model leaves the read pipeline to the cycle
model. The root gate of the link domain is also left to
the cycle model, because a message here may already wait any number of edges.

Cycle model
-----------

``model/link_cycle.m`` has one rule for a rising edge of ``clk_link``, one for
an edge of ``clk_core`` and one for a write. The two clocks are interleaved
freely, so any ratio of their frequencies is covered. The receiver and the
link island see every rising edge. The rest of the link domain sees only the
edges that the root gate passes, and its enable is taken from the state before
the edge.

==================================== ========================================================
Link-domain state                    Function
==================================== ========================================================
``wptr_sync1``, ``wptr_sync2``       write pointer, two synchronizer flops
``fptr``                             fetch pointer, the next address to read
``read_busy``, ``read_seq``          read in flight, address clocked into the SRAM
``next_valid``, ``next_seq``         SRAM output register, holding the next word
``word_valid``, ``word_seq``         word register, held whole while the word is sent
``beat``                             beat counter, which with the word register drives the wire
``rptr``                             committed read pointer
``flag_sync1``, ``flag_sync2``       stop flag, two synchronizer flops
``ack``                              acknowledge of the flag
``wake_sync1``, ``wake_sync2``       wake, two synchronizer flops in the island, ungated
==================================== ========================================================

The root gate passes an edge while ``wake_sync2`` is high or the serializer is
busy, that is, while a word is in the word or next-word register, a read is in
flight, the fetch pointer is below the synchronized write pointer, or
``flag_sync2`` differs from ``ack``.

The core domain holds the write pointer, the committed pointer through two
flops (``rptr_sync1``, ``rptr_sync2``), the flag and the acknowledge through
two flops, and the wake flop. The wake is set on each core edge while the
write pointer differs from ``rptr_sync2`` or the flag differs from
``ack_sync2``. A write needs a free slot by the synchronized committed pointer.

On each link edge the receiver samples the beat on the wire. When that beat
is the last of its word, the read pointer is committed on the same edge. The
restart condition is ``flag_sync2`` high with ``ack`` low. It raises ``ack``
and sets the beat counter back to beat 1 unless the same edge commits, in
which case the next word starts at beat 1 as usual. ``ack`` falls when
``flag_sync2`` is low. When the word is committed, or when the serializer is
idle, the next-word register is loaded into the word register. A read is
issued when no read is in flight, the next-word register is free after this
edge and the fetch pointer is below the synchronized write pointer. Its data
reaches the next-word register on the following edge. A word written into an
empty buffer while the gate is open therefore leaves as beat 1 on the fifth
link edge after the write, and on the seventh after the wake is set when the
gate is closed. A word that is in the buffer when its predecessor is loaded
follows it with no idle beat. These are the only stalls, and there is no
bypass.

The monitor may time out while the clock is stopped or up to one link edge
after it returns, to allow for its own view of the link clock. It raises the
flag only while the flag and the synchronized acknowledge are both low, and
clears the flag when it sees the acknowledge. The first flag flop may resolve
one edge late. The restart therefore lands on the third to fifth passed link
edge after the clock returns. A stop that is not flagged, or that falls inside
a busy handshake, gets no restart. The heartbeat is taken from the ungated
clock, so a closed gate alone never lets the monitor time out.

Properties
----------

Both models check the following, and ``model/run.sh`` fails on any error:

- every accepted word is the next in write order and its beats come from that
  word alone, so no word is lost, repeated or corrupted;
- the committed read pointer equals the count of accepted words in every
  state, so a commit and an acceptance happen on the same edge;
- the read pointers never pass the write pointer, the buffer never holds more
  than its depth, and no write lands in a slot that is not yet committed (a
  committed slot is undefined, so a read of it is also an error);
- every word can still be accepted from every reachable state (a liveness
  property), and no state is without a successor.

The cycle model adds the following checks:

- while the buffer holds a word, a word is accepted within
  ``6 + B + r (B - 1)`` running link edges, where ``B`` is the beat count and
  ``r`` the number of flagged stops in that time, which is 14 plus 7 per
  flagged stop at eight beats; behind a closed gate the edges count from the
  core edge that sets the wake, and the two edges over the limit without the
  gate are the wake's synchronizer (``4 + B + r (B - 1)`` fails at eight
  beats);
- a word that followed its predecessor into the buffer in time leaves with no
  idle beat, and a read never overwrites the next-word register;
- the root gate never holds back an edge while a word is in the word register;
- the monitor raises the flag only after a stop of the link clock;
- every flag can still be acknowledged from every reachable state (a liveness
  property), so a closed gate never holds the handshake.

Each run must also reach every collision that the models name as a cover
property: a stop between the launch and the sampling of the last beat, a stop
after beat 1, a stop inside a busy handshake, a stop left unflagged, a restart
on the commit edge, on beat 1, in the middle of a word, while idle and with a
read in flight, words back to back, a late synchronizer, a write held by the
synchronized read pointer, and, with the gate closed, a write, a stop, a
raised flag and a wake, and a stop on the last beat of a word as the gate
closes.

Sizes
-----

The models run at the least size at which requests collide. The buffer is two
words deep and four words are written, so every slot is used twice and the
buffer is full while one word is sent and the next is held. The cycle model
has two stops and the message model three, enough for a second stop inside the
handshake of the first.

A word has three beats instead of eight. What happens at a stop or a restart
depends only on whether it falls on beat 1, on a middle beat or on the edge
that samples the last beat, and on whether a read is in flight. Three is the
least beat count with a middle beat, and the two-cycle read is hidden behind
three beats as it is behind eight. Every middle beat behaves alike, so the
cases are the same. Both models are also run at eight beats with a buffer of
three words, six words written and three or four stops, and the four
counterexamples below were found at eight beats as well (a separate run of
the same variants with ``BEATS=8``, not part of ``model/run.sh``).

The models leave out the chip reset, which empties the buffer by definition,
the Gray coding of the pointers (a synchronized pointer is the old or the new
count), the monitor's count of core cycles (a stop is flagged or not, at
random), the forwarded clock's half cycle and the pad timing, the data nibbles
(the ghost numbers stand for them), the merge, the serializer's and the read
side's own clock gates, which sit behind the root gate with a subset of its
terms, the idle check of data and frame in the root gate's enable, which the
word register's term already covers, and the stop bit in ``STATUS``.

Results
-------

Measured with Rumur 2025.02.02 on four threads, each run well inside the five
minutes allowed.

============== ============================================== ========== =========
Run            Size                                           States     Time
============== ============================================== ========== =========
message        depth 2, 4 words, 3 stops, 3 beats             1,130      0.01 s
message_full   depth 3, 6 words, 4 stops, 8 beats             7,292      0.03 s
cycle          depth 2, 4 words, 2 stops, 3 beats             108,602    0.76 s
cycle_full     depth 3, 6 words, 3 stops, 8 beats             3,530,009  34.4 s
============== ============================================== ========== =========

Rules
-----

Each rule of the link was also left out in turn, and ``model/run.sh`` checks
that the model then fails with the expected counterexample, on one thread so
that the trace is the shortest. The cases are kept in Link model cases for
the chip testbench.

========================= ======================================= ================================= =========
Rule left out             Run                                     First error                       States
========================= ======================================= ================================= =========
receiver keeps its state  ``message_receiver_resets``             commit matches acceptance         206
receiver keeps its state  ``cycle_receiver_resets``               word accepted out of order        8,481
commit before restart     ``message_restart_first``               commit matches acceptance         168
commit before restart     ``cycle_restart_first``                 word accepted out of order        5,340
flag only when idle       ``message_flag_when_busy``              acknowledge removed while the     285
                                                                  flag is raised
restart keeps the words   ``cycle_restart_flush``                 word accepted out of order        4,616
heartbeat ungated         ``cycle_heartbeat_gated``               stop flagged on an idle link      10
stop request in the wake  ``cycle_wake_without_stop``             every flag acknowledged           104,561
gate held by the word     ``cycle_gate_without_word``             gate closed inside a word         6,073
========================= ======================================= ================================= =========

The first two cycle variants run without the invariant that ties commits to
acceptances, to show that the end-to-end check alone finds them.

The link therefore works under these rules:

- the receiver keeps its candidate word and beat count across every stop,
  and a beat with the frame low starts a new candidate in place of the old;
- the read pointer is committed on the edge at which the last beat is
  sampled, and that commit takes priority over a restart on the same edge;
- a restart sets the beat counter back to beat 1 and nothing else, so the
  word register is not shifted and is kept, with the next-word register, the
  read in flight and the fetch pointer;
- the serializer restarts once per flag, raises the acknowledge with the
  restart and lowers it when the synchronized flag is low;
- the monitor raises the flag only while the flag and the synchronized
  acknowledge are low, and a stop inside a busy handshake is merged into it;
- the write side frees a slot only by the synchronized committed pointer;
- the monitor's heartbeat is clocked ahead of the root gate;
- the wake stays high while the flag differs from the synchronized
  acknowledge, as well as while the buffer holds a word;
- the root gate stays open while a word is in the word register.

Unit testbench
--------------

The gate's cases are tested on the RTL by ``tests/link/link_gate_tb.sv``
(``make sim-link``, part of ``make sim-units``). It drives the readout buffer,
the serializer, the monitor and the link island with ``clk_core`` at 155 MHz
and ``clk_link`` at 100 MHz from independent sources, writes words as the
merge does and receives them as in Interface, Link. Every word must be
received once and in order, at every link edge the gate must pass the edge
while a word is in the word register or data and frame are not idle, and the
forwarded clock must follow ``clk_link_i`` with its polarity.

================================= ================================================
Run                               Check
================================= ================================================
idle link                         no gated edge and no stop flagged in 3 us
first word behind a closed gate   beat 1 sampled within 11 link cycles of the
                                  write
word as the gate closes           a second word written 0 to 23 core cycles
                                  after the first one's commit
queued words                      12 words accepted 8 link cycles apart
drained stop                      a 250 ns stop with the gate closed is flagged
                                  and acknowledged within 40 link cycles of the
                                  return
stop around the end of a word     the same for a stop 0 to 13 link edges after
                                  the word's load, with the clock held high and
                                  held low
stop inside a queued word         the cut word is sent again and received once
write during a stop               a word written while an idle link is stopped
================================= ================================================

Every run ends with the buffer empty, the handshake idle, the wake low and
the gate closed for 20 link cycles. A stop flag while the link clock runs is
an error.

