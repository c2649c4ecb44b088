.. =====================================================================
.. releases.rst  Minotaur-WMP releases, their sign-off and open items
.. =====================================================================

=====================
Minotaur-WMP releases
=====================

Minotaur-WMP (top module ``wmp``) is the AV1 local warped-motion
predictor of one decoder core, hardened as a flat ASAP7 macro with eight
``fakeram_256x64`` SRAMs.

1 Releases
==========

Each release is a commit whose release run built it from a fresh clone
with an empty build folder and signed it off. The releases are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 10 12 10 12 56

   * - Release
     - Commit
     - Tag
     - Release run
     - Verdict
   * - 1.3.1
     - 13021b8
     - v1.3.1
     - R38
     - ``wmp`` (release 1.3's database): SIGNOFF PASS from ``make
       signoff`` and from ``--release``, 30 checks passed, none open.
       ``wmp_eco`` (the change): SIGNOFF OPEN from ``make signoff``, 30
       checks passed and ``rtl`` open on the ``tool:`` row
       ``wmp_eco:rtl:random``, whose stand-ins pass; ``--release`` SIGNOFF FAIL on that row
       alone, 30 checks passed. Every
       stage is equal to that of R35, the change to that of R36.
   * - 1.3
     - 9f19c22
     - v1.3
     - R35
     - SIGNOFF PASS from ``make signoff`` and from ``--release``, 30
       checks passed, none open. Every stage is equal to that of R34b.
   * - 1.2
     - 4c25f05
     - v1.2
     - R33
     - SIGNOFF PASS from ``make signoff`` and from ``--release``, 30
       checks passed, none open. Every stage is equal to that of R32b.
   * - 1.1
     - ef191fa
     - v1.1
     - R24
     - SIGNOFF PASS from ``make signoff`` and from ``--release``, 30
       checks passed, none open. Every stage is equal to that of R23.
   * - 1.0.1
     - ae3f974
     - v1.0.1
     - R14
     - SIGNOFF PASS from ``make signoff`` and from ``--release``, 30
       checks passed, none open.
   * - 1.0
     - 4dcab07
     - none
     - R10
     - SIGNOFF PASS from ``make signoff`` and from ``--release``, 30
       checks passed, none open. It rebuilds only from a build cache
       (section 1.7).

The records of release 1.3.1 and of its release run R38 are in the
commits that follow 13021b8, those of release 1.3
and of R35 in the commit that follows 9f19c22, those of release 1.2
and of R33 in the commit that follows 4c25f05, and those of release 1.1
and of R24 in commit 8f5f4fb.

Release 1.4 is a new layout of release 1.3.1's function, with CONTROL
bit 2 in the RTL and three faults of the RTL mended (section 1.1): the
rectangle limit of 4:2:2 planes, the output credits and FIFO of the
four-lane configuration, and STATUS busy while a job's last slot is in
the filter. Its first build R39, from a clean clone with an empty build
folder, passed every sign-off check but one routing rule, a corner
spacing between two shapes of one net. R40 patched that net's wiring in
the routed ECO stage and passed every check, with no row pending.
Release 1.4 has no release run from an empty build folder yet, so it is
not released.

Release 1.3.1 is release 1.3 with CONTROL bit 2 made from 21 spare
cells in the metal and via layers alone (section 1.2).

Release 1.3 is release 1.2 with 94 groups of spare cells for
metal-only changes (section 1.3), placed at the floorplan and held
fixed through every later stage. Its first build R34 missed hold at FF
by 1.1 ps into the fill samples registers; global routing now repairs
those paths with a larger margin, and R34b and the release run R35
passed.

Release 1.2 is the 1.1 GHz grade of the block. The sign-off limits hold
its goal, a period of at most 0.909 ns for ``clk``, and the head of the
main branch sets ``clk`` to 909 ps in the ``func`` constraints.

Release 1.1 with only the new clock failed one class at global routing
(run R25), the enables of the fill samples' clock gate from the
``fill_valid`` pin, by 19.5 ps. The bank read path that the plan
expected to miss had +267 ps. The samples now have four gates with
their own copies of ``fill_ready`` (commit e41b2a0), the fill position
takes ``fill_valid`` only at its final select (114412d), the filter
lanes compute the phase a cycle ahead and register the raw coefficient
(a914980), and the setup multiplier has four stages (199607b and
4ceb857). The full pass R30 of commit 675ae8f met the 909 ps clock and
missed only the fanout rule, which commit 4ceb857 mends (run R31 at
global routing). The first build R32 of the candidate missed hold at
FF by 0.5 ps on one fill input; the routed ECO now also swaps the
capturing flip-flop (commits ea8880e and 9516864), and R32b, with that
stage redone, passed every check. The release run R33 rebuilt the
release commit from a clean checkout and signed it off (section 1.4).

A release is built from its commit. A fresh clone is checked out at
the release's tag (``git checkout v1.3.1``, ``v1.3``, ``v1.2``,
``v1.1`` or ``v1.0.1``),
``build/`` is linked to an empty folder, and ``make signoff`` is run at
the release's thread count, given in the table below. In a clone
without the tags, the commit hash is checked out instead
(``git checkout 13021b8``, ``9f19c22``, ``4c25f05``, ``ef191fa`` or
``ae3f974``).

.. list-table::
   :header-rows: 1
   :widths: 12 18 30 40

   * - Release
     - Checkout
     - Build command
     - Run time of the build
   * - 1.3.1
     - v1.3.1 (13021b8)
     - ``NUM_CORES=12 make signoff``
     - 4 h 35 min in R38: release 1.3's build and sign-off 2 h 51 min
       (detailed routing 1 h 24 min of it at a peak of 33.6 GB), the
       change and its sign-off 1 h 44 min.
   * - 1.3
     - v1.3 (9f19c22)
     - ``NUM_CORES=12 make signoff``
     - 2 h 0 min in R35, detailed routing 1 h 3 min of it at a peak of
       33.4 GB.
   * - 1.2
     - v1.2 (4c25f05)
     - ``NUM_CORES=12 make signoff``
     - 2 h 1 min in R32, detailed routing 1 h 4 min of it at a peak of
       33.3 GB. 2 h 9 min in R33.
   * - 1.1
     - v1.1 (ef191fa)
     - ``NUM_CORES=12 make signoff``
     - 2 h 15 min in R23, detailed routing 1 h 26 min of it at a peak of
       33.4 GB. 2 h 18 min in R24.
   * - 1.0.1
     - v1.0.1 (ae3f974)
     - ``NUM_CORES=8 make signoff``
     - 2 h 28 min in R14 at a peak of 38.4 GB.

The machine needs about 40 GB of free memory. A build repeats only at
the thread count of its release, since the views of releases 1.3.1,
1.3, 1.2 and 1.1 and of the release 1.4 candidate come from 12 threads (the change's router is pinned at
4) and those of release 1.0.1 from 8
(section 5).

1.1 Release 1.4, not yet released
---------------------------------

Release 1.4 is a new layout of release 1.3.1's function with three
faults of the RTL mended. CONTROL bit 2 (``translate``) and the
handshake guard after a core reset, which release 1.3.1 made on spare
cells, are now in the RTL (Minotaur-WMP block specification, section
3.5), so every spare of the new layout is free. The mends are these:

- A job in a 4:2:2 plane (``sub_x`` 1, ``sub_y`` 0) holds at most 4
  sub-block rows. There iy4 moves twice as far across a sub-block
  column, so an 8 x 5 job of a valid block could need 65 window rows,
  and its window-miss status named a wrapped row count, so the job
  missed again at every resend. Such a job now returns reason 5
  (Minotaur-WMP interface, sections 2.3 and 4.3, and block
  specification, section 4).
- The output credits and FIFO entries are 16 for each horizontal lane.
  With four lanes, 32 of each let slots start 32 and 44 cycles apart in
  turn, 1.68 samples a cycle. The two-lane layout keeps 32.
- STATUS busy also covers a filter slot from its start until its first
  sample reaches the output unit. It read 0 for about 41 cycles after
  the start of a job's last slot.

The outline, every pin and its position, the clocks, the port budgets
and every limit and goal are those of release 1.3. The abstract keeps
every pin of release 1.1 (``make check-pins``). A chip that takes
release 1.4 in place of 1.3.1 sees reason 5 for a 4:2:2 job of 5
sub-block rows, which release 1.3.1 took and could not serve.

The layout of the release 1.4 candidate is that of R40: R39's build
with the routed ECO stage of commit a851e28, which patches the wiring
of the one net whose corner failed R39's sign-off (section 1.1.2). Its
release run, a build of the release commit from a fresh clone with an
empty build folder, ``make signoff`` and ``--release``, is still to be
made, and release 1.4 has no tag.

1.1.1 First build R39
~~~~~~~~~~~~~~~~~~~~~

Run R39 cloned commit e95e5e4, which holds the mended RTL, afresh,
linked ``build/`` to an empty folder and ran ``NUM_CORES=12 make gds``.
The clone then moved to commit b7af45a, whose stage inputs (RTL,
constraints, flow scripts and settings) are byte for byte those of
e95e5e4, so no stage was redone. ``make views`` wrote the views that
the head holds, and ``signoff run --record`` wrote the figures of
``runs/signoff.csv``.

- Sign-off: SIGNOFF FAIL on ``routing`` alone, 28 checks passed. The
  routing check found one corner spacing on M2 between two shapes of
  net4983, a buffered scan enable net, at (137.475, 110.637) um. The
  detailed router reported no violation, and its check
  (``flow/check_route.tcl``) lists this corner among six same-net
  corners on M2, which the routed ECO of that commit did not patch; it
  patched only M3 corners between diagonal vias. The corner stood as a
  row of ``signoff/pending``, and R40 mended it (section 1.1.2).
  ``make signoff`` at commit 6b6a54f, which holds R39's views and
  figures, ended SIGNOFF OPEN with 29 checks passed and ``routing``
  open, and printed ``make signoff: every step passed``.
- Every project check passed: latency (46 cycles on every sub-block,
  setup at most 65), metrics (no register over 24 loads, SLVT 2.3%),
  the four-state reset simulation (1,430 checks), scan shift (16
  chains, 14,006 flip-flops), the pin check against release 1.1's
  abstract, the power report, the spare report (94 groups, every spare
  free and in place), the scan count and the four-lane bench.

The build to GDS took 3 h 57 min, detailed routing 2 h 42 min of it at
a peak of 33.4 GB, 50 min of which beside a CI run; the views took 8 min
and the sign-off run 31 min. The record of run R39 gives the detail,
with the excerpt ``runs/r39_signoff_excerpt.txt`` and the test evidence
``runs/r39_new_tests.txt``.

1.1.2 Corner patch R40
~~~~~~~~~~~~~~~~~~~~~~

The detailed router does not judge spacing between two shapes of one
net. Rerouting net4983 with it, every other wire kept, stopped after
22 min at 31.6 GB on a pin of another net without an access point
(DRT-1231), and the flip-flop's own M2 shapes fill the free M2 tracks
below the corner. Commit a851e28 therefore gives the routed ECO stage
wiring patches (``flow/eco_corner.tcl``, ``flow/eco_corner_patch.txt``;
Minotaur-WMP block specification, section 9.3). The one patch moves
net4983's link between two M3 columns from an M2 wire, whose VIA23
ended 8 nm beside the M2 bar of the SE pin of
``u_filter/u_align/segment[6]``, to the M4 wire beside it, with a
VIA34 at (137.241, 110.604) um. The router check, run again after the
patches, listed 936 markers, R39's 937 less that corner, and make
checks that no patched marker is left (``make corner-patched-bad``
shows that check failing on the report from before the patch).

