Plan
====

Ixora-TDC reads out 64 drift tubes on IHP SG13G2 at 155 MHz. Every tube edge is
time-stamped in half cycles of the core clock, the edges of a tube are paired
into pulses, and each pulse is corrected for walk and for the tube's t0 and
leaves the chip as a 32-bit hit word over a four-bit link. The hits that follow
a reference trigger also fill a drift-time spectrum for each tube, and a fitter
sets each tube's t0 from the leading edge of its spectrum. The chip is built as
four copies of one hardened partition under a top level that holds the readout
path, the fitter, the SPI registers, clock and reset control and the pad ring.

The behaviour at the ports and registers is specified in Interface and is not
repeated here. This page gives the structure behind it, the clocks, resets and
floorplan, and the sizes and margins derived from them. Names are those of the
Ixora-TDC architecture. Where this page and that architecture differ, this page
holds (see Changes from the architecture).

Data flow
---------

============= ==================================================================
Level         Contents
============= ==================================================================
``tdc_part``  16 tubes, hardened once and placed four times (``u_part0`` to
              ``u_part3``): capture, correction, spectra, out and control
``ixora_tdc`` the chip: pad ring, the four partitions as macros, merge, readout
              buffer, link, link monitor, fitter, SPI slave, register file and
              the clock and reset controller
============= ==================================================================

A tube edge enters at the pad above or below its partition, is sampled and
time-stamped by capture and waits in the tube's edge buffer. Correction takes
one edge per cycle, pairs it into a pulse, reads the walk table and subtracts
walk and t0. The word goes to out and, when it falls in a trigger window, to
spectra. The merge collects the four hit streams into the readout buffer, which
crosses to the link clock, and the link serializer sends each word as eight
beats. The fitter reads the spectra over the partitions' register ports and
writes the t0 registers back through the same ports.

Every SRAM, clock gate, clock multiplexer and synchronizer is behind a wrapper
(``sram_256x64``, ``sram_256x16``, ``sram_2p_256x32``, ``clock_gate``,
``clock_mux``, ``sync_2ff``, ``sync_2ff_neg``).

Partition
---------

Capture
^^^^^^^

Capture runs on the ungated branch of ``clk``. Each tube and the trigger are
sampled on both clock edges, and each of the two samplings has its own two-flop
synchronizer.
The falling-edge samplers have no reset and feed a rising-edge flop and the
enable of that flop's clock gate, so the half-cycle paths run flop to flop and
into that one enable, and each sampler is placed beside its rising-edge flop.
Those 17 flops sit behind a gate of their own, which opens in a cycle in which
any falling sample differs from its flop, and in reset; the layout hangs the
gate on the synchronizers' clock, so that the path into its enable keeps its
half cycle. Because the samplers run through a reset while the flops behind
them are cleared, those flops of every tube and of the trigger load the sampled
level in the first two cycles after the release, as in a mask's realign cycle,
so a pin held high over the reset makes no edge until it next rises. An edge gets the 18-bit timestamp of Interface, Edge
capture: the 17-bit coarse count and one bit for the half cycle in which the
new level was first seen. The coarse counter is cleared only by the chip reset
and runs while the partition is stopped. Its low four bits run on the ungated
clock, and the upper thirteen behind a count gate that their carry opens.

Only the synchronizers, the low count bits, the reset synchronizer, the root
gate's enable flops and the falling samples' gate stay on the ungated clock.
Everything else in capture sits behind a capture
gate at the clock pin, which is opened in the same cycle by a sample that
moves, a leading-accepted flag that is set, a change of ``run_i``, a flush, an
expiring trigger and the reset. Since every flop behind it is clocked whenever
its input differs from its state, capture behaves as if it were ungated. The
count reaches the edge buffers only in a cycle that writes one, and the trigger
unit only at a trigger and while a slot is valid, through masks that synthesis
keeps as cells of their own. The layout packs the cells on the ungated clock,
the falling samples' flops and the cells that read the low count bits into one
block at the tube edge, so that their tree is short and the count's busiest
wires stay inside it.

Each tube has an edge buffer of ``TUBE_DEPTH`` entries (8 as built, 3 to 16
accepted), written only when an edge arrives. An entry holds the timestamp, the
polarity, the run epoch and the long-pulse mark, 21 bits in all. Acceptance
follows these rules.

- A leading edge is accepted only while ``run_i`` is high and two entries are
  free. A leading edge that finds fewer than two free entries while the
  partition runs adds one to the tube's dropped-pulse counter. Edges that
  arrive while the partition is stopped are ignored and not counted.
- Each tube has a leading-accepted flag. It is set when a leading edge is
  accepted, and cleared when the trailing edge is written, at every stop and by
  a partition reset. A trailing edge is written only while the flag is set.
- Each tube has an 8-bit saturating age counter, started at an accepted leading
  edge and counting half cycles. When it has saturated before the trailing
  edge, the trailing entry carries the long-pulse mark, and pairing gives that
  pulse width 255. The counter never runs ahead of the true width, so a marked
  pulse is at least 255 half cycles long. The mark is what keeps the width of a
  pulse longer than the count period (2^18 half cycles, 845.6 us) from wrapping.
- Clearing ``run_i`` toggles the epoch bit and clears every leading-accepted
  flag, so a pulse cut by a stop leaves no trailing entry.

Each tube has two clock gates behind the capture gate. The storage gate clocks the
entries and the write pointer and is opened by a write and by a partition reset.
The pulse gate clocks the leading-accepted flag, the age counter and the
dropped-pulse counter and is opened by a sampled edge, while the flag is set, at
a stop and by a partition reset. A quiet tube therefore clocks only its
samplers. Both gates are held open while the partition is in reset, so that any
start state is cleared.

The partition keeps the timestamps of its last four triggers with a valid bit
each. The timestamps sit behind a gate that a trigger opens. The valid bits and
the slot pointer are on the capture branch, which an expiring trigger opens, so
the expiry also happens while the root gate is closed. A valid bit is set when its trigger is
stored and cleared 2^17 half cycles (65,536 core cycles) after the trigger, and
by the chip reset.

Correction, spectra and out
^^^^^^^^^^^^^^^^^^^^^^^^^^^

Correction runs on the gated branch and keeps the stages of the architecture,
with every SRAM read in a stage of its own. The wrappers register each SRAM's
output at its pins, so a read stage holds the macro access and nothing else.

===== =============== ===========================================================
Stage Unit            Work
===== =============== ===========================================================
C1    correction      round-robin arbitration over the non-empty tube buffers,
                      buffer read
C2    pairing         hold a leading edge per tube, pair it with the trailing edge
                      of its epoch, width ``trail - lead`` saturated at 255, or 255
                      for a marked pulse
C3    walk read       ``sram_256x16`` access at the width
C4    correction      ``lead - walk - t0``, match against the four stored triggers
C5    window and bin  window test and bin, word to out and to the spectra queue
O1    out             hit register, held until taken
===== =============== ===========================================================

In C2 a held leading edge waits for its trailing edge as long as it takes, and
is dropped without a word when the next edge of its tube has another epoch. A
trailing edge always finds its leading edge, because capture writes it only
behind the flag. Held leading edges never expire.

