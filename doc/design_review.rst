Design review
=============

Each row is a fault found in the plan of Ixora-TDC, with the case that shows it,
its severity, the fix now in Plan and Interface or the reason for leaving it,
and the test or run that covers it. Tests are the testbench runs of Testbench
runs, selected by a plusarg such as ``+test=restart``, or the unit benches
listed there under their make targets, and a check that no run makes is marked
"not covered". Rows R1 to R14 were found against the
requirements and the plan as first drawn, rows R15 to R19 in the plan after
its first fixes, rows R20 to R29 in the plan as built, reviewed from the
requirements, the plan and Interface alone, and rows R30 to R34 in the change
of the floorplan after the first full pass (upright readout SRAMs in a narrow
column, utilization on the placed design, a die goal of 9.3 mm2), reviewed once
against the budgets from the requirements and the plan alone. Rows R35 to R38
were found in the plan of the clocking change for idle power after release 1.1,
reviewed once from the requirements and the plan alone, and rows R39 to R44 in
that change as built (Plan, Clocking for idle power), reviewed by reading the
requirements, the plan and the clock scripts after the first trial build.
Rows R45 to R53 were found while the last levers of the idle power plan were
built after release 1.2, in the trial builds' idle power of each cell, the
project's flat timing, sign-off's slack check and the flow's logs; no review by
reading came before those builds. Rows R54 to R60 were found by reading the
plan of the tube mask ECO after release 1.3 (Plan, Tube mask) against the
requirements and the released design, before the patch was written. Rows R65 to
R67 are faults of release 2.0's RTL that show on legal input at the pins, and
row R68 one of release 2.1's.

