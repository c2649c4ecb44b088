.. =====================================================================
.. r39_release_14_build.rst  first build of release 1.4
.. =====================================================================

==================================
R39 First build of release 1.4
==================================

Release 1.4 of ``wmp`` is a new layout of release 1.3.1's function with
three faults of the RTL mended (Minotaur-WMP releases, section 1.1).
R39 is its first build. Commit e95e5e4, which holds the mended RTL, was
cloned afresh, ``build/`` was linked to an empty folder outside the
checkout, and ``make gds`` ran at 12 threads. The clone then moved to
commit b7af45a, which adds the tests and make rules; its synthesis,
floorplan, placement, clock tree, routing and finishing inputs are byte
for byte those of e95e5e4, so ``make`` redid no stage. There the views
were written and the sign-off ran with ``--record``, beside the
project's checks.

::

   NUM_CORES=12 make gds                           (commit e95e5e4)
   NUM_CORES=12 make views; make bumps             (commit b7af45a)
   signoff run signoff/wmp.toml --record           (own --out)
   make latency metrics netsim-reset netsim-scan check-pins spares scan-count bench-lanes4 clock-report

1 RTL mends and their tests
===========================

The RTL of commit e95e5e4 mends three faults of release 1.3.1's RTL
and takes in CONTROL bit 2, which release 1.3.1 made on spare cells:

- ``wmp_cmd`` gave reason 5 only above ``rows_m1`` 4, in every plane
  format. In a 4:2:2 plane iy4 moves by warpParams[4] x 16 / 65536
  across a sub-block column, twice the luma step, so an 8 x 5 job of a
  valid block could need 65 rows, and ``wmp_seq`` formed its
  ``need_rows_m1`` in six bits, which wrapped to 0. The resend with the
  window named then missed again. The limit is now ``rows_m1`` 3 in a
  4:2:2 plane and 4 otherwise (block specification, section 4).
- ``wmp_seq`` held 32 credits and ``wmp_out`` 32 FIFO entries whatever
  ``H_LANES`` was. With four lanes a sub-block's beats hold their
  credits for about 76 cycles after its start, so slots started 32 and
  44 cycles apart in turn. Both are now 16 for each lane.
- ``core_busy`` was the OR of the units' busy outputs. ``wmp_seq``
  drops its busy at the start of a job's last slot, and ``wmp_out``
  raises its own only when the slot's first sample arrives, 41 cycles
  later, so a STATUS copy taken then read busy 0. ``wmp.sv`` now counts
  the slots between ``sb_start`` and their first sample at ``wmp_out``
  and ORs that count and ``sb_start`` into ``core_busy``.

``tests/wmp_tb.patch`` (commit b7af45a) adds the top-level tests
``window_422``, ``busy``, ``rate`` and ``translate``. Each fails on the
RTL of release 1.3.1 and passes on commit e95e5e4;
``runs/r39_new_tests.txt`` holds the bench lines:

::

   test         release 1.3.1's RTL                                 release 1.4's RTL
   window_422   status 0600010600010103 (reason 3, need_rows_m1 0)  14 jobs matched, PASS
   busy         STATUS 0005 inside the job (busy 0)                 1,920 reads inside jobs read busy 1, PASS
   rate, 2      320 sub-blocks, 64 to 64 cycles apart, PASS         64 to 64 cycles apart, PASS
   rate, 4      32 to 44 cycles apart, 12,116 cycles, FAIL          32 to 32 cycles apart, 10,208 cycles, PASS
   translate    CONTROL reads 0001 after a write of fffd            PASS

Scratch mutants of the new RTL, each made in a copy and not kept, were
each failed by a test: the reason-5 limit without its ``sub_y`` term
and without its ``sub_x`` term (``window_422``, at the 4:2:0 and luma
jobs), and ``core_busy`` without ``sb_start`` (``busy``, on the job
that misses). The sign-off draw of mutants caught 29 of 30 and 19 of 20
with the two survivors of earlier releases (Minotaur-WMP block
specification, section 10.2), and coverage reached 99.7% of lines and
99.5% of branches. ``make latency-lanes4`` measured 42 cycles of
filter latency on every sub-block of the four-lane RTL and at most 65
of setup.

2 Build
=======

Synthesis gave 78,067 cells (78,124 in release 1.3). The floorplan
placed the 94 spare groups in the places of release 1.3. The scan
stitch reached 14,006 of 14,006 scan flip-flops from the clocks
(release 1.3's 14,001, the three registers of CONTROL bit 2 and the two
bits of the filter slot count) and built 16 chains, 153 on ``ring_clk``
and 923 or 924 on ``clk``. The clock tree stage inserted 2,346 hold buffers
(2,192 in R34) and global routing 440 (434), with no overflow. At global
routing 351 setup endpoints lay under 40 ps at SS, the worst at +12.5 ps
(``make path-classes``; R34: +15.2 ps).