In C5 the bin is ``floor(d * 125 / 248)`` for ``d`` below 254, computed as
``(d * 16517) >> 15``, which is exact over that range. The bin mapping, the
trigger match and the half-width bins 62 and 124 are given in Interface,
Spectra.

C1 issues an edge only against a free slot in the out queue (7 words) and in
the spectra queue (12 increments). The slots are taken at issue and given back
when the word leaves the queue, or at once for an edge that makes no word or no
increment, so neither queue ever holds C5. A trailing edge keeps its out slot
for 7 cycles and its spectra slot for 8 or more, so the slots cover one edge per
cycle with room for the spectra queue's backlog.

Spectra keeps 16 tubes of 128 bins of 16 bits in two ``sram_256x64``, banked by
tube parity, four bins to a word, at address ``(tube >> 1) * 32 + (bin >> 2)``.
An increment is a read, a saturating add and a write, so each bank takes one
access every two cycles, bank 0 in even cycles and bank 1 in odd ones, and the
two banks together take up to one increment per cycle against the half that one
edge per cycle makes. Each bank keeps its last written word, which stands in for
a read of that word made before the write. Bin reads and clear commands from the
register port enter the same pipeline in their bank's cycles, so the bypass also
covers increments in flight. A clear of both banks after the chip reset holds
every other access until its writes have passed the read stage.

===== ========== ==============================================================
Stage Unit       Work
===== ========== ==============================================================
S1    queue      spectra queue, bank select by tube parity
S2    read       ``sram_256x64`` read of the word
S3    add        add one, saturate at 65535, bypass from the bank's last write
S4    write      write the word back
===== ========== ==============================================================

Control
^^^^^^^

Control holds the register port, the t0 registers, the run control and the
root clock gate at the partition's clock pin. The gate is opened by work alone:
a tube buffer not empty, a valid pipeline stage, ``hit_valid_o`` high, a
register request or a pending clear. It never closes while ``hit_valid_o`` is
high. The enable is one flop placed beside the gate, on the ungated clock, so a
captured edge opens the gate within two cycles (the buffer write in one cycle,
the enable flop in the next). ``run_i`` decides only whether capture accepts
edges, and ``idle_o`` is high when the gate's enable terms are all low.

The partition ports are listed in Interface, Partition ports. Their budgets at
the partition boundary count from the mean clock arrival at the partition's
registers.

================================ ======== ========= ==========================
Ports                            Input    Output    Note
================================ ======== ========= ==========================
hit, register, run, identity     2.0 ns   2.0 ns    min 0.1 ns in, 0.0 ns out
``tube_i``, ``trig_i``           none     none      asynchronous, to samplers
``rst_n``                        none     none      asynchronous, resynchronized
================================ ======== ========= ==========================

Top
---

The merge takes the four hit streams round-robin and writes one word per cycle
into the readout buffer, a 512-word asynchronous FIFO of two
``sram_2p_256x32``, written on ``clk_core`` and read on ``clk_link``. Its
Gray-coded pointers cross through two-flop synchronizers. Up to three words can
be in flight between the grant and the write pointer, so the merge grants only
while at most 508 words are in use (Interface, Link, Loss envelope).

The link serializer reads the next word while the current one is sent, so
words follow each other without a gap. Data and frame leave on the falling edge
of ``clk_link``. The frame bit is low on beat 1 and high on beats 2 to 8, and
data and frame are low while no word is queued. The read pointer is committed
on the rising edge of ``clk_link`` at which the receiver samples beat 8. Every
internal edge of ``clk_link`` reaches ``link_clk_o`` once, so that edge is also
the one the receiver sees.

The link monitor on ``clk_core`` watches a toggle flop on the ungated
``clk_link`` and sets its stop flag when the toggle has not moved for 8 core
cycles. It raises the flag only while the flag and the synchronized
acknowledge are both low, so a stop that falls inside a handshake is merged
into it. The flag is held until the link domain acknowledges it. It is synchronized into ``clk_link``, and on
the edge at which it arrives the serializer raises the acknowledge and sets its
beat counter back to beat 1, synchronously. The word register, the next word
and the read in flight are kept. When that edge is also the commit edge, the
commit is made and the next word starts, so a committed word is never sent
again. The acknowledge returns to the core domain and clears the flag, and the
serializer lowers it once the synchronized flag is low. Only the chip reset
clears the serializer asynchronously. The restart lands on the third to fifth
link edge after the clock returns, or up to two edges later when the link was
idle and its root gate closed. Because the receiver keeps its state over a
stop (Interface, Link), the beats sent before it are harmless. They either
complete the word, which is then committed, or are followed by a frame-low beat
that starts the word again. These rules are model-checked as given in Link
model.

The fitter works through tubes 0 to 63 while calibration is enabled, over the
register ports, as given in Interface, Fitter. After each successful fit it
writes the tube's t0 and then a clear command for the tube, which passes
through the increment pipeline.

The SPI slave shifts on ``spi_sck``. Its shift register and bit counter are
held in reset while ``spi_cs_n_i`` is high or the chip reset is asserted, and
are released by the falling edge of select, timed as recovery against
``spi_sck``. On the 32nd rising edge of SCK the transfer is written into a
holding register and a toggle flag flips. The toggle is synchronized into the
core domain, where the register file takes the command from the holding
register, which stays still until the next transfer's 32nd edge. No further
SCK edge is needed. The reply of a read is built in the core domain and shifted
out in the next transfer.

The register file holds the top registers and forwards partition addresses to
the partition register ports, one access at a time, the SPI access first when
the fitter also waits. The clock and reset controller holds the core domain's
reset synchronizer, the test multiplexer on the SPI clock root and the reset
bypass of ``shift``. The link's test multiplexer and reset synchronizer are in
the link island (Link and SPI clocks).

Each top unit has its own clock gate, opened by its work: the fitter while
calibration runs, the register file during an access, the merge and the write
side while a word is offered, and the serializer while a word is queued or in
flight. The link domain also has a root gate in the link island, in front of
the read side and the serializer. In idle only the synchronizers, the low count
bits, the root gates' enable flops, the link monitor, the link island and the
clock trunks up to the gates are clocked.

======== ============ ========= ===============================================
Stage    Unit         Clock     Work
======== ============ ========= ===============================================
M1       merge        core      round-robin grant, take the word
M2       write side   core      SRAM write, write pointer, Gray code
L1       read side    link      read address, SRAM read (own stage)
L2       serializer   link      word register, beat count, commit
L3       link island  link      output flops on the falling edge, ungated
======== ============ ========= ===============================================

Clocks and modes
----------------

=============== ===================== ========= =========== =====================
SDC clock       Source                Period    Setup unc.  Reaches
=============== ===================== ========= =========== =====================
``clk_core``    pad ``clk_core_i``    6.451 ns  0.2 ns      partitions, merge,
                                                            write side, monitor,
                                                            fitter, register file
``clk_link``    pad ``clk_link_i``    10 ns     0.3 ns      read side, serializer
``link_fwd``    port ``link_clk_o``   10 ns     0.3 ns      the receiver
``spi_sck``     pad ``spi_sck_i``     50 ns     1 ns        SPI slave
=============== ===================== ========= =========== =====================

Hold uncertainty is 50 ps on every clock. A generated clock is named with its
master's name as a prefix, because the specification's clock limits are matched
by name. Inside a partition the only clock is ``clk``.

