.. =====================================================================
.. r10_release.rst  release 1.0 run from a clean checkout
.. =====================================================================

===========================
R10 Release 1.0
===========================

Release 1.0 of ``wmp`` is commit 4dcab07. R10 is its release run: the
commit was cloned afresh, ``build/`` was linked to the build cache, and
the two commands below ran one after the other at 8 threads.

::

   NUM_CORES=8 make signoff
   signoff run signoff/wmp.toml --release

Both ended with SIGNOFF PASS. The release run's report carries the
release flag and lists no check as not run. ``r10_release_excerpt.txt``
holds the check lines of both and the verdicts of the own checks.

1 Results
=========

``make signoff`` found every stage hash equal to the cache's and rebuilt
no layout stage. It wrote the views again, with the LEF and both Liberty
models equal to the committed ones (``rebuilt`` passed), and every mode
SDC stood alone. The sign-off command passed 30 checks, among them
``record``, which found the 19 recorded figures equal to
``runs/signoff.csv``, and every own check passed. The release run then
passed the same 30 checks with nothing open.

.. table:: Figures of the release run (the layout of R08)

   ================================  ==================================
   Figure                            R10
   ================================  ==================================
   Verdict, ``make signoff``         SIGNOFF PASS, 30 checks passed
   Verdict, ``--release``            SIGNOFF PASS, 30 checks passed
   Setup slack, SS                   +24.4 ps
   Hold slack, FF                    +3.7 ps
   Static drop, VSS and VDD          0.68% (4.8 mV), 0.65% (4.5 mV)
   Power, TT, workload               65.9 mW
   Clock-pin slew, TT                37.3 ps
   Coverage, lines and branches      98.9%, 98.0%
   Mutants, all and control          100%, 100%
   Filter and setup latency          46 cycles, at most 66
   Fanout over 24                    0
   SLVT share                        24.5%
   netsim-reset                      1,430 checks pass
   netsim-scan                       16 chains, 15,545 flip-flops pass
   ================================  ==================================

``make signoff`` took 32 minutes and the release run 17.

2 First attempt
===============

A first release run from commit 43686ea passed both commands in the
same way. Its report showed that the worst hold at FF, +3.7 ps, lies on
the scan link from ``u_setup/round_low[30]`` to
``u_out/g_entry[28].stored[2]``, and that ``scan_in[9]`` has +3.9 ps,
whereas the integration datasheet, the specification, the R08 record
and the README of that commit put the worst hold at ``scan_in[9]``.
Commit 4dcab07 corrects those statements and changes nothing else, and
the release was made again from it.

3 Layout rebuilt from an empty build folder
===========================================

Beside the first attempt, ``make gds`` ran in a fresh clone of commit
43686ea with an empty build folder, at 8 threads. Its stages up to
global routing equal the cache's: the synthesized netlist and the
databases of synthesis, floorplan and placement are byte for byte
equal, the DEF written from the clock-tree database is equal, the
global route guides are equal, and the DEF of the global-route database
differs only in the order in which the supply nets list 24 hold
buffers. Detailed routing was then stopped by the kernel's
out-of-memory killer at 27 GB, because the first attempt's sign-off run
held about 25 GB at the same time. Detailed routing of that rebuild
was started again after the release run, with the machine to itself.

The restarted router's first pass ended with 31,229 markers, where
R08's ended with 31,279, so the rebuilt routing is not R08's wire for
wire. The global-route stage created the same hold buffers in another
order, which is the one difference that the databases show before
detailed routing. The rebuilt routing still converged, to no marker
after its last pass, in 2 hours at a peak of 35 GB (R08: 95 minutes,
36 GB). A layout rebuilt from an empty build folder is therefore a new
layout that needs its own sign-off run, and the release stands on the
layout of R08. The rebuild's later stages and sign-off were not run.
