.. =====================================================================
.. spare_inventory.rst  generated: do not edit
.. =====================================================================
.. Written by scripts/spare_inventory.py from the final database of run
.. R34b; make spare-inventory SPARES_RUN=R34b writes it again.

=================================
Minotaur-WMP spare cell inventory
=================================

The spare cells of the final database of run R34b: 94 groups
of 21 cells, 1974 cells in all.
Instances are named ``spare_cCC_rR_CELL`` by group column, row and
cell, and each group's tie nets ``spare_cCC_rR_hi`` and ``_lo``.

1 Cells of a group
==================

Leakage is that of the Liberty state in which the ties hold the cell
(LVT, TT), averaged over the states that the ties leave open.

===== ======================= =========== ======= ====== ======== ==========
Kind  Master                  Inputs tied A group In all Area um2 Leakage nW
===== ======================= =========== ======= ====== ======== ==========
ao22  ``AO22x1_ASAP7_75t_L``  low         1       94     12.33    99.11
aoi22 ``AOI22x1_ASAP7_75t_L`` high        1       94     13.71    156.04
buf   ``BUFx2_ASAP7_75t_L``   low         2       188    13.71    252.22
inv   ``INVx1_ASAP7_75t_L``   low         4       376    16.45    189.16
nand2 ``NAND2x1_ASAP7_75t_L`` high        3       282    24.67    240.43
nor2  ``NOR2x1_ASAP7_75t_L``  low         3       282    24.67    227.50
oai22 ``OAI22x1_ASAP7_75t_L`` low         1       94     13.71    154.47
sdfh  ``SDFHx1_ASAP7_75t_L``  low         2       188    68.53    489.81
tiehi ``TIEHIx1_ASAP7_75t_L`` none        1       94     4.11     0.11
tielo ``TIELOx1_ASAP7_75t_L`` none        1       94     4.11     0.20
xnor2 ``XNOR2x1_ASAP7_75t_L`` high        1       94     16.45    213.51
xor2  ``XOR2x1_ASAP7_75t_L``  low         1       94     16.45    213.27
all                                       21      1974   228.88   2235.83
===== ======================= =========== ======= ====== ======== ==========

The spares take 228.9 um2, 0.65% of the core of 35312 um2, and leak 2.24 uW (0.0022 mW) at TT.

2 Groups
========

Lower left corner of each group in um, from the die origin.