======== ================ ============== ======================================
Mode     ``test_mode_i``  ``scan_en_i``  Clocking
======== ================ ============== ======================================
func     0                0              every clock from its own pad
shift    1                1              ``clk_core_i`` at 25 MHz on every
                                         register
======== ================ ============== ======================================

In ``shift`` the test multiplexers put ``clk_core`` on the link and SPI roots,
every clock gate is held open by its test enable (driven by ``test_mode_i``),
and the asynchronous resets are driven from ``rst_n_i`` past their
synchronizers.

Core clock
^^^^^^^^^^

``clk_core_i`` enters mid-west and runs as a trunk along the horizontal channel
to the clock root at the middle of the top column, where the four partition
corners meet. From the root, short branches reach the four partition clock pins
and the top's own tree. Inside each partition the clock splits at the pin into
the ungated branch (synchronizers, low count bits, the root gate's enable flop
and the capture and count gates) and the root gate, behind which the gated
branch serves correction, spectra, out and control. The per-tube gates, the
trigger store gate and the rest of capture are behind the capture gate.

Link and SPI clocks
^^^^^^^^^^^^^^^^^^^

``clk_link_i`` enters on the east edge and passes its test multiplexer at the
east end of the horizontal channel. The pad side of the link domain is a small
island of top cells there, beside the link pads (``u_link_island``), on an
ungated branch of its own. From that branch the clock drives the output pad of
``link_clk_o`` and the output flops of data and frame, so that clock and data
leave by matched paths with the same clock cells ahead of them, and the data
window at the pins stays centred on the falling edge. A root gate in the
island clocks the rest of the link domain, which runs west to the read side
and the serializer in the column. ``link_fwd`` is a generated clock on
``link_clk_o`` with ``clk_link_i`` as its source, and data and frame are timed
against its falling edge at the pins. ``link_clk_o`` runs whenever
``clk_link_i`` runs, reset included, whether the root gate is open or not.

======================== ================================= ==================
Island cell              Instance                          Clock
======================== ================================= ==================
test gate, multiplexer   ``u_link_test_gate``,             ``clk_core_i`` in
                         ``u_link_mux``                    test mode
reset synchronizer       ``u_link_sync``                   ungated
heartbeat flop           ``heartbeat_q``                   ungated
wake synchronizer        ``u_wake_sync``                   ungated
root gate                ``u_link_gate``                   ungated in, gated
                                                           out
data and frame flops     ``data_q``, ``frame_q``           ungated, falling
                                                           edge
======================== ================================= ==================

The wake is one core-domain flop in the link monitor (``link_wake_q``). It is
high while the readout buffer holds a word by the core side's pointers
(``empty`` low) or while the monitor's stop request differs from its
synchronized acknowledge, which covers both phases of the handshake. It enters
the island through ``u_wake_sync``, two flops on the ungated clock. The root
gate is open while the link reset is asserted, while the synchronized wake is
high, while the serializer is busy (a word available to fetch, a fetch in
flight, a next word held, a word in flight, or a synchronized stop request that
differs from its acknowledge), or while data or frame are not at the idle
value. The gate therefore never closes in the middle of a word. Test mode holds
it open.

The heartbeat stays on the ungated side, so that a closed gate is never taken
for a stopped link clock. An idle link raises no stop, and a stop of a drained
link is still flagged. Its stop request keeps the wake high until the link
domain has acknowledged it, so the closed gate cannot hold the handshake. The
heartbeat's wire to the monitor in the column is counted with the island. A
link stop and restart, the monitor's restart of the serializer and the replay
of a cut word keep the rules of Top, and queued words still leave at one word
per 8 link cycles with no gap. A word written into an idle link has beat 1
sampled by the receiver within 11 link cycles of its write (9 in the unit
testbench at 155 and 100 MHz), because the wake crosses two synchronizers
before the write pointer does.

``spi_sck_i`` enters on the east edge and passes its own test multiplexer. The
slave samples MOSI on the rising edge and launches MISO on the falling edge.
The clock is present only during transfers, which is why the slave's reset is
released by select and its handoff needs no further SCK edge.

Resets
------

The chip reset ``rst_n_i`` asserts asynchronously everywhere. It is released
through a two-flop synchronizer for each clock domain, in the clock and reset
controller for ``clk_core`` and in the link island for ``clk_link``. The
core-domain release reaches each partition as a timed core-domain signal and is resynchronized at the partition's
pin by the same two flops in every copy, so the four coarse counters leave reset
in the same cycle and keep equal time. Inside a partition the release runs
through a buffered tree from the resynchronizer on the ungated clock to every
asynchronously reset flop, and recovery and removal are timed at each of them
in both modes. Each domain's reset is asserted from the pin at once, and only
its release passes the synchronizers. Every clock gate is held open while its
domain is in reset, so that the registers behind it see a clock edge from any
start state. The SPI slave is reset as given under Top. In ``shift`` a
multiplexer in front of every reset tree takes ``rst_n_i`` directly.

A partition reset is the ``COMMAND[0]`` write, carried out by control in the
core domain. A link restart is the monitor's stop flag acting on the serializer
in its own domain. The minimum lengths and effects of every reset are in
Interface, Resets.

Floorplan
---------

Die and pad ring
^^^^^^^^^^^^^^^^

The ring uses the kit's 80 um by 180 um pads and 180 um corners. The pad rows
stand 140 um inside the die edge, and that band holds the 70 um bond pads
outside the pads and the seal-ring space beyond them. A 35 um band between the
pads and the core holds the core ring. Signal pads abut, and every supply pad
keeps a 5 um I/O filler to its neighbours, because some supply pads break the
kit's rules where they abut another pad. The ring holds 113 pads: 88 signal
pads and 25 supply pads.

============ ===== ===================================================================
Edge         Pads  Order (west to east, or south to north)
============ ===== ===================================================================
north        40    VDD and VSS at the corner, ``tube_i[0:15]`` over ``u_part0``, IOVDD,
                   VDD, VSS and IOVSS over the column, ``tube_i[31:16]`` over
                   ``u_part1``, VDD and VSS at the corner
south        40    the same, with ``tube_i[32:47]`` under ``u_part2`` and
                   ``tube_i[63:48]`` under ``u_part3``
west         15    VDD, VSS, ``scan_in_i[3]``, ``scan_in_i[2]``, IOVSS, ``rst_n_i``,
                   ``clk_core_i``, ``trig_i``, IOVDD, ``scan_in_i[1]``,
                   ``scan_in_i[0]``, ``scan_en_i``, ``test_mode_i``, VSS, VDD
east         18    ``scan_out_o[3:0]``, IOVSS, ``clk_link_i``, IOVDD,
                   ``link_data_o[0]``, ``link_data_o[1]``, ``link_clk_o``,
                   ``link_frame_o``, ``link_data_o[2]``, ``link_data_o[3]``, IOVSS,
                   ``spi_miso_o``, ``spi_mosi_i``, ``spi_cs_n_i``, ``spi_sck_i``
============ ===== ===================================================================

