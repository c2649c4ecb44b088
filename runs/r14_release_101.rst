.. =====================================================================
.. r14_release_101.rst  release 1.0.1 run from a clean checkout
.. =====================================================================

===========================
R14 Release 1.0.1
===========================

Release 1.0.1 of ``wmp`` is commit ae3f974, tagged v1.0.1. R14 is its
release run: the commit was cloned afresh, ``build/`` was linked to an
empty folder outside the checkout, and the two commands below ran one
after the other at 8 threads.

::

   NUM_CORES=8 make signoff
   signoff run signoff/wmp.toml --release

Both ended with SIGNOFF PASS, with 30 checks passed and none failed or
open. The release run's report carries the release flag and lists no
check as not run. ``r14_release_excerpt.txt`` holds the check lines of
both and the verdicts of the own checks.

Commit ae3f974 has the RTL, constraints, flow and scripts of commit
38aed8d, from which R12 built the layout of release 1.0.1 and R13
built it again; the commits between them changed the views, the
records, the comparison target and the README only. ``views/`` holds
the LEF and Liberty models of R12.

1 Build
=======

``make signoff`` built every stage from the empty build folder. It took
2 h 28 min wall with a peak resident size of 38.4 GB (the router check
of the ECO stage); detailed routing took 1 h 24 min at 34.8 GB and gave
the same marker counts as R12 and R13 in every pass (31,283, 3,787,
2,490, 95, 5, 3, 3, 0). The ECO stage patched 63 of 72 M3 corner
spacings and swapped 2 cells, as in R12.

``make compare-builds`` of R12's build against R14's
(``r14_compare.txt``) found every stage database byte for byte equal,
from the synthesized database (``44e489d7abe6e027``) to the final one
(``c0471f4149b6c51b``), and the route guides, the final DEF, netlist,
the LEF and both Liberty models equal; the SPEF and GDS are equal apart
from the time they were written. Three builds from empty build folders
(R12, R13, R14), two of commit 38aed8d and one of the release commit,
thus gave one layout.

2 Sign-off
==========

Within ``make signoff``, the views were written again and every mode
SDC stood alone. The sign-off command passed 30 checks, among them
``rebuilt``, which found the rebuilt LEF and SS and FF Liberty models
equal to the committed ones of R12, ``lock``, which found the locked
limits unchanged, and ``record``, which found the 19 recorded figures
of ``runs/signoff.csv`` within their tolerance. Every own check passed.
The release run then passed the same 30 checks with nothing open.

.. table:: Figures of the release run (R14) and of the first build (R12)

   ================================  ================================  ============
   Figure                            R14                               R12
   ================================  ================================  ============
   Verdict, ``make signoff``         SIGNOFF PASS, 30 checks passed    28 passed,
                                                                       ``record``
                                                                       written
   Verdict, ``--release``            SIGNOFF PASS, 30 checks passed    not run
   Setup slack, SS                   +26.2 ps, ``g_vlane[0]`` phase    +26.2 ps
                                     column to ``u_coef/digit[51]``
   Hold slack, FF                    +3.8 ps, ``round_low[30]`` to     +3.8 ps
                                     ``g_entry[28].stored[2]/SI``
   Hold slack, SS                    +13.3 ps, the same path           +13.3 ps
   Static drop, VSS and VDD          0.68% (4.78 mV), 0.65% (4.53 mV)  the same
   Power, TT, workload               65.87 mW                          65.87 mW
   Clock-pin slew, TT                37.3 ps                           37.3 ps
   Port skew, ``clk`` at SS          30.6 ps (limit 50)                30.6 ps
   Routing                           0 opens, shorts or rule markers   the same
   Coverage, lines and branches      98.9%, 98.0%                      98.9%, 98.0%
   Mutants, all and control          100% (30), 100% (20)              100%, 100%
   Filter and setup latency          46 cycles, at most 66             the same
   Fanout over 24                    0 (one control register waived)   0
   SLVT share                        24.5%                             24.5%
   netsim-reset                      1,430 checks pass                 the same
   netsim-scan                       16 chains, 15,545 flip-flops      the same
   ================================  ================================  ============

Within ``make signoff`` the sign-off command's last check ended after
917 s; the release run took 15 min 40 s wall at a peak of 12.6 GB.

3 What it shows
===============

A clean checkout of the tagged commit, with an empty build folder and
the thread count pinned at 8, rebuilds the layout and views of R12 byte
for byte and signs off, and its ``rebuilt`` check passes against the
committed views. The tool-side byte difference in the pin access
records that R11 saw in one of six global-route runs did not occur in
R12, R13 or R14.
