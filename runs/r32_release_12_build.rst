.. =====================================================================
.. r32_release_12_build.rst  first build of release 1.2
.. =====================================================================

=================================
R32 First build of release 1.2
=================================

R32 built commit 298279b, whose RTL and flow are those of commit
4ceb857 (run R31 at global routing), from an empty build folder at 12
threads, in a clean clone of its own, and ran ``make signoff``. Its
sign-off run failed hold at FF by 0.5 ps on one input path. The routed
ECO stage was then changed (commits ea8880e and 9516864), and R32a and
R32b redid that stage and every later one on R32's databases, in the
same clone, with ``make signoff``. R32b's views are the ones committed
for release 1.2, and its figures the ones recorded in
``runs/signoff.csv``.

::

   NUM_CORES=12 make signoff                 (R32, commit 298279b, empty build folder)
   NUM_CORES=12 make signoff                 (R32a, commit ea8880e, stopped in the ECO stage)
   NUM_CORES=12 make signoff                 (R32b, commit 9516864, ECO stage and later redone)
   signoff run signoff/wmp.toml --record     (R32b's build, its views in views/)

1 Build
=======

``make signoff`` took 2 h 1 min wall from the empty build folder,
through the sign-off run and the project's checks. Synthesis gave
78,124 cells (goal 85,000). The clock tree stage inserted 2,220 hold
buffers and global routing 223, and global routing ended with no
overflow (M2 at 36% of its resources, none above M7). The scan chains
hold 14,001 flip-flops in 16 chains, 151 in chain 0 and 923 or 924 in
each ``clk`` chain.

Detailed routing took 1 h 4 min at 12 threads, with a peak of 33.3 GB,
and its markers fell over the passes from 28,556 to 3,368, 2,504, 46,
9, 9 and 0.

2 The hold miss and the ECO
===========================

R32's routed ECO stage patched 20 of 27 M3 corner spacings, found no
path under the setup step's 15 ps margin, and made 11 hold swaps, which
took the worst hold at FF in its view from -3.9 to -0.5 ps. The sign-off
run read the same figure:

::

   FAIL  slack        40 of 42 items passed, 153 s
           fail hold/func/FF: -0.000478 ns (at least 0), fill_data[83] to u_filter/u_refwin/write_samples[83]$_DFF_P_/D; 1 of 28541 endpoints miss, by 0.000478 ns in all
           fail hold/shift/FF: -0.000478 ns (at least 0), fill_data[83] to u_filter/u_refwin/write_samples[83]$_DFF_P_/D; 1 of 28541 endpoints miss, by 0.000478 ns in all

The path from ``fill_data[83]`` runs through its input buffer
``input307`` (BUFx2, already RVT) to the D pin of its samples register,
with no other cell. The samples register sits behind its own clock gate
(``g_samples[2]``), whose clock reached it at 207.4 ps at FF, 23 ps
after the port budget's reference register at 184.5 ps. The flow's
hold repair had seen the path above its 10 ps margin with global-route
parasitics. Every other check of the sign-off run passed, apart from
``rebuilt`` and ``record``, which still held release 1.1's views and
figures, and so did every project check.

Two ways to mend the path were tried on R32's routed database:

- A hold buffer in front of each D pin under the 5 ps margin (eight),
  with only the new buffers placed, the touched nets' wires removed and
  global and detailed routing run again incrementally. The router
  worked over the whole block: its first pass took 14 min 40 s and left
  1,162 markers, and its second had cleared eight of them when the
  trial was stopped. The script was not committed.
- The capturing flip-flop's slower twin. SDFHx1 in RVT has a hold time
  about 4 ps shorter at FF than in LVT. In a session on R32's extracted
  database, the swap of ``write_samples[83]`` took that endpoint from
  -0.5 to +3.2 ps, and the setup slack of its own paths from 688 to
  660 ps; the same swap on four other samples registers gained 3.3 to
  4.2 ps each.

Commit ea8880e makes the capturing flip-flop the last candidate of each
hold path in the ECO's hold step, after every cell on the path, and
judges its swap on the setup slack at all of its pins. R32a ran the
changed stage and printed a setup WNS of -847.5 ps after the hold
swaps. A session on the same database found that figure only in the
first ``worst_slack -max`` after ``worst_slack -min``: a second call and
a path search both read +29.3 ps, and so did every swap's own check.
R32a was stopped, and commit 9516864 makes the stage's report search
paths, as its leakage report already did.

R32b redid the stage:

::

   WMP eco hold: 27 M3 corner spacing markers of the router check, 20 patched
   WMP eco hold: before hold WNS    -3.9 ps, setup WNS    29.3 ps
   WMP eco setup: 0 swaps to a faster threshold voltage
   WMP eco hold: round 0, 14 endpoints under 5 ps, 15 swaps
   WMP eco hold: round 1, 5 endpoints under 5 ps, 0 swaps
   WMP eco hold: after  hold WNS     3.2 ps, setup WNS    29.3 ps
   WMP eco hold: after  input fill_data[83]        hold slack     3.2 ps
   WMP eco leakage: 17023 of 18451 SLVT cells swapped to LVT (17854 tried, 1646 again alone), leakage 2624.0 -> 1818.6 uW at SS, 282 s

Four of the 15 hold swaps are samples registers (``write_samples``
bits 0, 9, 10 and 83), and eleven are input buffers of ``fill_data``.

3 Sign-off
==========

R32b's sign-off run in ``make signoff`` failed only ``rebuilt`` and
``record``, which compared with release 1.1's views and figures
(``runs/r32b_signoff_excerpt.txt``). Every project check passed:
filter latency 46 cycles on every sub-block and setup latency at most
65 on the routed netlist, no register over 24 loads (``segment[59]`` at
24), SLVT 1.8%, the four-state reset simulation (1,430 checks), scan
shift through all 16 chains, ``check-pins`` against release 1.1's
abstract, and the power report.

With R32b's views copied to ``views/``, ``signoff run signoff/wmp.toml
--record`` on the same build wrote ``runs/signoff.csv`` and ended
SIGNOFF PASS, ``rebuilt`` among its passed checks. The pending list's
one project row, the clock tree aims, enters no verdict.

.. table:: Figures of R32b against R30 and release 1.1 (R24, equal to R23)

   ================================  ================================  ============  ============
   Figure                            R32b                              R30           R24
   ================================  ================================  ============  ============
   ``clk`` period                    909 ps                            909 ps        1000 ps
   Setup slack, SS                   +29.6 ps, ``fill_valid`` to the   +26.5 ps      +19.4 ps
                                     samples gate enable
   Hold slack, FF                    +3.4 ps, a ``u_setup`` scan link  +3.3 ps       +4.6 ps
                                     into ``u_out``
   Hold slack, SS                    +6.9 ps, ``fill_data[44]``        +7.9 ps       +7.4 ps
   Slew, worst pin, SS               264 ps (limit 320)                met           270 ps
   Register fanout                   none over 24 (one at 24)          two over      none over
   Power, TT, workload               46.51 mW (goal 52.0)              46.23 mW      43.68 mW
   Cells after synthesis             78,124 (goal 85,000)              77,667        78,441
   Cell area, standard cells         12,246 um2                        12,189 um2    12,143 um2
   Utilization, frozen core          50.6%                             --            50.3%
   Static drop, VSS and VDD          0.75% (5.22 mV), 0.75%            0.73%, 0.81%  0.63%, 0.62%
   Clock-pin slew, TT                39.6 ps (limit 60)                41.2 ps       33.8 ps
   Port skew, ``clk``, SS            13.6 ps (limit 45.45)             14.4 ps       13.5 ps
   SLVT share                        1.8%                              2.0%          1.3%
   Coverage, lines and branches      99.7%, 99.5%                      pass          98.9%, 98.0%
   Mutants, all and control          29 of 30, 19 of 20                the same      29, 20
   Latency                           46, setup at most 65              46, 65        46, 66
   Scan, reset                       16 chains, 14,001 flip-flops;     pass          13,512
                                     1,430 reset checks                              flip-flops
   ================================  ================================  ============  ============

4 Path classes
==============

``make path-classes`` on R32b's final database with the sign-off run's
SS parasitics (``PATHS_SLACK=40``) lists the setup endpoints under
40 ps. This is the "after" column of the table of R25 (record of R25 to
R31), where release 1.1 at 909 ps failed only the first class below,
by 19.5 ps at depth 7:

::

   12 setup endpoints under 40 ps of slack at the slow corner, wires from extracted, mean clk arrival 327.9 ps, in 6 path classes
   launch unit  launch group  capture unit   capture group  count  worst ps  depth  depth range  launch ps  capture ps
   port         fill_valid    filter/refwin  gate/u_icg     4      29.6      4      4-4          -          232.5
   port         fill_valid    filter/refwin  fill_row/q     2      32.3      7      7-7          -          310.2
   port         pred_ready    out            pred_data      2      34.2      8      8-8          -          310.9
   port         pred_ready    out            pred_last      1      36.7      8      8-8          -          305.1
   setup        sum_xx        setup          a00            1      38.4      19     19-19        350.2      304.9
   setup        m1/product/q  setup          r1             2      39.1      21     20-21        339.0      290.7

No class of the coefficient path, the bank read path or the lanes lies
under 40 ps.

5 Clocks and the bank read path
===============================

``make clock-report`` on the extracted final database:

::

   Clock sinks at the slow corner, extracted; times in ps
   sinks                   count      min     mean      max     skew
   clk SRAM late               8    341.8    346.8    354.0     12.2
   clk flip-flops late     13879    331.3    351.2    392.6     61.3
   clk segment late          150    334.7    345.7    354.7     20.0
   Bank read path at the slow corner, worst slack in ps
     SRAM data to segment, setup                 247.1
     SRAM inputs, setup                          403.7
     segment registers, hold                      88.7
     SRAM inputs, hold                            76.7
   Bank read path at the fast corner, worst slack in ps
     SRAM data to segment, setup                 416.8
     SRAM inputs, setup                          621.9
     segment registers, hold                      36.5
     SRAM inputs, hold                            16.9

The SRAM clocks arrive 1.1 ps after the segment registers at SS, and
the bank read path keeps 247 ps of setup slack, so no planned skew was
given to the SRAM or segment clocks (review item G1). The final
database holds 2,443 hold buffers (2,220 of the clock tree stage and
223 of global routing). The insertion of 351 ps and the skew of 61 ps
lie below those of release 1.1 (R23: 355 and 68 ps) and of R30 (401 and
76 ps); the hold buffers are three more than R23's and 130 fewer than
R30's 2,573. The aims of 300 ps, 50 ps and 1,000 stay a project row in
``signoff/pending``.

6 Power
=======

``make power-report`` against release 1.1's R23
(``runs/r32b_power_report.txt``):

::

   class          before mW  after mW  change       %
   register           9.322    10.521  +1.199  +12.9%
   clock              7.130     8.397  +1.267  +17.8%
   combinational      6.111     6.068  -0.043   -0.7%
   macro             20.003    20.401  +0.397   +2.0%
   leakage            1.118     1.124  +0.006   +0.6%
   total             43.684    46.511  +2.826   +6.5%

The clock runs 10% faster over the same workload. Register and clock
power grow by 13% and 18% with the lookahead registers, the fourth
multiplier stage and the samples gates; the logic's power stays level.