Each group of 16 tube pads is centred over its partition as far as the corner
supply pads allow, in the mirrored pin order of that partition, so no tube wire
crosses another. ``clk_core_i`` is centred on the horizontal channel, so that
its wire enters the channel straight, and ``link_clk_o`` takes the same place
on the east edge between the link data bits. Tubes, clocks, trigger, reset, SPI
inputs and test inputs use ``sg13g2_IOPadIn``. The six link outputs use
``sg13g2_IOPadOut30mA``, whose transition into 10 pF is about 2.5 ns at the
slow corner against 3.7 ns for the 16 mA pad, and they all use the same pad so
that clock and data delays track. ``spi_miso_o`` and ``scan_out_o`` use
``sg13g2_IOPadOut16mA``.

Core, partitions and channels
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The partitions sit in a 2 x 2 array. The 258 um top column lies between the
west and east pairs, whose partitions abut it, and the horizontal channel
between the north and south pairs is 29.82 um wide (71 tracks of 0.42 um). An
inset between the core edge and each partition (20.16 um across, 18.90 um
along the rows) carries the tube wires and the partition pins.

============ ========== ============= ==========================================
Instance     Place      Orientation   Tube pins
============ ========== ============= ==========================================
``u_part0``  north-west N             north edge, ``tube_i[15:0]``
``u_part1``  north-east FN            north edge, ``tube_i[31:16]``
``u_part2``  south-west FS            south edge, ``tube_i[47:32]``
``u_part3``  south-east S             south edge, ``tube_i[63:48]``
============ ========== ============= ==========================================

As drawn (``u_part0``), the tube pins are on the north edge on Metal2, spread
evenly over the core width in order, and every other pin sits on Metal3 on the
lowest 150 um of the east edge, at the corner that faces the middle of the die,
each bus with its bits together and in order.
The corner is short so that the top's logic that serves the pins gathers in the
band between the readout SRAMs, and fewer wires run along the column's lanes.
The mirrors bring that corner to the middle in every copy. No partition is
turned by 90 degrees, so every copy keeps its layers' routing directions, and
the floorplan check accepts only N, FN, FS and S for partitions.

The horizontal channel carries the clock, trigger, reset and scan inputs from
the west pads to the middle, and the link, SPI and scan outputs from the middle
to the east pads. Its east end holds the link island (Link island). Top signals
do not cross the partitions, which block Metal1 to TopMetal1.

Inside a partition
^^^^^^^^^^^^^^^^^^

The even-tube ``sram_256x64`` (784.48 by 118.78 um) and the ``sram_256x16``
(236.80 um wide) form a row along the channel edge (south, as drawn), flipped so
that their pin edges face up, with 20 um between them. The odd-tube
``sram_256x64`` is placed unflipped above them, its pin edge facing down across
an 80 um pin corridor that holds the spectra logic. The macros' pins all lie on
one edge on Metal2, so each faces the logic it serves. Every macro has a 10 um
halo. The strip of about 490 um east of the row holds control, out and the
corner pins. Correction fills the area between the second row and capture,
which lies along the tube edge. The corner pins stand three Metal3 tracks apart
in one order from the corner (scan, partition number, hit data, register write
data and address, register controls, run and reset, clock, hit handshake,
register read data), so that the top's wires to them do not move with the
partition's netlist.

Top column
^^^^^^^^^^

The two ``sram_2p_256x32`` (702.83 by 136.97 um) stand upright (R270, which
their LEF allows), centred across the column, one at the outer end of each
half, so that the band between them holds the merge, the register ports and the
clock root next to the four partition corners. The band is at least 58 um
between the halos and is 88.6 um as built, because the partitions set the
core's height (Die, core and partition outline). The SRAMs' Metal2 pins face
the west lane, which gave half the global-route overflow of the east lane in
the first routed floorplan. Lanes of cells about 50 um wide run beside both
SRAMs and hold the readout buffer's logic, the fitter, the register file and
the SPI slave. Signals between the west and east pin corners cross the SRAMs on
Metal5, because the SRAMs block Metal1 to Metal4. The readout SRAMs have a
10 um halo, and the partitions a 4 um one.

Every vertical wire of the column runs in the lanes, on Metal2 and Metal4, so
the top's global route derates Metal2 by 45% and Metal3 by 40%, against 65%
and 50% in the partition.

Link island
^^^^^^^^^^^

The cells of ``u_link_island`` are fenced in an exclusive region of 79.7 by
21.8 um at the east end of the horizontal channel, beside the link pads, with
its lower left corner at (3,653.8, 1,111.5) um on the die. The region spans the
channel between the partitions' halos and ends at the core's east edge, and it
holds the island's 13 cells and no other: the link clock multiplexer and its
test gate, the reset and wake synchronizers, the heartbeat flop, the root gate
``u_link_gate`` and the data and frame output flops. Scan flop replacement
keeps every flop in its fence, so the island's flops stay beside the pads in
the final layout. Only the root gate's output carries the link clock west to
the column.

Layers
^^^^^^

============ ================================= =================================
Level        Signals                           Power
============ ================================= =================================
partition    Metal1 to Metal5 (routed on       Metal1 rails, Metal5 over SRAMs,
             Metal2 to Metal5), pins on Metal2 TopMetal1 straps and pins
             and Metal3
top          Metal1 to Metal5 (routed on       Metal1 rails, Metal5 over SRAMs,
             Metal2 to Metal5)                 TopMetal1 in the column,
                                               TopMetal2 straps, core ring on
                                               TopMetal1 and TopMetal2
============ ================================= =================================

The top's limit names TopMetal2 as its highest supply layer and sets no signal
layer, because the chip's ports are the pads' bond pads on TopMetal2. The
floorplan check holds the top's signal routing to Metal1 to Metal5.

Power grid
^^^^^^^^^^

Inside a partition, Metal1 rails (0.44 um) join vertical TopMetal1 straps
(2.2 um at 50.4 um pitch), which are also the partition's supply pins. Over
each SRAM, Metal5 straps (2 um at 12 um pitch) cross the macro's Metal4 supply
pins and join the TopMetal1 straps above.

