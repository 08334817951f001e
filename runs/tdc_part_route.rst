Partition routing and the first full sign-off
=============================================

The partition was taken from its clock-tree database through global route,
detailed route and the final database, GDS and views (``make tdc_part``, 8
threads), and then signed off as a whole with ``signoff run
signoff/tdc_part.toml -j 8``. Synthesis through the views takes about one
minute, and the global-route and detailed-route steps take a few seconds each.

Global route
------------

Global routing runs on Metal2 to Metal5 with capacity cut by 0.65 on Metal2,
0.5 on Metal3 and 0.15 on Metal4 and Metal5, on tracks of 0.48 um by 0.42 um.
On every build the first routes overflowed (1,161 to 1,462 tracks) and the
extra rounds cleared the overflow within four rounds. The final build reported:

.. code-block:: text

   Metal2           68345         28758           42.08%             0 /  0 /  0
   Metal3          122906         50354           40.97%             0 /  0 /  0
   Total           589730        185186           31.40%             0 /  0 /  0
   Tightest area (1065.6, 187.2) (1094.4, 216.0) um: 103% of what detailed
   routing can fill

The tightest area lies at the corner where the core-domain pins and their new
port buffers are placed. After repair, setup on global routes read +0.18 ns
against +0.16 ns after the tree, and hold +0.10 ns at fast, so detailed routing
was started without further changes. Detailed routing went from 193 markers to
none in three rounds. Antenna repair added one diode at global route, and the
router's own cure 16 jumpers and two diodes.

First sign-off run
------------------

The first run was stopped after its quick checks had reported, because the RTL
had changed under the layout. It showed three faults of the flow:

.. code-block:: text

   fail port_buffers: 60 ports meet logic with no buffer or pad between:
        hit_data_o[15], hit_data_o[24], hit_data_o[25], hit_ready_i, part_id_i[0] and 55 more
   error run: yosys exited with 1: final.v:97694: ERROR: Cannot add cell
        `\scan_lockup_tie_0' because a signal with the same name was already created
   fail input_delay/shift: hit_ready_i, part_id_i[0], part_id_i[1] and 35 more:
        no [[timing.port]] gives input_ns

Placement and the clock tree had put no buffer on the ports, and repairs had
buffered only some of them. ``buffer_ports`` now runs at the start of the
global-route stage, ahead of repair, which leaves the 111 new buffers in
place. The scan stitching names each lockup's tie cell and its net alike
(``scan_lockup_tie_N``). DEF and the database allow that, but a Verilog netlist
doesn't, so rtl, structure, equiv, crossings, gatesim, power and ir could not
read the layout's netlist, and the parasitics check missed that net. The final
stage now renames any net that shares an instance's name before it writes the
database. The proper fix is a distinct net name in the stitching itself. The
shift mode had no port entry in the configuration, so one was added with the
same budgets as in func.

The port buffers, ``sg13g2_buf_1`` at every port, cost 0.2 to 0.3 ns at global
route before repair (setup -0.21 ns on the third layout). Repair won that back
in one pass by resizing 182 cells.

Second and third runs
---------------------

The second run, on the layout of commit e658f19, passed every check of the
layout, timing and decks groups. It failed structure on the four scan lockup
latches, which now stand under ``[[allow]]``, and design, mutants and record
on the design description, the spectrum fault of the RTL and the missing row
in ``runs/signoff.csv``. The third run, on the layout of commit 9faad52, passed
27 checks and failed two, neither of them in the layout:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 639 s
           fail all: 76.667 % (at least 85), 23 of 30 caught
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for tdc_part

============================= ========== ======== ========= ========== ====== ============
Run                           Stage      WNS (ns) TNS (ns)  Hold (ns)  Over-  DRC, router
                                                                       flow   and deck
============================= ========== ======== ========= ========== ====== ============
first route, RTL before       route,     +0.120   0         +0.089     0      0, not run
ca25b76                       flow
second run, e658f19           sign-off   +0.355   0         +0.079     0      0, 0
third run, 9faad52            sign-off   +0.305   0         +0.072     0      0, 0
============================= ========== ======== ========= ========== ====== ============

The third layout holds 514,901 um2 of cells and 214,488 um2 of SRAM in a core
of 1,000,923 um2 (72.9%), with 1,350,601 um of signal wire and 220,788 vias.
Its clock tree has 1.41 ns of latency and 0.145 ns of skew at slow, and its
static drop is 0.026% on VDD. The flow's own figures are read with the scan
controls free, where the worst path runs from ``scan_en_i`` to a falling-edge
flop. Sign-off holds both controls low in func, and its worst func path runs
from ``scan_in_i[0]`` through the input buffer to the scan input of a
falling-edge sampler. The routed flow reports in the sign-off modes
(``reports/final_MODE_CORNER.rpt``) read +0.255 ns setup at slow and +0.086 ns
hold at fast for the third layout, against sign-off's +0.305 and +0.072 ns,
which apply RC corners 12% off nominal. Setup in shift is +0.598 ns.

Not checked
-----------

The KLayout density rules were not run, since the configuration does not ask
for them. The stricter antenna deck for the top's GDS was not run, because
the partition's abstract LEF carries its pins' antenna values. Only the top's
run can show whether nets that cross the partition's edge meet the rule.
