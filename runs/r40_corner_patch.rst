.. =====================================================================
.. r40_corner_patch.rst  corner patch of the routed ECO on R39's layout
.. =====================================================================

=====================================================
R40 Corner patch on the routed layout of release 1.4
=====================================================

R39, the first build of release 1.4, failed sign-off on one routing
rule: a corner spacing on M2 between two shapes of net4983 (Minotaur-WMP
releases, section 1.1). R40 mends it in the routed ECO stage. Commit
a851e28 adds the stage's corner patches; its synthesis, floorplan,
placement, clock tree, global and detailed routing inputs are byte for
byte those of e95e5e4, R39's commit. A fresh clone of it had
``build/`` linked to a copy of R39's build folder, so ``make gds``
redid the routed ECO stage and the stages after it, and no earlier one.

::

   cp -a <R39 build folder> <R40 build folder>     (build/ linked to the copy)
   NUM_CORES=12 make gds                           (commit a851e28: the routed ECO, fill, final report, GDS)
   NUM_CORES=12 make views bumps bench-src
   signoff run signoff/wmp.toml --record           (own --out)
   make corner-patched-bad
   NUM_CORES=12 make signoff                       (the pending row removed)

1 The corner and the first mend tried
=====================================

The sign-off routing check of R39 found the corner at (137.475,
110.637) um: the VIA23 at (137.457, 110.619) um ends an M2 wire of
net4983 whose enclosure reaches x 137.471 um, and the M2 bar of the SE
pin of ``u_filter/u_align/segment[6]``, a pin of the same net, starts
at x 137.479 um and y 110.646 um, 8 nm to the right and 18 nm above.
The detailed router does not judge spacing between two shapes of one
net, so it reported nothing. A patch that joins the two shapes breaks
M2's rect-only rule (four markers in a scratch check of R39).

The first mend tried rerouted each net of a same-net corner of the
router check with the detailed router, every other net kept as routed
(``global_route -start_incremental``, the nets' wires destroyed,
``-end_incremental``, ``detailed_route``). Its first pass worked over
the whole die, at up to 31.6 GB, and after 22 min stopped on DRT-1231:
the SE pin of ``u_filter/u_transpose/entry[511]``, on another net, had
no access point. That mend was dropped before it was committed; the
copy of R39's build folder was laid anew for the patch below.

2 The patch
===========

The M2 wire joins two M3 columns of the net, x 137.241 um (up to the SE
pin of a flip-flop in the row above) and x 137.457 um (the net's trunk
from the south, with a VIA34 at y 110.604 um onto an M4 wire that runs
east to x 138.465 um). The flip-flop's own M2 shapes fill the free M2
tracks below (its obstruction at y 110.538 to 110.556 um, the next
track, reaches x 137.284 um, which a scratch patch on that track showed
as a short), and ``u_filter/u_align/_0013_`` holds the track at
y 110.583 um. The patch in ``flow/eco_corner_patch.txt`` therefore
removes the M2 wire and its two VIA23s, draws the M4 wire on from
x 137.457 to 137.241 um, and adds a VIA34 there, with the M3 column
reaching down to it:

::

   removed   NEW M2 ( 137241 110619 ) ( 137457 * )
   removed   NEW M2 ( 137457 110619 ) VIA23
   removed   NEW M2 ( 137241 110619 ) VIA23
   changed   NEW M3 ( 137241 110619 ) ( * 110655 )   to  NEW M3 ( 137241 110604 ) ( * 110655 )
   changed   NEW M4 ( 137457 110604 ) ( 138465 * )   to  NEW M4 ( 137241 110604 ) ( 138465 * )
   added     NEW M3 ( 137241 110604 ) VIA34

``flow/eco_corner.tcl`` writes the net's wiring anew from its 191
statements with these changes, 189 in all. In a scratch session on
R39's routed database, the net's statements written out after the
rewrite differed from the routed ones in these six alone, and the
router check of a 1.8 x 1.2 um box around the corner went from the one
marker to none.