At the top, a core ring on TopMetal2 and TopMetal1 (10 um per net, 5 um
spacing, 5 um off the core) lies in the 35 um band and is fed by the supply
pads. Horizontal TopMetal2 straps, 10 um wide at 60 um pitch for each net, run
across the whole core to the ring and join the partitions' TopMetal1 pins
wherever they cross. The Metal1 rails of the column, the channel and the inset
run out to the ring. TopMetal1 straps (2.2 um at 50.4 um pitch) stay within
the column, because the partitions own TopMetal1 elsewhere. Over each upright
readout SRAM, whose Metal4 supply pins now run across the column, TopMetal1
stripes (2.2 um at 20.16 um pitch) cross every band of those pins with both
nets, join them through via stacks and reach the TopMetal2 straps, which
leaves Metal5 free for the signals that cross the SRAMs. Every TopMetal2 line
wider than 5 um keeps 5 um from any TopMetal2 line that runs beside it for more
than 50 um (the kit's TM2.bR), in straps and ring alike, and this is measured
on the final layout.

The static drop limit of 3% per rail is split as 1% inside a partition
(12 mV of 1.2 V) and 2% at the top (24 mV), because the two drops add.

Sizes and margins
-----------------

Figures here are derived from the architecture, the kit's views, the first
synthesis and the assumptions stated with them. Figures that rest on the kit's
SRAM timing views are marked as estimates, because those views give zero leakage
and access times that hardly change with the macro's size, which marks them as
an abstract model rather than a characterization of the layout.

Die, core and partition outline
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The die is built outwards from the partitions. The partition's width is kept
from release 1.3, whose pad rows and 265 um column set it, and its height
follows from its placed area up to what the die of release 2.0 leaves. The
synthesized standard cells at ``TUBE_DEPTH`` 8 with correction at one edge per
cycle (425,299 um2, 24,609 cells) grow by 1.28 through scan flops, the clock
tree and repair (544,804 um2 on the final layout), and 62% of the rows would
hold them in 196 rows after the SRAMs and their halos have cut them. The die is
kept at 2,245.32 um, which leaves 192 rows once the insets above and below the
partitions are five rows, so the cells fill 63.55%. The chip's core is the 2 x 2 array with
the column, the inset and the channel, as tall as the larger of the partitions
and the column (two upright SRAMs with halos and the band between them), and
the die adds the core ring band, the pads and the seal-ring and bond-pad band.
Every figure is rounded up to the site grid (0.48 um), the row grid (3.78 um)
or the track grid (0.42 um).

============================ ========================= ========================================
Item                         Figure                    Derivation
============================ ========================= ========================================
partition core               1,530.24 x 725.76 um      width as in release 1.3, height the
                                                       192 rows that the die leaves, where
                                                       425,299 x 1.28 / 0.62 = 878,037 um2
                                                       of rows plus the 250,200 um2 that the
                                                       SRAMs and their halos cut would need
                                                       196
partition outline            1,539.84 x 733.32 um      4.8 um margins across, one row above
                                                       and below
top column                   258 um wide               62% +-2 of its rows, the island apart
chip core                    3,378.24 x 1,534.68 um    2 x (20.16 + 1,539.84) + 258 um wide,
                                                       2 x (18.90 + 733.32) + 29.82 um high,
                                                       rounded up to the site and row grids
core origin                  (355.20, 355.32) um       140 + 180 + 35 um from the die edge
die                          4,088.64 x 2,245.32 um    core plus the two bands, 1.82:1
die area                     9.180 mm2                 under the 9.3 mm2 goal, 2.18 mm2 over
                                                       the 7 mm2 of the requirements
============================ ========================= ========================================

The column's width is set so that the top's cells fill 62% +-2 of its rows,
which are measured between the readout SRAMs' halos and the partitions' halos.
The island's cells are counted apart, since they sit in the channel. At 260 um
the rows were 59.81% full in release 2.0. At 258 um they are 63.71% full
(94,496 um2 of placed cells over 148,316 um2 of rows), and the global route
leaves 314 crowded gcell edges, which the detailed router clears with no
violation (Top layout). The channels and the inset hold rows
too, for the island, the repeaters of the pad wires and a few cells of the top,
which are reported apart.

The column's height, two upright SRAMs with their halos and a 58 um band, is
1,503.66 um, while the partitions with the inset and the channel need
1,534.26 um. The partitions therefore set the core's height, and the band
between the SRAMs takes the difference. The north and south rows hold 40 pads
each (32 tubes and 8 supplies), which would fit a die of about 3,900 um, so the
pad rows do not limit the width.

The die misses the 7 mm2 goal, and this stands as an open item, because 62%
cannot fit it. A 3.74 x 1.87 mm die inside this ring leaves a core of about
3.4 mm2, while the placed cells and SRAMs alone covered 3.2 mm2 in release 1.3, so
7 mm2 would need about 94% of the core. Release 2.0's placed cells and SRAMs
cover 3.26 mm2, about 96% of that core. Four outlines are on record: the first
full pass (9.655 mm2 drawn, 9.624 mm2 routed, with a 740 um column of flat
SRAMs), this arithmetic, the redraw of release 1.3 (9.073 mm2) and release 2.0
(9.180 mm2), whose partitions are taller by the tube mask's cells and whose
column is narrower.

``TUBE_DEPTH`` was set from the first synthesis of the partition at depths 6,
7, 8 and 12. Depth 8 gives 23,457 cells, the nearest to the planned 23,000,
and depth 12 gives 29,931. A depth of 8 holds four pulses per tube behind a
stopped readout, against six at 12.

SRAM read
^^^^^^^^^

At the slow corner the kit's Liberty gives a clock-to-output time of 5.07 ns
for the 256x16, 5.23 ns for the 256x64 and 5.33 ns for the two-port 256x32, at
a clock slew of 0.19 ns and 5 fF of load (estimates). The read registers sit at
the macro pins, so the read stage holds the access, the derate and the
register's setup.

================================= ========== ========== =========================
Figure (slow corner, estimates)   256x16     256x64     2P 256x32 on ``clk_link``
================================= ========== ========== =========================
period less setup uncertainty     6.251 ns   6.251 ns   9.700 ns
access with 5% derate             5.32 ns    5.49 ns    5.60 ns
register setup and wire           0.20 ns    0.20 ns    0.20 ns
margin with equal clocks          0.73 ns    0.56 ns    3.90 ns
================================= ========== ========== =========================

The SRAM clock may lead its read registers by up to 0.4 ns, which adds to these
margins. The same lead eases the 0.85 to 1.05 ns of hold that the macro inputs
need at the slow corner, and costs the input side at most 0.4 ns of its 4 ns of
slack. A lag of the SRAM clock behind its read registers is not allowed.

Clock-gate enable
^^^^^^^^^^^^^^^^^

The enable is launched by the latest partition flops, behind the partition's
tree, and captured by the enable flop at the clock pin, so its budget is one
cycle less that tree's delay. With the tree after the gate at its budget of
2.3 ns (see below), the OR of the work terms and its wires get
6.451 - 0.2 - 2.3 - 0.4 (clock to output) - 0.15 (setup) = 3.4 ns, or 3.2 ns
after the 5% derate. The terms are the 16 buffer flags, the stage valid bits,
``hit_valid_o``, the register request and the pending clear, about 25 in all,
which three levels of OR gates and the wire across a 1.3 mm partition take
well within that. The enable flop drives only the gate beside it.

Insertion delay and skew
^^^^^^^^^^^^^^^^^^^^^^^^

============================================== ============
Segment of the core clock (slow corner)         Budget
============================================== ============
``clk_core_i`` input pad                        0.4 ns
trunk from the west pad to the clock root       1.3 ns
root to the partition clock pins                0.8 ns
root gate                                       0.3 ns
partition tree after the gate                   2.3 ns
margin                                          0.8 ns
total, at most                                  5.9 ns
============================================== ============

Skew is 0.6 ns within a partition and 0.8 ns chip-wide over every sequential
clock pin, SRAMs included. The four partitions are copies, so the chip-wide
budget leaves 0.1 ns for the spread of the four partition clock pins and 0.1 ns
for the top's own registers, which are balanced into the partitions' range. The
half-cycle paths from the falling-edge samplers have 3.226 ns less uncertainty
and the local skew of two adjacent flops. Every port register is within 2% of
the period or 300 ps of the mean clock arrival (3% or 500 ps where macros are
among them), because the port budgets count from that mean.

The chip-wide skew also holds in ``shift``, where the link and SPI domains run
on the core clock. Their sinks, the link island's among them, must then lie
within the same 0.8 ns as the core domain's registers, so the island's ungated
branch keeps the latency at which the tree builder balanced it against the
link root gate's branch (Clocking for idle power). The present figures are
given in Layout, Targets.

Restart
^^^^^^^

The bound from the control write in the core domain to the first accepted edge
is 16 core cycles. ``run_i`` is the ``CONTROL`` register's own output, capture
registers it once, and the edge's path from the pin to the acceptance stage
(sampling, two synchronizer flops, edge detection) overlaps that delay. In this
structure an edge that reaches the partition pin two cycles after the write is
accepted, which leaves 14 cycles of margin. At the chip pins the bound of
Interface, Run, stop and restart is 24 core cycles after ``spi_cs_n_i`` rises,
which gives the SPI handoff (toggle synchronizer and register write, about four
cycles) eight cycles.

Timing exceptions inside one clock
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The chip's operating constraints hold three exceptions between a clock and
itself or its own forwarded copy. Each is shown here to time what the
hardware does.

Link data and frame are launched on the falling edge of ``clk_link``, and
``link_fwd`` is that clock forwarded through ``link_clk_o``, so launch and
capture start from the same edge of the same source. Interface, Link asks
that data change within 1.5 ns of the forwarded clock's falling edge, which is
a bound on the skew between the two paths at that one edge. A setup
multiplier of 0 moves the setup check onto the launching edge and a hold
multiplier of -1 moves the hold check with it, so both bounds of the window
apply to the same edge. The pair is stricter than the default check, which
would allow a whole cycle.

``spi_cs_n_i`` resets the flops that launch MISO on the falling edge of
``spi_sck``. In mode 0 the clock is low while select falls and its first edge
after that is rising, at least the 10 ns setup later, so the first falling
edge at which the reset's release can be sampled comes half a period after the
first rising edge. The setup multiplier of 2 on the falling edge places the
recovery check there, and the hold multiplier of 1 keeps removal at the edge
before it. The bench's SPI master keeps mode 0 in every transfer, including
the first after a chip reset and one that starts 20 ns after select rises
(``+test=resets``), and checks every reply.

In operation ``scan_en_i`` and ``test_mode_i`` are held at 0 by case
analysis, so no scan flop takes its scan data and the scan outputs carry
nothing that the function uses. The false paths to ``scan_out_o`` and through
the partitions' ``scan_in_i`` pins rest on this, and the equivalence proof of
every netlist against the RTL, made with ``scan_en_i`` at 0 and the scan
ports left out (``make equiv-ixora_tdc``), shows that no scan input reaches a
functional output or register. The partition's own constraints make the setup
check of its ``scan_in_i`` inputs false in operation on the same ground, and
keep their hold check. Shift mode times the chains with its own
constraints.

Idle power
^^^^^^^^^^

Idle standard-cell power must be at most 15% of the sustained workload's. It is
estimated from the clocked sinks of both states at the first synthesis, at the
typical corner, with an equal energy for every sink and cycle (clock pin,
internal energy and its share of the tree, about 25 fJ here) and the data
switching taken as a third of the sustained total.

================================================ ======================= =========
Clocked sinks at the first synthesis             Sustained               Idle
================================================ ======================= =========
ungated partition sinks and gates, 4 x 182       728                     728
ungated top sinks and top gates                  76                      76
behind the partition root gates, 4 x 1,534       3,068 (open half the    none
                                                 time)
behind the tube and trigger gates, 4 x 3,240     about 400 (open 3% of   none
                                                 the time)
behind the seven top gates                       826                     none
total                                            about 5,100             804
ratio of idle to sustained clock load                                    about 16%
ratio with the data switching                                            about 11%
================================================ ======================= =========

The power comparison of the idle and workload windows on the whole chip
(``make sim-power``), with both levels' final netlists and nominal parasitics
at the typical corner, replaces the estimate. SRAM power is left out, because
the target counts standard cells and the kit's SRAM views give no leakage.

========================================= ================= =================
Standard-cell power (mW)                  Release 2.2       Release 1.3
========================================= ================= =================
chip, idle / sustained                    2.672 / 19.023    2.802 / 17.702
chip, idle against sustained              14.0%             15.8%
partition ``u_part0``, idle / sustained   0.508 / 4.684     0.504 / 4.333
partition, idle against sustained         10.8%             11.6%
idle: partitions' ungated trees           0.743             0.733
idle: partitions' ungated sinks           1.052             1.052
idle: top core trunk, tree                0.371             0.353
idle: top core trunk, sinks               0.169             0.161
idle: link trunk to the root gate         0.115             0.292
idle: link root and gated branches        0.000             no root gate
========================================= ================= =================

The chip meets the 15% limit. Against release 1.3 the link trunk draws 0.177
mW less in idle, since the link's root gate stops the gated branches, and the
top trunk's tree 0.018 mW more, part of it the core clock's wire to the link
test gate at the east end (Clocking for idle power). Sustained power is 1.32 mW above release 1.3's, most of it in the
partitions' root branch (12.301 mW over the four, of which its clock tree
takes 5.785 mW). The ratio moves with the layout by about half a point: two
layouts of release 2.1's RTL read 15.1% and 14.6%, two of release 2.2's 14.1%
and 14.0%.