Run R40 cloned commit a851e28 afresh, linked ``build/`` to a copy of
R39's build folder and ran ``NUM_CORES=12 make gds``, which redid the
routed ECO stage and the stages after it (31 min), then ``make views``
(8 min). The views are byte for byte those of R39, and the hold,
setup and leakage steps of the ECO made the same swaps.

- ``signoff run --record``, with the corner's row still in
  ``signoff/pending``: every check passed but ``routing``, whose only
  failed item was that row, since nothing failed under it any more
  (28 passed). The 17 recorded figures equal R39's, and
  ``runs/signoff.csv`` was written unchanged.
- The row was removed, and ``NUM_CORES=12 make signoff`` in the same
  folder ended SIGNOFF PASS with 30 checks passed and none open, and
  every project check passed (latency 46 and 65, metrics, four-state
  reset, scan shift of 14,006 flip-flops, pins, power report at 46.517
  mW, spares, scan count, four-lane bench): ``make signoff: every step
  passed``.

The record of run R40 gives the detail, with the excerpt
``runs/r40_signoff_excerpt.txt``.

1.1.3 Changes from release 1.3.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``rtl/wmp_cmd.sv``: reason 5 above ``rows_m1`` 3 in a 4:2:2 plane and
  above 4 otherwise.
- ``rtl/wmp_seq.sv`` and ``rtl/wmp_out.sv``: 16 credits and FIFO
  entries for each horizontal lane.
- ``rtl/wmp.sv``: a count of the filter slots between ``sb_start`` and
  their first sample at ``wmp_out`` joins ``core_busy``.
- ``rtl/wmp_ring.sv``, ``rtl/wmp_setup.sv`` and ``rtl/wmp.sv``: CONTROL
  bit 2 and the acknowledge guard after a core reset, as release
  1.3.1's patch made them.
- Comments: the reason of the crossing bound for each handshake in
  ``constraints/func.sdc`` and ``constraints/shift.sdc``, what the ring
  guard covers, and the clock tree's routing layers in
  ``flow/pre_cts.tcl``.
- ``tests/wmp_tb.patch`` with the tests ``translate``, ``window_422``,
  ``busy`` and ``rate``, applied by ``make bench-src``; ``make
  bench-lanes4`` and ``make latency-lanes4`` run the four-lane RTL.
- ``make signoff`` no longer makes release 1.3.1's change, whose files
  stay in ``eco/`` (section 1.2.5).
- The routed ECO stage applies the wiring patches of
  ``flow/eco_corner_patch.txt`` (``flow/eco_corner.tcl``), runs the
  router check again and fails if a patched marker is left; ``make
  corner-patched-bad`` is that check's bad-input run.

1.1.4 Targets and measured figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures below are those of run R40, equal to those of R39 but for
the routing rule.

.. list-table::
   :header-rows: 1
   :widths: 24 34 42

   * - Target
     - Limit
     - Measured
   * - Core clock, ``func``, SS
     - setup slack of at least 0 at 909 ps
     - +24.2 ps
   * - Hold, every mode and corner
     - at least 0
     - +4.5 ps at FF, +21.6 ps at SS
   * - Power over the workload, TT
     - at most 52.0 mW
     - 46.52 mW
   * - Cells after synthesis
     - at most 85,000
     - 78,067
   * - Static IR drop
     - at most 2% a rail
     - 0.95% VDD, 0.72% VSS
   * - Filter and setup latency, throughput
     - at most 48 on every sub-block, setup at most 96, 64 cycles a
       sub-block
     - 46 on every sub-block, at most 65, 64, on the routed netlist
   * - Four horizontal lanes, RTL
     - 32 cycles a sub-block
     - 32 (``rate``), filter latency 42 on every sub-block
   * - Signal layers and routing rules
     - M1 to M7, no rule broken
     - none above M7, no rule broken (R39: one corner spacing on M2,
       patched in R40)
   * - Scan
     - every chain shifts
     - 16 chains, 14,006 flip-flops
   * - Spare cells
     - every spare in place, tied, open, in no chain
     - 94 groups, 1,974 cells, all free; 17.2 um at most to
       a group
   * - Testbenches
     - the patched bench on the RTL and the routed netlist
     - 12 of 12 runs on the RTL, gatesim 24 of 24; mutants 29 of
       30 and 19 of 20, coverage 99.7% of lines and 99.5% of branches
   * - Clock tree aims (insertion under 300 ps, skew under 50 ps, under
       1,000 hold buffers)
     - project aims, open
     - 356 ps, 70 ps and 2,786

1.2 Release 1.3.1
-----------------

Release 1.3.1 is release 1.3 with CONTROL bit 2 (``translate``), made
as a metal-only change: 21 of release 1.3's spare cells (3 SDFHx1, 18
gates in 5 groups) carry the new logic, and only the metal and via
layers M1 to M6 and V1 to V5 differ from release 1.3's GDS. Every cell
of release 1.3 keeps its place and master, fill included, and the
outline, every pin and its position, the clocks, the port budgets and
every limit and goal are those of release 1.3 (section 1.2.5). While the bit is 1, each block whose
solve ends is given reason 2 (reason 1 if its determinant is 0), and
the core side of the CONTROL handshake takes no value held from before
its own reset ended (Minotaur-WMP interface, sections 5.2 and 6).
Its sign-off configuration is ``signoff/wmp_eco.toml`` (``wmp_eco``),
beside ``signoff/wmp.toml`` for release 1.3's database, which the same
build makes first; its views are in ``views/eco/``.

1.2.1 Release run R38
~~~~~~~~~~~~~~~~~~~~~

Release 1.3.1 is commit 13021b8, tagged v1.3.1. Run R38 cloned it
afresh, linked ``build/`` to an empty folder and ran ``NUM_CORES=12
make signoff``, which built release 1.3's database, ran the sign-off of
``wmp`` and the project's checks on it, then made the change and ran
the sign-off of ``wmp_eco`` and the project's checks on the change.
Then ``signoff run --release`` ran on ``signoff/wmp.toml`` and on
``signoff/wmp_eco.toml``, each with its own output folder. The first
``--release`` run of ``wmp_eco``, started beside ``make signoff``'s own
run of it, was stopped by the kernel's out-of-memory killer before its
verdict, and ran again alone after ``make signoff`` had ended.

- ``wmp``: SIGNOFF PASS from ``make signoff`` and from ``--release``,
  30 checks passed, none open.
- ``wmp_eco``: SIGNOFF OPEN from ``make signoff``, 30 checks passed and
  ``rtl`` open on its ``tool:`` row ``wmp_eco:rtl:random`` (section 3);
  ``--release``, which allows nothing open, ended SIGNOFF FAIL on
  ``rtl`` alone, 30 checks passed. The row's
  stand-ins passed: ``make eco-rtl-standin`` (the ``rtl`` check on the
  resynthesized patched netlist, 7 of 7) and ``equiv`` (the change's
  netlist equal to that netlist).
- Every project check passed on both layouts: latency, metrics, the
  four-state reset simulation, scan shift, the pin check, the power
  report and the spare report on each, and on the change also the scan
  count, the CI check, the endpoint slacks against release 1.3, the GDS
  layers, the ``rtl`` stand-in, the locked testbench at gate level and
  the bad-input twins of the spare, slack and layer checks.
- ``make compare-builds`` against R35 found every stage of release
  1.3's build byte for byte equal, from synthesis to the final
  database, and every view equal; ``make compare-eco`` against R36, the
  first build of the change, found the edited and final databases, the
  net and spare lists, the chain tables, the DEF, netlist, SPEF and GDS
  equal. The patched copy's synthesized netlist equals R36's apart from
  the build folder's name in its source attributes.

The build took 4 h 35 min: release 1.3's build, sign-off and checks
2 h 51 min, detailed routing 1 h 24 min of it at a peak of 33.6 GB, and
the change with its sign-off and checks 1 h 44 min, its routing 41 min
in three rounds (11, 1 and 0 new markers, as in R36). The record of
run R38 gives the detail, with the excerpt
``runs/r38_release_excerpt.txt`` and the comparisons
``runs/r38_compare.txt`` and ``runs/r38_compare_eco.txt``.

1.2.2 Changes from release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL, constraints and flow scripts that build release 1.3's database
are byte for byte those of release 1.3; the change is made by new files
and new make targets on that database.

- ``eco/translate.patch`` holds the RTL and test changes; ``make
  eco-src`` applies it to a copy under ``build/eco/src`` and ``make
  eco-synth`` synthesizes the copy with the flow's script and settings
  (77,899 cells), the reference of ``equiv``.
- ``eco/translate.py`` finds bit 0's registers and the tapped nets by
  query, takes the nearest free spare of each kind, clears and marks
  dont_touch again on the edited groups, splices the three new
  flip-flops into their mirrors' scan chains (14,004 scan flip-flops)
  and writes the changed nets and the used spares with their functions.
- ``eco/route_changed.tcl`` routes the 55 changed nets alone in a
  scratch session in which every other net is held as special wiring,
  splices their wires back and checks every held net word for word; it
  repeats with the places of new corner-spacing markers blocked
  (``eco/avoid_markers.py``), at a pinned 4 threads.
- The CI check of unclocked registers, the scan rule on ``scan_en``,
  the scan count and the spare report judge a used spare as any other
  cell (``make spares-used-bad``, ``make rules-used-bad``), and
  ``make eco-slacks``, ``make eco-gds-layers``, ``make
  eco-rtl-standin`` and ``make eco-locked-bench`` check the change.

1.2.3 First build R36 and repeat R37
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run R36 made the change on a copy of R35's build folder and signed it
off with ``--record``: SIGNOFF OPEN with 29 checks passed and ``rtl``
open, no cell added, removed, moved or resized, 55 nets rerouted in
three rounds (11, 1 and 0 new corner-spacing markers), every endpoint
at or above 0 with 368 moved by more than 2 ps, and every project check
passed. Run R37 repeated the change from a clean clone on another copy
of R35's build and found every result byte for byte equal to R36's
(records of runs R36 and R37).

1.2.4 Targets and measured figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures below are those of ``wmp_eco`` in run R38, equal to R36's.

