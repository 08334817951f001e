GDS repeatability of release 1.3
================================

Three builds of release 1.3's design were compared. Build A is the clean
checkout of f5477d6 that the release record names, B is the working
checkout's rebuild after c2b4f2b at 8 threads, and C is a clean clone of
e7871cc with an empty build folder, built by ``make THREADS=4 tdc_part
ixora_tdc``. C took 12 minutes from synthesis to the chip's views, ten of them
in the chip's fill (587 s), and ended with exit 0. The three builds give the
same final DEF and netlist at both levels and three different GDS sums at
both levels.

=========== ========= ================================ ================================ ================================
Level       File      A (f5477d6, clean)               B (after c2b4f2b)                C (e7871cc, clean, 4 threads)
=========== ========= ================================ ================================ ================================
tdc_part    final.def 611f269b225d2975eabed74a9ec7455a 611f269b225d2975eabed74a9ec7455a 611f269b225d2975eabed74a9ec7455a
tdc_part    final.v   91b0d5ac217ed150b86c2a90aacac8d7 91b0d5ac217ed150b86c2a90aacac8d7 91b0d5ac217ed150b86c2a90aacac8d7
tdc_part    final.gds a29c8329ef7264a0cab8fcc81df40298 f2678bf3f8ceafab20e04d29fbf542bf 905136c87f9d38e84981072b8d5c6ab2
tdc_part    no dates  01e4c6d1eccd401d29c7040920919f38 01e4c6d1eccd401d29c7040920919f38 01e4c6d1eccd401d29c7040920919f38
ixora_tdc   final.def 812acf285e10c7e727fc2c3e0af3d395 812acf285e10c7e727fc2c3e0af3d395 812acf285e10c7e727fc2c3e0af3d395
ixora_tdc   final.v   7df29fd594371cfd0b9e5756ad47081b 7df29fd594371cfd0b9e5756ad47081b 7df29fd594371cfd0b9e5756ad47081b
ixora_tdc   final.gds bc00c8dbb0d1deb3afd1d64768956022 13676feef534e1c271e246a0b67f808a 00f91a50eba3eea63b336d968cdf7503
ixora_tdc   no dates  3d360bff8ed761024ce608092e494b9b 3d360bff8ed761024ce608092e494b9b 3d360bff8ed761024ce608092e494b9b
=========== ========= ================================ ================================ ================================

The rows "no dates" are the sums of each GDS with the date fields of its
BGNLIB and BGNSTR records set to zero, as ``scripts/gds_compare.py`` prints
them.

Comparison
----------

``scripts/gds_compare.py`` reads both files twice. It first walks their GDS
records side by side, prints each file's header (version, library name,
units, library dates, record and structure counts) and counts the records
that differ, apart from those that differ only in their dates. It then reads
both files with KLayout and, on every layer of either file, counts the
shapes, takes the XOR over the whole die in tiles of 500 um on the threads
that it is given and counts the merged polygons that remain, and compares
the labels by string and position, since the XOR leaves labels out. It exits with 1 when
a file is missing or is not a whole GDS stream, 2 when any layer differs,
and 0 otherwise. KLayout's own ``strmxor`` checked the pair A and B
independently. In the commands, A and B stand for the two builds' folders.

.. code-block:: text

   $PYTHON_EXE scripts/gds_compare.py A/ixora_tdc/final.gds B/ixora_tdc/final.gds \
       --names $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp --threads 3
   strmxor -n 4 -p 500 -m A/ixora_tdc/final.gds B/ixora_tdc/final.gds

The same two commands ran on the partition's GDS, and the script also ran on
the pairs A and C. Every pair gave the same answer:

.. code-block:: text

   structures: same names in the same order
   records: 647 BGNLIB or BGNSTR records differ in their dates, 0 other records differ
   gds_compare: 0 of 57 layers differ, 389 s
   records: 347 BGNLIB or BGNSTR records differ in their dates, 0 other records differ
   gds_compare: 0 of 34 layers differ, 79 s
   strmxor, chip and partition: No differences found, exit 0 (260 s and 55 s)

The chip's file holds 23,575,349 records in 646 structures and the
partition's 3,704,249 in 346. The differing records are the library's BGNLIB
and every structure's BGNSTR, and nothing else. Cells, shapes and the order of
both are the same byte for byte. Shape counts below are summed over the cells
of the hierarchy and are the same in all three builds. XOR counts are
polygons after the merge, and no label differs on any layer.