The sustained standard-cell power was estimated before synthesis at about
0.08 W (0.014 W/mm2 over the core). The grid is sized for 0.05 W/mm2, about
three and a half times that. At that density each TopMetal2 strap carries the
current of its 60 um pitch and drops about 5 mV across the core's width
(``J R L^2 / 8`` with 10 um straps, a sheet of 0.0145 ohm/sq and 3.38 mm), a
fifth of the top's 24 mV. The partition's drop is under 1 mV, because its
supply pins are its own straps.

Clocking for idle power
^^^^^^^^^^^^^^^^^^^^^^^

The clock trees of both levels are built in two steps. The tree builder first
builds the whole tree with one skew target, which balances the gated branches
against each other and against the partitions. The cells that it put on the
ungated branch for the ungated sinks alone are then taken out, because they
are a chain of buffers that holds those sinks at the gated trees' latency and
switches in every idle cycle. Only the cells on the way to the gates (in the
partition) or to the partition clock pins (at the top) stay, each resized to a
small buffer, since it drives a few loads once the rest is gone; a kept cell
that drives a single load within 100 um only delays the clock and goes, where
every pin has the same number of them on its way. The ungated
sinks then hang on leaves of at most eight sinks, fed through one short delay
chain that meets the latency aim of its group. The chains are built of delay
cells and small buffers in steps of about 0.1 ns. A leaf is a buf_1 (buf_2
at the top), and the next size up where its sinks would see an edge over
0.23 ns at the slow corner, which keeps them under the 150 ps that sign-off
allows at the typical corner.

================================= ========================== =====================================
Group                             Fed from                   Latency aim (slow corner)
================================= ========================== =====================================
partition synchronizers, reset    root gate's clock net      at or after the latest gated sink of
synchronizer, gate enable, idle                              the partition less 0.45 ns
flop, falling-edge samplers,
falling samples' gate (on the
chain's output itself)
falling samples' flops            leaves on that gate's      where the gate puts them, inside the
                                  output                     gated branches' range