.. list-table::
   :header-rows: 1
   :widths: 24 34 42

   * - Target
     - Limit
     - Measured
   * - Core clock, ``func``, SS
     - setup slack of at least 0 at 909 ps
     - +28.9 ps, as release 1.3
   * - Hold, every mode and corner
     - at least 0
     - +3.2 ps at FF (the endpoint of release 1.3), +20.2 ps at SS
   * - Frozen against release 1.3's final database
     - ports, base layers, pins and outline kept; cells added, removed,
       moved or resized at most 0; nets rerouted at most 55
     - all kept, 0 cells changed, 55 nets rerouted
   * - Power over the workload, TT
     - at most 52.0 mW
     - 46.30 mW (+0.003 mW against release 1.3)
   * - Cells after synthesis of the patched RTL
     - at most 85,000
     - 77,899
   * - Slew, clock-pin slew, port skew
     - the limits of release 1.3
     - 285 ps, 47.5 ps, 16.7 ps at ``clk``
   * - Static IR drop
     - at most 2% a rail
     - 0.73% VDD, 0.76% VSS
   * - Filter and setup latency, throughput
     - 46 on every sub-block, setup at most 96, 64 cycles a sub-block
     - 46, at most 65, 64, on the change's routed netlist
   * - Scan
     - every chain shifts
     - 16 chains, 14,004 flip-flops (the three new ones in their
       mirrors' chains)
   * - Testbenches
     - the patched bench on the RTL and the change's netlist; the
       locked bench on the change's netlist
     - 12 of 12 runs on the RTL, gatesim 24 of 24 for each bench;
       mutants 29 of 30 and 19 of 20, coverage 99.7% of lines and 99.5%
       of branches
   * - GDS against release 1.3
     - metal and via layers only
     - M1 to M6 and V1 to V5

1.2.5 The change on spare cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The files named here stay in ``eco/`` and run from a checkout of
release 1.3.1 (commit 13021b8), where ``eco/translate.mk`` lies in
``mk/`` and the ``wmp_eco`` configurations in ``signoff/``. Release 1.4
holds the same logic in its RTL (Minotaur-WMP block specification,
section 3.5).


Release 1.3.1 adds CONTROL bit 2 (``translate``, Minotaur-WMP interface, section 5.2)
as a change in the metal layers of release 1.3 alone: every cell of 1.3
keeps its master and its place, fill included, and only wires and vias
differ. The RTL, constraints and flow scripts that build 1.3's database
are unchanged, so ``make`` still builds release 1.3, and the change is a
script on its final database.

**RTL.** ``eco/translate.patch`` holds the RTL and testbench change.
``make eco-src`` applies it with ``patch -p1`` to a copy of the sources
under ``build/eco/src``, and ``make eco-synth`` synthesizes the copy with
the flow's synthesis script and settings. That netlist is the reference
of the equivalence check. The patch adds three registers beside bit 0's
in ``wmp_ring``: the ring register ``control_translate`` (written by a
CONTROL write, reset 0), the held copy ``ctrl_translate_held`` (loaded by
the handshake's load, no reset) and the core copy ``cfg_translate``
(taken by the handshake's capture, reset 0). ``wmp_setup`` ORs the core
copy into its warpValid test when it writes the slot status, and
CONTROL reads bit 2 back.

**Handshake after a core reset.** In release 1.3 the ring side of the
CONTROL handshake waits through a core reset with its request high and
the held value loaded, and the core takes that value in the first cycle
after its reset. A write made during the reset then reaches the core
one transfer (70 to 80 ns) later. For bit 0 that admits or holds a few
headers, but for bit 2 it would translate blocks that the host asked to
have predicted. In release 1.3.1 the acknowledge ``ctrl_ack`` therefore
resets to 1 and stays 1 until the status guard (``guard_done``, 32
``clk`` cycles after the reset) has ended, and follows the synchronized
request after that. It is high through the reset and the 32 cycles,
at least 36 ``clk`` cycles, more than three ``ring_clk`` cycles, so
the ring side sees it, ends any
transfer that it loaded before or during the reset without the core
taking it, and loads no new one until the acknowledge falls. The core
copies keep their reset values until the first value loaded after the
reset arrives, within the 12 ``ring_clk`` cycles that the interface
allows (test ``translate``). A clear carried by a dropped
transfer is covered by the reset's own clearing of the counts.

**Mapping.** ``eco/translate.py`` runs on 1.3's final database and finds
every object by query: bit 0's registers by name, and the nets that the
new logic taps by the structure of bit 0's logic (for example the write
enable as the second input of the AND2 in ``control_accept``'s hold
term), stopping with a message when a structure is not as expected. It
builds each new gate from the free spare of its kind nearest in x plus
y to the cells that it joins. The mapping is given below (run R36);
``q`` and ``h`` are the ring register and the held copy, ``c`` the core
copy, and a trailing ``_n`` marks an inverted net.

.. table:: Release 1.3.1 logic on spare cells (run R36, equal in the release run R38)

   ====================================  ====================================================  ========================
   Function                              Logic                                                 Spare
   ====================================  ====================================================  ========================
   Ring register ``control_translate``   SDFHx1, clock and scan enable of ``control_accept``   ``spare_c20_r2_sdfh_0``
   Write enable                          INV of the hold term's write enable, low active       ``spare_c20_r2_inv_2``
   Ring register data select             AOI22 (write, data[2]_n, write_n, q_n) gives D        ``spare_c20_r2_aoi22_0``
   Ring register reset                   AO22 (ring reset_n, select), other inputs tied low    ``spare_c20_r2_ao22_0``
   Held copy ``ctrl_translate_held``     SDFHx1 beside ``ctrl_accept_held``                    ``spare_c19_r1_sdfh_1``
   Held copy load                        INV of the load term, low active                      ``spare_c19_r1_inv_0``
   Held copy data select                 AOI22 (load, q_n, load_n, h_n)                        ``spare_c19_r1_aoi22_0``
   Core copy ``cfg_translate``           SDFHx1 beside ``cfg_accept``                          ``spare_c19_r1_sdfh_0``
   Capture                               NAND2 (ack_n, request) and INV                        ``spare_c19_r1_nand2_0``,
                                                                                               ``spare_c19_r1_inv_2``
   Core copy data select                 AO22 (capture, h_n, capture_n, c_n) gives D_n         ``spare_c19_r1_ao22_0``
   Core copy reset                       NOR2 (core reset, select_n)                           ``spare_c19_r1_nor2_1``
   Acknowledge                           NOR2 (core reset, guard_done_n), then NAND2 with      ``spare_c18_r2_nor2_2``,
                                         request_n, in place of 1.3's AND2                     ``spare_c18_r2_nand2_2``
   Read of CONTROL bit 2                 NOR2 (served read of 1 to 6 _n, q_n), NOR2            ``spare_c20_r2_nor2_2``,
                                         (address[1], address[2]), NAND2 of both               ``spare_c20_r2_nor2_1``,
                                                                                               ``spare_c20_r2_nand2_2``
   Read data bit 2                       INV of 1.3's D, OAI22 (address term_n,                ``spare_c20_r2_inv_1``,
                                         address[0]_n, 1.3's D_n, tied low)                    ``spare_c20_r2_oai22_0``
   Translate to the setup unit           INV of c_n                                            ``spare_c07_r1_inv_0``
   Slot status reason 2                  AO22 (1.3's reason-2 term, tied high, translate,      ``spare_c09_r3_ao22_0``
                                         det_zero_n) into both slots' bit 1
   ====================================  ====================================================  ========================

That is 3 flip-flops and 18 gates in five groups. No cell of 1.3 loses
all its loads: the acknowledge's old AND2 keeps its other load, and 1.3's
read data and reason-2 gates now feed the new gates. A cell left without
loads would stay in place with its inputs connected, since no cell may
be removed. Each
new flip-flop joins the clock net and the scan enable net of the
register that it mirrors, so its gating and skew follow bit 0's, and is
put into that register's chain right after it: the chain table grows
from 14,001 to 14,004 scan flip-flops, chain 0 from 151 to 153 and
chain 5 from 923 to 924, whose inversion changes. The script clears
dont_touch on the used spares and on the tie nets of the groups that it
edits, takes the used inputs off the tie nets, and marks every tie net
dont_touch again. It writes the list of used spares with their functions
and pins (``used_spares.tsv``), the changed nets (55) and the new chain
tables.

**Routing.** A plain incremental detailed route rips up and reroutes
neighbouring nets and clock trunks as well, and moves arrivals on paths
that the change never touched, while hold at FF has +3.2 ps. Only the
changed nets are therefore routed (``eco/route_changed.tcl``): the
patched database is written as DEF, a scratch session reads it, makes
every other net a special net whose shapes are its exact wires, and
routes the changed nets globally and in detail around them. Their new
wires are copied into the patched database, which is then compared with
its input: every other net's wiring word for word, the supply wiring
box by box and every cell's master, place and status. The router's
checker runs over the changed nets' area on the result, and a marker
that the input lacks fails the step. The scratch router does not see
corner spacing to a special wire, so a round that leaves such markers
is repeated with those places blocked, at most four rounds
(``eco/avoid_markers.py``). The router runs on 4 threads in every
build. In run R36 the first round left 11 corner spacing markers
between new and held wires, the second 1 and the third none: 55 nets
and 936.9 um of new wire, with 81,430 held nets equal to the input, in
36 min at up to 6.2 GB. Against release 1.3's GDS, only M1 to M6 and
V1 to V5 differ (M1 in the enclosures of new V1 vias alone).

**Timing.** The change's paths are short: the ring paths run at
100 MHz, and the core copy reaches the slot status through 113 um of
wire with +370 ps of setup slack at SS. ``make eco-slacks`` times every
endpoint of both final databases with the flow's extracted parasitics
(run R36): setup at SS stays +28.9 ps and hold at FF +3.1 ps (+3.2 ps
in release 1.3, the same endpoint, far from the change), hold at SS
+20.2 ps. 368 endpoint checks moved by more than 2 ps, all on paths
through the changed nets or clocked from the three rerouted leaf nets,
none below +16.6 ps, and the new flip-flops have at least +21.4 ps of
hold at FF. No endpoint went below 0, so no spare BUFx2 was needed for
hold.

**Checks.** The sign-off configuration ``signoff/wmp_eco.toml`` includes
the locked limits and the bump file, names the patched copy's design
and bench, the resynthesized netlist as ``files.synth`` and the flow
variant's database, GDS and views, and keeps ``ports``,
``base_layers``, ``pins`` and ``outline`` of release 1.3's final
database in its ``[frozen]`` table. Its goals hold ``cells_added``,
``cells_removed``, ``cells_moved`` and ``cells_resized`` at 0 and
``nets_rerouted`` at the edit list's 55. The held copy's crossing is
listed by its spare name. ``make eco-signoff`` runs it and the
project's checks on the change's netlist and layout (latency, metrics,
four-state reset and scan shift simulations, pins, power, spares with
the used list, the scan count, the endpoint slacks and the GDS layers),
each with its bad-input twin. The ``rtl`` check cannot match the spare
flip-flops to their registers and stays open with a ``tool:`` row; the
same check on the resynthesized netlist, which ``equiv`` proves equal to
the change's, stands in for it (``make eco-rtl-standin``).

1.3 Release 1.3
---------------

Release 1.3 is a drop-in for release 1.2 that adds spare cells for
metal-only changes: 94 groups of 21 LVT cells, fixed on a grid over the
standard-cell area and in the gaps between SRAM pairs, each group tied
by its own tie cells, with every output open (Minotaur-WMP block
specification, section 9.7). The RTL, the function, the outline, every
pin and its position, the clocks and port budgets, the filter latency
of 46 and setup latency of 65 cycles, and every limit and goal are
those of release 1.2. The next change, CONTROL bit 2 (``translate``)
in release 1.3.1, is to be made with these spares in the metal layers
alone.

1.3.1 Release run R35
~~~~~~~~~~~~~~~~~~~~~

Release 1.3 is commit 9f19c22, tagged v1.3. Run R35 cloned it afresh,
linked ``build/`` to an empty folder and ran ``NUM_CORES=12 make
signoff``, then ``signoff run signoff/wmp.toml --release``. Both ended
SIGNOFF PASS with 30 checks passed and none open. The ``rebuilt`` check
found the rebuilt LEF and the SS and FF Liberty models equal to the
committed ones, and every one of the project's checks passed, ``make
spares`` among them. ``make compare-builds`` against R34b, the build
whose views the commit holds, found every stage database byte for byte
equal, and every view equal. The build took 2 h 0 min, detailed
routing 1 h 3 min of it at a peak of 33.4 GB. The record of run R35
gives the detail, with the excerpt ``runs/r35_release_excerpt.txt`` and
the comparison ``runs/r35_compare.txt``.

1.3.2 Changes from release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 changes the flow and the project's checks only.

- The floorplan stage places the spare groups after the tap cells
  (``flow/spares.tcl``, the group in ``flow/spare_group.txt``) and
  marks the combinational spares, the ties and the tie nets dont_touch
  after the power grid (``flow/spares_hold.tcl``). The spare
  flip-flops are FIRM but not dont_touch (design review, item H1).
- The CI check of unclocked registers and unconstrained endpoints, the
  floorplan check of the scan flip-flops and the scan stitch's count
  leave out the spares by name, and ``make rules-bad`` shows each of
  them failing on an ordinary flip-flop tied as a spare.
- ``make spares`` reports and checks the spares (``make signoff`` on
  the final database, CI on the placed one), with ``make spares-bad``;
  ``make spare-inventory`` writes the spare cell inventory.
- The routed ECO stops if a swap names a spare or dont_touch cell.
- Global routing repairs hold into the fill samples registers with
  15 ps more uncertainty at their clock pins (commit 9759431), since
  R34 missed hold at FF there by 1.1 ps (section 1.3.3).
- ``make power-report`` compares with release 1.2's R32b
  (``runs/r32b_power.json``); ``make netsim-bad`` cuts a scan link
  among ordinary flip-flops only.

1.3.3 First build, runs R34 and R34b
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run R34 built the spares (commit 840335f) from release 1.2's synthesis
database, which has the same inputs, at 12 threads. At global routing
it had 148 setup endpoints under 40 ps at SS against R32's 150, the
worst at +15.2 ps against +11.8 ps, and no class under 10 ps
(``runs/r34_grt_classes.txt``). Its sign-off run, on the first routed
database with spares, passed every check but ``slack`` and ``rebuilt``:
the logic, structure, crossing, constraint, gate-level and power
checks needed no entry for the spares, and no pending row. Hold at FF
missed by 1.1 ps on a scan link into a fill samples register and by
0.8 ps from ``fill_data[3]`` into another, after the routed ECO had no
cell left to swap. Every project check passed, ``make spares`` among
them.

Commit 9759431 gave the samples registers' clock pins 15 ps more hold
uncertainty for the repair of global routing alone, and run R34b redid
global routing and every later stage on R34's clock tree database.
Its sign-off run, with the views copied into ``views/`` and
``--record``, ended SIGNOFF PASS with 29 checks passed, and every
project check passed on its layout: setup +28.9 ps at SS, hold +3.2 ps
at FF and +20.2 ps at SS, 46.30 mW, and ``make spares`` with every
spare in place, tied and free (record of run R34).

1.3.4 Figures against release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures of release 1.3 are compared below with those of
release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Release 1.2 (R32b, R33)
     - Release 1.3 (R34b)
   * - Setup slack, SS
     - +29.6 ps
     - +28.9 ps (aim 10 ps)
   * - Hold slack, FF and SS
     - +3.4 and +6.9 ps
     - +3.2 and +20.2 ps
   * - Power over the workload, TT
     - 46.51 mW
     - 46.30 mW (goal 52.0 mW)
   * - Registers, clock, logic, SRAMs and leakage
     - 10.5, 8.4, 6.1, 20.4 and 1.1 mW
     - 10.5, 8.1, 6.1, 20.4 and 1.1 mW
   * - Cells after synthesis
     - 78,124
     - 78,124 (goal 85,000)
   * - Cells in the final database
     - 81,393
     - 83,439, of which 1,974 spares
   * - Standard-cell area
     - 12,246 um2
     - 12,477 um2, of which 228.9 um2 spares
   * - Utilization of the frozen core
     - 50.6%
     - 51.2%
   * - Slew, SS (limit 320 ps)
     - 264 ps at most
     - 285 ps at most
   * - Register fanout (limit 24)
     - none over (one at 24)
     - none over (one at 24)
   * - Clock port skew, SS (limit 45.45 ps at 909 ps)
     - 13.6 ps
     - 16.7 ps
   * - Clock-pin slew, TT (limit 60 ps)
     - 39.6 ps
     - 47.5 ps
   * - Static drop, VDD and VSS
     - 0.75% and 0.75%
     - 0.73% and 0.76%
   * - ``clk`` insertion and skew, SS (clock report)
     - 351 and 61 ps
     - 332 and 68 ps
   * - Hold buffers in the final database
     - 2,443
     - 2,626
   * - SLVT share
     - 1.8%
     - 1.8%
   * - Filter and setup latency
     - 46, at most 65
     - 46, at most 65
   * - Scan flip-flops
     - 14,001
     - 14,001, and 188 spare flip-flops in no chain
   * - Spare groups and largest distance (x plus y)
     - none
     - 94; 17.2 um to two free flip-flops, 16.6 um to a free NAND2
   * - Bank read path, setup at SS
     - +247.1 ps
     - +238.8 ps

1.3.5 Targets and measured figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures below are those of release 1.3 from run R34b (its views
committed). The run table lists every run.

.. list-table::
   :header-rows: 1
   :widths: 18 26 36 20

   * - Target
     - Limit
     - Measured
     - Source
   * - Core clock, ``func``, SS
     - setup slack of at least 0 at 909 ps, with 10 ps as an aim
     - +28.9 ps, ``u_setup/hold`` to ``rd_mag``
     - R34b sign-off
   * - Hold, every mode and corner
     - at least 0
     - +3.2 ps at FF, +20.2 ps at SS
     - R34b sign-off
   * - Throughput
     - at most 64 cycles a sub-block
     - 64 (``bench_subblock_cycles``)
     - R34b bench
   * - Filter latency
     - at most 48 cycles, the same for every sub-block; 46 kept
     - 46 on every sub-block of the routed netlist
     - R34b, ``make latency``
   * - Setup latency
     - at most 96 cycles
     - at most 65 on the routed netlist
     - R34b, ``make latency``
   * - Register fanout
     - at most 24 loads
     - none over 24 (one control register waived, as in release 1.2)
     - R34b, ``make metrics``
   * - Slew and capacitance, every mode and corner
     - at most 320 ps, the Liberty limits
     - 285 ps at most (SS), no pin over its capacitance limit
     - R34b sign-off
   * - Static IR drop
     - at most 2% a rail, SRAMs at 2 mW
     - 0.73% (5.1 mV) on VDD, 0.76% (5.3 mV) on VSS at 46.3 mW
     - R34b sign-off
   * - DRC, routing, LVS
     - no class beyond a stock block's; no marker, open or short; clean
     - none, none, clean
     - R34b sign-off
   * - Clock-pin slew at TT
     - at most 60 ps
     - 47.5 ps at most
     - R34b sign-off
   * - Port skew, ``clk`` at SS
     - at most 5% of the period, 45.45 ps
     - 16.7 ps
     - R34b sign-off
   * - Routing layers
     - signals on M1 to M7, power on M8 and M9
     - 193 um of signal wire on M7, none above
     - R34b sign-off
   * - SLVT share
     - at most 35% of cells
     - 1.8%
     - R34b, ``make metrics``
   * - Standard cells
     - about 50,000, ceiling 100,000, goal 85,000 after synthesis
     - 78,124 after synthesis, 83,439 in the final database
     - R34b
   * - Outline
     - 3:2, long edge south, frozen
     - core 230.256 x 153.360 um, 51.2% of it in cells and SRAMs
     - R34b
   * - Power
     - goal 52.0 mW
     - 46.30 mW at TT over the steady state of the workload
     - R34b sign-off
   * - Coverage
     - 90% of lines and of branches
     - 99.7% of lines, 99.5% of branches
     - R34b sign-off
   * - Mutants
     - 85% of 30, 70% of the 20 in control
     - 96.7% (29 of 30), 95% (19 of 20) of those in control
     - R34b sign-off
   * - Scan
     - every chain shifts
     - 16 chains of 14,001 flip-flops shift zeros, ones and alternating
       bits
     - R34b, ``make netsim-scan``
   * - Reset
     - no control output unknown after reset
     - 1,430 checks pass in a four-state simulation
     - R34b, ``make netsim-reset``
   * - Pins
     - every pin of release 1.1 in place
     - 335 signal pins and the supply pins equal
     - R34b, ``make check-pins``
   * - Spare cells
     - every spare present, in place, tied, with open outputs and in no
       chain, on the routed database
     - 94 groups, 1,974 cells, every rule met; 17.2 um at most from a
       placed cell to two free flip-flops, 16.6 um to a free NAND2
     - R34b, ``make spares``

1.3.6 Clock tree aims
~~~~~~~~~~~~~~~~~~~~~

Release 1.3 keeps the clock tree aims of releases 1.1 and 1.2, an
insertion under 300 ps, a skew under 50 ps and fewer than 1,000 hold
buffers. They are not met, at 332 ps, 68 ps and 2,626 in R34b (the
2,192 hold buffers of the clock tree stage and 434 of global routing,
of which about 260 are the samples registers' extra margin). They stay in ``signoff/pending`` as a project
row, which enters no sign-off verdict.

1.4 Release 1.2
---------------

Release 1.2 is the 1.1 GHz grade of release 1.1 and a drop-in for it:
``clk`` runs at 909 ps in ``func`` at SS, and the frozen outline, every
pin and its position, the port budgets in absolute time, the
``ring_clk`` and ``shift`` clocks, the 64 cycles a sub-block, the filter
latency of 46 cycles and the bit-exact function are those of the
release before. The sign-off limits add the goal ``period_ns`` of at most 0.909,
and the goals of at most 52.0 mW and 85,000 synthesized cells hold at
the new clock.

1.4.1 Release run R33
~~~~~~~~~~~~~~~~~~~~~

Release 1.2 is commit 4c25f05, tagged v1.2. Run R33 cloned it afresh,
linked ``build/`` to an empty folder and ran
``NUM_CORES=12 make signoff``, then
``signoff run signoff/wmp.toml --release``. Both ended SIGNOFF PASS with
30 checks passed and none open. The ``rebuilt`` check found the rebuilt
LEF and the SS and FF Liberty models equal to the committed ones, and
every one of the project's checks passed. ``make compare-builds``
against R32b, the build whose views the commit holds, found every stage
and view equal: the databases up to the clock tree byte for byte, and
those from global routing on of the same text with other bytes. The
build took 2 h 9 min, detailed routing 1 h 6 min of it at a peak of
33.8 GB. The record of run R33 gives the detail, with
the excerpt ``runs/r33_release_excerpt.txt`` and the comparison
``runs/r33_compare.txt``.

1.4.2 Changes from release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 changes the RTL, the constraints and the flow as follows.
Each change names the path class of ``make path-classes`` that gave its
reason (record of runs R25 to R31).

- ``clk`` is 909 ps in ``func``, and synthesis maps for 909 ps. The
  port budgets, uncertainties, derates, the ``ring_clk`` and the
  ``shift`` mode are those of release 1.1.
- The fill samples sit behind four clock gates, each enabled by
  ``fill_valid`` and its own copy of ``fill_ready`` (class
  ``fill_valid`` to the samples gate enables, -19.5 ps in R25).
- The fill position and the ready copies take ``fill_valid`` only at
  their final load select.
- Coefficient lookahead: the lanes' phase accumulators run one cycle
  ahead of the sample path, the phase offset is split into one-hot
  halves, the raw coefficient taps are registered before the digit
  recoding, and the lookahead registers have phase clock gates of
  their own (worst class of release 1.1, the phase column to
  ``u_coef/digit``). The sample path and the filter latency of 46
  cycles are unchanged.
- The setup multiplier has four stages, the first holding the tile
  products and the second summing each chunk, and the solve is re-packed
  into the multiplier's idle steps. Setup latency is at most 65 cycles,
  against 66 in release 1.1. The tiles enter the chunk sums with a bias
  in place of a sign extension, and the rounded product has five copies,
  so that no register drives more than 24 loads.
- The routed hold ECO takes the capturing flip-flop as the last
  candidate of a hold path, after every cell on it (commit ea8880e,
  section 1.4.3), and reports its WNS from a path search (9516864).
- New tools: ``make path-classes``, the bank read path in
  ``make clock-report``, ``make check-pins`` against release 1.1's
  abstract and ``make power-report`` against R23.

1.4.3 First build, runs R32 and R32b
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run R32 built commit 298279b, whose RTL, constraints and flow are those
of commit 4ceb857, with ``make signoff`` from an empty build folder at 12
threads, in 2 h 1 min. Its sign-off run failed hold at FF by 0.5 ps on
the path from ``fill_data[83]`` to its samples register, which holds
only an input buffer already at RVT, and ``rebuilt`` and ``record``,
which still held release 1.1's views and figures. Every project check
passed.

The routed ECO stage then took the capturing flip-flop as the last
candidate of a hold path (commit ea8880e): the RVT twin of the samples
register has a hold time about 4 ps shorter at FF. Run R32a ran the
changed stage on R32's databases and was stopped when the stage's
report read a setup WNS of -847.5 ps, which a path search and a second
call did not confirm (+29.3 ps); the report now searches paths (commit
9516864). Run R32b redid the ECO stage and every later one on R32's
databases. Its sign-off run failed only ``rebuilt`` and ``record``, and
every project check passed. The views of R32b are committed under
``views/``, and with them ``signoff run signoff/wmp.toml --record`` on
its build wrote ``runs/signoff.csv`` and ended SIGNOFF PASS. A hold
buffer with an incremental detailed route was also tried on R32's
database and stopped, since the router worked over the whole block
(record of run R32).

1.4.4 Figures against release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures of release 1.2 are compared below with those of
release 1.1 and of R30, the full pass at 909 ps before the fanout fix.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - Release 1.1 (R23, R24)
     - R30
     - Release 1.2 (R32b)
   * - ``clk`` period
     - 1000 ps
     - 909 ps
     - 909 ps (goal at most 909 ps)
   * - Setup slack, SS
     - +19.4 ps
     - +26.5 ps
     - +29.6 ps (aim 10 ps)
   * - Hold slack, FF and SS
     - +4.6 and +7.4 ps
     - +3.3 and +7.9 ps
     - +3.4 and +6.9 ps
   * - Power over the workload, TT
     - 43.68 mW
     - 46.23 mW
     - 46.51 mW (goal 52.0 mW)
   * - Registers, clock, logic, SRAMs and leakage
     - 9.3, 7.1, 6.1, 20.0 and 1.1 mW
     - --
     - 10.5, 8.4, 6.1, 20.4 and 1.1 mW
   * - Cells after synthesis
     - 78,441
     - 77,667
     - 78,124 (goal 85,000)
   * - Utilization of the frozen core
     - 50.3%
     - --
     - 50.6%
   * - Slew, SS (limit 320 ps)
     - 270 ps at most
     - met
     - 264 ps at most
   * - Register fanout (limit 24)
     - none over (four at 24)
     - two registers over, a miss
     - none over (one at 24)
   * - Clock port skew, SS (limit 50 ps, 45.45 ps at 909 ps)
     - 13.5 ps
     - 14.4 ps
     - 13.6 ps
   * - Clock-pin slew, TT (limit 60 ps)
     - 33.8 ps
     - 41.2 ps
     - 39.6 ps
   * - Static drop, VSS and VDD
     - 0.63% and 0.62%
     - 0.73% and 0.81%
     - 0.75% and 0.75%
   * - ``clk`` insertion and skew, SS (clock report)
     - 355 and 68 ps
     - 401 and 76 ps
     - 351 and 61 ps
   * - Hold buffers in the final database
     - 2,440
     - 2,573
     - 2,443
   * - SLVT share
     - 1.3%
     - 2.0%
     - 1.8%
   * - Filter and setup latency
     - 46, at most 66
     - 46, at most 65
     - 46, at most 65
   * - Scan flip-flops
     - 13,512
     - 13,906
     - 14,001

1.4.5 Targets and measured figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures below are those of release 1.2 from run R32b (commit 298279b
with the ECO stage of 9516864, its views committed). The release run R33
(commit 4c25f05) rebuilt that layout and measured the same figures. The
run table lists every run.

.. list-table::
   :header-rows: 1
   :widths: 18 26 36 20

   * - Target
     - Limit
     - Measured
     - Source
   * - Core clock, ``func``, SS
     - setup slack of at least 0 at 909 ps, with 10 ps as an aim
     - +29.6 ps, ``fill_valid`` to a samples gate enable
     - R32b sign-off
   * - Hold, every mode and corner
     - at least 0
     - +3.4 ps at FF, +6.9 ps at SS
     - R32b sign-off
   * - Throughput
     - at most 64 cycles a sub-block
     - 64 (``bench_subblock_cycles``)
     - R32b bench
   * - Filter latency
     - at most 48 cycles, the same for every sub-block; 46 kept
     - 46 on every sub-block of the routed netlist
     - R32b, ``make latency``
   * - Setup latency
     - at most 96 cycles
     - at most 65 on the routed netlist
     - R32b, ``make latency``
   * - Register fanout
     - at most 24 loads
     - none over 24, counted through inverters and buffers with scan
       links included (one control register waived)
     - R32b, ``make metrics``
   * - Slew, every mode and corner
     - at most 320 ps
     - 264 ps at most (SS)
     - R32b sign-off
   * - Static IR drop
     - at most 2% a rail, SRAMs at 2 mW
     - 0.75% (5.26 mV) on VDD, 0.75% (5.22 mV) on VSS at 46.5 mW
     - R32b sign-off
   * - DRC
     - no class beyond those of a stock block
     - none
     - R32b sign-off
   * - Routing
     - no marker, open or short
     - none
     - R32b sign-off
   * - LVS
     - no open or short
     - clean
     - R32b sign-off
   * - Clock-pin slew at TT
     - at most 60 ps
     - 39.6 ps at most
     - R32b sign-off
   * - Port skew, ``clk`` at SS
     - at most 5% of the period, 45.45 ps
     - 13.6 ps
     - R32b sign-off
   * - Routing layers
     - signals on M1 to M7, power on M8 and M9
     - 284 um of signal wire on M7, none above
     - R32b sign-off
   * - SLVT share
     - at most 35% of cells
     - 1.8%
     - R32b, ``make metrics``
   * - Standard cells
     - about 50,000, ceiling 100,000, goal 85,000 after synthesis
     - 78,124 after synthesis, 81,393 in the final database
     - R32b
   * - Outline
     - 3:2, long edge south, frozen
     - core 230.256 x 153.360 um, 50.6% of it in cells and SRAMs
     - R32b
   * - Power
     - goal 52.0 mW
     - 46.51 mW at TT over the steady state of the workload
     - R32b sign-off
   * - Coverage
     - 90% of lines and of branches
     - 99.7% of lines, 99.5% of branches
     - R32b sign-off
   * - Mutants
     - 85% of 30, 70% of the 20 in control
     - 96.7% (29 of 30), 95% (19 of 20) of those in control
     - R32b sign-off
   * - Scan
     - every chain shifts
     - 16 chains of 14,001 flip-flops shift zeros, ones and alternating
       bits
     - R32b, ``make netsim-scan``
   * - Reset
     - no control output unknown after reset
     - 1,430 checks pass in a four-state simulation
     - R32b, ``make netsim-reset``
   * - Pins
     - every pin of release 1.1 in place
     - 335 signal pins and the supply pins equal
     - R32b, ``make check-pins``

1.4.6 Clock tree aims
~~~~~~~~~~~~~~~~~~~~~

Release 1.2 keeps the clock tree aims of release 1.1, an insertion under
300 ps, a skew under 50 ps and fewer than 1,000 hold buffers. They are
not met, at 351 ps, 61 ps and 2,443 in R32b, and stay in
``signoff/pending`` as a project row, which enters no sign-off verdict.

1.5 Release 1.1
---------------

Release 1.1 is commit ef191fa, tagged v1.1. It replaces release 1.0.1
without change to its integration and recovers power and area. The
frozen outline, every pin and its position, the port budgets, the
filter latency of 46 cycles, the 64 cycles a sub-block and the bit-exact
function are those of release 1.0.1. The specification adds two goals,
at most 52.0 mW of power over the workload and at most 85,000 cells
after synthesis.

1.5.1 Release run R24
~~~~~~~~~~~~~~~~~~~~~

Run R24 cloned commit ef191fa afresh, linked ``build/`` to an empty
folder and ran ``NUM_CORES=12 make signoff``, then
``signoff run signoff/wmp.toml --release``. Both ended SIGNOFF PASS with
30 checks passed and none open. The ``rebuilt`` check found the rebuilt
LEF and the SS and FF Liberty models equal to the committed ones, and
every one of the project's checks passed. ``make compare-builds``
against R23, the build whose views the commit holds, found every stage
and view equal. The databases from global routing on hold the same text
with other bytes. The build took 2 h 18 min and the release run 12 min.
The record of run R24 gives the detail, with the excerpt
``runs/r24_release_excerpt.txt`` and the comparison
``runs/r24_compare.txt``.

1.5.2 Changes from release 1.0.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 changes the RTL and the flow as follows:

- Each SRAM is clocked through a clock gate of its own. The gate is
  enabled by the SRAM's registered access enable and joins the clock
  tree one buffer level above the leaves, so the SRAMs still arrive with
  the segment registers.
- The transpose buffer is one buffer in place of two halves. It is
  written in 60 gated groups of 32 flip-flops and has no hold
  multiplexer.
- Clock gates are added on the status queue, the command buffer, the
  job queue, the fill samples, the bank write data and the lanes'
  sub-block terms, on datapath registers only.
- The 14 RTL registers that synthesis removed as constant or unread are
  taken out of the RTL, and the ``rtl`` check pairs every register.
- Clock gates of more than 200 flip-flops are cloned by region before
  the clock tree is built. Leaf clusters are of 32 flip-flops within
  25 um, the gated subtrees are balanced against the ungated registers,
  and the scan chains are ordered by the clock arrival of their leaves.
- The routed ECO moves SLVT cells to LVT where every path through them
  keeps 41 ps of setup slack at SS. Cells on paths under 15 ps are first
  moved to a faster threshold voltage.
- ``make power-report`` reports power by unit and class against release
  1.0.1's, and ``make check-pins`` checks that the abstract keeps the
  pins of release 1.0.1.

1.5.3 First build, run R23
~~~~~~~~~~~~~~~~~~~~~~~~~~

Run R23 is the first build of release 1.1. It built commit a842ccb,
whose RTL, constraints and flow the release commit keeps, with
``make signoff`` from an empty build folder at 12 threads. The layout
was taken to GDS on the frozen outline, a core of 230.256 x 153.360 um
in a die of 236.736 x 157.680 um.

Its sign-off run failed only on pending rows that no longer failed, and
on ``rebuilt`` and ``record``, which still held the views and figures of
release 1.0.1. Of the project's checks only the power report failed,
on a clock buffer name that it did not know. The release commit fixes
the report (record of run R23, section 3). The views of R23 are
committed under ``views/``. With them committed,
``signoff run signoff/wmp.toml --record`` on its build wrote
``runs/signoff.csv`` and ended SIGNOFF PASS with 29 checks passed. The
release run R24 repeated the build from the release commit.

1.5.4 Figures against release 1.0.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures of release 1.1 are compared below with those of release
1.0.1 and of R20, the second full pass of the release 1.1 design.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - Release 1.0.1 (R14)
     - R20
     - Release 1.1 (R23, R24)
   * - Power over the workload, TT
     - 65.87 mW
     - 43.78 mW
     - 43.68 mW (goal 52.0 mW)
   * - SRAMs, registers, clock, logic and leakage
     - 37.6, 12.4, 7.3, 7.2 and 1.3 mW
     - 20.0, 9.3, 7.0, 6.4 and 1.1 mW
     - 20.0, 9.3, 7.1, 6.1 and 1.1 mW
   * - Cells after synthesis
     - 91,843
     - 77,919
     - 78,441 (goal 85,000)
   * - Utilization of the frozen core
     - 54.7%
     - 50.3%
     - 50.3% (48.7% at the start)
   * - Setup slack, SS
     - +26.2 ps
     - +15.1 ps
     - +19.4 ps (release 1.1 keeps 10 ps)
   * - Hold slack, FF and SS
     - +3.8 and +13.3 ps
     - +0.2 and +6.7 ps
     - +4.6 and +7.4 ps
   * - Slew, SS (limit 320 ps)
     - met
     - 331 ps on one net, a miss
     - 270 ps at most
   * - Register fanout (limit 24)
     - none over
     - 3 registers at 25, a miss
     - none over (four at 24)
   * - Clock port skew, SS (limit 50 ps)
     - 30.6 ps
     - 40.0 ps
     - 13.5 ps
   * - Clock-pin slew, TT (limit 60 ps)
     - 37.3 ps
     - 49.8 ps
     - 33.8 ps
   * - Static drop, VSS
     - 0.68%
     - 0.68%
     - 0.63%
   * - ``clk`` insertion and skew, SS (clock report)
     - 385 and 72 ps
     - 355 and 68 ps
     - 355 and 68 ps
   * - Hold buffers in the final database
     - not counted in full
     - 3,189
     - 2,440
   * - SLVT share
     - 24.5%
     - 1.6%
     - 1.3%
   * - Latency, scan, reset, pins
     - pass
     - pass
     - pass

The hold buffers are counted as every instance named ``holdN`` at any
level of the hierarchy. The figures given earlier for R20 (2,416) and
R12 (1,960) counted only those at the top level (record of run R23,
section 4).

1.5.5 Targets and measured figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures below are those of release 1.1 from run R23 (commit
a842ccb, with its views committed). The release run R24 (commit
ef191fa) rebuilt that layout and measured the same figures. Release
1.0.1's figures are in section 1.6 and in the record of run R14, and
the run table lists every run.

.. list-table::
   :header-rows: 1
   :widths: 18 26 36 20

   * - Target
     - Limit
     - Measured
     - Source
   * - Core clock, ``func``, SS
     - setup slack of at least 0 at 1.0 GHz, with 10 ps kept in
       release 1.1
     - +19.4 ps
     - R23 sign-off
   * - Hold, every mode and corner
     - at least 0
     - +4.6 ps at FF, +7.4 ps at SS
     - R23 sign-off
   * - Throughput
     - at most 64 cycles a sub-block
     - 64 (``bench_subblock_cycles``)
     - R23 bench
   * - Filter latency
     - at most 48 cycles, the same for every sub-block
     - 46 on every sub-block of the routed netlist
     - R23, ``make latency``
   * - Setup latency
     - at most 96 cycles
     - at most 66 on the routed netlist
     - R23, ``make latency``
   * - Register fanout
     - at most 24 loads
     - none over 24, counted through inverters and buffers with scan
       links included (one control register waived)
     - R23, ``make metrics``
   * - Slew, every mode and corner
     - at most 320 ps
     - 280 ps at most (FF)
     - R23 sign-off
   * - Static IR drop
     - at most 2% a rail, SRAMs at 2 mW
     - 0.63% (4.4 mV) on VSS, 0.62% on VDD at 43.7 mW
     - R23 sign-off
   * - DRC
     - no class beyond those of a stock block
     - none
     - R23 sign-off
   * - Routing
     - no marker, open or short
     - none
     - R23 sign-off
   * - LVS
     - no open or short
     - clean
     - R23 sign-off
   * - Clock-pin slew at TT
     - at most 60 ps
     - 33.8 ps at most
     - R23 sign-off
   * - Port skew, ``clk`` at SS
     - at most 50 ps
     - 13.5 ps
     - R23 sign-off
   * - Clock skew
     - figure only
     - 98 ps by the sign-off, 68 ps at SS by the clock report
     - R23
   * - Routing layers
     - signals on M1 to M7, power on M8 and M9
     - 290 um of signal wire on M7, none above (final DEF)
     - R23
   * - SLVT share
     - at most 35% of cells
     - 1.3%
     - R23, ``make metrics``
   * - Standard cells
     - about 50,000, ceiling 100,000, release 1.1 goal 85,000 after
       synthesis
     - 78,441 after synthesis, 81,480 in the final database
     - R23
   * - Outline
     - 3:2, long edge south, frozen
     - core 230.256 x 153.360 um, 50.3% of it in cells and SRAMs
     - R23
   * - Power
     - release 1.1 goal 52.0 mW
     - 43.68 mW at TT over the steady state of the workload
     - R23 sign-off
   * - Coverage
     - 90% of lines and of branches
     - 98.9% of lines, 98.0% of branches
     - R23 sign-off
   * - Mutants
     - 85% of 30, 70% of the 20 in control
     - 96.7% (29 of 30), 100% of those in control
     - R23 sign-off
   * - Scan
     - every chain shifts
     - 16 chains of 13,512 flip-flops shift zeros, ones and alternating
       bits
     - R23, ``make netsim-scan``
   * - Reset
     - no control output unknown after reset
     - 1,430 checks pass in a four-state simulation
     - R23, ``make netsim-reset``
   * - Pins
     - every pin of release 1.0.1 in place
     - 335 signal pins and the supply pins equal
     - R23, ``make check-pins``

1.5.6 Clock tree aims
~~~~~~~~~~~~~~~~~~~~~

Release 1.1 also aimed at a ``clk`` tree with an insertion under 300 ps,
a skew under 50 ps and fewer than 1,000 hold buffers. The aims are not
met, at 355 ps, 68 ps and 2,440 in R23. They are kept in
``signoff/pending`` as a project row, which enters no sign-off verdict.
Four attempts are recorded: leaf cluster sizes (R16), clock gate clones
by region and span (R17, R17b), the balance of gated subtrees (R17b,
R19, R20) and the scan order by clock arrival (R21a, R23). Section 3
gives what limits them.

1.6 Release 1.0.1
-----------------

Release 1.0.1 is commit ae3f974, tagged v1.0.1. Its release run R14
cloned that commit afresh, linked ``build/`` to an empty folder and ran
``NUM_CORES=8 make signoff``, then
``signoff run signoff/wmp.toml --release``. Both ended SIGNOFF PASS with
30 checks passed and none open. The ``rebuilt`` check found the rebuilt
LEF and the SS and FF Liberty models equal to the committed ones, and
every one of the project's checks passed. The build took 2 h 28 min at
a peak of 38.4 GB and the release run 16 min. The record of run R14
gives the detail, with the excerpt ``runs/r14_release_excerpt.txt``.

Release 1.0.1 rebuilds from its own checkout. Two builds of the flow of
release 1.0 did not repeat (run R11). The scan stitch removed 16 tie
cells in an order set by their memory addresses. The clock-tree stage
therefore gave its hold buffers other object numbers in each run, and
detailed routing then took another course. Commit 38aed8d removes the
tie cells in the order of their names.

Run R12, the first build of that flow from an empty build folder, gave
the layout whose views are committed. Its routed layout is pictured in
``runs/img/routed_r12.png``. Run R13 built it again, and R14 a third
time. ``make compare-builds`` found every stage database of R13 and of
R14, from synthesis to the final one, equal byte for byte to that of
R12. The route guides, the final DEF, the netlist, the LEF and the
Liberty models were equal too, and the SPEF and GDS apart from their
dates (``runs/r13_compare.txt``, ``runs/r14_compare.txt``).

The figures of the release run R14 are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Figure
     - Measured in R14
   * - Verdicts
     - SIGNOFF PASS from ``make signoff`` and from ``--release``, 30
       checks passed, none open
   * - Setup slack, SS
     - +26.2 ps
   * - Hold slack, FF and SS
     - +3.8 ps and +13.3 ps
   * - Static drop, VSS and VDD
     - 0.68% (4.8 mV) and 0.65% (4.5 mV) at 65.9 mW
   * - Clock-pin slew, TT
     - 37.3 ps
   * - Coverage
     - 98.9% of lines, 98.0% of branches
   * - Mutants
     - 100% of 30, 100% of the 20 in control
   * - Project checks
     - latency 46 and at most 66, no register over 24 loads, SLVT share
       24.5%, 1,430 reset checks in ``netsim-reset``, 16 chains of
       15,545 flip-flops in ``netsim-scan``, all passed

1.7 Release 1.0
---------------

Release 1.0 is commit 4dcab07. Its release run R10 ran ``make signoff``
and then ``signoff run signoff/wmp.toml --release`` from a clean
checkout of that commit. Both ended SIGNOFF PASS with 30 checks passed
and none open, the views were rebuilt equal to the committed ones, and
every one of the project's checks passed. The record of run R10 gives
the detail, with the excerpt ``runs/r10_release_excerpt.txt``.

Release 1.0 passes only on the layout of R08 as it stands in a build
cache. A ``make signoff`` from a clean checkout with an empty build
folder builds another layout, which passes every other check but fails
the ``rebuilt`` check. Its SS and FF Liberty models differ from the
committed ones in 94 and 92 entries. The setup constraint of the input
``cmd_valid``, for example, reads 16.96 ps against 11.07 ps. The
committed views of release 1.0 therefore belong to a layout that its
committed files do not rebuild.

2 Status
========

The head builds the release 1.4 candidate, whose first build R39
passed every sign-off check but one routing rule. Release 1.3.1,
CONTROL bit 2 as a metal-only change on release 1.3 (section 1.2.5), is
released by its release run R38 with one open row,
``wmp_eco:rtl:random`` (``tool:``), which stays with its configuration
in ``eco/``. Release 1.3 is signed off by its release run R35, release 1.2 by its
release run R33, release 1.1 by R24 and release 1.0.1 by R14; each
stays buildable from its tag. The state of each item of the project is
listed below.

.. list-table::
   :header-rows: 1
   :widths: 38 50 12

   * - Item
     - State
     - Run
   * - Release 1.4 RTL: the rectangle limit of 4:2:2 planes, the output
       credits and FIFO by lane count, STATUS busy through the filter,
       CONTROL bit 2 in the RTL
     - closed: the tests ``window_422``, ``busy``, ``rate`` (four lanes)
       and ``translate`` fail on release 1.3.1's RTL and pass on release
       1.4's; mutants 29 of 30 and 19 of 20, coverage 99.7% of lines and
       99.5% of branches; gatesim 24 of 24 on the routed netlists
     - R39
   * - Release 1.4, first build from a clean clone with an empty build
       folder
     - open: the run with ``--record`` ended SIGNOFF FAIL on ``routing``
       alone (one corner spacing on M2 between two shapes of net4983),
       28 checks passed, and ``make signoff`` at 6b6a54f SIGNOFF OPEN on
       its pending row, 29 checks passed; +24.2 ps setup
       at SS, +4.5 ps hold at FF, 46.52 mW, 0.95% drop; every project
       check passed; views and recorded figures committed
     - R39
   * - Release 1.4 routing rule: one corner spacing on M2 between two
       shapes of net4983 (``wmp:routing:rules/Corner_Spacing/M2``)
     - closed: the routed ECO stage patches the net's wiring (commit
       a851e28), the router check lists the corner no more, and R40's
       sign-off passed ``routing``; the pending row is removed. ``make
       signoff`` ended SIGNOFF PASS, 30 checks passed, none open, and
       every project check passed
     - R40
   * - Release 1.4 release run from a fresh clone of its commit with an
       empty build folder, ``make signoff``, ``--release``, tag v1.4
     - open: not run yet (a build from an empty folder takes about
       4 h 40 min with its sign-off); R41 built commit a851e28, whose
       stage inputs are the candidate's, from an empty build folder,
       equal to R40 at every stage and view
     - R41
   * - Release 1.3.1, first build of the change on release 1.3's final
       database (ECO script, changed-net routing, sign-off
       configuration ``wmp_eco``, project checks)
     - closed for a first build: 21 spares used, 55 nets routed in
       three rounds with every other wire held; ``wmp_eco`` passed every
       check but ``rtl`` (open, ``tool:`` row, its stand-in passes),
       with no cell added, removed, moved or resized, only metal and via
       layers changed, +28.9 ps setup at SS, +3.2 ps hold at FF, 46.30
       mW; the patched and the locked testbench pass at gate level on
       the change's netlist; every project check passed; views
       committed; R37 repeated the change byte for byte
     - R36, R37
   * - Release 1.3.1 release run from a clean checkout with an empty
       build folder (``make signoff`` for both configurations,
       ``--release`` on ``wmp`` and ``wmp_eco``, ``compare-builds``),
       views committed, tag v1.3.1
     - closed with commit 13021b8 and tag v1.3.1: ``wmp`` SIGNOFF PASS
       from ``make signoff`` and ``--release``; ``wmp_eco`` SIGNOFF OPEN
       from ``make signoff`` (30 passed, ``rtl`` open), ``--release``
       SIGNOFF FAIL on ``rtl`` alone (30 passed);
       every project check passed on both layouts; every stage equal to
       R35's and the change equal to R36's
     - R38
   * - ``wmp_eco:rtl:random`` (``tool:``): the ``rtl`` check's random
       runs differ in cycle 0 on registers that the change does not
       touch
     - open, tried again in R38 with the same result (540 differences
       in 64 runs); its stand-ins, ``make eco-rtl-standin`` and
       ``equiv``, pass
     - R36, R38
   * - Design review item H3 (the locked testbench cannot show
       CONTROL bit 2)
     - closed by the test ``translate`` of release 1.3.1's test patch,
       which fails on release 1.3's RTL and passes on the change's RTL
       and routed netlist
     - R36
   * - Release 1.3, spare cells, first build
     - closed: R34 passed every check with the spares but hold at FF
       (-1.1 ps into the fill samples registers) and ``rebuilt``; R34b,
       with the samples registers' hold margin at global routing, passed
       every check (+28.9 ps setup at SS, +3.2 ps hold at FF, 46.30 mW,
       ``make spares``), its views are committed, and ``--record`` ended
       SIGNOFF PASS
     - R34, R34b
   * - Release 1.3 release run from a clean checkout, ``--release``,
       ``compare-builds``, tag v1.3
     - closed with commit 9f19c22 and tag v1.3, SIGNOFF PASS from
       ``make signoff`` and ``--release``, every stage equal to R34b
     - R35
   * - Sign-off checks on the first routed database with spares (logic,
       structure, crossings, constraints, gate level, power)
     - closed, all passed with no entry for the spares and no pending row
     - R34, R34b
   * - Release 1.2, ``clk`` at 909 ps, first build
     - closed: R32 missed hold at FF by 0.5 ps on ``fill_data[83]``,
       mended in the routed ECO; R32b passed every check (+29.6 ps
       setup at SS, +3.4 ps hold at FF, 46.51 mW, 78,124 cells), its
       views are committed, and ``--record`` ended SIGNOFF PASS
     - R32, R32b
   * - Release 1.2 release run from a clean checkout, ``--release``,
       ``compare-builds``, tag v1.2
     - closed with commit 4c25f05 and tag v1.2, SIGNOFF PASS from
       ``make signoff`` and ``--release``, every stage equal to R32b
     - R33
   * - RTL, testbench, mutants, coverage
     - closed, 29 of 30 mutants killed and 19 of 20 in control (the
       survivors are given in the Minotaur-WMP block specification,
       section 10.2)
     - R32b
   * - Layout, timing, drop, DRC, LVS, routing, clocks, ``rtl``
     - closed on the layout of R32b
     - R32b
   * - Project checks on the routed netlist
     - closed, all pass
     - R32b
   * - Hand-off views and integration datasheet
     - closed for the layout of R32b, views committed and tables
       regenerated
     - R32b
   * - Release 1.3 and 1.2 clock tree aims (those of release 1.1)
     - open at 332 ps, 68 ps and 2,626 (R34b); 351 ps, 61 ps and 2,443
       (R32b)
     - R34b, R32b
   * - Release 1.1 power and cell goals
     - met (43.7 mW, 78,441 cells)
     - R23
   * - Release 1.1 hold, setup margin of 10 ps, slew, fanout
     - closed at +4.6 ps at FF and +19.4 ps at SS, with no pin over its
       slew limit and no register over 24 loads
     - R23
   * - Release 1.1 clock tree aims (insertion under 300 ps, skew under
       50 ps, under 1,000 hold buffers)
     - open at 355 ps, 68 ps and 2,440
     - R23
   * - Release 1.1 release run from a clean checkout, ``--release``,
       ``compare-builds``, tag
     - closed with commit ef191fa and tag v1.1, SIGNOFF PASS from
       ``make signoff`` and ``--release``, every stage equal to R23
     - R24
   * - Release 1.0.1
     - closed with commit ae3f974 and tag v1.0.1, rebuilds from an empty
       build folder
     - R14
   * - Release 1.0
     - closed with commit 4dcab07, rebuilds only from a build cache
     - R10

3 Open items
============

Releases 1.0.1, 1.1, 1.2 and 1.3 have no open sign-off item. Releases
1.4, 1.3.1, 1.3 and 1.2 keep the clock tree aims of release 1.1 open, at
356 ps of insertion, 70 ps of skew at SS and 2,786 hold buffers in R39
(332 ps, 68 ps and 2,626 in R34b, 351 ps, 61 ps and 2,443 in R32b).

The release 1.4 candidate has no open sign-off item: R39's corner
spacing on M2 is patched in the routed ECO stage (section 1.1.2), and
R40 passed every check. R41 built the same layout from an empty build
folder at commit a851e28, equal to R40 at every stage. Its release run,
from a fresh clone of the release commit with an empty build folder, is
still to be made, and release 1.4 has no tag until that run passes.

Release 1.3.1 is released by R38 with one open row in its sign-off
configuration ``wmp_eco``, ``wmp_eco:rtl:random``, whose reason starts with ``tool:``: with the
three spare flip-flops under their spare names, the ``rtl`` check reads
the RTL a second time, optimised, and its random runs then differ in
cycle 0 on registers that the change does not touch. The same check
passes on the resynthesized patched netlist against the same RTL
(``make eco-rtl-standin``), and ``equiv`` proves the change's netlist
equal to that netlist, so the two together stand in for it.
The row was tried again in R38, the release run, with the same result.

The clock tree aims of release 1.1 (insertion under 300 ps, skew under
50 ps, fewer than 1,000 hold buffers) are not met. R23 measured 355 ps,
68 ps and 2,440, and the aims stand as a project row in
``signoff/pending``.

The clock tree stage's database of R23 is byte-equal to that of R21a.
There 1,039 of the stage's 2,261 hold buffers sit on 829 scan links
between flip-flops of different leaf nets. A link between two leaves
whose mean arrivals lie within a few ps still takes a buffer, since the
last flip-flop of one leaf and the first of the next need not be the
latest and earliest of their leaves.

The insertion is set by the depth of the gated subtrees (the lane and
setup gates and their clones), to which the register tree is padded.

Four attempts are recorded: leaf cluster sizes (R16), clock gate clones
by region and span (R17, R17b), the balance of gated subtrees (R17b,
R19, R20) and the scan order by clock arrival (R21a, R23). The scan
order brought the hold buffers of the final database from 3,189 in R20
to 2,440 in R23.

4 Known weaknesses
==================

Release 1.4 has the weaknesses listed first below. Those of release
1.3.1's change on spare cells, of releases 1.3, 1.2 and 1.1 follow.

- The four-lane configuration is checked on the RTL alone: ``make
  bench-lanes4`` runs ``rate`` and ``basic``, and ``make
  latency-lanes4`` the latency bench. No layout or sign-off run is
  made of it, and its figures in the interface (32 cycles a sub-block,
  a filter latency of 42 cycles, 64 FIFO entries and credits) rest on
  those runs.
- The test ``busy`` judges a STATUS read only when the ring edge that
  served it lies more than 12 ``ring_clk`` cycles after the job's first
  header beat and before its first output beat, so it sees a gap in
  busy only where a status copy falls into it. On release 1.3.1's RTL
  it found the 41-cycle gap after a slot's start at about half of the
  window offsets, and the one-cycle gap at a status slot's start only
  at one or two of its 80 offsets.
- R40 redid the routed ECO stage and the later ones at commit a851e28
  on a copy of R39's build folder (commit e95e5e4). R41 built commit
  a851e28 from an empty folder, and every stage and view equals R40's;
  but no build has yet started from an empty folder at the commit that
  holds release 1.4's views, and no sign-off ran on R41's files.
- The corner patches are written for one layout: a patch names its
  marker and the routing statements it replaces, and is applied only
  where that marker is in the router check. A new layout with a
  same-net corner that the sign-off routing check reports needs a new
  patch, written by hand; five same-net corners of the router check in
  R39 and R40, which the sign-off check does not report, stay as
  routed.

Release 1.3.1's change on spare cells has the weaknesses listed below.

- Two sign-off runs of ``wmp_eco`` at once do not fit in the machine's
  memory: in R38 the ``--release`` run, started beside ``make
  signoff``'s own run of ``wmp_eco``, was stopped by the kernel's
  out-of-memory killer before its verdict and was run again alone. The
  release run of the change's configuration is to run alone.
- The test ``translate`` accepts either outcome for a block solved
  within 12 ``ring_clk`` cycles of a write, so a core copy loaded from
  the live ring register instead of the held copy passes it (a scratch
  mutant of the patched RTL showed this); only the crossing check sees
  that fault. The block offered in the first cycle after a ring or core
  reset is always solved inside that window, so it is never held to
  one outcome, and the window is counted from the write's header edge
  and from the fourth edge after a reset's release, the lenient reading.
- The test's check of the core-reset handshake needs the block's status
  to be written before the next CONTROL transfer, about 30 ``clk``
  cycles of margin in the RTL; a slower setup unit could hide a stale
  capture from it.
- The scratch router does not see corner spacing to the held wires, so
  the change is routed in rounds that block the places of earlier
  markers (three rounds in R36); a marker that survives four rounds
  stops the build.
- The three clock leaf nets that gain a new flip-flop are rerouted in
  the scratch session without the SDC, as signal nets; their sinks'
  arrivals moved (368 endpoint checks moved by more than 2 ps in R36,
  none below +16.6 ps).
- The core copy's spare inverter stands near the setup unit, so the
  spare flip-flop's QN drives 113 um of wire (259 ps of slew at SS in
  R36); a spare BUFx2 near the flip-flop would have been the better
  choice, which the nearest-spare rule cannot see.
- ``make spares-used-bad`` reuses the seven broken groups of
  ``make spares-bad`` (columns 2 to 8), one of which, c07_r1, holds a
  used spare of the change.
- The three project checks that leave out free spares take a spare as
  free when no output drives another pin; a used spare whose output was
  left open would count as free.
- The ``rtl`` check of ``wmp_eco`` is open with a ``tool:`` row; the
  change's netlist rests on ``equiv`` against the resynthesized netlist
  and on the ``rtl`` check of that netlist.

The flow and tests of release 1.3 have the weaknesses listed below.

- ``make spares`` judges a spare's place against the floorplan
  database of the same build, so it shows that no later stage moved a
  spare, not that ``flow/spares.tcl`` put the groups where the block
  specification says; the grid is seen in the inventory, the distances
  and the layout picture.
- The spare report takes a spare as free when its output drives no net,
  and measures from the centre of a placed cell to the centre of a
  group; a group's cells stand up to about 2 um (x plus y) from its centre.
- ``make rules-bad`` runs the floorplan check on a DEF of the globally
  placed database, where the SRAM channel checks fail as well (cells
  are not yet legalized). The target passes only if the scan rule's
  FAIL line names the tied flip-flop, but that input fails the check
  for other reasons too.
- The repair of global routing gives the fill samples registers 15 ps
  more hold margin because routing took up to 14.6 ps of their hold
  (R34). Other registers behind gates with late clocks are repaired
  with the common 10 ps margin, and the routed ECO can mend only paths
  that have a cell left to swap. R34b's worst hold at FF is +3.2 ps, on
  a scan link into a horizontal lane's ``row_step`` register, under the
  ECO's 5 ps margin.
- The samples registers' margin added 263 hold buffers at global routing
  (434 against R34's 171), so release 1.3 has 2,626 hold buffers
  against release 1.2's 2,443, further from the aim of 1,000.

The flow and tests of release 1.2 have the weaknesses listed below.

- The locked top-level testbench toggles its clock every half period,
  rounded to 1 ps, so at 909 ps its clock runs at 910 ps, while it
  places asynchronous resets clear of the edges with the nominal
  period. After some thousand cycles a reset can fall exactly on an
  edge. In run R27 a core reset did, and the gate-level run of
  ``test=reset_both`` with seed 2 failed on the order of the two
  events. The same runs pass on R30's netlists. The bench is part of
  the locked specification and is not changed in this project.
- Hold at FF ended at +0.7 ps in R27, on a link from ``u_seq``
  ``st_word`` into the output unit's status queue, at +3.3 ps in R30,
  from the ``fill_data`` pins into the gated samples registers, and at
  -0.5 ps in R32 on ``fill_data[83]``, where the path held only an RVT
  input buffer. With the capturing flip-flop's swap, R32b has +3.4 ps at
  FF on a scan link from the setup multiplier into the output FIFO and
  +4.1 ps on ``fill_data[83]``. Both are under the routed ECO's 5 ps
  hold margin; the samples registers' clocks arrive about 23 ps after
  the port budget's reference register, behind their own gates, and
  the ECO has no cell left to swap on these paths.
- In R32a, with capturing flip-flops swapped, ``worst_slack -max``
  read -847.5 ps right after ``worst_slack -min``, where a second call
  and a path search read +29.3 ps. The ECO's reports now search paths,
  but its judgement of each swap still reads pin slacks from the same
  timer, and has not been compared pin by pin with a fresh session;
  sign-off found no path under +29.6 ps in R32b.
- One register stands at exactly 24 logical loads in R32b
  (``u_align`` ``segment[59]``), as in R31 and release 1.1.
- ``make path-classes`` printed the port classes of R25 and of the
  first table of R26 against a reference register chosen before the
  wires were estimated (record of R25 to R31). From commit fc5380a it
  reads the constraints after the parasitics.
- One drawn control mutant survives the top-level testbench in
  release 1.2's draw: ``h_phase_busy`` reset to 8, which opens the
  horizontal phase gates for eight edges after a reset and changes no
  output. The filter unit bench kills it.

The flow and tests of release 1.1 have the weaknesses listed below.

- The repair of the global routing stage printed a worst setup slack of
  +15.1 ps in R20, where a separate session on its database read
  -11.5 ps. The setup step of the routed ECO, which reads extracted
  parasitics, took the routed layout of R20 from -16.1 to +14.0 ps with
  nine threshold swaps. In R23 it found no path under its margin of
  15 ps.
- Hold at FF is +4.6 ps in R23, on a link inside the output unit
  (``u_out/pack[24]`` to ``g_entry[11].stored[24]``). This is under the
  ECO's hold margin of 5 ps. One endpoint stayed under that margin with
  no cell on its path to swap.
- Four registers stand at exactly 24 logical loads, the limit, in R23
  (``u_align`` ``segment[59]``, a ``u_seq`` step copy, ``u_seq``
  ``state[1]`` and a ``u_setup`` factor copy). A later synthesis may
  push one of them over.
- After some 16,000 replacements, the timer of the leakage swaps read a
  setup WNS of -413 ps from ``worst_slack`` where ``report_checks``, a
  fresh session and the sign-off found no path under +2.1 ps (R17). The
  stage now reports the worst path of a path search and fails if its
  swaps lower that WNS. Its judgement of each cell reads pin slacks from
  the same timer and has not been compared cell by cell with a fresh
  session.
- The power report classes cells by name. Three buffers that repairs
  put on clock nets (``wireNNNN``, 5 uW in R23) count as combinational,
  where the sign-off counts them as clock network. The report's check
  against the classes of the sign-off allows 0.5% of the total.
- One drawn mutant survives the top-level testbench. It holds
  ``write_row[2]`` at 1 in the write enable of the transpose's row 14,
  which writes the results of row 10 into row 14 before row 14's own
  and before any read, so no output changes. The filter unit bench
  kills it.

5 Limits of the checks
======================

The checks that passed have the limits listed below.

- The RTL no longer holds the 14 registers that synthesis removed, and
  the ``rtl`` check pairs every register with no ``[[retimed]]`` entry.
- The ``rtl`` check is not a full proof. In R23, 373 of its 42,454
  compare points rest on 20,000 random cycles (778 of 48,584 in R12).
  Both ``rtl`` and ``equiv`` compare with ``scan_en`` at 0 only, and
  shift is checked by ``make netsim-scan``.
- The sign-off DRC deck ran on 77 of the die's 384 windows, as the
  sign-off command samples them. LVS has no device extraction in this
  kit, and the metal and vias of the GDS are traced to the pins of the
  cells.
- Power, IR drop and the paths through the SRAMs rest on the SRAM model,
  which is typical only, and are estimates. The SRAM cells in the GDS
  are empty.
- Builds repeat at a fixed thread count, release 1.0.1 at 8 threads
  (R12, R13, R14) and release 1.1 at 12 (R23, R24). At another thread
  count the layout may differ. The databases of R23 up to the clock tree
  are byte-equal to those of R22 at 8 threads, but no full build of
  release 1.1 was compared across thread counts.
- In one of six global-route runs of R11 the database file differed in
  its pin access records (which instance pins share an access point, in
  the order in which the router's threads solved them), with equal DEF
  and objects (record of run R11, section 3). ``make compare-builds``
  reports such a stage as ``same text`` and counts it as equal.

6 Hand-off views
================

``make views`` writes the views of the final layout into
``build/views/``. They are the GDS, the abstract LEF, the final netlist
and its SPEF, a standalone SDC for each of ``func`` and ``shift``, and
the SS and FF Liberty timing models. Each model is written in a session
that loads its corner alone. The target fails if an SDC there reads
another file.

The LEF and both Liberty models are committed under ``views/``, where
their generator is named, and the ``rebuilt`` check of the sign-off
command compares them with the ones just built. ``make signoff`` builds
the views first. After a layout change, the three files are copied into
``views/``.

The Minotaur-WMP integration datasheet gives the pins and their
positions, the supply pins and the bump sites of the drop analysis,
routing over the block, clocks, resets, scan, and the port timing of
the models against the port budgets. ``scripts/view_tables.py``
regenerates its tables from the views (section 10 of that datasheet).

7 Repository
============

The folders of the repository are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Folder
     - Contents
   * - ``rtl/``
     - SystemVerilog RTL, one module per file, top module ``wmp``
   * - ``tb/``
     - top-level testbench (``wmp_tb``), locked, and simulation models
       for the project's runs
   * - ``tests/wmp_tb.patch``
     - later top-level tests, applied to a copy of the testbench by
       ``make bench-src``
   * - ``model/``
     - bit-exact Python reference model and the case generator
   * - ``tests/cases/``
     - cases generated by ``model/make_cases.py``
   * - ``tests/unit/``
     - unit benches of the filter, setup, sequencer, output and ring
   * - ``tests/latency/``, ``tests/netlist/``
     - latency bench and the gate-level reset and scan shift benches
   * - ``mk/``
     - make targets of the project's checks
   * - ``constraints/``
     - SDC for the ``func`` and ``shift`` modes
   * - ``flow/``
     - ORFS settings by stage, and the floorplan, macro, pin, grid,
       scan, clock tree and route scripts
   * - ``scripts/``
     - the project's checks
   * - ``signoff/``
     - sign-off configuration, the locked limits, pending items
   * - ``views/``
     - committed abstract LEF and SS and FF Liberty models of the layout
   * - ``doc/``
     - specification, interface, design review, integration datasheet,
       releases
   * - ``runs/``
     - run table, run records, layout pictures and report excerpts
   * - ``eco/``
     - release 1.3.1's change on spare cells (patch, scripts, make rules
       and ``wmp_eco`` configurations), run from a checkout of commit
       13021b8