================ ====== === ======= ======= ==========================
Group            Column Row x       y       Region
================ ====== === ======= ======= ==========================
``spare_c00_r0`` 0      0   8.262   9.450   below the SRAM row
``spare_c02_r0`` 2      0   20.736  9.450   below the SRAM row
``spare_c04_r0`` 4      0   39.960  9.450   below the SRAM row
``spare_c06_r0`` 6      0   59.130  9.450   below the SRAM row
``spare_c08_r0`` 8      0   78.300  9.450   below the SRAM row
``spare_c10_r0`` 10     0   97.524  9.450   below the SRAM row
``spare_c12_r0`` 12     0   116.694 9.450   below the SRAM row
``spare_c14_r0`` 14     0   135.864 9.450   below the SRAM row
``spare_c16_r0`` 16     0   155.088 9.450   below the SRAM row
``spare_c18_r0`` 18     0   174.258 9.450   below the SRAM row
``spare_c20_r0`` 20     0   193.428 9.450   below the SRAM row
``spare_c22_r0`` 22     0   212.652 9.450   below the SRAM row
``spare_c24_r0`` 24     0   225.126 9.450   below the SRAM row
``spare_c01_r1`` 1      1   11.178  25.110  below the SRAM row
``spare_c03_r1`` 3      1   30.348  25.110  below the SRAM row
``spare_c05_r1`` 5      1   49.518  25.110  below the SRAM row
``spare_c07_r1`` 7      1   68.742  25.110  below the SRAM row
``spare_c09_r1`` 9      1   87.912  25.110  below the SRAM row
``spare_c11_r1`` 11     1   107.082 25.110  below the SRAM row
``spare_c13_r1`` 13     1   125.334 25.110  below the SRAM row
``spare_c15_r1`` 15     1   145.476 25.110  below the SRAM row
``spare_c17_r1`` 17     1   164.646 25.110  below the SRAM row
``spare_c19_r1`` 19     1   183.870 25.110  below the SRAM row
``spare_c21_r1`` 21     1   203.040 25.110  below the SRAM row
``spare_c23_r1`` 23     1   222.210 25.110  below the SRAM row
``spare_c00_r2`` 0      2   8.262   40.770  below the SRAM row
``spare_c02_r2`` 2      2   20.736  40.770  below the SRAM row
``spare_c04_r2`` 4      2   39.960  40.770  below the SRAM row
``spare_c06_r2`` 6      2   59.130  40.770  below the SRAM row
``spare_c08_r2`` 8      2   78.300  40.770  below the SRAM row
``spare_c10_r2`` 10     2   97.524  40.770  below the SRAM row
``spare_c12_r2`` 12     2   116.694 40.770  below the SRAM row
``spare_c14_r2`` 14     2   135.864 40.770  below the SRAM row
``spare_c16_r2`` 16     2   155.088 40.770  below the SRAM row
``spare_c18_r2`` 18     2   174.258 40.770  below the SRAM row
``spare_c20_r2`` 20     2   193.428 40.770  below the SRAM row
``spare_c22_r2`` 22     2   212.652 40.770  below the SRAM row
``spare_c24_r2`` 24     2   225.126 40.770  below the SRAM row
``spare_c01_r3`` 1      3   11.178  56.430  below the SRAM row
``spare_c03_r3`` 3      3   30.348  56.430  below the SRAM row
``spare_c05_r3`` 5      3   49.518  56.430  below the SRAM row
``spare_c07_r3`` 7      3   68.742  56.430  below the SRAM row
``spare_c09_r3`` 9      3   87.912  56.430  below the SRAM row
``spare_c11_r3`` 11     3   107.082 56.430  below the SRAM row
``spare_c13_r3`` 13     3   125.334 56.430  below the SRAM row
``spare_c15_r3`` 15     3   145.476 56.430  below the SRAM row
``spare_c17_r3`` 17     3   164.646 56.430  below the SRAM row
``spare_c19_r3`` 19     3   183.870 56.430  below the SRAM row
``spare_c21_r3`` 21     3   203.040 56.430  below the SRAM row
``spare_c23_r3`` 23     3   222.210 56.430  below the SRAM row
``spare_c00_r4`` 0      4   8.262   72.090  below the SRAM row
``spare_c02_r4`` 2      4   20.736  72.090  below the SRAM row
``spare_c04_r4`` 4      4   39.960  72.090  below the SRAM row
``spare_c06_r4`` 6      4   59.130  72.090  below the SRAM row
``spare_c08_r4`` 8      4   78.300  72.090  below the SRAM row
``spare_c10_r4`` 10     4   97.524  72.090  below the SRAM row
``spare_c12_r4`` 12     4   116.694 72.090  below the SRAM row
``spare_c14_r4`` 14     4   135.864 72.090  below the SRAM row
``spare_c16_r4`` 16     4   155.088 72.090  below the SRAM row
``spare_c18_r4`` 18     4   174.258 72.090  below the SRAM row
``spare_c20_r4`` 20     4   193.428 72.090  below the SRAM row
``spare_c22_r4`` 22     4   212.652 72.090  below the SRAM row
``spare_c24_r4`` 24     4   225.126 72.090  below the SRAM row
``spare_c01_r5`` 1      5   11.178  87.750  below the SRAM row
``spare_c03_r5`` 3      5   30.348  87.750  below the SRAM row
``spare_c05_r5`` 5      5   49.518  87.750  below the SRAM row
``spare_c07_r5`` 7      5   68.742  87.750  below the SRAM row
``spare_c09_r5`` 9      5   87.912  87.750  below the SRAM row
``spare_c11_r5`` 11     5   107.082 87.750  below the SRAM row
``spare_c13_r5`` 13     5   125.334 87.750  below the SRAM row
``spare_c15_r5`` 15     5   145.476 87.750  below the SRAM row
``spare_c17_r5`` 17     5   164.646 87.750  below the SRAM row
``spare_c19_r5`` 19     5   183.870 87.750  below the SRAM row
``spare_c21_r5`` 21     5   203.040 87.750  below the SRAM row
``spare_c23_r5`` 23     5   222.210 87.750  below the SRAM row
``spare_c00_r6`` 0      6   8.262   103.410 below the SRAM row
``spare_c02_r6`` 2      6   20.736  103.410 below the SRAM row
``spare_c04_r6`` 4      6   39.960  103.410 below the SRAM row
``spare_c06_r6`` 6      6   59.130  103.410 below the SRAM row
``spare_c08_r6`` 8      6   78.300  103.410 below the SRAM row
``spare_c10_r6`` 10     6   97.524  103.410 below the SRAM row
``spare_c12_r6`` 12     6   116.694 103.410 below the SRAM row
``spare_c14_r6`` 14     6   135.864 103.410 below the SRAM row
``spare_c16_r6`` 16     6   155.088 103.410 below the SRAM row
``spare_c18_r6`` 18     6   174.258 103.410 below the SRAM row
``spare_c20_r6`` 20     6   193.428 103.410 below the SRAM row
``spare_c22_r6`` 22     6   212.652 103.410 below the SRAM row
``spare_c24_r6`` 24     6   225.126 103.410 below the SRAM row
``spare_c06_r7`` 6      7   59.130  123.660 between SRAM pairs 0 and 1
``spare_c12_r7`` 12     7   116.694 123.660 between SRAM pairs 1 and 2
``spare_c18_r7`` 18     7   174.258 123.660 between SRAM pairs 2 and 3
``spare_c06_r8`` 6      8   59.130  144.720 between SRAM pairs 0 and 1
``spare_c12_r8`` 12     8   116.694 144.720 between SRAM pairs 1 and 2
``spare_c18_r8`` 18     8   174.258 144.720 between SRAM pairs 2 and 3
================ ====== === ======= ======= ==========================