partition count gate              root gate's clock net      the tree builder's latency at the gate
count low bits                    behind the count gate's    the tree builder's latency at those
                                  chain                      flops, the edge buffers' latency
top gates (regfile, fitter,       a hub off the trunk to     the gate's own registers at the tree
merge, readout buffer write)      the partition pins, and a  builder's latency, plus the trunk's
                                  delay behind each gate     shift at the partition pins
top synchronizers, reset          the trunk to the           the tree builder's latency, plus the
synchronizers, scan lockup        partition pins             trunk's shift
test gates in front of the clock  the trunk's net itself,    the tree builder's latency at the
multiplexers' test inputs         and a delay behind each    multiplexer input, plus the trunk's
                                  gate that needs one        shift, at or after it
link island's ungated sinks       the link multiplexer's     the tree builder's latency at the
                                  output, through two or     first tree cell after the chain that
                                  three delay cells beside   they replace
                                  it
================================= ========================== =====================================

The partition's aim leaves 0.15 ns of the 0.6 ns requirement for routing and
extraction, since the fit is made on placement estimates. The count's low bits
switch in every idle cycle and feed every edge buffer and the trigger, so they
are kept at the edge buffers' latency, and hold repair puts no delay on their
nets. The top keeps its own ungated sinks where the tree builder balanced them
against the partitions, inside the 0.8 ns chip-wide skew, so the reset that
they release still meets removal at the gated flops. At the top every delay
that balances the gated registers with the partitions lies behind a gate, and
the core clock reaches the clock multiplexers' test inputs only through gates
that test mode alone opens, so their delay chains stand still in operation.
The top's branches are timed with ``test_mode_i`` high while they are fitted,
since those gates pass no clock otherwise, and the tree stage ends with a hold
repair in the shift mode, whose clocking of the link and SPI domains from the
core clock the operating constraints do not show. The flow reports each
branch's sinks, cells, levels and latency at the slow corner after the tree and
on the final layout.

The SPI clock is left as the tree builder makes it. In the link domain the
ungated branch ends in the island at the east pads, and only the root gate's
output (``clk_link_gated``) runs west to the column. The tree builder balances
the island's ungated sinks against the root gate's branch in the column with a
chain of 8 to 10 single-load buffers, which would switch in every idle cycle.
The flow replaces that chain with two or three delay cells beside the
multiplexer, which bring the next tree cell to the same latency. Scan shift
needs that latency, because the link domain then runs on the core clock and its
sinks must lie within the chip-wide skew. The output flops and the path to
``link_clk_o`` must keep the same cells after the link multiplexer, and no gate
may be put ahead of the output flops alone, since that would move the data
window against the forwarded clock. The beat data leaves the serializer from
behind two gates and reaches the output flops in the island in half a link
cycle, so that path carries the gated branch's latency over the ungated one.

A test gate keeps no delay chain when its sinks already arrive after the aim
without one, as the link test gate's do (2.839 ns against an aim of 2.083 ns on
release 2.0). That gate sits in the island, so the core clock's wire to it at
the east end switches in idle, about 0.05 mW in the top trunk's tree. Trials
that put the test gate beside the core trunk's tap, with and without
repeaters, made the link domain 0.7 to 1.3 ns later in shift and were not
taken.

The gated trees are not rebuilt as trunks on Metal4 and Metal5. Two trials
built them so: the tree builder given only buf_8 and buf_16, and the clock
nets routed on Metal4 and Metal5 alone. Neither shortened the gated latency
that the ungated branch must stay near (Metal2 to Metal5 have the same
resistance and capacitance here, and the larger buffers came out 0.03 ns
later), so the synchronizers' chain kept its two cells (Idle against sustained
power on the chip, Release 1.3).

Readout buffer and loss envelope
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The link sends 12.5 M words/s (100 MHz over 8 beats), and the rated load is
64 x 195 kHz = 12.48 M hits/s. A backlog therefore drains only while the load
is lower. At full load a 40 us stop leaves about 500 words, which drain at
0.02 M words/s, in 25 ms.

================================================ ==========================
Figure at half the rated load (6.24 M hits/s)     Value
================================================ ==========================
backlog after a 40 us stop                        250 words of 512
drain rate after the stop                         12.5 - 6.24 = 6.26 M words/s
drain time                                        40 us, against 100 us of
                                                  running clock in the envelope
stop that fills the readout buffer                508 / 6.24 M/s = 81 us, since
                                                  the merge grants only up to
                                                  508 words in use
further time held by the tube buffers             ``TUBE_DEPTH``/2 pulses per
                                                  tube, 4 / 97.5 kHz = 41 us at
                                                  depth 8, spread evenly
================================================ ==========================

These figures give the envelope of Interface, Link, Loss envelope a margin of
two on the readout buffer alone. The stop and restart simulation runs inside
that envelope, and the link rate is measured in its own run from a full readout
buffer. Inside the envelope a word waits behind at most the readout buffer
(41 us at the link rate) and ``TUBE_DEPTH``/2 pulses of every tube of the four
partitions (256 words, 20 us at depth 8), which with the pipelines stays within
the 100 us wait of Interface, Link, Loss envelope. That is far less than the
2^17 half cycles (423 us) over which a trigger stays valid, so an in-window hit
is always matched against its trigger inside the envelope. A hit held back
longer than that beyond the envelope is counted as unmatched.

Fitter and spectrum saturation
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

