Chip netlist runs from random starts after the count gate
=========================================================

The third idle-power attempt put the upper 13 bits of each partition's coarse
count behind a clock gate that opens when the low four bits carry. The
partition's own sign-off passed its netlist runs (24 of 24), but the chip's
(``signoff run signoff/ixora_tdc.toml --only ... --out build/so_chip1``, on the
build of commit c018aa6), which run the top's netlists with the partitions as
RTL, failed 16 of 24 runs from every random start:

.. code-block:: text

   FAIL  gatesim      8 of 24 items passed, 211 s
   [69845.3 ns] timestamp origin learned from tube 56: 224015
   [70005.3 ns] ERROR unexpected word 7052e404 (tube 28 time 21220 width 4),
                first candidate 73be0404 (tube 28 time 245252 width 4)

The same failure came from the chip bench on the RTL alone when the simulator
started it from a random two-state value (``make sim-bench`` with
``--two-state=random:1``): each partition's timestamps differed from the
others' by a random multiple of 32 half cycles, so the upper count bits kept
their power-up value. Their register resets asynchronously, but a reset that
is already low when simulation starts gives it no falling edge, and its gated
clock never ran in reset, because the low bits are held at 0 there. The
synthesized netlist's flops follow the reset's level, which is why the
partition's own netlist runs passed. The top's units already open their gates
in reset for the same reason.

The count gate now also opens while the reset is low (commit aaba17e). With
it, the RTL from random starts 1, 2 and 3 passes the ``workload`` and
``resets`` runs in the simulator.

=============================== ==================== ====================
Run                             before (c018aa6)     after (aaba17e)
=============================== ==================== ====================
RTL, workload, random start 1   FAIL, 3 partitions   PASS
RTL, workload, random start 2   --                   PASS
RTL, resets, random start 3     --                   PASS
chip gatesim (sign-off)         8 of 24              see the sign-off record
=============================== ==================== ====================
