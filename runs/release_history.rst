Release history
===============

This page keeps the README's status as it stood at release 1.4 (commit
745425a), with its list of releases. Each release's own record gives its runs:
Release 1.4, Release 1.3, Release 1.2, Release 1.1 and, for release 1.0, the
record Release. Its citations name the documents as they stood at that commit.

Status at release 1.4
---------------------

Release 1.4 (commit 745425a) is release 1.3 with a tube mask made as an ECO: each partition
gains a ``TUBE_MASK`` register (Interface, Tube mask) that takes a noisy tube
out of the readout. Release 1.3's RTL, constraints and layout scripts are
unchanged, and ``make`` still builds its databases. The RTL and bench changes
are patches in ``eco/``, and ``flow/tdc_part/eco.tcl`` and
``flow/ixora_tdc/eco.tcl`` make the ECO'd levels from the released final
databases (Plan, Tube mask ECO). Both ECO'd levels are signed off:
``signoff run`` gave SIGNOFF PASS for ``tdc_part_eco`` (30 checks, 31 with
``--release``) and ``ixora_tdc_eco`` (31 checks, 32 with ``--release``), each
with its frozen check against the
released layout and its goals: no released cell moved or resized at either
level, no top cell changed, and 511 cells added to the partition (at most 520
by the goal set from the trial). Four misses stand in ``signoff/pending`` (the die in a row for
each chip level): the chip's idle power (15.6% after the ECO, 15.8% in release 1.3, against
15%), the die at 9.073 mm2 against the 7 mm2 goal, the ECO'd partition's
timing views, which differ from the released ones by more than the 20 ps that
the ECO allows (up to 1.86 ns on ``reg_rdata_o``'s output transition), and
the ECO'd partition's rows at 64.03%, over 62% +-2, since the ECO keeps the
outline (``runs/tube_mask_eco.rst``). The chip's sign-off and the project's flat timing
pass on the new views and netlists.

Figures below come from the sign-off runs of the ECO'd levels in the working
checkout at commit 5742f39, whose design release 1.4 keeps (the commits after
it change the project's own checks, the pending list's reasons and the
documents), ``make eco-checks`` (flat timing, clock tree, floorplan, scan,
four-state reset, restart and idle power by branch against the release) and
the record ``runs/release_1_4.rst``. ``signoff run --release`` gave SIGNOFF
PASS at both ECO'd levels (at 032ae1d and 745425a). In a clean clone of
032ae1d with an empty build folder and an empty HOME, ``.ci/run`` passed and
rebuilt release 1.3 and the ECO'd partition with the working checkout's MD5
sums; ``make signoff`` then ran in that clone at 745425a on the databases that
its CI had built and ended with ``signoff: every step passed``: SIGNOFF PASS at
both ECO'd levels, the record check included, and every project check on
the ECO'd layouts passed or printed its listed miss. Release 1.3's figures are in
``runs/release_1_3.rst``.

Targets against results
-----------------------

=================================== ================== ================== ==================
Target                              Specification      tdc_part (ECO'd)   ixora_tdc (ECO'd)
=================================== ================== ================== ==================
core clock, setup at slow with OCV  6.451 ns, 0.2 unc. +0.297 ns          +0.132 ns
scan shift, setup at slow           40 ns              +0.650 ns          +1.923 ns
hold at slow and fast               0 ns, 0.05 unc.    +0.231, +0.086 ns  +0.271, +0.074 ns
flat chip, setup and hold           0 ns               --                 +0.216, +0.064 ns
insertion delay from clk_core_i     5.9 ns             --                 4.04 ns (flat)
skew within a partition, chip-wide  0.6 ns, 0.8 ns     0.340 ns (flat)    0.617 ns (flat)
SRAM clock ahead of its registers   0.4 ns             0.204 ns (flat)    --
recovery and removal, both modes    met                met                met
static IR drop per rail             1%, 2%             0.023%             0.36%
utilization of the rows, final      62%, +-2           **64.03%** (core)  62.28% (column)
channels between partitions         30 um              --                 29.82 um
die area                            7 mm2 (goal)       --                 **9.073 mm2**
die area, the outline of 62% (goal) 9.3 mm2            --                 9.073 mm2 (sign-off)
TopMetal2 spacing (TM2.bR)          5 um               --                 0 pairs under
link rate with a full buffer        12.5 M words/s     --                 12.5
idle against sustained cell power   15%                --                 **15.6%**
idle power rise from the ECO        0.03 mW            --                 +0.011 mW
partition views against release 1.3 20 ps, 1 fF        **1.86 ns**
cells added, moved or resized       520, 0, 0 (goals)  511, 0, 0          0, 0, 0
partition restart                   16 core cycles     1 (monitor)        --
t0 spread from fit to fit           0.5 half cycle     --                 0.28 (unit bench)
DRC, LVS                            clean              0, pass            0, pass
coverage, lines and branches        90%                100%, 99.5%        99.1%, 98.2%
mutants, all and control            85%, 70%           93%, 90%           87%, 90%
synthesized cells                   46,000, 8,000      23,764             4,004
=================================== ================== ================== ==================

``(flat)`` figures come from the project's own flat timing of the chip, all
four partitions with their parasitics, at the slow corner (``make
timing-checks``); the flat hold figure is the worst of both modes at the fast
corner. The utilization is placed standard cells (scan, tree and repair in,
fill and decaps out) over the rows of the partition's core and of the top's
column (``make check-floorplan-*``). Idle power is measured on both levels'
final netlists and parasitics with the bench's idle and sustained windows, on
the released and the ECO'd layouts alike (``make eco-power``); the view row
is the worst difference of ``make eco-views`` over every port and corner. Restart is the cycles from the run bit reaching the core
domain to capture accepting, from a monitor bound into the RTL (``make
sim-restart``). The t0 spread comes from the fitter's unit bench (``make
sim-fitter``, ``runs/review_tests.rst``). The link rate with a full buffer
is sign-off's bench figure ``bench_link_mhits_per_s`` of the ECO'd chip's
record run at 5742f39 (the bench's link-stop run, ``runs/envelope.rst``), and
the SRAM clock lead comes from ``make eco-clock-part``. The die outline, 9.073 mm2, is the
floorplan's (``runs/floorplan_redraw.rst``). Bold figures miss their target.

What is closed and what is open
-------------------------------

Closed:

- specification (``doc/plan.rst``, ``doc/interface.rst``), the review table
  with 60 findings, each with its test or run, integration notes, the pin
  timing data sheet (``doc/pin_timing.rst``, from the ECO'd chip) and the
  one-page stop and restart sequence;
- the link's commit and replay rules model-checked (``make model``);
- RTL of both levels and the tube mask as a patch on it, the chip testbench
  (12 runs, every start state) with the mask's cases as a patch, its reference
  model and the unit benches of the fitter and the spectra, with the sustained
  workload that stops and restarts every partition and drops the link clock
  inside the loss envelope: no word of a running partition lost, duplicated or
  corrupted (``runs/envelope.rst``), and none of a masked tube given;
- release 1.3 rebuilt from a clean checkout with the same final DEFs, and its
  GDS files shown equal on every layer, differing only in write dates
  (``runs/gds_repeatability.rst``); release 1.3's own configurations still
  give SIGNOFF PASS on its databases (``runs/release_1_4.rst``);
- the tube mask ECO at both levels: the netlist comparison and its patch, the
  partition's ECO stages, the chip's timing and GDS with the ECO'd partition,
  both signed off with their frozen checks and goals (also with
  ``signoff run --release``, and by ``make signoff`` in a clean clone), the partition's
  equivalence with the patched RTL (``make equiv-tdc_part_eco``), and idle
  power within 0.011 mW of the release (``runs/tube_mask_eco.rst``);
- the floorplan: upright readout SRAMs in a 265 um column, both levels of
  release 1.3 within 2 points of 62% of their rows on the final layout (the
  ECO'd partition is open, below), the partition's corner pins kept together
  by bus;
- the clock trees of both levels with their ungated branches rebuilt for idle
  power (Plan, Clocking for idle power), and every lever of the plan for the
  chip's idle power tried (``runs/idle_power.rst``, Release 1.3);
- the chip's density fill on every layer that the kit's rules count;
- scan shift through every chain, four-state reset, the restart monitor and
  the project's layout, timing, simulation and equivalence checks on the ECO'd
  layouts, each check seen to fail on a damaged input.

Open, each in ``signoff/pending`` with its figure:

- idle power of the chip, 15.6% after the ECO (15.8% in release 1.3, 11.6% in
  the partition): the partitions' ungated synchronizer, count and reset flops,
  their ungated trees, the top's core trunk and synchronizers and the link
  trunk run alike in both windows (``runs/idle_power.rst``, Release 1.3);
- die area, 9.073 mm2 against 7 mm2: inside the kit's ring 7 mm2 would need
  about 94% of the core (Plan, Die, core and partition outline);
- the ECO'd partition's timing views against release 1.3's: ``reg_rdata_o``
  leaves through the readback's OR gates and new port buffers (1.86 ns more
  output transition), the new flops' reset and scan enable loads move the
  hold arcs of ``test_mode_i`` and ``scan_en_i`` by up to 0.8 ns, and the new
  leaf buffers and the new wires beside untouched clock wires make released
  clock sinks arrive 9 to 78 ps later; a rework that hung the new reset and
  scan enable pins on the last nets of their trees (trial 10) narrowed those
  arcs but put the view's minimum period over the clock and was not taken
  (``runs/tube_mask_eco.rst``);
- the ECO'd partition's rows at 64.03%, over 62% +-2: the ECO keeps release
  1.3's outline (63.20%) and adds 511 cells.

The project's own checks print such an item as ``MISS`` with its row and end
with ``PASS but for N listed misses``; an unmet item without a row fails, and
so does a met one whose row is still there. The ECO'd levels' rows carry the
names ``tdc_part_eco`` and ``ixora_tdc_eco``. Sign-off's own verdicts read no
row of this list: both ECO'd levels gave SIGNOFF PASS.

Weaknesses found and left: a masked tube still opens the capture gate for a
cycle at each of its edges and the falling samples' gate while its level
differs from the one held at the mask; its cost is estimated, not simulated
(Plan, Tube mask ECO); the bench's 12 runs take 44 to 53 s together on this
machine under load, over the 40 s budget that sign-off notes; the ECO's netlist
comparison verifies by simulation, and the proofs of sign-off and ``make
equiv-tdc_part_eco`` stand behind it; the half-cycle path from the falling-edge
samplers into the falling samples' gate enable is a new kind of half-cycle
path, which the plan's capture section names; the partition's scan inputs have
no setup check in operation, on the strength of the equivalence proof with the
scan enable low, and the chip's configuration gives them a budget of 0 ns in
operation only so that sign-off's constraint check can compare it; the
register check needs the spectra queue's valid bits listed, which the register
trace shows (``make register-trace-eco``); the SPEF of the slow and fast
corners is the nominal extraction scaled by 1.12 and 0.88, as sign-off's is;
mutants that no run at the pins kills survive at both levels; the link clock's
tree is the tree builder's; the top's branch report gives the test gates'
branch no latency, since it times the operating mode.

Releases up to 1.4
------------------

Release 1.4 is commit 745425a: release 1.3 with the tube mask as an ECO on
its databases. It adds the patches in ``eco/``, the ECO stages of both levels,
their sign-off configurations and the checks on the ECO'd layouts; the
released RTL, constraints and scripts are unchanged. An earlier release
commit, e1ae70b, failed CI on the ECO'd partition's utilization, which its floorplan
check judged without the pending list. ``make handoff`` now hands
off the ECO'd design. Release 1.3 is commit f5477d6: every remaining lever of the idle power plan,
which takes the chip's idle power from 18.5% to 15.8% and the partition's from
14.6% to 11.6%. It changes the RTL of the capture block (the falling samples'
gate and the kept count masks) and of the top's clock and reset block (the
test gates), the partition's operating constraints (scan inputs false for
setup), the order of the partition's corner pins, and the clock scripts and
flow library of both levels, and the hand-off views with them. Release 1.2
(commit c62e029) rebuilt the ungated clock branches of both levels and took the
chip from 22.6% to 18.5%. Release 1.1 signed off both levels with the bench
checks that answer the chip's mutation analysis; release 1.0 (commit ff4a74b)
handed the chip over **not signed off**, on that analysis alone. ``make
handoff`` builds the views (``doc/integration.rst`` lists them with the stage
that makes each), the pin timing data sheet is ``doc/pin_timing.rst`` and the
stop and restart sequence ``doc/restart_sequence.rst``. The records of ``make
signoff`` and of ``signoff run --release`` from a clean checkout are
``runs/release_1_4.rst``, ``runs/release_1_3.rst``, ``runs/release_1_2.rst``, ``runs/release_1_1.rst``
and, for release 1.0, ``runs/release.rst``.

