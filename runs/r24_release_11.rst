.. =====================================================================
.. r24_release_11.rst  release 1.1 run from a clean checkout
.. =====================================================================

=================
R24 Release 1.1
=================

Release 1.1 of ``wmp`` is commit ef191fa, tagged v1.1. R24 is its
release run: the commit was cloned afresh, ``build/`` was linked to an
empty folder outside the checkout, and the commands below ran one
after the other, the flow at 12 threads, the thread count of run R23
whose views the commit holds.

::

   NUM_CORES=12 make signoff
   signoff run signoff/wmp.toml --release
   make compare-builds OTHER=<results folder of R23>

Both ended SIGNOFF PASS with 30 checks passed and none failed or open;
the release run's report carries the release flag and lists no check
as not run. Every own check of ``make signoff`` passed, and ``make
compare-builds`` found every stage and view equal to R23's.
``r24_release_excerpt.txt`` holds the check lines of both sign-off runs
and the verdicts of the own checks, ``r24_compare.txt`` the comparison.

Commit ef191fa has the RTL, constraints and flow of commit a842ccb,
from which R23 built the layout of release 1.1. It adds R23's views,
the figures that ``--record`` wrote on R23's build, the pending list
without the rows that nothing failed under, the clock name that the
power report lacked, and documents.

1 Build
=======

``make signoff`` built every stage from the empty build folder in
2 h 18 min wall. Detailed routing took 1 h 26 min at 12 threads and
a peak of 34.5 GB, with the same marker counts as R23 in every pass
(17,535, 2,616, 1,873, 77, 24, 24 and 0). The routed ECO stage patched
24 of 31 M3 corner spacings, made five hold swaps and 16,590 leakage
swaps, as in R23.

``make compare-builds`` of R24's build against R23's
(``r24_compare.txt``) found the databases up to the clock tree byte for
byte equal, from the synthesized one (``51a7995e17facedd``) to the
clock tree's (``3538de8df5552bde``), and the global-routed, routed and
final databases of the same text: equal DEF and equal object lists,
with other bytes. The route guides, the final DEF and netlist, the LEF
and both Liberty models are equal, and the SPEF and GDS equal apart
from the dates they hold. The byte difference is the one that run R11
found in the global router's pin access records, which list the
instance pins that share an access point in the order the router's
threads solved them. It first appears at global routing, where R22's
database (8 threads) has the bytes of R24's and R23's other ones; the
routed layout does not depend on it.

2 Sign-off
==========

Within ``make signoff`` the views were written again and every mode
SDC stood alone. The sign-off command passed 30 checks, among them
``rebuilt``, which found the rebuilt LEF and SS and FF Liberty models
equal to the committed ones of R23, ``lock``, which found the locked
limits unchanged, ``record``, which found the 19 recorded figures of
``runs/signoff.csv`` within their tolerance, and ``goals``. Every own
check passed, the power report with the clock names of the release
commit within 0.005 mW of the sign-off in every class. The release run
then passed the same 30 checks with nothing open; it took 11 min 36 s
wall.

.. table:: Figures of the release run (R24), of the first build (R23) and of release 1.0.1 (R14)

   ================================  ================================  ============  ============
   Figure                            R24                               R23           R14
   ================================  ================================  ============  ============
   Verdict, ``make signoff``         SIGNOFF PASS, 30 checks passed    27 passed,    SIGNOFF PASS
                                                                       views and
                                                                       figures then
                                                                       committed
   Verdict, ``--release``            SIGNOFF PASS, 30 checks passed    not run       SIGNOFF PASS
   Setup slack, SS                   +19.4 ps, ``g_hlane[0]`` phase    +19.4 ps      +26.2 ps
                                     column to ``u_coef/digit[16]``
   Hold slack, FF                    +4.6 ps, ``u_out/pack[24]`` to    +4.6 ps       +3.8 ps
                                     ``g_entry[11].stored[24]``
   Hold slack, SS                    +7.4 ps, ``fill_data[0]``         +7.4 ps       +13.3 ps
   Power, TT, workload               43.68 mW (goal 52.0)              43.68 mW      65.87 mW
   Cells after synthesis             78,441 (goal 85,000)              78,441        91,843
   Static drop, VSS and VDD          0.63% (4.40 mV), 0.62% (4.33 mV)  the same      0.68%, 0.65%
   Slew, worst pin                   280 ps at FF (limit 320)          the same      met
   Clock-pin slew, TT                33.8 ps (limit 60)                33.8 ps       37.3 ps
   Port skew, ``clk`` at SS          13.5 ps (limit 50)                13.5 ps       30.6 ps
   Routing                           0 opens, shorts or rule markers   the same      the same
   Coverage, lines and branches      98.9%, 98.0%                      the same      98.9%, 98.0%
   Mutants, all and control          96.7% (29 of 30), 100% (20)       the same      100%, 100%
   Filter and setup latency          46 cycles, at most 66             the same      the same
   Fanout over 24                    0 (one control register waived)   0             0
   SLVT share                        1.3%                              1.3%          24.5%
   netsim-reset                      1,430 checks pass                 the same      the same
   netsim-scan                       16 chains, 13,512 flip-flops      the same      15,545
   check-pins against release 1.0.1  335 signal pins and the supply    the same      --
                                     pins equal
   ================================  ================================  ============  ============

3 What it shows
===============

A clean checkout of the tagged commit, with an empty build folder and
the thread count pinned at 12, rebuilds the layout and views of R23 and
signs off, and its ``rebuilt`` check passes against the committed
views. Release 1.1 meets both goals of the job and every limit of
release 1.0.1, with 19.4 ps of setup slack at SS and hold met at FF and
SS, and keeps every pin of release 1.0.1 in place.

The clock tree aims of the job (insertion under 300 ps, skew under
50 ps at SS, fewer than 1,000 hold buffers) are not met: 355 ps, 68 ps
and 2,440 (R23, section 4). They stay in ``signoff/pending`` as a
project row, with the four attempts that the runs record.
