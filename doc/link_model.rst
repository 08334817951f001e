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
model.

Cycle model
-----------

``model/link_cycle.m`` has one rule for a rising edge of ``clk_link``, one for
an edge of ``clk_core`` and one for a write. The two clocks are interleaved
freely, so any ratio of their frequencies is covered.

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
==================================== ========================================================

The core domain holds the write pointer, the committed pointer through two
flops (``rptr_sync1``, ``rptr_sync2``), the flag and the acknowledge through
two flops. A write needs a free slot by the synchronized committed pointer.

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
empty buffer therefore leaves as beat 1 on the fifth link edge after the
write, and a word that is in the buffer when its predecessor is loaded follows
it with no idle beat. These are the only stalls, and there is no bypass.

The monitor may time out while the clock is stopped or up to one link edge
after it returns, to allow for its own view of the link clock. It raises the
flag only while the flag and the synchronized acknowledge are both low, and
clears the flag when it sees the acknowledge. The first flag flop may resolve
one edge late. The restart therefore lands on the third to fifth link edge
after the clock returns. A stop that is not flagged, or that falls inside a
busy handshake, gets no restart.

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

The cycle model adds three checks. While the buffer holds a word, a word is
accepted within ``4 + B + r (B - 1)`` running link edges, where ``B`` is the
beat count and ``r`` the number of flagged stops in that time, which is 12 plus
7 per flagged stop at eight beats. The limit is tight at ``r`` up to 2. A word
that followed its predecessor into the buffer in time leaves with no idle beat,
and a read never overwrites the next-word register.

Each run must also reach every collision that the models name as a cover
property: a stop between the launch and the sampling of the last beat, a stop
after beat 1, a stop inside a busy handshake, a stop left unflagged, a restart
on the commit edge, on beat 1, in the middle of a word, while idle and with a
read in flight, words back to back, a late synchronizer and a write held by
the synchronized read pointer.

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
(the ghost numbers stand for them), the merge, the clock gate of the
serializer and the stop bit in ``STATUS``.

Results
-------

Measured with Rumur 2025.02.02 on four threads, each run well inside the five
minutes allowed.

============== ============================================== ========== =========
Run            Size                                           States     Time
============== ============================================== ========== =========
message        depth 2, 4 words, 3 stops, 3 beats             1,130      0.01 s
message_full   depth 3, 6 words, 4 stops, 8 beats             7,292      0.03 s
cycle          depth 2, 4 words, 2 stops, 3 beats             48,473     0.20 s
cycle_full     depth 3, 6 words, 3 stops, 8 beats             1,891,881  10.1 s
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
receiver keeps its state  ``cycle_receiver_resets``               word accepted out of order        5,625
commit before restart     ``message_restart_first``               commit matches acceptance         168
commit before restart     ``cycle_restart_first``                 word accepted out of order        3,672
flag only when idle       ``message_flag_when_busy``              acknowledge removed while the     285
                                                                  flag is raised
restart keeps the words   ``cycle_restart_flush``                 word accepted out of order        2,952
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
- the write side frees a slot only by the synchronized committed pointer.
