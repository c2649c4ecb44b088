.. =====================================================================
.. r34_release_13_build.rst  first build of release 1.3
.. =====================================================================

==================================
R34 First build of release 1.3
==================================

R34 built the spare cells of release 1.3 (commit 840335f, whose flow
is that of commit abf9a9f) in a clean clone of its own at 12 threads,
and ran ``make signoff``. Its synthesis database was R33's, copied with
its stage hash, since synthesis has the same inputs; every later stage
was built afresh. It passed every sign-off check but ``slack``, where
hold at FF missed by 1.1 ps into the fill samples registers, and
``rebuilt``, which compares with release 1.2's views. Global routing
then repaired hold into the samples registers with a larger margin
(commit 9759431), and R34b redid global routing and every later stage
on R34's clock tree database.

::

   NUM_CORES=12 make grt                     (R34, commit abf9a9f, judged at global routing)
   NUM_CORES=12 make signoff                 (R34, commit 840335f, the same stages and the rest)
   NUM_CORES=12 make signoff                 (R34b, commit 9759431, global routing and later redone)

1 Build
=======

The floorplan stage placed 94 spare groups, 1,974 cells, after the tap
cells, and marked 1,786 of them (all but the 188 flip-flops) and their
188 tie nets dont_touch after the power grid. A first attempt, which
marked them before the grid, left their supply pins open, since
``global_connect`` skips dont_touch cells (1,001 warnings ODB-0383);
it was stopped in global placement, and ``flow/spares_hold.tcl`` now
marks them after the grid (commit abf9a9f).

The scan stitch counted 14,001 of 14,001 scan flip-flops reached from
the clocks, with the 188 spare flip-flops left out, and built the same
16 chains of 151 and 923 or 924 flip-flops as release 1.2. The clock
tree stage inserted 2,192 hold buffers (2,220 in R32) and global
routing 171 (223). Global routing ended with no overflow. Detailed
routing took 1 h 11 min at 12 threads, with a peak of 33.7 GB, and its
markers fell over the passes from 18,145 to 2,719, 1,691, 47, 3, 3
and 0. The routed ECO made 84 hold swaps, which took the worst hold at
FF in its view from -7.3 to -1.1 ps, and found no path under the setup
step's margin.

2 Spares at global routing
==========================

``make path-classes PATHS_SLACK=40`` on the globally routed databases
of R32 (release 1.2, no spares) and R34 is in
``runs/r34_grt_classes.txt``. R34 has 148 setup endpoints under 40 ps
at SS (R32: 150), in 42 classes (43), with the worst at +15.2 ps (R32:
+11.8 ps). No class lies under 10 ps. The first classes of each:

::

   class (launch unit, group; capture unit, group)          R32 ps   R34 ps
   port fill_valid; filter/refwin gate/u_icg                  11.8     18.3
   cmd read_ptr/q; setup p1_small                             19.0     15.2
   port fill_valid; filter/refwin fill_row/q                  15.3     20.2
   setup m1/product/q; setup r1                               15.8     15.4
   setup sum_dx; setup bx0                                    21.9     15.7
   setup hold_low/q; setup trans                              20.6     16.5
   setup hold; setup rd_mag                                   22.9     18.0

So the spares take no class under the 10 ps guard, and detailed routing
was started on this database.

3 Sign-off with spares
======================

The sign-off run of ``make signoff`` (excerpt in
``runs/r34_signoff_excerpt.txt``) judged the first routed database with
spares. Every check passed but two:

- ``slack``: hold at FF missed by 1.1 ps on the scan link from
  ``u_filter/u_refwin/column_offset[2]`` to the SI pin of
  ``write_samples[10]``, and by 0.8 ps from ``fill_data[3]`` to
  ``write_samples[3]``, in ``func`` and ``shift``. Setup at SS was
  +32.0 ps.
- ``rebuilt``: the committed views were still release 1.2's.

The logic and structure checks (``structure``, ``equiv``, ``rtl``), the
crossings, the constraint checks (``constrained``, ``exceptions``,
``sdc``, ``clocks``), the gate-level runs (``gatesim``, 24 of 24) and
``power`` all passed with the spares in the netlist, with no entry for
them in the sign-off configuration, as the sign-off command's
documentation says. None needed a pending row.

