Runs
====

Each row is a run of the flow or of the sign-off command that decided
something. Setup WNS and TNS are at the slow corner, hold at the slow and fast
corners; placement rows are before the clock tree, with ideal clocks. DRC is
the router's count and, for sign-off rows, the kit's deck. The record that
explains each run is named in the last column.

The RTL of releases 1.1 to 1.4 is that of commit 9faad52, the last change that
a failing run called for then (the spectrum lane select that the mutation
analysis read differently); releases 2.0, 2.1 and 2.2 change it, as their records
say. From 9faad52 on CI also runs coverage, and the flow goes through detailed
routing at both levels.

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 8 8 12 8 10 14 12

   * - Run (commit)
     - Level
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold slow / fast (ns)
     - Overflow
     - DRC
     - Area
     - Record
   * - trial (bd54743, flow 25a129f)
     - tdc_part
     - place
     - +0.268
     - 0
     - -0.596 / -0.246
     - --
     - --
     - 707,096 um2, 70%
     - trial_placement
   * - trial (bd54743, flow 25a129f)
     - tdc_part
     - cts
     - +0.016
     - 0
     - +0.245 / +0.100
     - --
     - --
     - 726,162 um2, 72%
     - trial_placement
   * - trial (b765b07, flow a690329)
     - ixora_tdc
     - place
     - -3.538
     - -17.69
     - -0.812 / -0.464
     - --
     - --
     - die 9.655 mm2
     - trial_placement
   * - trial (b765b07, flow a690329)
     - ixora_tdc
     - cts
     - +0.154
     - 0
     - +0.279 / +0.100
     - --
     - --
     - die 9.655 mm2
     - trial_placement
   * - first route (bd54743 RTL)
     - tdc_part
     - route
     - +0.120
     - 0
     - -- / +0.089
     - 0
     - 0
     - 72%
     - tdc_part_route
   * - sign-off 2 (e658f19)
     - tdc_part
     - sign-off
     - +0.355
     - 0
     - -- / +0.079
     - 0
     - 0 / 0
     - cells 514,177 um2
     - tdc_part_route
   * - sign-off 3 (9faad52)
     - tdc_part
     - sign-off
     - +0.305
     - 0
     - +0.280 / +0.072
     - 0
     - 0 / 0
     - cells 514,901 um2, 72.9%
     - tdc_part_route
   * - route (bf2ba97)
     - ixora_tdc
     - final
     - +0.764
     - 0
     - +0.209 / +0.087
     - 0
     - 0
     - 4,366,936 um2, 79%
     - ixora_tdc_route
   * - release, clean checkout (5d2deb8)
     - tdc_part
     - sign-off
     - +0.305
     - 0
     - +0.280 / +0.072
     - 0
     - 0 / 0
     - cells 514,901 um2, 72.9%
     - this table; the figures are in signoff.csv
   * - release, clean checkout (6766b2d)
     - tdc_part
     - sign-off
     - +0.305
     - 0
     - +0.280 / +0.072
     - 0
     - 0 / 0
     - cells 514,901 um2, 72.9%
     - signoff_tdc_part
   * - release, clean checkout (6766b2d)
     - ixora_tdc
     - sign-off
     - +0.797
     - 0
     - +0.276 / +0.078
     - 0
     - 0 / 73 (density)
     - die 9.624 mm2, 78.7%
     - signoff_ixora_tdc
   * - redraw (94adef0)
     - tdc_part
     - route
     - +0.22
     - 0
     - +0.21 / +0.08
     - 0
     - 0
     - rows 61.86%
     - floorplan_redraw
   * - redraw, first routed column (f7b77f5)
     - ixora_tdc
     - route
     - +0.73
     - 0
     - -- / --
     - 158 tracks
     - 0
     - die 9.073 mm2, column 61.17%
     - floorplan_redraw
   * - redraw, lane cuts (17e697b)
     - ixora_tdc
     - route
     - +0.58
     - 0
     - +0.28 / +0.10
     - 478 tracks
     - 0
     - column 63.31%
     - floorplan_redraw
   * - equivalence (a60f0af)
     - ixora_tdc
     - floorplan to final
     - --
     - --
     - --
     - --
     - --
     - 964 points proved, 5 fault cases
     - chip_equivalence
   * - review tests (20a9dd5)
     - ixora_tdc
     - RTL bench, unit benches
     - --
     - --
     - --
     - --
     - --
     - 12 of 12 runs; t0 spread 0.28 half cycles
     - review_tests
   * - idle power, attempt two (6ced743)
     - tdc_part
     - final
     - +0.093
     - 0
     - +0.254 / +0.094
     - --
     - 0
     - chip idle 27.4% of sustained
     - idle_power
   * - idle power, attempt three (901ebf3)
     - tdc_part
     - final
     - +0.107
     - 0
     - +0.305 / +0.100
     - 17 edges
     - 0
     - chip idle 22.1%
     - idle_power
   * - mutants (937c595)
     - ixora_tdc
     - mutants
     - --
     - --
     - --
     - --
     - --
     - 25 of 30 all, 17 of 20 control
     - chip_mutants
   * - netlist runs (c018aa6)
     - ixora_tdc
     - gatesim
     - --
     - --
     - --
     - --
     - --
     - 8 of 24 runs pass from random starts
     - chip_gatesim
   * - sign-off (cc90fd8)
     - tdc_part
     - sign-off
     - +0.239
     - 0
     - +0.287 / +0.101
     - 6 tracks
     - 0 / 0
     - rows 62.49%
     - signoff_tdc_part
   * - sign-off (893a8b6)
     - ixora_tdc
     - sign-off
     - +0.469
     - 0
     - +0.318 / +0.076
     - 335 tracks
     - 0 / 0
     - die 9.104 mm2, column 62.16%
     - signoff_ixora_tdc
   * - release, clean checkout (ff4a74b)
     - tdc_part
     - sign-off, release
     - +0.239
     - 0
     - +0.287 / +0.101
     - 6 tracks
     - 0 / 0
     - rows 62.49%
     - release
   * - release, clean checkout (ff4a74b)
     - ixora_tdc
     - sign-off, release
     - +0.469
     - 0
     - +0.318 / +0.076
     - 335 tracks
     - 0 / 0
     - die 9.104 mm2, column 62.16%
     - release
   * - mutants (aecf8a4)
     - ixora_tdc
     - mutants
     - --
     - --
     - --
     - --
     - --
     - 27 of 30 all, 17 of 20 control
     - chip_mutants
   * - release 1.1, clean checkout (94e1b7d)
     - tdc_part
     - sign-off, release
     - +0.239
     - 0
     - +0.287 / +0.101
     - 6 tracks
     - 0 / 0
     - rows 62.49%
     - release_1_1
   * - release 1.1, clean checkout (94e1b7d)
     - ixora_tdc
     - sign-off, release
     - +0.469
     - 0
     - +0.318 / +0.076
     - 335 tracks
     - 0 / 0
     - die 9.104 mm2, column 62.16%
     - release_1_1
   * - mutants, second draw (94e1b7d)
     - ixora_tdc
     - mutants, seed 2
     - --
     - --
     - --
     - --
     - --
     - 26 of 30 all, 15 of 20 control
     - release_1_1
   * - idle power baseline, clean checkout (94e1b7d, split of e726157)
     - both
     - power
     - --
     - --
     - --
     - --
     - --
     - idle 22.6% chip, 17.7% partition
     - idle_power
   * - clock rebuild trials (scratch builds, e827f7e to f8c25b3)
     - both
     - final
     - --
     - --
     - --
     - --
     - --
     - idle 20.2% to 18.5% chip, 15.2% to 14.6% partition
     - idle_power
   * - release 1.2, clean checkout (8d0eb83, c62e029)
     - tdc_part
     - sign-off, release
     - +0.055
     - 0
     - +0.260 / +0.082
     - 0 tracks
     - 0 / 0
     - rows 62.53%
     - release_1_2
   * - release 1.2, clean checkout (8d0eb83, c62e029)
     - ixora_tdc
     - sign-off, release
     - +0.522
     - 0
     - +0.181 / +0.095
     - 256 crowded edges
     - 0 / 0
     - die 9.104 mm2, column 63.12%
     - release_1_2
   * - idle power trials after release 1.2 (scratch builds, b7f44c1 to bd195e0)
     - both
     - final
     - --
     - --
     - --
     - 204 to 505 crowded edges
     - --
     - idle 17.5% to 15.8% chip, 12.9% to 11.6% partition
     - idle_power
   * - release 1.3, clean checkout (f5477d6)
     - tdc_part
     - sign-off, release
     - +0.276
     - 0
     - +0.231 / +0.077
     - 0 tracks
     - 0 / 0
     - rows 63.20%
     - release_1_3
   * - release 1.3, clean checkout (f5477d6)
     - ixora_tdc
     - sign-off, release
     - +0.322
     - 0
     - +0.271 / +0.088
     - 311 crowded edges
     - 0 / 0
     - die 9.073 mm2, column 62.28%
     - release_1_3
   * - ECO trials 1 to 6 (c7c1d35 to dc61d5a)
     - tdc_part_eco
     - route
     - -2.41 to -0.44
     - --
     - --
     - --
     - 0
     - 290 to 594 cells copied
     - tube_mask_eco
   * - ECO trial 8 (ef16afb)
     - tdc_part_eco, ixora_tdc_eco
     - sign-off
     - +0.094; chip view period -0.098
     - 0
     - +0.230 / +0.073
     - --
     - 0 / 0
     - 459 cells added
     - tube_mask_eco
   * - ECO trial 9, release 1.4 (5742f39)
     - tdc_part_eco
     - sign-off
     - +0.297
     - 0
     - +0.231 / +0.086
     - --
     - 0 / 0
     - 511 cells added, 8 removed, none moved; rows 64.03%
     - release_1_4
   * - ECO trial 10 (032ae1d, flow diff in runs/)
     - tdc_part_eco
     - route
     - +0.358
     - 0
     - +0.218 / +0.102
     - --
     - 0
     - view period 6.593 ns, over the clock; not taken
     - tube_mask_eco
   * - release 1.4 --release (032ae1d, design 5742f39)
     - tdc_part_eco
     - sign-off
     - +0.297
     - 0
     - +0.231 / +0.086
     - --
     - 0 / 0
     - SIGNOFF PASS, 31 checks
     - release_1_4
   * - release 1.4 --release (745425a, design 5742f39)
     - ixora_tdc_eco
     - sign-off
     - +0.132
     - 0
     - +0.271 / +0.074
     - --
     - 0 / 0
     - SIGNOFF PASS, 32 checks
     - release_1_4
   * - release 1.4 make signoff, clean clone (745425a)
     - tdc_part_eco, ixora_tdc_eco
     - sign-off
     - +0.297, +0.132
     - 0
     - +0.231 / +0.086, +0.271 / +0.074
     - --
     - 0 / 0
     - every step passed
     - release_1_4
   * - release 1.3 configurations on release 1.3's databases (745425a, d3e0d57)
     - tdc_part, ixora_tdc
     - sign-off
     - +0.276, +0.322
     - 0
     - +0.231 / +0.077, +0.271 / +0.088
     - --
     - 0 / 0
     - SIGNOFF PASS, 29 and 31 checks
     - release_1_4
   * - release 2.0, first pass (0becdba)
     - tdc_part
     - final
     - +0.356
     - 0
     - +0.268 / +0.089
     - --
     - 0
     - rows 63.07% at growth 1.27, so 1.29
     - release_2_0
   * - release 2.0 (0becdba)
     - tdc_part
     - final
     - +0.440
     - 0
     - +0.234 / +0.082
     - --
     - 0
     - rows 61.73%, core 721.98 um high
     - release_2_0
   * - release 2.0, column 265 um (03f5edf)
     - ixora_tdc
     - final
     - +0.289
     - 0
     - +0.260 / +0.095
     - --
     - 0
     - column 59.38%; island flops outside their fence
     - release_2_0
   * - release 2.0, test gate beside the trunk tap (trial)
     - ixora_tdc
     - final
     - --
     - --
     - --
     - --
     - --
     - shift skew 1.479 and 1.874 ns; not taken
     - release_2_0
   * - release 2.0, island chain in delay cells (4f2e8fb)
     - ixora_tdc
     - final
     - +0.115 (flat)
     - 0
     - +0.234 / +0.066 (flat)
     - --
     - 0
     - shift skew 0.633 ns; idle 16.3%; column 59.81%
     - release_2_0
   * - release 2.0, column 256 um (trial)
     - ixora_tdc
     - grt
     - --
     - --
     - --
     - 455 edges
     - --
     - over the bound of 400; 258 um left 430
     - release_2_0
   * - release 2.0 sign-off (51f7975)
     - ixora_tdc
     - sign-off
     - --
     - --
     - --
     - --
     - --
     - antenna, port skew, clock slew, gate-level runs fail
     - release_2_0
   * - release 2.0 sign-off --record (1561eb0)
     - tdc_part
     - sign-off
     - +0.524
     - 0
     - +0.253 / +0.064
     - --
     - 0 / 0
     - SIGNOFF PASS, 28 checks, figures recorded
     - release_2_0
   * - release 2.0 final layout (19cc1e4)
     - ixora_tdc
     - final
     - +0.117 (flat)
     - 0
     - +0.234 / +0.082 (flat)
     - 423 edges
     - 0
     - shift skew 0.645 ns, column 61.84%, idle 16.1%
     - release_2_0
   * - release 2.0 sign-off (ad13b20)
     - tdc_part
     - sign-off
     - +0.524
     - 0
     - +0.253 / +0.064
     - --
     - 0 / 0
     - SIGNOFF PASS, 29 checks
     - release_2_0
   * - release 2.0 sign-off --record (528073d, layout 19cc1e4)
     - ixora_tdc
     - sign-off
     - +0.227
     - 0
     - +0.339 / +0.109
     - --
     - 0 / 0
     - SIGNOFF PASS, 30 checks, figures recorded
     - release_2_0
   * - release 2.0 --release (528073d)
     - tdc_part
     - sign-off
     - +0.524
     - 0
     - +0.253 / +0.064
     - --
     - 0 / 0
     - SIGNOFF PASS, 29 checks
     - release_2_0
   * - release 2.0 CI, clean clone (19cc1e4)
     - tdc_part, ixora_tdc
     - final
     - --
     - --
     - --
     - --
     - --
     - every step passed, same DEF MD5 sums
     - release_2_0
   * - release 2.0 --release (528073d)
     - ixora_tdc
     - sign-off
     - +0.227
     - 0
     - +0.339 / +0.109
     - --
     - 0 / 0
     - SIGNOFF FAIL on mutants alone, 25 of 30 with the locked bench
     - release_2_0
   * - release 2.0 make signoff, clean clone (528073d)
     - tdc_part, ixora_tdc
     - sign-off
     - +0.524, +0.227
     - 0
     - +0.253 / +0.064, +0.339 / +0.109
     - --
     - 0 / 0
     - chip's record and listed idle power fail, all else passes
     - release_2_0
   * - release 2.0 sign-off, clean clone (9b6a941)
     - ixora_tdc
     - sign-off
     - +0.227
     - 0
     - +0.339 / +0.109
     - --
     - 0 / 0
     - SIGNOFF PASS, 30 checks, record included
     - release_2_0
   * - release 2.1 first layout (4cf63f4)
     - tdc_part
     - final
     - +0.23
     - 0
     - +0.18 / +0.07
     - --
     - 0
     - 63.55% of 193 rows
     - release_2_1
   * - release 2.1 first layout (4cf63f4)
     - ixora_tdc
     - global route
     - --
     - --
     - --
     - 633 crowded edges, over 500
     - --
     - insets of four rows
     - release_2_1
   * - release 2.1 trial, the top's density 0.65
     - ixora_tdc
     - final
     - +0.040
     - 0
     - +0.315 / +0.078
     - 450 crowded edges
     - 0
     - column 56.48%, under 60%
     - release_2_1
   * - release 2.1 trial, insets of five rows
     - ixora_tdc
     - final
     - +0.803
     - 0
     - +0.309 / +0.085
     - 236 crowded edges
     - 0
     - column 60.53%, partition 63.55% of 192 rows
     - release_2_1
   * - release 2.1 sign-off before the queue reads were defined (4cf63f4)
     - tdc_part
     - sign-off
     - +0.416
     - 0
     - -- / +0.076
     - --
     - 0 / 0
     - SIGNOFF PASS, 28 checks; equivalence outside sign-off found no proof
     - release_2_1
   * - release 2.1 trial, builder's aims
     - ixora_tdc
     - final
     - +0.207
     - 0
     - +0.336 / +0.094
     - 286 crowded edges
     - 0
     - chip-wide skew in shift 0.934 ns, over 0.8
     - release_2_1
   * - release 2.1 final layout (6272e54)
     - tdc_part
     - final
     - +0.213
     - 0
     - +0.248 / +0.081
     - --
     - 0
     - 63.45% of 192 rows
     - release_2_1
   * - release 2.1 final layout (6272e54)
     - ixora_tdc
     - final
     - +0.483
     - 0
     - +0.324 / +0.105
     - 225 crowded edges
     - 0
     - column 60.59%, skew 0.650 ns
     - release_2_1
   * - release 2.1 sign-off (6272e54)
     - tdc_part
     - sign-off
     - +0.284
     - 0
     - +0.263 / +0.097
     - --
     - 0 / 0
     - SIGNOFF PASS, 28 checks, figures recorded
     - release_2_1
   * - release 2.1 --release (6272e54)
     - tdc_part
     - sign-off
     - +0.284
     - 0
     - +0.263 / +0.097
     - --
     - 0 / 0
     - SIGNOFF PASS, 29 checks, record included
     - release_2_1
   * - release 2.1 sign-off (6272e54)
     - ixora_tdc
     - sign-off
     - +0.510
     - 0
     - +0.351 / +0.113
     - --
     - 0 / 0
     - SIGNOFF FAIL on gate-level runs (an assertion from random starts) and one unlisted crossing
     - release_2_1
   * - release 2.1 sign-off (f384b47)
     - ixora_tdc
     - sign-off
     - +0.510
     - 0
     - +0.351 / +0.113
     - --
     - 0 / 0
     - SIGNOFF FAIL on levels alone (the partition's report older than its RTL)
     - release_2_1
   * - release 2.1 --release (0e437d7)
     - tdc_part
     - sign-off
     - +0.284
     - 0
     - +0.263 / +0.097
     - --
     - 0 / 0
     - SIGNOFF PASS, 29 checks, record included
     - release_2_1
   * - release 2.1 sign-off (0e437d7)
     - ixora_tdc
     - sign-off
     - +0.510
     - 0
     - +0.351 / +0.113
     - --
     - 0 / 0
     - SIGNOFF PASS, 31 checks, record included
     - release_2_1
   * - release 2.1 CI, clean clone (f384b47)
     - tdc_part, ixora_tdc
     - final
     - --
     - --
     - --
     - --
     - 0
     - ci: every step passed, DEFs equal to the working checkout's
     - release_2_1
   * - release 2.2 first layout (1c11073)
     - ixora_tdc
     - final
     - +0.364
     - 0
     - +0.317 / +0.078
     - 312 crowded edges
     - --
     - column 63.45%, skew 0.675 ns
     - release_2_2
   * - release 2.2 sign-off, first layout (1c11073)
     - ixora_tdc
     - sign-off
     - --
     - --
     - --
     - --
     - --
     - FAIL clocks: link port flops 0.523 ns from their mean, over 0.5; stopped after lvs
     - release_2_2
   * - release 2.2 trial, port flops on a fitted chain
     - ixora_tdc
     - final
     - +0.099
     - 0
     - +0.319 / +0.070
     - 313 crowded edges
     - --
     - link setup +0.104 ns behind the hold repair's delay cells
     - release_2_2
   * - release 2.2 final layout (48c56a3)
     - ixora_tdc
     - final
     - +0.346
     - 0
     - +0.332 / +0.071
     - 314 crowded edges
     - 0
     - column 63.71%, skew 0.577 ns
     - release_2_2
   * - release 2.2 sign-off --record (48c56a3)
     - ixora_tdc
     - sign-off
     - +0.374
     - 0
     - +0.338 / +0.087
     - --
     - 0 / 0
     - SIGNOFF FAIL on levels alone (partition report older than the top's RTL), 29 checks passed, figures recorded
     - release_2_2
   * - release 2.2 --release (a36ee8d)
     - tdc_part
     - sign-off
     - +0.284
     - 0
     - +0.263 / +0.097
     - --
     - 0 / 0
     - SIGNOFF PASS, 29 checks, record included
     - release_2_2
   * - release 2.2 sign-off (e3fa7a3)
     - ixora_tdc
     - sign-off
     - +0.374
     - 0
     - +0.338 / +0.087
     - --
     - 0 / 0
     - SIGNOFF PASS, 31 checks, record included
     - release_2_2
   * - release 2.2 CI, clean clone (e3fa7a3)
     - tdc_part, ixora_tdc
     - final
     - --
     - --
     - --
     - --
     - 0
     - ci: every step passed, DEFs equal to the working checkout's
     - release_2_2
   * - after 2.2, --release (ac36caf)
     - tdc_part
     - sign-off
     - +0.284
     - 0
     - +0.263 / +0.097
     - --
     - 0 / 0
     - SIGNOFF PASS, 29 checks, record included; same netlist and DEF
     - release_2_2
   * - after 2.2, sign-off (ac36caf)
     - ixora_tdc
     - sign-off
     - +0.374
     - 0
     - +0.338 / +0.087
     - --
     - 0 / 0
     - SIGNOFF PASS, 31 checks, record and levels included; same netlist and DEF
     - release_2_2
   * - after 2.2, CI, clean clone (ac36caf)
     - tdc_part, ixora_tdc
     - final
     - --
     - --
     - --
     - --
     - 0
     - ci: every step passed, DEFs equal to the working checkout's
     - release_2_2
