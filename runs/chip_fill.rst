Chip fill on every density layer
================================

The chip's GDS failed the kit's density rules alone. The kit's filler had run
with ``no_activ``, because its Activ and GatPoly step does not end in
reasonable time on this die, so Activ and GatPoly were short of their global
minimums. Its metal fill left the top column and the channels short of 25%
coverage in 800 um windows, and Metal2 short of its global 35%.

The GDS rule of the chip now runs the flow's own fill (``flow/lib/fill.py``)
after the merge and the seal ring, in place of the kit's filler. It reads
everything from the layout it is given: the fill area is the inside of the
seal ring (its EdgeSeal layer), the Activ and GatPoly keep-out is the outline
of every cell that holds a front-end layer, and each layer's spacings are
taken from the drawn shapes of the whole hierarchy near each tile. Nothing in
it depends on the die's size or on where the column and the partitions lie,
so it serves the redrawn outline as it is. The fill shapes are plain boxes in
the top cell, on the kit's filler datatype 22.

========== ======================== =========== ==========================================
Layer      Box (um)                 Pitch (um)  Kept from
========== ======================== =========== ==========================================
Activ      3.2 x 3.2                5.6         cell outlines 1.0, Activ 0.42, GatPoly and
                                                Cont 1.1, NWell, nBuLay, TRANS 1.0,
                                                PWell:block 1.5
GatPoly    3.2 x 1.2 and 1.2 x 3.2  5.6         cell outlines 1.0, Activ, GatPoly, Cont,
                                                pSD 1.1, NWell, nBuLay, TRANS 1.1, fill 0.8
Metal1-5   3.0 x 3.0, then 1.0      4.2, 1.5    same metal and pins 0.42, TRANS 1.0
TopMetal   6.0 x 6.0                9.0         same metal and pins 3.0, TRANS 4.9
========== ======================== =========== ==========================================

The two GatPoly bars sit beside each Activ square on its grid and never cross
it, so the fill forms no gate. No fill goes on a nofill, slit or NoMetFiller
shape. The fill works in tiles of about 200 um that are a whole number of
pitches, so every box falls in exactly one tile.

Run
---

The inputs were the snapshot's routed chip (``final.def``, ``final.odb``) and
the partition's GDS, merged and sealed by the make rule
(``make -o build/ixora_tdc/final.odb build/ixora_tdc/final.gds`` at commit
3aab1a3). The merge and seal ring took 12 s and the fill 553 s on one thread,
against about 5 minutes for the kit's metal-only fill. The GDS grows from
95 MB to 302 MB.

.. code-block:: text

   fill: Activ, 48135 boxes, 31 s
   fill: GatPoly, 97338 boxes, 35 s
   fill: Metal1, 542270 boxes, 152 s
   fill: Metal2, 593916 boxes, 131 s
   fill: Metal3, 479217 boxes, 68 s
   fill: Metal4, 688711 boxes, 52 s
   fill: Metal5, 711661 boxes, 45 s
   fill: TopMetal1, 37121 boxes, 18 s
   fill: TopMetal2, 25460 boxes, 18 s
   fill: wrote build/ixora_tdc/final.gds in 553 s

The kit's deck in density mode (``run_drc.py --density_only --density_thr=1``)
judged the merged and sealed GDS before fill (865 s) and the filled one
(1185 s). Global densities over the 9.624 mm2 die, and the deck's markers:

=========== ============ ============ ========= ================= ===============
Layer       Before       After        Bounds    Markers before    Markers after
=========== ============ ============ ========= ================= ===============
Activ       33.40%       38.52%       35 to 55  1 (AFil.g)        0
GatPoly     13.24%       17.12%       15        1 (GFil.g)        0
Metal1      29.72%       45.27%       35 to 60  1 (M1.j), 7 (h)   0
Metal2      16.81%       40.08%       35 to 60  1 (M2.j), 50 (h)  0
Metal3      32.32%       47.90%       35 to 60  1 (M3.j), 19 (h)  0
Metal4      30.85%       51.68%       35 to 60  1 (M4.j), 19 (h)  0
Metal5      29.55%       51.23%       35 to 60  1 (M5.j), 21 (h)  0
TopMetal1   28.65%       42.53%       25 to 70  0                 0
TopMetal2   38.14%       47.66%       25 to 70  0                 0
=========== ============ ============ ========= ================= ===============

The (h) markers are the MnFil.h windows of 800 um below 25% coverage, 123
markers in all before fill. After fill the deck reports none, windows and
maximums included.

The partition's GDS is unchanged, and no window over a partition was short,
so the partition needed no fill of its own. Because the chip's deck takes a
partition only on an earlier passing run on the same GDS, the partition's
decks ran first on it (``signoff run signoff/tdc_part.toml --only drc,lvs -j 1``):
drc 3 of 3 items passed (density not checked there), lvs 11 of 11.

The chip's own drc check then ran on the filled GDS
(``signoff run signoff/ixora_tdc.toml --only drc -j 2 --out build/signoff-drc``,
46 minutes, against 21 at 8 threads on the unfilled chip). It ran 863 of the
kit's rules with density, and the extra rules too, since the top has 6,186
cells. The GDS still matches the database, and no marker is counted. Its only
failures are the two pending rows of the density rules, which it asks to
remove because nothing fails under them any more:

.. code-block:: text

   FAIL  drc          3 of 5 items passed, 2737 s
           fail pending/rule/*Fil.*: nothing fails under the pending row ixora_tdc:drc:rule/*Fil.*: remove the row
           fail pending/rule/M2.j: nothing fails under the pending row ixora_tdc:drc:rule/M2.j: remove the row
           note: black boxes, not checked inside: tdc_part (passed in build/signoff/tdc_part/report.json)
           note: not counted: 1256 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)

The deck counts 0 markers (``drc_violations``), so with both rows removed no
item of drc is left to fail. That run was not made, since the rows are not
removed yet.
The extra rules' report also holds 2,808 minimum-area markers (M2.d, M3.d,
M4.d) on drawn metal inside the four partitions. They lie inside the
partition's black box and are not counted, they are on datatype 0 and not on
fill, and the partition's own run of the same rules finds none.

The chip's lvs check on the same GDS
(``signoff run signoff/ixora_tdc.toml --only lvs -j 2 --out build/signoff-lvs``)
passes, 26 of 26 items in 359 s, so the fill adds no short, open or device.

Not run or not checked
----------------------

- The redrawn outline (narrower column, SRAMs turned R90, about 4,080 x
  2,210 um) does not exist yet, so the fill has run on the present die only.
  The redraw removes mainly free area of the column, where the fill adds Activ
  and GatPoly, so GatPoly (2.1 points above its bound) is the figure to watch.
- The chip's whole sign-off was not run on the filled GDS, only its drc and
  lvs checks.
- The fill was not run from a clean build: its inputs came from the snapshot
  of the routed chip.
