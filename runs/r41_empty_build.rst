.. =====================================================================
.. r41_empty_build.rst  release 1.4's layout from an empty build folder
.. =====================================================================

=====================================================
R41 Release 1.4's layout from an empty build folder
=====================================================

R40 made release 1.4's layout from a copy of R39's build folder, so its
stages up to detailed routing were built at commit e95e5e4 (Minotaur-WMP
releases, section 1.1.2). R41 builds commit a851e28, whose stage inputs
are byte for byte those of the candidate commit 16242bc, from a fresh
clone with an empty build folder, and compares every stage with R40's.

::

   NUM_CORES=12 make gds                           (commit a851e28, build/ linked to an empty folder)
   NUM_CORES=12 make views
   make compare-builds OTHER=<results folder of R40>

1 Build
=======

Synthesis, floorplan, placement, clock tree and global routing ran
without a stop. Detailed routing first started beside R40's sign-off
run with ``--record``; 28 min in, at 28 GB, the kernel's out-of-memory
killer stopped the router, and make stopped. ``make gds`` was started
again once R40's ``make signoff`` had ended; it redid detailed routing
from the global routing database and went on to the GDS.

Its detailed router ended with the same counts as R39's, pass by pass
(28,957 after the first pass, 0 after the last), in 2 h 45 min at a
peak of 33.7 GB. The routed ECO stage found the same 937 markers and
six same-net corners, applied the patch of net4983, listed 936 markers
afterwards and made the same swaps as R40 (+4.5 ps hold at FF, +23.6 ps
setup at SS in its view). From the restart to the GDS the build took
3 h 19 min, and the views 8 min.

2 Comparison with R40
=====================

``make compare-builds`` found every stage database, from synthesis to
the final one, byte for byte equal to R40's, and the route guides, the
final DEF, netlist, SPEF and GDS and the LEF and Liberty views equal
(``r41_compare.txt``). Release 1.4's layout therefore builds from the
candidate's stage inputs in a build folder that starts empty, at 12
threads, and R40's sign-off verdict holds for it.

3 Not checked
=============

No sign-off run and no project check ran on R41's build; its files
equal R40's, on which ``make signoff`` passed. ``signoff run
--release`` was not run, and release 1.4 has no tag: its release run
is a fresh clone of the release commit with ``make signoff`` and
``--release``.