.. list-table::
   :header-rows: 1
   :widths: 12 34 8 26 20

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R1. Root gate held by the run bit
     - The gate opened only with ``run_i`` set and work present. A walk-table
       write before the first run, an SPI read of a stopped partition or a
       fitter access got no ``reg_ack_o``, so the register file hung holding
       the very write that would restart the partition. A stop with
       ``hit_valid_o`` high froze the branch with valid still high, and the
       merge took the same word at every grant.
     - serious
     - The gate is opened by work alone and never closes while
       ``hit_valid_o`` is high. ``run_i`` controls only acceptance in capture.
     - ``+test=restart`` (registers before the first run, T0 and WALK while
       stopped). ``+test=link_rate`` (partitions stopped with words waiting
       behind a full readout buffer, every word once).
   * - R2. Pairing across a stop
     - A leading edge queued just before a stop stayed in its buffer. After the
       restart, the first edge accepted was the trailing edge of a pulse that
       began during the stop, and the two made a wrong word in a running
       partition.
     - serious
     - Every edge carries the run epoch, which toggles at each stop, and only
       edges of one epoch are paired. The leading-accepted flag of R15 also
       keeps such a trailing edge out of the buffer.
     - ``+test=restart`` (stops and restarts inside pulses on all tubes of
       each partition). ``+test=envelope``.
   * - R3. Full buffers and late trailing edges
     - A leading edge took the last free entry, so its trailing edge and the
       next leading edge were dropped, and the next trailing edge was paired
       with it. A leading edge held on a quiet tube for more than a count
       period (845.6 us) was paired modulo the count.
     - serious
     - A leading edge needs two free entries, a trailing edge is dropped only
       with its leading edge, and dropped pulses are counted. Pulses longer
       than a count period are marked by the age counter and get width 255,
       which replaces the expiry (R15).
     - ``+test=burst`` at the built depth. ``+test=quiet`` (a quiet tube and
       a pulse longer than a count period). Bursts at ``TUBE_DEPTH`` 3 are not
       covered, because the testbench overrides no parameter.
   * - R4. Link rate, stops and the commit point
     - The rated load (12.48 M hits/s) equals the link capacity
       (12.5 M words/s), so a backlog from a link stop does not drain at full
       load, and the buffers hold about 74 us of it. A gap between words would
       miss the rate. A commit half a link cycle after the receiver sampled the
       last beat left a window in which a stop made one word be sent twice.
     - serious
     - The next word is read while the current one is sent. The read pointer
       is committed on the edge at which the receiver samples beat 8. The
       specification states the load and the longest stop for which no word is
       lost, and the link rate is measured in its own run.
     - ``+test=link_rate`` (``FIGURE link_mhits_per_s`` from a full readout
       buffer). ``+test=link_stops`` (stops in each beat, after its sampling
       and between its launch and sampling). ``+test=envelope``. The runs of
       Link model.
   * - R5. Spectra never cleared
     - A plateau bin at about 20 counts/s saturates at 65535 within an hour.
       The half-plateau level then stays fixed while the edge and background
       bins grow, and t0 walks to the window's start.
     - serious
     - A clear command passes through the increment pipeline, so the bypass
       covers increments in flight. The fitter issues it after each fit (R19).
     - ``+test=spectrum`` (a clear with increments to the same word in
       flight). The spectra block's own bench (``make sim-spectra``), which
       drives a bin 40 increments past 65535: it reads 65535, and the other
       bins of its word and of the other bank keep their counts.
   * - R6. Stale triggers after the count wraps
     - With a 500 Hz trigger, a hit 845.6 us plus the window offset after a
       trigger was binned as if in the window. After reset the four empty
       entries acted as triggers at count 0.
     - serious
     - Each stored trigger has a valid bit, cleared at reset and once the
       trigger has aged (2^17 half cycles since R18).
     - ``+test=spectrum`` (no binning before the first trigger).
       ``+test=quiet`` (hits 2^17 and 2^18 half cycles after a trigger are not
       binned).
   * - R7. Unequal bins
     - 254 half-cycle codes fall into 128 bins of 6.4 ns, so bins 62 and 124
       get one code each and read half the plateau. A leading edge in such a
       bin gave t0 one bin late.
     - minor
     - The fitter weights every bin by its width in codes, and Interface,
       Spectra and Fitter give the mapping.
     - ``+test=spectrum`` (a flat input over all 254 codes).
       ``+test=fitter`` (leading edge in bin 62).
   * - R8. SPI reset released by a stopped clock
     - A synchronizer on ``spi_sck`` released the SPI reset only after two
       clock edges, which are the first two bits of the first transfer after
       reset, so that transfer was misframed.
     - serious
     - The shift register and bit counter are reset while select is high or
       the chip reset is asserted, and released by the falling edge of select,
       timed as recovery against ``spi_sck``.
     - Every run's first transfer after the chip reset. ``+test=resets``
       (transfers cut by select, the next one 20 ns later, and a transfer in
       the first core cycle after a chip reset). ``+test=reset_sweep``
       (select rising after 1 to 33 bits of a write, and the first transfer
       after each reset).
   * - R9. Idle power
     - Only the partition root gates were planned. In idle the whole top, the
       trunks and the capture branches kept clocking, about 30,000 of 88,000
       clocked cells, against a sustained load with the root gates open about
       half the time. Idle came to 35 to 50% of sustained power.
     - serious
     - Every top unit has a clock gate opened by its work. In each tube a
       pulse gate clocks the leading-accepted flag, the age counter and the
       dropped-pulse counter, the storage gate also clocks the write pointer,
       and the trigger timestamps have a gate of their own. Only the
       synchronizers, the low count bits, the link monitor and the trunks run
       in idle (R25).
     - The idle estimate from clocked sinks at the first synthesis (Plan,
       Idle power), then the power comparison of the windows that
       ``+test=idle`` and ``+test=workload`` print. The measured ratio misses
       the limit and stands as an open item.
   * - R10. Partition SRAMs in one row
     - The two 256x64 and the 256x16 need 1,806 um in a row, and a partition
       is about 1.3 mm wide.
     - serious
     - Two rows face each other across a pin corridor that holds the spectra
       logic, and the top column is about 740 um wide.
     - The trial placement, and the floorplan check on the placed partition.
   * - R11. A die target conceded in advance
     - The plan concluded, before any count, that either 7 mm2 or 62% would be
       missed.
     - serious
     - The die is derived from the outline, ``TUBE_DEPTH`` is set from the
       first synthesis to come nearest the planned cells, and the trial
       floorplan is drawn at 62% with its die area reported against 7 mm2.
     - The first synthesis at depths 6, 7, 8 and 12, which set ``TUBE_DEPTH``
       to 8, and the trial placement, both recorded with the runs. The die
       misses the 7 mm2 goal (Plan, Die, core and partition outline), which
       stands as an open item.
   * - R12. Cell ceiling
     - ``cells`` is locked at twice the planned count, and the size check
       allows 1.5 times that.
     - serious as raised, no change
     - Synthesis settings alone move the count by half, so the ceiling is set
       wide. The count is held near the plan by ``TUBE_DEPTH``, and the area by
       the die-area goal that joins the limits at RTL freeze.
     - The first synthesis count at ``TUBE_DEPTH`` 8, recorded with the
       runs.
   * - R13. Top routing layers
     - The top's limits set no routing layers.
     - minor
     - The top locks TopMetal2 as its highest supply layer. It sets no signal
       layer limit, because the chip's ports are the pads' bond pads on
       TopMetal2, and the floorplan check holds its signals to Metal1 to
       Metal5.
     - The floorplan check on the routed top.
   * - R14. Orientation of the south-east partition
     - ``u_part3`` needs both mirrors, which is DEF orientation S.
     - minor
     - The plan states it. No partition is turned by 90 degrees.
     - The floorplan check, which accepts only N, FN, FS and S for partitions.
   * - R15. Held leading edges expiring while the readout is stalled
     - With the link stopped and the readout buffer full, ``hit_ready_i``
       stayed low and correction stalled with a leading edge held in pairing
       and its trailing edge still in the tube buffer. After 255 half cycles
       (0.8 us) the held edge expired, the trailing edge then found no leading
       edge and was dropped, and an accepted pulse gave no word.
     - serious
     - The expiry is removed. Capture keeps a leading-accepted flag per tube,
       cleared at a stop or partition reset, and writes a trailing edge only
       behind it. An 8-bit saturating age counter marks pulses of 255 half
       cycles or more, which get width 255.
     - ``+test=link_rate`` (64 pulses held in the partitions for 5 us behind
       a full readout buffer, every word once). ``+test=burst``.
       ``+test=quiet`` (a pulse longer than a count period gets width 255).
   * - R16. A word cut by a stop looks complete
     - With the frame bit high on beat 1 only, data beats and idle beats both
       had the frame low. A word cut by a stop after beat 5 and followed by
       idle beats, or by the beats sent while the restart was on its way, was
       completed from them, and the receiver took a corrupt word.
     - serious
     - The frame bit is low on beat 1 and high on beats 2 to 8, and idle beats
       are low. The receiver keeps its state over a stop and accepts a word
       only after seven high beats that follow a low one.
     - ``+test=link_stops`` (stops in each beat of a word, with the
       testbench receiver built to Interface, Link). Link model, in which a
       receiver that resets at a stop gives the counterexample
       (``message_receiver_resets``, ``cycle_receiver_resets``).
   * - R17. Asynchronous serializer reset against the returning link clock
     - The monitor reset the serializer asynchronously from ``clk_core``. Its
       release fell anywhere against the returning ``clk_link``, so flops left
       reset on different edges, and a release at the commit edge both
       committed the word and sent it again, or left the read pointer between
       two values.
     - serious
     - The stop flag is held until acknowledged and is synchronized into
       ``clk_link``, where the serializer restarts the word synchronously, a
       commit first. Only the chip reset clears the serializer asynchronously.
     - ``+test=link_stops`` (stops between the launch and the sampling of
       each beat, beat 8 included). ``+test=resets`` (link stops of the
       minimum length). Link model, in which a restart ahead of the commit
       gives the counterexample
       (``message_restart_first``, ``cycle_restart_first``). The crossing
       check, and recovery and removal at the serializer, in sign-off.
   * - R18. Triggers expiring before late hits reach binning
     - A trigger's valid bit was cleared once the count passed the trigger
       time plus the window. A hit whose leading edge fell in the window but
       waited in its tube buffer behind a burst or a stalled readout reached
       binning after that, found no valid trigger and was counted as
       unmatched. The expiry also did not run while the gated branch was
       stopped.
     - serious
     - Valid bits are cleared 2^17 half cycles (65,536 core cycles) after the
       trigger, on the capture branch, which the expiry opens.
     - ``+test=spectrum`` (late hits from pulses longer than 255 half
       cycles, whose words reach binning after the window's end).
       ``+test=quiet`` (hits 2^17 half cycles after a trigger are not binned).
       A trigger that expires while its partition is stopped is not covered.
   * - R19. Spectra never cleared during calibration
     - The fitter of the architecture set t0 but never cleared a spectrum.
       During calibration the bins saturated, the plateau stayed at 65535
       while the background grew, and the half-plateau crossing moved into the
       background ahead of the true edge, so t0 moved early.
     - serious
     - The fitter clears a tube's spectrum after each successful fit, and
       ``FIT_MIN`` is set so that a fit comes well before any bin saturates
       (Plan, Fitter and spectrum saturation).
     - ``+test=fitter`` (fitted T0, ``FIT_COUNT``, the clear after the fit).
       A calibration over several fits of each tube with no bin reaching
       65535 is not covered.
   * - R20. A held leading edge across two stops
     - The epoch is one bit, so two stops bring it back. A leading edge held
       from the first run, a quiet tube through a stopped and restarted run,
       and a new pulse after the second stop would pair the old leading edge
       with the new trailing edge, if only an edge of another epoch dropped a
       held one.
     - serious
     - Any later leading edge of a tube replaces the held one, and a held
       edge of an earlier run is dropped once its tube has nothing left of
       that run. The RTL already works so; Interface, Edge capture now says it.
     - ``+test=restart`` (stops placed inside pulses on every tube, then a
       leading edge held on every tube of partition 2 across two stops, the
       tubes quiet through the middle run and one word per tube after the
       second stop).
   * - R21. Partition reset release not timed to the four copies
     - The partitions take a reset released by one flop of the top and
       resynchronize it inside. If the path to one copy missed its recovery,
       that copy's coarse count would start a cycle late and its timestamps
       would differ from the others' by two half cycles.
     - serious
     - The release is bounded at both levels (6.451 ns from the pin at the top
       and 3.0 ns inside the partition to its synchronizer), and recovery is
       met in sign-off at both levels. A test that compares the four copies'
       timestamps after a reset is still to be added.
     - ``+test=resets`` (after each chip reset, pulses at the same instant
       on tube 6 of every partition give equal times); recovery in sign-off
   * - R22. Root-gate enable budget and skew
     - The enable flop sits at the clock pin on the ungated branch, so its
       clock could lead the gated sinks by the tree's delay, beyond the 0.6 ns
       skew limit, and the plan's budget left out the gate's own delay.
     - serious as raised; no change
     - The clock tree balances the enable flop with the other sinks. Skew
       measures 0.19 ns over every sequential pin of the partition at the slow
       corner, and the enable path meets setup.
     - project clock-tree check on the final layout; slack in sign-off
   * - R23. A partition reset during a spectrum clear
     - A partition reset written while the fitter's clear, or the clearing of
       both spectra after a chip reset, was running could leave part of a
       spectrum with old or power-up counts for the next fit.
     - serious
     - A partition reset stops neither; both run to their end (Interface,
       Resets).
     - ``+test=spectrum`` (partition resets during the clear after power-up
       and after a chip reset, with counts in the words cleared last).
       ``+test=fitter`` (a partition reset 60 half cycles into the clear
       after a fit of tube 15).
   * - R24. An SPI transfer of 33 edges
     - If the core acted on the 32nd edge, or if select cleared the record of
       a 33rd edge, an overlong write would be executed.
     - serious
     - The core acts only after select rises, and an overlong flag that select
       does not reset marks a 33rd edge (Interface, SPI).
     - ``+test=resets`` (31- and 33-bit transfers ignored)
   * - R25. Idle power above its limit
     - With the ungated samplers, coarse counts, trigger expiry and the
       ungated clock trunk, idle reaches about 16% of the sustained clock load
       by the plan's own count, and more with data switching.
     - serious
     - Gates were added for the pulse state, drop counters, write pointers and
       trigger store, then a capture gate in front of all capture but the
       synchronizers, a count gate for the upper count bits, masked copies of
       the count, and one block at the tube edge for the ungated cells. The
       chip's measured ratio fell from 43.6% to 22.1% and stays an open item.
       The ungated tree, which the skew bound makes as deep as the gated
       trees, the synchronizers and the top's clock distribution hold it
       there.
     - project power comparison of the ``workload`` and ``idle`` windows
       on the chip
   * - R26. The loss envelope's average without a window
     - A burst of 1,000 pulses in 10 us averages inside the envelope over a
       millisecond but overfills the tube buffers, and a 40 us stop plus the
       buffers' drain exceeds the 100 us wait bound.
     - minor
     - The envelope is a burst bound of 6.24 M hits/s x T + 250 pulses in any
       interval T (Interface, Loss envelope).
     - ``+test=envelope``
   * - R27. t0 noise at the reset FIT_MIN
     - With a clear after every fit, a fit of 1,024 counts takes the plateau
       as the largest of noisy bins, and t0 moves by about two half cycles
       from fit to fit (a Monte Carlo of 2,000 fits).
     - minor
     - ``FIT_MIN`` resets to 16,384, which keeps the fit-to-fit standard
       deviation of t0 under the half a half cycle that Interface, Fitter
       now states, while still fitting well before saturation.
     - The fitter's own bench (``make sim-fitter``): over 48 fits of a
       steady spectrum, t0 spreads by 0.28 half cycles at 16384 counts and
       by 0.93 at 1024 (its fault case).
   * - R28. Pulses held past the trigger lifetime
     - Interface said such a pulse is unmatched, while its matching rule could
       match it against a later trigger.
     - minor
     - Interface, Spectra now gives the rule alone.
     - ``+test=quiet`` (a pulse binned against a trigger that came a count
       period after its leading edge, and one with no valid trigger left)
   * - R29. Channel width on the row grid
     - With partitions on the row grid the channel would be 30.24 um, above
       the 30 um limit.
     - minor; no change
     - The south pair sits off the row grid, and the channel measures 29.82 um.
     - project floorplan check on the placed chip
   * - R30. The pad rows set the die's width
     - 43 pads on each of the north and south edges need 43 x 80 + 2 x 320 =
       4,080 um. With partitions kept 1,301 um wide at 62% (838 um tall) and a
       300 um column, the die would be 4,080 x 2,466 um, 10.06 mm2.
     - serious
     - The die is at least 4,080 um wide, and the partitions take the width
       that the column leaves (1,539.84 um outline) and a height set by their
       placed area (714.42 um). The rows as built hold 40 pads each, which
       would allow about 3,900 um; the 4,080 um of the budget is kept.
     - chip floorplan and sign-off's die figure (9.07 mm2); project floorplan
       check
   * - R31. The stated aspect range does not fit
     - At 1.7 the die holds 41 pads per long edge; at 2.0 the column is
       1,380 um tall against the 1,406 um of two upright SRAMs; at 2.2 the east
       edge holds 17 of its 18 pads.
     - serious
     - The die is at least 4,080 um wide and 2,206 um tall, aspect about 1.85.
       The floorplan takes the core's height as the larger of the partitions'
       and the column's (two upright SRAMs with halos and the band between
       them).
     - chip floorplan, 4,095.84 x 2,215.08 um (1.85:1), every pad placed;
       project floorplan check (pads by edge, SRAM halos)
   * - R32. A 300 um column misses its own 62%
     - With 10 um halos the rows of a 300 um column hold 101,600 um2 of the
       top's cells at 47.5%.
     - serious
     - The column is 265 um wide, and signals cross the SRAMs on Metal5.
     - project floorplan check, utilization over the column on the final
       layout
   * - R33. Channel rows dilute the top's utilization
     - The channels hold about 179,000 um2 of rows, more than the 163,900 um2
       that 62% allows for all the top's cells, so the top's figure could not
       reach 62% however the column is drawn.
     - serious
     - The top's figure is taken over the column, and the cells in the
       channels are reported apart.
     - project floorplan check (``utilization`` and ``utilization_channels``)
   * - R34. Utilization without fixed halos does not bound area
     - The same 101,600 um2 reads 62% in a 265 um column with 10 um halos and
       in a 350 um column with 53 um side halos.
     - medium
     - SRAM halos are 10 um at both levels, and lanes count as rows.
     - project floorplan check (``macro_halo_setting``, and
       ``sram_halo_rows``, which reads each halo from the rows beside it)
   * - R35. The budget divides by a sustained figure that the change lowers
     - The ungated trees and the top's trunk run in both windows, so cutting
       them also takes power out of the sustained figure. A budget of 2.61 mW
       idle reads 15.5% of 16.82 mW, not 14.1% of 18.455 mW.
     - serious
     - The ratio is taken over both windows of the same bench, with the
       sustained figure beside the idle one and release 1.1's, and each row
       of the split given in both windows. No activity is added to the
       sustained window.
     - ``make sim-power`` on release 1.1's layout and on the final layouts
       (Idle against sustained power on the chip, Release 1.2)
   * - R36. The top's synchronizers on the trunk break chip-wide skew
     - Hung straight on the trunk to the partition pins, the top's ungated
       sinks would clock 1.6 to 1.8 ns before the partitions' gated sinks,
       against 0.8 ns of skew, and the top reset would release gated flops
       about 1 ns before their edge.
     - serious
     - The top's ungated sinks hang on leaves behind a delay chain off the
       trunk, fitted to the tree builder's latency plus the trunk's shift at
       the partition pins, and each top gate has its balancing delay behind
       it.
     - project flat timing: chip-wide skew 0.462 ns at slow in both modes,
       recovery and removal in sign-off's slack check
   * - R37. The release 1.1 split does not add up
     - The third attempt's rows add to 4.25 mW against the 4.167 mW total,
       and no row holds the link clock domain, which runs in idle.
     - medium
     - The split has one row per clock domain and branch (partition ungated,
       count, capture, root and tube branches, the top's core, link and SPI
       trunks and their gated branches), and the power comparison checks
       that its cells add to the total within 1%.
     - ``make sim-power`` on release 1.1's layout: 4.167 against 18.455 mW,
       with the link trunk's 0.252 mW tree as its own row
   * - R38. Hold delay on the count's nets runs in idle
     - The count's low bits switch in every idle cycle and feed every edge
       buffer and the trigger. Delay cells that hold repair puts on those
       nets would switch in idle too.
     - medium
     - The count's low bits take a leaf of their own behind a chain fitted
       to the edge buffers' latency, so repair finds no hold to mend there.
     - ``scripts/hold_activity.tcl`` on the final layouts: of 557 hold cells
       (the top and one partition), one switches in idle, on the top's link
       monitor, as one did in release 1.1
   * - R39. The top's hubs load one partition's clock net
     - The gate hub and the chains of the synchronizers and the clock
       multiplexers' test inputs are fed from the net of one partition clock
       pin, after the trunk's shift has been measured, so that partition's pin
       comes later than the other three by the added load.
     - minor
     - Left. The added load is five cell inputs beside the trunk cell that
       drives the net.
     - project flat timing: the earliest sinks of the four partitions come
       22 ps apart at slow (Idle against sustained power on the chip,
       Release 1.2)
   * - R40. The chain fit is coarse and bounded on one side
     - With delay cells alone the steps were 0.25 to 0.3 ns apart, and any
       chain above the aim was taken, so a gate's registers could land 0.3 ns
       late.
     - medium
     - Steps of about 0.1 ns (delay cells and buffers), the chain nearest the
       aim for the count and every top group, and the first at or after the
       aim for the partition's synchronizers, whose aim is a bound.
     - clock log of the tree stage (aim and reached latency of each group);
       project flat timing
   * - R41. The count's aims are read before the trunk is resized
     - The gated sinks move later when the kept trunk cells become small
       buffers, and count aims read before that would leave the count's low
       bits ahead of the edge buffers.
     - medium
     - The trunk is resized before the count's aims are read.
     - ``scripts/hold_activity.tcl``: no hold cell of the partition switches
       in idle
   * - R42. The merge and write gates clock early against the partitions'
       outputs
     - Both gates take ``hit_valid`` from the partitions as enable, and now
       clock at the partition pins plus one hub buffer, well before the
       partitions' mean arrival, which the partition's output budget assumes.
     - medium
     - Left. The enable paths are timed by sign-off at the top with the
       partition's views and by the project's flat timing.
     - sign-off slack check of the chip; project flat timing, setup in both
       modes
   * - R43. The trunk wire into the partition is left out of the budget
     - The 1,100 um wire from a partition's clock pin to its capture block
       carries about 0.18 pF, some 40 uW a partition at the typical corner,
       which the plan's budget of 0.10 mW a partition for the ungated tree
       does not allow for.
     - medium
     - Measured. The wire is part of the ungated tree's row of the split.
       The gated trunk on the upper metals, built in two trials after
       release 1.2, did not shorten the gated latency and was not kept.
     - ``make sim-power`` (Idle against sustained power on the chip, Release 1.2)
   * - R44. Global routing may end over capacity without a bound
     - Allowing the top's global route to end with crowded edges lets any
       amount through, and detours there move the clock pins' arrivals after
       the fit.
     - minor
     - The flow stops above 400 crowded gcell edges (release 1.1 reported
       312), and detailed routing and the kit's deck judge the wiring.
     - global route log (``crowded gcell edges``); router DRC count and
       sign-off's DRC check
   * - R45. The falling samples' flops run in idle without need
     - The 17 flops a partition that take the falling samples to the rising
       edge clock in every idle cycle, about 0.27 mW on the chip in both
       windows, though they change only when a falling sample does.
     - medium
     - They sit behind a gate of their own, opened in a cycle in which any
       falling sample differs from its flop and in reset, which the layout
       hangs on the synchronizers' hub. An assertion in the RTL checks that
       each flop still follows its falling sample on every rising edge.
     - ``fall_held_follows`` in every bench run; ``make sim-power``
       (Idle against sustained power on the chip, Release 1.3)
   * - R46. Behind the capture gate, the falling sample's half-cycle path
       meets an early clock
     - Put behind the capture gate, the flop made the falling sample reach
       that gate's enable in half a cycle, against a clock 1.3 ns earlier
       than the synchronizers' in the partition and about 1.9 ns earlier in
       the chip's flat timing, which missed setup by 0.43 ns at slow.
     - serious
     - The falling samples' gate of R45 stands on the synchronizers' clock,
       and the capture gate's enable reads no falling sample.
     - project flat timing, setup in both modes; sign-off's slack check of
       the partition
   * - R47. Synthesis folds the count's masks into their readers
     - The AND gates that let the count out of the capture block became part
       of the edge buffers' and the trigger's logic, so the count's low bits
       ran unmasked across the partition and switched that logic in idle
       (0.173 mW over the four copies).
     - medium
     - The masks form a module that synthesis keeps whole, and the layout
       packs the cells that read the low bits into the capture block.
     - ``make sim-power``: the row of the partition's ungated logic
   * - R48. The test inputs' delay chains switch in operation
     - The chains that balance the core clock at the link and SPI
       multiplexers' test inputs ran in every cycle in operation, about
       50 uW, though the multiplexers select their own clocks there.
     - medium
     - Each test input takes the core clock through a gate that only test
       mode opens.
     - ``make sim-power``: the row of the top's core trunk; ``make sim-scan``
   * - R49. The flow does not see hold in scan shift between the core and the
       link and SPI domains
     - The operating constraints hold ``test_mode_i`` low, so the flow never
       timed the shift mode's clocking of the link and SPI domains from the
       core clock. With the test gates in, the flat timing missed hold by
       0.06 ns at fast in shift, on the write pointer into the link domain.
     - serious
     - The tree stage ends with a hold repair in the shift mode.
     - project flat timing, hold in shift at both corners; the tree stage's
       log (``hold in mode shift``)
   * - R50. A scan input into a falling-edge chain head is timed at the
       operating period
     - A chain that starts at a falling-edge synchronizer gets its scan input
       half a period after the port budget's 2.0 ns, and sign-off missed
       setup there by 0.080 ns in the first trial build.
     - medium
     - The setup check of the partition's scan inputs is false in operation,
       where no scan input reaches a register; the hold check stays.
     - sign-off's slack and exceptions checks of the partition; ``make
       equiv-tdc_part``
   * - R51. Fixed cells of the capture block overlap once resized
     - The capture block's cells abut in their rows and stayed fixed through
       the tree stage, so an inverter that the tree grew to inv_2 overlapped
       its neighbour and the stage stopped (DPL-0033).
     - minor
     - The block's cells go to the legalizer once the tree is built.
     - the placement check at the end of the tree stage
   * - R52. The partition's corner pins follow its netlist
     - The pin placer ordered the corner pins from the netlist, so each RTL
       change moved the top's crowded edges at the pin corners' mouths: 204
       to 505 crowded edges over five partition netlists, over the bound of
       400 twice.
     - medium
     - Each bus keeps its bits together and in order.
     - the top's global route log (``crowded gcell edges``)
   * - R53. Trunk cells at the top drive one pin each
     - The tree builder left four cells that each drove one partition clock
       pin 7 to 27 um away; kept on the trunk, they only delayed the clock
       in every idle cycle.
     - minor
     - A kept trunk cell that drives a single load within 100 um goes, where
       every pin has the same number of them on its way.
     - the tree stage's log; project flat timing, chip-wide skew
   * - R54. A mask change in the middle of a pulse makes or cuts an edge
     - Tube 5 rises at cycle 100 while masked, is unmasked at cycle 104 and
       falls at cycle 110. A mask on the sampled level makes a leading edge at
       104 and a word; in the other order it gives a word with a cut width. A
       held leading edge whose trailing edge is masked waits for an expiry
       that is judged only while the gate is open, against a count that wraps
       every 845.6 us, and a mask change does not toggle the epoch.
     - serious
     - A masked tube's falling-sample flop holds and its level flop follows
       it, so that none of its edges is seen; the level is never gated. A
       mask write reloads both flops of every tube that it masks or unmasks
       from the falling sample, so that the change makes up no edge. A
       masked tube's leading-accepted flag is cleared, and correction drops
       its held leading edge once none of its edges is left to come.
     - ``restart`` (a mask and an unmask written in the middle of pulses on
       partition 3, every row of the result table, a leading edge held
       through both writes, and a tube unmasked while high), ``burst`` (a
       held leading edge in a full buffer through a mask and an unmask);
       the assertions ``realigned`` and ``masked_still``
   * - R55. The mask flops have no clock that the frozen tree, the fanout
       limit and the idle bound allow
     - At capture, 64 flops on the ungated tree add about 0.22 mW of idle
       power. Behind a gate that opens only for edges, a mask written while
       the partition is stopped is lost. On the root-gated tree, 16 new sinks
       need free fanout on leaf buffers, and a new leaf buffer fails the
       frozen clock tree.
     - serious
     - The mask flops sit beside the register decode on the root-gated
       branch, with the reset net of ``T0``, on leaves whose free fanout is
       counted in the released database. An added leaf buffer is listed under
       ``except``, and skew is measured again.
     - sign-off's frozen check of the ECO'd partition (``clock_tree``); the
       project's skew figures on the ECO'd layouts; idle power by branch
   * - R56. The cell goal leaves out the read path
     - ``TUBE_MASK`` is readable. If its readback enters the read
       multiplexer, the whole cone of the registered read data (the selection
       among the sixteen ``T0`` registers with it) is copied, 80 to 240 cells;
       if only register cones are copied, the output is missed and equivalence
       fails.
     - medium
     - The readback has a register of its own beside the read register and
       joins the read data at the partition's port, so that the read
       selection keeps its cells and its slack. Every register and output
       whose function differs is rebuilt, and only those, and the cell goal
       comes from a trial of the patch.
     - sign-off's frozen figures against the trial count; sign-off's
       equivalence of the ECO'd partition
   * - R57. The idle bound is smaller than the change that the ECO route can
       make
     - 0.01 mW is below the 0.03 mW by which layouts differ, the incremental
       router can move clock wires, and hold repair on a touched path can put
       delay cells on count bit 0, which switches every cycle.
     - medium
     - The bound is 0.03 mW, compared by clock branch. Repair keeps delay off
       nets that switch in idle, and clock wires keep their routes; one that
       moves is named with its latency change.
     - ``make eco-power`` of release 1.4 (745425a); the ECO route's clock wire report
   * - R58. The ECO has no antenna round, and repair can move released cells
     - Sixteen mask nets run up to about 1.5 mm with small gate loads and can
       break antenna rules once rerouted. Repair that upsizes a released
       driver makes legalization move it.
     - medium
     - Repair adds buffers and sizes new cells only. Antenna repair and a
       detailed route are repeated before the fill.
     - sign-off's antenna, DRC and frozen placement checks on the ECO'd
       partition and the merged chip
   * - R59. A top repair round cannot pass the top's own goals
     - The top keeps its netlist and allows no added cell, so any repair at
       the top fails, listed or not.
     - minor
     - No repair at the top. The partition's new timing views are compared
       with the released ones at every port, with a bound of 20 ps, and the
       flat timing runs on the ECO'd netlists. The ECO as released misses the
       bound (signoff/pending): the new flops' reset and scan enable pins
       move the hold arcs of ``test_mode_i`` and ``scan_en_i``, new wires
       beside the clock's wires and the new leaves make the released flops'
       clock later, and the readback's OR gate lengthens ``reg_rdata_o``. A
       rework with the new reset and scan enable pins deeper in their trees
       narrowed those two arcs but put the view's minimum period over the
       clock, and was not taken.
     - ``make eco-views`` of release 1.4 (745425a), which read the pending row; trial 10 in the record
       Tube mask ECO, Views; the project's flat timing of the ECO'd chip
   * - R60. A masked hot tube still opens the falling samples' gate
     - Since release 1.3 the falling-edge samplers drive that gate's enable
       ahead of any mask, so a masked tube at four times the rated rate opens
       it up to 1.56 million times a second.
     - minor
     - The mask joins neither the falling samples' enable nor the capture
       enable. Either mask made the ECO rebuild the enable's tree across the
       16 tubes, and the trial missed the half-cycle path by 2.35 ns and the
       capture enable by 2.41 ns. A masked tube's edge flops stand still, so it
       opens the falling samples' gate only while its level differs from the
       one held at the mask, about 5 uW a partition for a tube masked low at
       four times the rated rate (an estimate, Plan, Tube mask).
     - sign-off's setup check of the ECO'd partition at both corners (the
       paths into ``u_capture.u_fall_gate``); ``link_stops`` (a masked tube at
       6.4 times the rated rate gives no word, bin or dropped count); the
       power is estimated, not simulated. From release 2.0 the mask joins
       every tube's wake terms ahead of the gates' OR trees, and the unit
       bench ``make sim-mask`` fails if a masked tube opens a gate outside
       its realign cycle; its fault cases without the realign and with the
       mask read back as 0.
   * - R61. The link domain's root gate stops the link monitor's heartbeat
     - After reset no word is written, so the gate stays closed and a
       heartbeat flop behind it stops while ``clk_link_i`` runs. Nine core
       cycles later the monitor reports a link stop that nothing behind the
       closed gate can acknowledge, and every idle gap reads as a stop.
     - serious
     - The heartbeat flop sits in the link island on the ungated side, and a
       stop request that the link domain has not acknowledged joins the wake.
     - the locked bench's ``idle``, ``resets`` and ``link_stops`` runs (an
       idle link raises no stop, a drained link stop is still flagged); the
       link island's unit bench ``make sim-link``; the idle power split's
       link row
   * - R62. Capture at the clock corner breaks the tubes' 1.5 ns input bound
     - With the capture block at the partition's clock corner, local tube 0
       runs about 2.0 mm to its samplers, about 2.0 ns at slow.
     - serious
     - The move is dropped and capture stays at the tube edge.
     - sign-off's constraint and timing checks of the tube inputs' maximum
       delay at slow, on release 2.0's partition
   * - R63. The ungated trees' budget of 0.40 mW cannot be reached by the move
     - The skew bound, not the distance, sets the ungated branch's latency, so
       a short tree needs delay cells that run in both windows. The move saves
       about 0.04 mW a partition.
     - minor
     - With the move dropped the partition's ungated row stays near release
       1.3's, and the chip's idle ratio rests on the link island alone.
     - the idle power split by branch on release 2.0's final layouts
       (``make sim-power``)
   * - R64. Output flops behind the new gate shift the link data window
     - A gate cell ahead of the output flops and not ahead of ``link_clk_o``
       adds 0.35 to 0.47 ns at slow and moves the late end of the window to
       1.5 to 1.65 ns, against 1.5 ns.
     - minor
     - The output flops and ``link_clk_o``'s path stay on the island's
       ungated branch with the same clock cells ahead of them. Only the
       column's link branch is behind the gate.
     - sign-off's output checks on ``link_data_o``, ``link_frame_o`` and
       ``link_clk_o`` at slow and fast, and the pin timing data sheet's link
       window
   * - R65. Correction takes fewer than one edge per cycle
     - With 4 credits each for the out queue and the spectra queue, a trailing
       edge holding its word credit for 7 cycles and its code credit for 8 or
       more, and one spectra increment every second cycle for both banks, a
       burst of 192 edges on 16 tubes leaves over 244 cycles (280 binned), and
       16 tubes pulsing every 40 cycles lose 8% of their pulses to
       ``DROPPED``.
     - serious
     - 7 word credits and slots, 12 code credits and slots, and each spectra
       bank in alternate cycles, with a bypass of its last write (Plan,
       Correction, spectra and out).
     - the correction bench ``make sim-correction`` at depths 3, 8, 12 and 16,
       binned and not; its fault case with the credits at 4
   * - R66. A pin held high over a reset makes an edge at the release
     - The falling-edge synchronizers sample through the reset while the flops
       behind them are cleared, so the trigger store takes a trigger at the
       release and a running tube a leading edge; a later hit is binned
       against the made-up trigger.
     - serious
     - For two cycles after the release the edge flops of every tube and of
       the trigger load the sampled level (Plan, Capture).
     - the reset-edge bench ``make sim-reset-edge`` (16 tubes, three run_i
       offsets, the trigger over four resets); its fault case without the
       settling cycles; the extra chip bench's run ``reset_trigger`` (the
       trigger held over a chip reset); the restart bound in ``make
       sim-restart``
   * - R67. The next transfer can sample the older reply's bit 31
     - The reply takes a transfer only after select has passed its
       synchronizer, 18 to 27 ns and up to 34 ns at the pad after select
       rises, while select may be high for 20 ns and the master samples bit
       31 at the first SCK edge 10 ns later.
     - serious
     - MISO's bit 31 reads 0 until the reply carries the toggle of the last
       32-bit transfer, which the SPI slave flips at its 32nd SCK edge
       (Interface, SPI).
     - the SPI gap bench ``make sim-spi-gap`` over 26 phases of the core
       clock with 11 ns from the core clock to the master; its fault case
       without the reply tag
   * - R68. A link stop flagged as ``STATUS`` is read is never reported
     - The read took ``STATUS`` into its result on one edge and cleared the
       stop flag on the next, so a stop flagged on the first edge was set
       after the capture had taken 0 and cleared before the next read. It
       showed with select rising 8.2 to 9.8 core cycles after the last rising
       edge of ``clk_link_i``.
     - serious
     - The read clears the flag on the edge that takes ``STATUS``, and a stop
       flagged on that edge wins (Interface, Top registers).
     - the ``STATUS`` stop bench ``make sim-status-stop``, 196 steps of 3 to 15
       core cycles; its fault case with the clear a cycle late
