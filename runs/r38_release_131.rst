.. =====================================================================
.. r38_release_131.rst  release 1.3.1 run from a clean checkout
.. =====================================================================

=====================
R38 Release 1.3.1
=====================

Release 1.3.1 of ``wmp`` is commit 13021b8, tagged v1.3.1: release 1.3
with CONTROL bit 2 (``translate``) made from 21 spare cells in the
metal and via layers alone (Minotaur-WMP block specification, section
9.8). R38 is its release run: the commit was cloned afresh, ``build/``
was linked to an empty folder outside the checkout, and the commands
below ran, the flow of release 1.3 at 12 threads, the thread count of
R35 and of the views that the commit holds, and the change's router at
its pinned 4 threads.

::

   NUM_CORES=12 make signoff
   signoff run signoff/wmp.toml --release          (own --out, beside make signoff's sign-off run of wmp)
   signoff run signoff/wmp_eco.toml --release      (own --out, alone after make signoff; section 5)
   make compare-builds OTHER=<results folder of R35>
   make compare-eco OTHER_ECO=<eco results folder of R36>

``make signoff`` built release 1.3's database, ran the sign-off of
``wmp`` and the project's checks on it, then ``make eco-signoff``: the
change (edit, changed-net routing, report, GDS, views), the patched
copy and its synthesis, the sign-off of ``wmp_eco`` and the project's
checks on the change. The ``--release`` run of ``wmp`` started once
the files it judges were written, and ran on them beside ``make
signoff``'s later steps; that of ``wmp_eco`` ran alone once ``make
signoff`` had ended (section 5).

1 Verdicts
==========

::

   make signoff, wmp            SIGNOFF PASS wmp: 30 passed; not applicable: frozen, antenna, levels, faults
   --release, wmp               SIGNOFF PASS wmp: 30 passed; not applicable: frozen, antenna, levels, faults
   make signoff, wmp_eco        SIGNOFF OPEN wmp_eco (not signed off): 30 passed; open: rtl; not applicable: antenna, levels, faults
   --release, wmp_eco           SIGNOFF FAIL wmp_eco (not signed off): 30 passed; failed: rtl; not applicable: antenna, levels, faults
   make signoff                 make signoff: every step passed

``wmp``, release 1.3's database, is signed off by both runs. ``wmp_eco``,
the change, passed every check but ``rtl``, which failed only its
random item, as in R36: 540 differences in 64 runs, in cycle 0, on
``u_seq`` registers that the change does not touch. That item is the
open row ``wmp_eco:rtl:random`` of ``signoff/pending``, whose reason
starts with ``tool:``; ``--release`` allows no open item, so there
the same item failed and the run ended SIGNOFF FAIL, with the other 30
checks passed.
Its stand-ins passed in the same ``make signoff``: the ``rtl`` check on
the resynthesized patched netlist against the same RTL (``make
eco-rtl-standin``, 7 of 7) and ``equiv``, which proved the change's
netlist equal to that netlist. ``r38_release_excerpt.txt`` holds the
check lines of the four sign-off runs and the verdicts of the project
checks.

2 Release 1.3's build
=====================

The flow built every stage from the empty folder: synthesis ended at
6 min, global routing at 29 min, and detailed routing took 1 h 24 min
at 12 threads and a peak of 33.6 GB (1 h 3 min in R35, with the same
database). The routed ECO stage patched 27 of 34 M3 corner spacings, as
in R35, and read +3.2 ps of hold at FF. The views were written at
2 h 16 min.

The sign-off run of ``wmp`` and its ``--release`` run, side by side,
ended SIGNOFF PASS with the figures of R35: setup +28.9 ps at SS, hold
+3.2 ps at FF and +20.2 ps at SS, 46.30 mW, IR drop 0.73% and 0.76%,
78,124 cells after synthesis; ``rebuilt`` found the LEF and both
Liberty models equal to the committed ones and ``record`` every figure
within its tolerance. Every project check passed: filter latency 46 on
every sub-block and setup latency at most 65, metrics, the four-state
reset simulation (1,430 checks), scan shift through 16 chains of 14,001
flip-flops, the pin check against release 1.1's LEF, the power report,
and ``make spares`` (94 groups, 1,974 cells, every spare in place,
tied, with open outputs and in no chain).

3 The change
============

``eco/translate.py`` used the same 21 spares in 5 groups and changed
the same 55 nets as R36. The routing took three rounds, as in R36:

=====  ============  ===========
Round  Scratch time  New markers
=====  ============  ===========
1      508 s         11
2      538 s         1
3      524 s         0
=====  ============  ===========

Each round held 81,428 nets as special wiring (1,671,093 shapes) and
found the 81,430 held nets word for word equal and every cell unmoved
after the splice. The three rounds took 41 min, beside release 1.3's
project checks at first. The patched copy's synthesis took 5 min
(77,899 cells).

The sign-off run of ``wmp_eco`` gave the figures of R36: ``frozen``
kept ports, base layers, pins and outline, with ``cells_added``,
``cells_removed``, ``cells_moved`` and ``cells_resized`` 0 and
``nets_rerouted`` 55; setup +28.9 ps at SS, hold +3.2 ps at FF (3.155)
and +20.2 ps at SS, 46.302 mW, 77,899 cells after synthesis, IR drop
0.73% and 0.76%; the patched bench passed 12 of 12 runs on the RTL and
``gatesim`` 24 of 24, mutants and coverage passed, DRC, LVS and the
router check were clean. ``rebuilt`` found the change's LEF and both
Liberty models equal to those committed in ``views/eco/``, and
``record`` every figure within its tolerance of R36's.

The project checks on the change's netlist and layout:

::

   latency: filter latency 46 to 46 cycles over 6 sub-blocks, limit 48
   latency: setup latency at most 65 cycles, limit 96
   latency: PASS
   metrics: PASS
   netsim-reset: PASS 1430 checks, control outputs known from edge 3 of each clock, 39 s, build/netsim_eco/run/reset/sim.log
   netsim-scan: PASS 16 chains, 14004 flip-flops, zeros, ones and alternating bits, 42028 checks, 361 s, build/netsim_eco/run/scan/sim.log
   check-pins: PASS build/views_eco/wmp.lef keeps the size 236.736 x 157.68 and the 335 signal pins of build/pins_eco/wmp_release.lef, each with its direction, use and shapes
   power-report: written to build/power_report_eco.txt
   spares: 92 groups with two free flip-flops, 279 free NAND2
   spares: largest distance (x plus y) from a placed standard cell to a group with two free flip-flops: 22.2 um, u_out/_10497_ at (187.7, 30.9) um
   spares: PASS every spare present and in place, 21 used as listed, the free ones tied, with open outputs and in no chain
   scan-count: PASS every scan flip-flop but the free spares is reached from a clock
   spares-used-bad: PASS the seven broken rules fail with the list, and each of 6 faults in the list, tie nets and chain table is named
   rules-used-bad: PASS ci-flow and the scan count name spare_c24_r2_sdfh_0 unclocked, check-floorplan names spare_c24_r0_sdfh_0 off scan_en, the scan count names spare_c23_r3_sdfh_0 free but clocked, the chain rule names spare_c23_r5_sdfh_0 in no chain
   eco-ci-check: CI check: 185 findings on free spare cells left out (unclocked spare flip-flops)
   eco-ci-check: CI check: pass
   eco-slacks: mode   corner check  endpoints  release 1.3   1.3.1 (worst slack, ps)
   eco-slacks: func   fast   min       28647          3.2         3.1
   eco-slacks: func   slow   max       28656         28.9        28.9
   eco-slacks: func   slow   min       28647         20.2        20.2
   eco-slacks: shift  fast   min        6880          8.9        10.6
   eco-slacks: shift  slow   max        6889        497.5       497.5
   eco-slacks: shift  slow   min        6880         26.1        25.9
   eco-slacks: New endpoints: 36
   eco-slacks: Endpoints whose slack moved by more than 2 ps: 368
   compare_slacks: PASS 106599 endpoint checks, none negative, 368 moved by more than 2 ps
   eco-rtl-standin (wmp_eco_synth --only rtl): PASS  rtl          7 of 7 items passed, 187 s
   eco-locked-bench (wmp_eco_locked --only gatesim): PASS  gatesim      24 of 24 items passed, 227 s
   gds-layers: PASS 11 layers differ, every one of them a metal or via layer
   gds-layers-bad: PASS a gate shape added to release 1.3's GDS is named

4 Comparison with the first builds
==================================

``make compare-builds`` against R35 (``r38_compare.txt``) found every
stage database of release 1.3's build byte for byte equal, from the
synthesized one (``589c972bf30b42fc``) through the final one
(``c25fd373f5dbe2e0``), and the route guides, final DEF, netlist, SPEF,
GDS, LEF and both Liberty models equal (the SPEF and GDS apart from
their dates). ``make compare-eco`` against R36 (``r38_compare_eco.txt``)
found the change's edited and final databases (``b26a9831f8ab9e71``),
the net and used-spare lists, the chain tables, the DEF, netlist, SPEF
and GDS equal. The patched copy's synthesized netlist differs from
R36's only in the build folder's name inside its source attributes;
with that name masked the two are equal line for line. R36 was made on
a copy of R35's build, so the comparison also shows that one build from
an empty folder gives what the first build of the change gave.

5 Times
=======

``make signoff`` ran from 03:25 to 08:01, 4 h 35 min:

- release 1.3's flow to its views, 2 h 16 min, detailed routing
  1 h 24 min of it at a peak of 33.6 GB;
- the sign-off run of ``wmp``, 28 min beside the ``--release`` run of
  ``wmp`` and ``make compare-builds``, and release 1.3's project
  checks, 7 min;
- ``make eco-signoff``, 1 h 44 min: edit under 1 min, routing in three
  rounds 41 min at up to 6.2 GB, report, GDS and views 11 min, the
  patched copy's synthesis 5 min, the sign-off run of ``wmp_eco``
  18 min, and the project checks on the change 27 min.

The first ``--release`` run of ``wmp_eco``, started beside ``make
signoff``'s sign-off run of ``wmp_eco``, was stopped by the kernel's
out-of-memory killer about 8 minutes in (its main process held
10.5 GB, with the other run's checks and the project checks beside
it), after 13 checks had passed and before it gave a verdict. It ran
again alone once ``make signoff`` had ended, in 12 min 50 s; the verdict
in section 1 is that run's. Two sign-off runs of the change's
configuration at once do not fit the machine's 47 GB.

6 Open
======

- ``wmp_eco:rtl:random`` stays open with a ``tool:`` reason, tried
  again in R38 with the same result; its stand-ins pass (section 1).
- The clock tree aims row of release 1.1 stays open (release 1.3's
  figures, R34b).