3 Build
=======

The routed ECO stage ran on the detailed router's database of R39,
which is byte for byte that of the copy:

::

   router check                     937 markers, 6 same-net corner spacings, all on M2
   corner patches                   net4983 patched; net5227, u_seq/g_sub_copy[2].u_sub_x/_0_
                                    and the tie nets of spares c04_r6, c16_r6, c22_r6 left as routed
   router check after the patches   936 markers: the patched corner gone, no marker new
   make's check of the patched list route: the 1 patched corners are gone from the router check
   M3 corner patches                35 markers, 29 patched (as in R39)
   hold ECO                         no swap, +4.5 ps hold at FF, +23.6 ps setup at SS in its view
   leakage ECO                      16,804 of 18,740 SLVT cells to LVT, 2,670.9 to 1,879.3 uW at SS (as in R39)

The five corners left as routed are those that R39's sign-off routing
check did not report. ``make corner-patched-bad`` runs make's check on
the router check's report from before the patches, and it failed as it
should:

::

   corner-patched-bad: failed as it should: route: a patched corner is still in the router check: bbox = (137.4710, 110.6280) - (137.4790, 110.6460) on Layer M2

The routed ECO to GDS took 31 min (the router check 6 min each time), the views 8 min. The views are byte
for byte those of R39, which the repository holds, and
``signoff/wmp_bumps.toml`` was written unchanged.

4 Sign-off
==========

The sign-off run with ``--record`` (the pending row of the corner still
in place) passed every check but ``routing``, whose only failed item
was the pending row itself:

::

   FAIL  routing      6 of 7 items passed, 1692 s
           fail pending/rules/Corner_Spacing/M2: nothing fails under the pending row wmp:routing:rules/Corner_Spacing/M2: remove the row
   SIGNOFF FAIL wmp (not signed off): 28 passed; failed: routing; not applicable: frozen, antenna, levels, faults, record

The 17 recorded figures are equal to R39's, and ``runs/signoff.csv``
was written unchanged: +24.2 ps setup at SS, +4.5 ps hold at FF,
46.517 mW, 78,067 cells after synthesis, 12,501 um2 of cells. The row
was then removed from ``signoff/pending``.

The row was then removed, and ``NUM_CORES=12 make signoff`` ran in the
same build folder, which redid no stage:

::

   SIGNOFF PASS wmp: 30 passed; not applicable: frozen, antenna, levels, faults
   make signoff: every step passed

``rebuilt`` found the rebuilt LEF and Liberty models equal to the
committed ones, ``record`` passed its 19 items against
``runs/signoff.csv``, and ``routing`` passed 6 of 6 items. Every project
check passed: latency (46 cycles on every sub-block, setup at most 65),
metrics (no register over 24 loads, SLVT 2.3%, utilization 51.3%), the
four-state reset simulation (1,430 checks), scan shift (16 chains,
14,006 flip-flops), the pin check against release 1.1's abstract, the
power report (46.517 mW), the spare report (every spare free and in
place, 17.2 um at most to a group), the scan count and the four-lane
bench. The sign-off run took 31 min with ``--record``; ``make
signoff`` took 49 min, the views 8 min, its sign-off run about 27 min
and the project checks 14 min of it.
``r40_signoff_excerpt.txt`` holds the check lines of both runs, the
lines of the routed ECO stage and the project checks' verdicts.

5 Not checked
=============

The stages up to detailed routing were not built again: they are R39's,
built from an empty folder at commit e95e5e4 with the same inputs. A
build of commit a851e28 from an empty folder (R41) reached global
routing beside R40's ``--record`` run; the kernel's out-of-memory
killer stopped its detailed router 28 min in, at 28 GB, while that
sign-off run ran, and it was started again from global routing once
R40's ``make signoff`` had ended. ``signoff run --release`` was not
run; release 1.4's release run is to build its commit from a fresh
clone with an empty build folder. The clock report was not run again:
the routed ECO stage changes no cell and no clock net, and the hold
buffers and swaps are those of R39.