======= ==================== ============ ======== ======== ============ ======== ========
Layer   Name                 Chip shapes  A ^ B    A ^ C    Part shapes  A ^ B    A ^ C
======= ==================== ============ ======== ======== ============ ======== ========
1/0     Activ.drawing        1,419        0        0        701          0        0
1/22    Activ.filler         47,582       0        0        --           --       --
5/0     GatPoly.drawing      1,173        0        0        572          0        0
5/22    GatPoly.filler       94,971       0        0        --           --       --
6/0     Cont.drawing         601,841      0        0        5,286        0        0
8/0     Metal1.drawing       4,886        0        0        1,487        0        0
8/2     Metal1.pin           1,758        0        0        1,027        0        0
8/22    Metal1.filler        447,281      0        0        --           --       --
8/25    Metal1.text          850          0        0        432          0        0
8/29    Metal1.res           3            0        0        2            0        0
9/0     Passiv.drawing       9            0        0        --           --       --
10/0    Metal2.drawing       181,771      0        0        148,798      0        0
10/2    Metal2.pin           1,415        0        0        692          0        0
10/22   Metal2.filler        550,075      0        0        --           --       --
10/25   Metal2.text          1,382        0        0        676          0        0
10/29   Metal2.res           6            0        0        4            0        0
14/0    pSD.drawing          640          0        0        321          0        0
16/0    DigiBnd.drawing      140          0        0        93           0        0
19/0    Via1.drawing         14,783       0        0        156          0        0
25/0    SRAM.drawing         12           0        0        8            0        0
28/0    SalBlock.drawing     2            0        0        --           --       --
29/0    Via2.drawing         35,804       0        0        146          0        0
30/0    Metal3.drawing       99,214       0        0        79,983       0        0
30/2    Metal3.pin           1,003        0        0        598          0        0
30/22   Metal3.filler        466,671      0        0        --           --       --
30/25   Metal3.text          903          0        0        502          0        0
30/29   Metal3.res           6            0        0        4            0        0
31/0    NWell.drawing        400          0        0        174          0        0
39/0    EdgeSeal.drawing     24           0        0        --           --       --
39/4    EdgeSeal.boundary    1            0        0        --           --       --
40/0    Substrate.drawing    60           0        0        --           --       --
41/0    dfpad.drawing        1            0        0        --           --       --
44/0    ThickGateOx.drawing  9            0        0        --           --       --
49/0    Via3.drawing         19,749       0        0        61           0        0
50/0    Metal4.drawing       20,734       0        0        13,860       0        0
50/2    Metal4.pin           480          0        0        256          0        0
50/22   Metal4.filler        664,210      0        0        --           --       --
50/25   Metal4.text          480          0        0        256          0        0
63/0    TEXT.drawing         160          0        0        56           0        0
66/0    Via4.drawing         21,685       0        0        32           0        0
67/0    Metal5.drawing       14,044       0        0        9,935        0        0
67/2    Metal5.pin           112          0        0        --           --       --
67/22   Metal5.filler        717,381      0        0        --           --       --
67/25   Metal5.text          112          0        0        --           --       --
99/31   Recog.diode          16           0        0        2            0        0
111/0   EXTBlock.drawing     2            0        0        --           --       --
125/0   TopVia1.drawing      18,589       0        0        4            0        0
126/0   TopMetal1.drawing    440          0        0        246          0        0
126/2   TopMetal1.pin        295          0        0        183          0        0
126/22  TopMetal1.filler     34,370       0        0        --           --       --
126/25  TopMetal1.text       114          0        0        2            0        0
133/0   TopVia2.drawing      10,760       0        0        --           --       --
134/0   TopMetal2.drawing    370          0        0        --           --       --
134/2   TopMetal2.pin        203          0        0        --           --       --
134/22  TopMetal2.filler     23,472       0        0        --           --       --
134/25  TopMetal2.text       203          0        0        --           --       --
189/4   prBoundary.boundary  144          0        0        68           0        0
======= ==================== ============ ======== ======== ============ ======== ========

Cause
-----

The files differ only in the dates that KLayout writes into every library and
structure record. KLayout writes the time of the write there unless the save
options turn it off (``SaveLayoutOptions.gds2_write_timestamps``), and it does
not keep the dates of a file that it reads. Every BGNLIB and BGNSTR of a file
therefore holds the one second at which it was written. In A's chip that is
19:01:06, in B's 20:34:23 and in C's 21:46:32, and the kit's cells and the
partition's structures carry the same date. The partition's dates come from
the ``layout.write(out)`` at the end of ``flow/lib/gds.py``. The chip's come
from the ``layout.write(output)`` at the end of ``flow/lib/fill.py``, the last
of the three writes in the GDS rule. The merged and sealed files before it
are deleted by the rule, and their dates do not pass into the final file.
The geometry is the same on every layer at both levels.

Both files would be repeatable if ``flow/lib/gds.py`` and ``flow/lib/fill.py``
wrote through save options with ``gds2_write_timestamps = False``, which
writes every date as zero. The kit's seal ring script writes only the
intermediate file and needs no change. This was tried on copies of the two
scripts outside the repository, on C's final DEFs. Two merges of the
partition a few seconds apart gave the same file, 01e4c6d1eccd401d29c7040920919f38,
and one merge, seal ring and fill of the chip gave
3d360bff8ed761024ce608092e494b9b. Both are the "no dates" sums of all three
builds above. The flow scripts are unchanged.

Checks of the script
--------------------

A missing file, a copy of the partition's GDS cut off after 1,000,000 bytes
and a DEF given in place of a GDS each ended with exit 1:

.. code-block:: text

   gds_compare: cannot read .../tdc_part/missing.gds
   gds_compare: /tmp/cut.gds: no valid GDS record at byte 999986
   gds_compare: .../tdc_part/final.def: no valid GDS record at byte 0

A copy of the partition with one Metal2 wire of the top cell moved by 20 um
and one Metal3 box of 2 x 1 um added ended with exit 2. It showed 3 polygons
on 10/0 and 2 on 30/0 and no other layer, the same counts as ``strmxor``.

Not checked
-----------

The merged and sealed intermediate files were not compared, since the rule
deletes them. No DRC, LVS or sign-off ran on C, and C's timing and views
were not compared with A's. A file written by another KLayout release need
not keep the order of its structures. The changed copy above, read and
written by KLayout 0.30.12, listed its cells in another order, with 1,313,478
records different from the original. Sums with the dates cleared therefore
compare only files written by the same release, 0.30.8 in all three builds.
Shape properties, such as the net names that the merge puts on wires, are
not part of the XOR. They were equal in the record walk, which found no
difference outside the dates.
