Chip equivalence proof
======================

The chip's equivalence proof compares each netlist of the top against its RTL,
with the four partitions, the SRAMs and the pad cells compared at their pins.
The scan enable and test mode pins are held at 0 and the scan outputs are taken
off both designs. The proof ran on the build of commit a2073e0 (the build of
main at that commit, copied into this branch's build folder), with
``make equiv-ixora_tdc EQUIV_STAGE=STAGE`` at 2 threads for each stage. The
checker's own lines for the runs below are in the tools notes (Tools,
Equivalence).

Difference
----------

The synthesized netlist proved equal. Every netlist from the floorplan on, where
the top's 888 flops are swapped for scan flops, differed at the partition reset
pin ``u_part0.rst_n`` in the fourth frame, with the scan flop
``u_spi_slave.miso_select_q`` named as the suspect. The pending row, written on
an earlier build, names ``u_part1.hit_ready_i`` in frame 3. Both pins are
driven by top flops (``u_clock_reset.part_release_q`` and
``u_merge.ready_q[1]``).

Cause
-----

The scan enable is held at the chip's pin, but the checker compares the input
pad ``u_pad_scan_en_i`` as a box, so its core pin is a free input in both
designs. In the RTL that pin only reaches the partitions' ``scan_en_i``, which
are compared as pins and agree. In the netlist it also drives the enable tree of
the top's scan flops (the pad, then buffers and inverter pairs), so the proof
could put the top in scan mode at will. The netlist copy ties the scan data
pins low, so every top flop could load 0 where the RTL loads its data.

A trace of the difference, written by the checker from the same job, shows it.
The chip's pin stays low, while the enable of ``u_clock_reset.part_release_q``
(net ``net904``, eight cells from the pad's core pin) stays high. The release
flop then loads 0 where the RTL loads 1, and the partitions' reset falls.

===== ================ ============== ===================== ===================
Frame ``scan_en_i``    enable of the  ``part_release_q``    ``part_release_q``
      (pin)            release flop   netlist               RTL
===== ================ ============== ===================== ===================
0     0                1              1                     0
1     0                1              0                     1
2     0                1              0                     1
3     0                1              0                     1
4     0                1              0                     1
===== ================ ============== ===================== ===================

``u_spi_slave.miso_select_q`` is one of the 888 flops with a free enable and
has no fault of its own. A copy of the final netlist with the enable pins tied
low by hand proved equal, so no flop was swapped with the wrong polarity, reset
or clock edge, and no constant was lost. The chain order plays no part once the
enable is held. The checker takes constants on top inputs alone, and it refuses
a model of the pad cell that stands beside the kit's library, so the constant
can't be carried past the pad inside the checker.

Fix
---

The netlist copy now ties the scan enable pin of every scan flop low together
with its data pin. It did already walk each enable back to ``scan_en_i``
through buffers, inverter pairs and the input pad, and it refuses a flop whose
enable comes any other way, so the tie stands exactly for the held pin. The
change is in the proof's setup alone, and neither the RTL nor the flow changed.
``EQUIV_NETLIST`` and ``EQUIV_FOLDER`` now prove a given netlist in a folder of
its own, for the fault cases.

Before and after
----------------

====================== ================= ================================ =================
Netlist                sha256 (start)    Before                           After
====================== ================= ================================ =================
ixora_tdc synth        0817e9860d1dd3fe  equal, 964 points                equal, 964 points
ixora_tdc floorplan    1fc392a57e15cb8a  differs at u_part0.rst_n, fr. 4  equal, 964 points
ixora_tdc place        a6a0bf566b2acf76  differs at u_part0.rst_n, fr. 4  equal, 964 points
ixora_tdc cts          ba5006d7cdfbc2dc  differs at u_part0.rst_n, fr. 4  equal, 964 points
ixora_tdc grt          9ef53f422634f4f0  differs at u_part0.rst_n, fr. 4  equal, 964 points
ixora_tdc route, final 2405a8adb8a67daa  differs at u_part0.rst_n, fr. 4  equal, 964 points
tdc_part final         707a6b3a6ffbd34e  equal, 807 points                equal, 807 points
====================== ================= ================================ =================

Each proof took under 4 s. The partition's enable comes straight from its port,
where the constant already held it, so its proof is unchanged.

Fault cases
-----------

``make test-equiv`` proves each level on its current netlist and then on copies
damaged one way each (cases in ``tests/cases/equiv_faults``). Every case failed
the proof with the enable tied:

======================== ========= ==============================================
Case                     Level     Result
======================== ========= ==============================================
data and chain swapped   ixora_tdc differs at u_pad_spi_miso_o.c2p, frame 71
enable on its own reset  ixora_tdc copy refused, the enable is not scan_en_i
falling edge to rising   ixora_tdc differs at u_pad_spi_miso_o.c2p, frame 271
release flop unreset     ixora_tdc differs at u_part0.rst_n, frame 5
data and chain swapped   tdc_part  differs at u_corrector.u_walk.u_macro.A_ADDR[6],
                                   frame 2086
======================== ========= ==============================================

A case that changed nothing was seen to fail the test. CI now runs both proofs
without the listed miss, then ``test-equiv``.

Not run
-------

The chip flow was not run again, since the fix is in the proof's setup. The
build is that of commit a2073e0, and main's later changes (the register file's
fit minimum and the partition's new floorplan) were not built or proved.
Sign-off was not run. The proofs ran at 2 threads, where CI gives 4.