Detailed routing took 2 h 42 min at 12 threads, with a peak of 33.4 GB.
For its first 50 min a CI run of commit b7af45a at 3 cores ran beside
it. Its violations fell over the passes from 28,957 to 3,794, 2,446, 70,
29, 10 and 0 (R34: 18,145, 2,719, 1,691, 47, 3, 3 and 0). The router
check of the routed ECO stage found 937 markers, among them 74 corner
spacings, and the ECO made no hold swap (one endpoint under its 5 ps
margin, with no cell to swap), ending at +4.5 ps of hold at FF and
+23.6 ps of setup at SS in its view. Its leakage step moved 16,804 SLVT
cells to LVT (2,670.9 to 1,879.3 uW at SS). ``make gds`` took 3 h 57
min, and the views 8 min. ``make bumps`` wrote ``signoff/wmp_bumps.toml``
unchanged.

3 Sign-off
==========

The sign-off run with ``--record`` (excerpt in
``runs/r39_signoff_excerpt.txt``) took 31 min and ended SIGNOFF FAIL
with 28 checks passed and one failed:

::

   FAIL  routing      5 of 6 items passed, 1892 s
           fail rules/Corner_Spacing/M2: 1 in .../routing/violations.txt: net4983 at 137.475 110.637 um
   SIGNOFF FAIL wmp (not signed off): 28 passed; failed: routing; not applicable: frozen, antenna, levels, faults, record

net4983 is the output of the buffer ``place4984``, which carries the
scan enable to 30 flip-flops of the alignment unit, the reference
window and a horizontal lane. Two of its M2 shapes meet at a corner 8 nm across and 18 nm high
at that point. The detailed router ended its last pass with 0
violations. The router check of the routed ECO stage
(``flow/check_route.tcl``) lists the corner among six corner spacings
on M2 whose two shapes belong to one net; the stage patches only the
M3 corners between the diagonal VIA23 enclosures of two nets that R07
showed, so it left this one. No earlier release had such a corner in
its sign-off. The corner stands as the row
``wmp:routing:rules/Corner_Spacing/M2`` of ``signoff/pending``, and
release 1.4 is not released until it is mended: a patch of same-net
corners on M2 in the routed ECO stage, that stage redone, and the
sign-off and release run after it.

Every other check passed. ``gatesim`` ran the patched bench's twelve
runs on both netlists (24 of 24), ``rtl`` and ``equiv`` passed, and
``crossings`` passed with ``ctrl_translate_held`` under the existing
``u_ring/*_held*`` entry. The ``record`` check wrote 17 figures to ``runs/signoff.csv``.

4 Figures against release 1.3.1
===============================

The figures of R39 against those of release 1.3.1 (R38, equal to R36)
and release 1.3 (R35) are given below.

::

   figure                               R39 (1.4)     R38 (1.3.1)    R35 (1.3)
   setup slack at SS, func              +24.2 ps      +28.9 ps       +28.9 ps
   hold slack at FF                     +4.5 ps       +3.2 ps        +3.2 ps
   hold slack at SS                     +21.6 ps      +20.2 ps       +20.2 ps
   power, workload, TT                  46.52 mW      46.30 mW       46.30 mW
   static drop, VDD / VSS               0.95 / 0.72%  0.73 / 0.76%   0.73 / 0.76%
   cells after synthesis                78,067        77,899         78,124
   cell area                            12,500.9 um2  --             12,477 um2
   timed endpoints                      57,318        57,312         57,300
   scan flip-flops                      14,006        14,004         14,001
   hold buffers (tree and global route) 2,786         2,626          2,626
   clk insertion and skew at SS         356, 70 ps    332, 68 ps     332, 68 ps
   SLVT share                           2.3%          1.8%           1.8%
   utilization                          51.3%         51.2%          51.2%
   filter and setup latency             46, 65        46, 65         46, 65
   routing rules                        1 corner      0              0

5 Not checked
=============

``NUM_CORES=12 make signoff`` ran afterwards at commit 6b6a54f, which
holds R39's views, recorded figures and the pending row, in the same
build folder, and redid no stage. Its sign-off run ended SIGNOFF OPEN,
29 checks passed and ``routing`` open on that row (``rebuilt`` and
``record`` passed), and every project check passed, the power report
among them (46.517 mW); the target printed ``make signoff: every step
passed``. ``signoff run --release`` was not run, since it fails on an
open row, and ``make compare-builds`` has no second build of this
commit to compare with. The four-lane configuration was checked on the RTL only
(``make bench-lanes4``, ``make latency-lanes4``).