The project's checks all passed on R34's routed layout: ``make spares``
(every spare present, in place, tied, open outputs, no chain; largest
distance 17.2 um to a group with two free flip-flops and 16.6 um to a
free NAND2), the filter latency of 46 on every sub-block and setup
latency of at most 65, metrics, the four-state reset simulation (1,430
checks), scan shift through all 16 chains, the pin check against
release 1.1's abstract, and the power report (46.28 mW, against 46.51
mW in R32b).

4 The hold miss
===============

Both misses end at the fill samples registers, which clock behind their
own gates about 34 ps after the flip-flops around them and 23 ps after
the port budgets' reference register, as in R32 (``fill_data[83]``,
-0.5 ps). The scan link runs from a flip-flop on the ungated clock
straight into the samples register's SI pin, with no cell between. The
flow's repair at global routing had left these paths above its 10 ps
margin with the global-route estimate (``fill_data[3]`` at +10.8 ps),
and the extracted routing took up to 14.6 ps from the ``fill_data``
inputs (6.9 ps on average over the 129 of them). The routed ECO had no
cell left to swap on either path.

Commit 9759431 gives the 120 samples registers' clock pins 15 ps more
hold uncertainty (23 ps against the SDC's 8 ps) for the repair of the
global routing stage alone (``flow/pre_grt.tcl``), and takes it off
again before that stage writes its database and SDC
(``flow/post_grt.tcl``), so that the repair leaves those paths 25 ps at
its estimate. A first form of the fix lowered only the ``fill_data``
minimum input delays, which would have left the scan link; it was
stopped in R34b's first global routing and replaced. The D paths of
the samples registers have about 180 ps of setup slack at SS.

5 Run R34b
==========

R34b ran ``NUM_CORES=12 make signoff`` at commit 9759431 in a clean
clone whose build folder held R34's databases up to the clock tree.
Only global routing and the stages after it were redone, from 17:37
to the views at 19:05. The repair of global routing inserted 434 hold
buffers (171 in R34) and left the setup path classes as they were
(``make path-classes`` at global routing gave R34's table exactly:
148 endpoints under 40 ps, the worst at +15.2 ps). Detailed routing
took 1 h 4 min at 12 threads, with a peak of 33.5 GB, and its markers
fell from 18,264 to 2,687, 1,777, 42, 3, 3 and 0. The routed ECO
patched 27 of 34 M3 corner spacings, found the worst hold at FF at
+3.2 ps before any swap (R34: -7.3 ps), made one hold swap, and moved
16,958 of 18,493 SLVT cells to LVT for leakage.

``make signoff`` was stopped once the views were written, the views
were copied into ``views/``, and ``signoff run signoff/wmp.toml
--record`` on the build wrote ``runs/signoff.csv`` and ended SIGNOFF
PASS with 29 checks passed and none failed (excerpt in
``runs/r34b_signoff_excerpt.txt``). The project's checks ran on the
same layout, and all passed.

::

   setup slack, func, SS     +28.9 ps   u_setup/hold[4] to u_setup/rd_mag[28]
   hold slack, func, FF      +3.2 ps    u_refwin slot_x term to a horizontal lane's row_step, SI
   hold slack, func, SS      +20.2 ps
   power over the workload   46.30 mW at TT (R32b: 46.51 mW)
   cells                     78,124 after synthesis, 83,439 placed
   static drop               0.73% on VDD, 0.76% on VSS
   clk port skew, SS         16.7 ps (limit 45.45 ps)
   clock-pin slew, TT        47.5 ps (limit 60 ps)
   slew, SS                  285 ps at most (limit 320 ps)
   SLVT share                1.8%
   spares                    94 groups, 1,974 cells, every rule met;
                             17.2 um to two free flip-flops, 16.6 um to a free NAND2
   latency                   filter 46 on every sub-block, setup at most 65
   scan, reset               16 chains of 14,001 flip-flops shift; 1,430 reset checks
   pins                      the 335 signal pins of release 1.1's abstract, equal

The power report against R32b is in ``runs/r34b_power_report.txt``:
the clock network draws 3.0% less and the total is 0.5% lower. The
spare report and the layout picture with the spare groups marked in
red are in the excerpt and ``runs/img/routed_r34b.png``.