No bin can exceed the sum of its tube's counts, so a tube is fitted and cleared
before any bin saturates while ``FIT_MIN`` plus the counts of one fitter round
stay below 65535. A round reads 129 registers for each of 64 tubes. At about six
core cycles an access it takes about 0.32 ms (an estimate until the register
port's latency is fixed), in which a tube at the rated 195 kHz adds at most 63
counts. At the reset value of 16384 a bin could saturate only if a round took
(65535 - 16384) / 195 kHz = 0.25 s, almost 800 times the estimate. A
``FIT_MIN`` of at most 32768 leaves at least half of the count range for the
counts that arrive between a tube passing ``FIT_MIN`` and its fit.

Spectra keep filling while calibration is disabled, so a pause longer than
about 0.33 s at the rated load can saturate bins before the next fit. Each
tube's spectrum is cleared through ``CLEAR`` before calibration is enabled
again after such a pause.

Scan
^^^^

There are four chip chains. Chain i runs from ``scan_in_i[i]`` through chain i
of ``u_part0``, ``u_part1``, ``u_part2`` and ``u_part3`` and then the top's
chain i to ``scan_out_o[i]``. Every partition chain ends in a lockup latch,
because the next partition's clock may arrive earlier. In the top's chains the
flops are ordered by clock root, and a lockup latch also sits where a chain
passes from one root to another. No chain ends on a synchronizer's first stage.
At ``TUBE_DEPTH`` 8 with the tube mask a partition chain holds 1,237 or 1,238
flops and a top chain 222 or 223, so a chip chain holds about 5,175 flops and
one load takes about 0.21 ms at 25 MHz.

Tube mask
---------

The ``TUBE_MASK`` register of Interface, Tube mask, is held in control. Its 16
flops sit beside the register decode, on the root-gated branch that every
register access opens, and are cleared by the chip reset alone, as ``T0`` is.
Beside them sit 16 realign flops. A write to the mask sets, for one cycle, the
realign bit of every tube that is masked before or after it. The realign bits
come from flops, so that the register decode does not reach capture's gate
enables in the same cycle. The mask is read back through control's read
multiplexer at address 0x115, like every other partition register, and the
mask bits run to capture and to correction as plain nets.

A masked tube is refused at its edge flops, the falling-sample flop and the
level flop that follows it, which sit after the last synchronizer stage and
ahead of everything that reads an edge. While the tube is masked the
falling-sample flop holds, so the level flop comes to equal it and no edge of
the tube is seen. The leading-accepted flag of a masked tube is cleared, which
makes the first trailing edge after an unmask a refused one, and correction
drops a masked tube's held leading edge once no edge of the tube is left to
come, by the rule that drops a held leading edge of an earlier run.

A masked tube opens no clock gate. Its mask bit is applied to its wake terms
ahead of the OR trees that form the enables of the capture gate, the falling
samples' gate and the tube's pulse gate, so it clocks only its samplers, as a
quiet tube does. The realign bits are ORed into the same three enables. In the
cycle after a write they open those gates, load both edge flops of every tube
concerned from the falling sample, so that neither a mask nor an unmask makes
up an edge, and clear the tube's open pulse. The mask and realign flops sit on
a gated branch and add no idle power.

Release 1.4 made the mask as a functional ECO on release 1.3's layout, from
patches of the RTL and the bench. Those patches and the ECO's configurations
are no longer part of the main line, and release 1.4 stays buildable from its
release commit 745425a. The functional ECO's scripts stay in
``flow/lib/functional_eco``, and no make rule runs them. ``partition.tcl``
copies a patch into the released database, places it with the released cells
locked and routes it incrementally. ``top.tcl`` times the released top with
new partition views.

Layout
------

Partition layout
^^^^^^^^^^^^^^^^

The partition is synthesized from the RTL and laid out in the stages of the
flow: floorplan, placement, clock tree, global and detailed routing, the
closing ECO and the final stage, which writes the database, netlist, DEF, SPEF
and views that the top and sign-off read. The outline follows from the placed
area (Die, core and partition outline), and the routed and signed-off figures
of release 2.0 are given in Targets.

Top layout
^^^^^^^^^^

The top is laid out in the same stages, with the four partitions as macros
read from their abstract and timing views. The floorplan places the pads, the
readout SRAMs, the partitions and the link island's fence. The tree stage
builds the trees as given in Clocking for idle power and ends with a hold
repair in the shift mode at a margin of 0.1 ns, because the chip's shift-mode
hold reads 0.057 ns worse in flat timing, with the partitions' netlists, than
at the top with their views. The global route may leave at most 500 crowded
gcell edges at the column's mouth for the detailed router. The chip's
extraction leaves out the nets from the ports to the pads, whose only metal is
the pads' own pins.

Closing ECO
^^^^^^^^^^^

Each level's layout ends with an ECO stage on the routed database, which is
the flow's last change to the layout. It extracts the routed layout and scales
it to the slow and fast RC corners as sign-off reads them, and repairs only a
figure that misses its margin: setup, hold, slew, capacitance or fanout. The
pads' own pins are left out of the electrical counts, because their limits lie
below any board load and no repair can change a pad. After the operating mode
it takes each mode that the level names for hold repair (the chip's shift
mode) from that mode's own constraints and repairs hold there when it misses
the margin. The repairs size and buffer cells, the touched nets are routed
again around the rest of the layout, and the stage reports what it changed.
``make check-eco-tdc_part`` and ``make check-eco-ixora_tdc`` judge that report.
They require, after the ECO, setup of at least 0 ns at the slow corner, hold
of at least 0 ns at both corners in every mode, no slew, capacitance or fanout
violation, and a list of changes that matches its counts.

============================ ================== ==================
Setting                      Partition          Chip
============================ ================== ==================
setup and hold margins       0.02 ns            0.02 ns
utilization, at most         70%                96%
modes for hold repair        func               func, shift
============================ ================== ==================

The chip's core counts the partitions as placed cells and reads 92% full, which
is why its repairs may fill it to 96%. On release 2.2 neither level's ECO had
anything to repair.

Targets
^^^^^^^

================================ ======================== ==========================
Item                             Target                   Release 2.2
================================ ======================== ==========================
partition rows filled            62% +-2                  63.45%
column rows filled, island apart 62% +-2                  63.71%
crowded gcell edges, chip        at most 500              314, 0 violations after
                                                          detailed routing
die area                         9.3 mm2 (7 mm2 in the    9.180 mm2, a listed miss
                                 requirements)            against 7 mm2
partition setup, hold (routed)   0 ns or more             +0.39 ns slow,
                                                          +0.10 ns fast
partition setup, hold (sign-off) 0 ns or more             +0.284 ns, +0.097 ns
chip setup, flat, func slow      0 ns or more             +0.106 ns
chip hold, flat, fast            0 ns or more             +0.093 ns in both modes
partition skew                   0.6 ns                   0.422 ns
chip-wide skew                   0.8 ns                   0.577 ns in shift at slow,
                                                          0.289 ns at fast
insertion delay                  5.9 ns                   4.590 ns at most
SRAM clock lead                  0 to 0.4 ns              0.202 ns
idle against sustained power     15% at most              14.0%
================================ ======================== ==========================

Changes from the architecture
-----------------------------

=== ======================= ====================================================
    Subject                 Now
=== ======================= ====================================================
a   held leading edges      Held leading edges never expire. Capture keeps a
                            leading-accepted flag per tube and writes a trailing
                            edge only behind it, and an 8-bit saturating age
                            counter marks pulses of 255 half cycles or more,
                            which get width 255.
b   link framing            The frame bit is low on beat 1 and high on beats 2
                            to 8. The receiver keeps its state over a stop and
                            accepts a word after seven high beats that follow a
                            low one.
c   link restart            The monitor's stop flag is held until acknowledged
                            and is synchronized into ``clk_link``, where the
                            serializer restarts the word synchronously, a commit
                            first. Only the chip reset clears the serializer
                            asynchronously.
d   trigger valid bits      A valid bit is cleared 2^17 half cycles after its
                            trigger, on the capture branch that the expiry
                            opens.
e   spectrum clearing       The fitter clears a tube after each successful fit,
                            and ``FIT_MIN`` keeps that fit well before any bin
                            saturates.
f   SPI handoff             A holding register is written on the 32nd rising SCK
                            edge and a toggle flag is synchronized into the core
                            domain. A read's reply comes in the next transfer.
g   tube buffer depth       ``TUBE_DEPTH`` is 8, the depth whose first synthesis
                            came nearest the planned cell count.
h   capture clock gating    Besides the storage gate, each tube has a pulse gate
                            for its flag, age counter and dropped-pulse counter,
                            and the trigger timestamps sit behind a gate of
                            their own.
i   die                     The die is 4.09 x 2.25 mm (9.180 mm2), derived from
                            the partitions and the top column at 62% of their
                            rows and the upright readout SRAMs, and misses the
                            7 mm2 goal.
j   top cells               The top synthesizes to about 4,000 cells, because
                            the fitter reads the spectra over the register
                            ports and holds none of them.
=== ======================= ====================================================
