.. =====================================================================
.. r35_release_13.rst  release 1.3 run from a clean checkout
.. =====================================================================

=================
R35 Release 1.3
=================

Release 1.3 of ``wmp`` is commit 9f19c22, tagged v1.3. R35 is its
release run: the commit was cloned afresh, ``build/`` was linked to an
empty folder outside the checkout, and the commands below ran one
after the other, the flow at 12 threads, the thread count of run R34b
whose views the commit holds.

::

   NUM_CORES=12 make signoff
   signoff run signoff/wmp.toml --release
   make compare-builds OTHER=<results folder of R34b>

``make signoff`` ended SIGNOFF PASS with 30 checks passed and none
failed or open, and every project check passed, ``make spares`` among
them. The release run ``--release`` ended SIGNOFF PASS with the same 30 checks passed and nothing open. It ran with
its own output folder (``--out``) beside ``make signoff``'s last project
checks, on the finished build. ``make compare-builds`` found every
stage and view equal to R34b's. ``r35_release_excerpt.txt`` holds the
check lines of both sign-off runs and the verdicts of the project
checks, ``r35_compare.txt`` the comparison.

Commit 9f19c22 has the RTL, constraints and flow of commit 9759431,
the flow of R34b. It adds R34b's views, the figures that ``--record``
wrote on R34b's build, the clock tree aims row with R34b's figures, the
spare cell inventory and documents.

1 Build
=======

``make signoff`` built every stage from the empty build folder in
2 h 0 min wall, through the sign-off run and the project's checks.
Detailed routing took 1 h 3 min at 12 threads and a peak of 33.4 GB,
with the same marker counts as R34b in every pass (18,264, 2,687,
1,777, 42, 3, 3 and 0). The routed ECO stage patched 27 of 34 M3
corner spacings, made one hold swap and 16,958 leakage swaps, and read
+3.2 ps of hold at FF and +28.9 ps of setup at SS after its swaps, as
in R34b.

``make compare-builds`` of R35's build against R34b's
(``r35_compare.txt``) found every stage database byte for byte equal,
from the synthesized one (``589c972bf30b42fc``, which R34 took from
release 1.2's R33) through the floorplan with the spares
(``a76626722b4a918c``), the clock tree (``2876c0e8c8ffdc6d``, R34's)
and global routing (``13eca770f0afd686``, R34b's) to the final one
(``c25fd373f5dbe2e0``). The route guides, the final DEF and netlist,
the LEF and both Liberty models are equal, and the SPEF and GDS equal
apart from the dates they hold. R34b's build was made in three
sessions of the flow (synthesis in R33, placement and clock tree in
R34, the rest in R34b), so the comparison also shows that those
sessions give what one build from an empty folder gives.

2 Sign-off
==========

Both sign-off runs judged the same layout as R34b, with the same
figures: setup +28.9 ps at SS, hold +3.2 ps at FF and +20.2 ps at SS,
46.30 mW, IR drop 0.73% and 0.76%, 78,124 cells after synthesis. The
``rebuilt`` check found the rebuilt LEF and SS and FF Liberty models
equal to the committed ones, and ``record`` found every figure within
its tolerance of R34b's.

The project's checks of ``make signoff`` all passed on R35's routed
layout: the filter latency of 46 on every sub-block and setup latency
of at most 65, metrics (no register over 24 loads, 1.8% SLVT), the
four-state reset simulation, scan shift through all 16 chains, the pin
check against release 1.1's abstract, the power report against R32b,
and ``make spares``: 94 groups, 1,974 cells, every spare present, in
place, tied, with open outputs and in no chain.
