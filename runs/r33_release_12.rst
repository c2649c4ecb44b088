.. =====================================================================
.. r33_release_12.rst  release 1.2 run from a clean checkout
.. =====================================================================

=================
R33 Release 1.2
=================

Release 1.2 of ``wmp`` is commit 4c25f05, tagged v1.2. R33 is its
release run: the commit was cloned afresh, ``build/`` was linked to an
empty folder outside the checkout, and the commands below ran one
after the other, the flow at 12 threads, the thread count of run R32b
whose views the commit holds.

::

   NUM_CORES=12 make signoff
   signoff run signoff/wmp.toml --release
   make compare-builds OTHER=<results folder of R32b>

``make signoff`` ended SIGNOFF PASS with 30 checks passed and none
failed or open, and every project check passed. The release run
``--release`` ended SIGNOFF PASS with the same 30 checks passed and nothing open. It ran with its own output folder
(``--out``) beside ``make signoff``'s last project checks, on the
finished build; its report carries the release flag. ``make
compare-builds`` found every stage and view equal to R32b's.
``r33_release_excerpt.txt`` holds the check lines of both sign-off runs
and the verdicts of the project checks, ``r33_compare.txt`` the
comparison.

Commit 4c25f05 has the RTL, constraints and flow of commit 9516864,
the flow of R32b. It adds R32b's views, the figures that ``--record``
wrote on R32b's build, the clock tree aims row with R32b's figures, and
documents.

1 Build
=======

``make signoff`` built every stage from the empty build folder in
2 h 9 min wall, through the sign-off run and the project's checks.
Detailed routing took 1 h 6 min at 12 threads and a peak of 33.8 GB,
with the same marker counts as R32 in every pass (28,556, 3,368, 2,504,
46, 9, 9 and 0). The routed ECO stage patched 20 of 27 M3 corner
spacings, made 15 hold swaps, four of them capturing flip-flops, and
17,023 leakage swaps, and read +3.2 ps of hold at FF and +29.3 ps of
setup at SS, as in R32b.

``make compare-builds`` of R33's build against R32b's
(``r33_compare.txt``) found the databases up to the clock tree byte for
byte equal, from the synthesized one (``589c972bf30b42fc``) to the
clock tree's (``e36c308a1f8e99bf``), and the global-routed, routed and
final databases of the same text: equal DEF and equal object lists,
with other bytes, as between R23 and R24. The route guides, the final
DEF and netlist, the LEF and both Liberty models are equal, and the
SPEF and GDS equal apart from the dates they hold. R32b's databases
from the routed ECO stage on were made in a later session of the flow
than its earlier stages (record of run R32); the comparison finds them
equal all the same.

2 Sign-off
==========

Within ``make signoff`` the views were written again and every mode
SDC stood alone. The sign-off command passed 30 checks, among them
``rebuilt``, which found the rebuilt LEF and SS and FF Liberty models
equal to the committed ones of R32b, ``lock``, ``record``, which found
the recorded figures of ``runs/signoff.csv`` within their tolerance,
and ``goals``, with ``period_ns`` at 0.909. Every project check passed:
filter latency 46 on every sub-block and setup latency at most 65,
no register over 24 loads, SLVT 1.8%, 1,430 reset checks, scan shift
through 16 chains of 14,001 flip-flops, every pin of release 1.1 in
place, and the power report within 0.005 mW of the sign-off in every
class.

.. table:: Figures of the release run (R33), of the first build (R32b) and of release 1.1 (R24)

   ================================  ================================  ============  ============
   Figure                            R33                               R32b          R24
   ================================  ================================  ============  ============
   ``clk`` period                    909 ps                            909 ps        1000 ps
   Verdict, ``make signoff``         SIGNOFF PASS, 30 checks passed    28 passed,    SIGNOFF PASS
                                                                       views and
                                                                       figures then
                                                                       committed
   Verdict, ``--release``            SIGNOFF PASS, 30 checks passed    not run       SIGNOFF PASS
   Setup slack, SS                   +29.6 ps, ``fill_valid`` to the   +29.6 ps      +19.4 ps
                                     samples gate enable
   Hold slack, FF                    +3.4 ps, a ``u_setup`` scan link  +3.4 ps       +4.6 ps
                                     into ``u_out``
   Hold slack, SS                    +6.9 ps, ``fill_data[44]``        +6.9 ps       +7.4 ps
   Power, TT, workload               46.51 mW (goal 52.0)              46.51 mW      43.68 mW
   Cells after synthesis             78,124 (goal 85,000)              78,124        78,441
   Static drop, VSS and VDD          0.75% (5.22 mV), 0.75% (5.26 mV)  the same      0.63%, 0.62%
   Clock-pin slew, TT                39.6 ps (limit 60)                39.6 ps       33.8 ps
   Port skew, ``clk`` at SS          13.6 ps (limit 45.45)             13.6 ps       13.5 ps
   Coverage, lines and branches      99.7%, 99.5%                      the same      98.9%, 98.0%
   Mutants, all and control          96.7% (29 of 30), 95% (19 of 20)  the same      29, 20
   Filter and setup latency          46 cycles, at most 65             the same      46, 66
   Fanout over 24                    0 (one control register waived)   0             0
   SLVT share                        1.8%                              1.8%          1.3%
   netsim-reset                      1,430 checks pass                 the same      the same
   netsim-scan                       16 chains, 14,001 flip-flops      the same      13,512
   check-pins against release 1.1    335 signal pins and the supply    the same      --
                                     pins equal
   ================================  ================================  ============  ============

3 What it shows
===============

A clean checkout of the release commit, with an empty build folder and
the thread count pinned at 12, rebuilds the layout and views of R32b
and signs off at a ``clk`` period of 909 ps, and its ``rebuilt`` check
passes against the committed views. Release 1.2 meets the period goal
with 29.6 ps of setup slack at SS (aim 10 ps), holds at FF and SS,
meets the power and cell goals at the new clock, keeps every limit of
release 1.1 and every pin of release 1.1 in place, and keeps the filter
latency of 46 cycles, with the setup latency at 65.

The clock tree aims of release 1.1, which release 1.2 keeps, are not
met: 351 ps, 61 ps and 2,443 hold buffers (R32b). They stay in
``signoff/pending`` as a project row.
