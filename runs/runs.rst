.. =====================================================================
.. runs.rst  table of the implementation runs of wmp
.. =====================================================================

=============
Run table
=============

Each run that decided something is listed below, with its record. WNS and
TNS are slow-corner setup in ``func`` (0.63 V, 100 C, 5% derates, 30 ps
uncertainty) and hold is fast-corner hold, both with placement
parasitics and ideal clocks until a clock tree exists. Overflow is the
global router's, and DRC counts the detailed router's markers. Area is
the standard-cell area without taps and SRAMs.

===== ======== ================== ========= ====== ======== ======== ===== ===========
Run   Commit   Stage reached      WNS (ps)  TNS    Hold     Overflow DRC   Area (um^2)
===== ======== ================== ========= ====== ======== ======== ===== ===========
R01   8320c24  synthesis          --        --     --       --       --    11,227
R02   8320c24  detailed placement +32.1     0      -12.2    n/r      n/r   11,906
R03a  8320c24  clock tree         +1.7      0      -39.6    n/r      n/r   n/m
R03b  8320c24  clock tree         +1.0      0      -1.3     n/r      n/r   n/m
R04   73391a8  detailed placement +26.0     0      n/m      n/r      n/r   n/m
R05a  73391a8  GDS, sign-off      +8.9      0      -4.9     0        0     12,608
R06   73391a8  detailed routing   +10.7     0      +10.0    0        n/r   n/m
R07   f3d65ad  GDS, sign-off      +18.6     0      -1.1     0        1     13,691
R08a  --       clock tree         +9.2      0      +10.0    n/r      n/r   n/m
R08   378a4fb  GDS, sign-off      +24.4     0      +3.7     0        0     13,712
R09   fbeaa11  sign-off           +24.4     0      +3.7     0        0     13,712
R10   4dcab07  release sign-off   +24.4     0      +3.7     0        0     13,712
R11   38aed8d  global routing     n/m       n/m    n/m      0        n/r   n/m
R12   38aed8d  GDS, sign-off      +26.2     0      +3.8     0        0     13,712
R13   38aed8d  GDS                n/m       n/m    n/m      0        0     13,712
R14   ae3f974  GDS, release       +26.2     0      +3.8     0        0     13,712
R15   26a49ce  clock tree         +8.0      0      +10.0    n/r      n/r   n/m
R16   9039436  clock tree         +1.8      0      +10.0    n/r      n/r   n/m
R16a  --       clock tree         +0.3      0      +10.0    n/r      n/r   n/m
R16b  --       clock tree         +2.5      0      +10.0    n/r      n/r   n/m
R16c  --       clock tree         +0.3      0      +10.0    n/r      n/r   n/m
R16d  3239d33  clock tree         +0.3      0      +10.0    n/r      n/r   n/m
R17   f75dde2  GDS, sign-off      +2.1      0      -3.9     0        0     12,043
R17a  --       clock tree         +0.8      0      +10.0    n/r      n/r   n/m
R17b  8c4f7a2  global routing     +0.4      0      +10.0    0        n/r   n/m
R17c  0fdeb2e  clock tree         +0.6      0      +10.0    n/r      n/r   n/m
R18   177f8b6  detailed placement n/m       n/m    n/m      n/r      n/r   n/m
R19   c1f77fd  global routing     +0.2      0      +10.0    0        n/r   n/m
R20   515a040  GDS, sign-off      +15.1     0      +0.2     0        0     12,148
R21   edacf15  global routing     +15.9     0      +6.8     0        n/r   n/m
R21a  1969bcb  global routing     +15.1     0      +9.7     0        n/r   n/m
R22   f34e887  global routing     +15.1     0      +9.7     0        n/r   n/m
R23   a842ccb  GDS, sign-off      +19.4     0      +4.6     0        0     12,143
R24   ef191fa  GDS, release       +19.4     0      +4.6     0        0     12,143
R25   1c011bb  global routing     -19.5     -66.1  n/m      0        n/r   n/m
R26   e41b2a0  global routing     +9.5      0      n/m      0        n/r   n/m
R27   e41b2a0  GDS, sign-off      +23.4     0      +0.7     0        0     12,152
R28   114412d  global routing     +14.1     0      n/m      0        n/r   n/m
R30   675ae8f  GDS, sign-off      +26.5     0      +3.3     0        0     12,189
R31   4ceb857  global routing     +11.8     0      n/m      0        n/r   n/m
R32   298279b  GDS, sign-off      +29.6     0      -0.5     0        0     12,246
R32a  ea8880e  routed ECO         n/m       n/m    n/m      0        0     n/m
R32b  9516864  GDS, sign-off      +29.6     0      +3.4     0        0     12,246
R33   4c25f05  GDS, release       +29.6     0      +3.4     0        0     12,246
R34   840335f  GDS, sign-off      +32.0     0      -1.1     0        0     12,458
R34b  9759431  GDS, sign-off      +28.9     0      +3.2     0        0     12,477
R35   9f19c22  GDS, release       +28.9     0      +3.2     0        0     12,477
R36   3320c97  ECO, sign-off      +28.9     0      +3.2     0        0     12,477
R37   b10d1d5  ECO, compare       n/m       n/m    n/m      0        0     12,477
R38   13021b8  GDS, ECO, release  +28.9     0      +3.2     0        0     12,477
R39   e95e5e4  GDS, sign-off      +24.2     0      +4.5     0        1     12,501
R40   a851e28  ECO, sign-off      +24.2     0      +4.5     0        0     12,501
R41   a851e28  GDS, compare       +24.2     0      +4.5     0        0     12,501
===== ======== ================== ========= ====== ======== ======== ===== ===========

n/r marks a stage that the run did not reach and n/m a figure that was
not measured. R02 used the flow and scripts of commit 42b1641 on the RTL
of commit 8320c24, R03a and R03b the flows of commits 3eef179 and
7745ed8, R05 the flow of commit 0016d33, and R06 the flow of commit
91691db. R06 was stopped in detailed routing, and its figures are
those of global routing. From R03 on, clocks are
propagated, and the figures of R05a and R07 are the sign-off
command's, with extracted parasitics. R07's DRC figure is the sign-off
router check's one marker. R08a synthesized the first closure RTL and
was stopped after the clock tree, where the fanout check failed; its
RTL, with one more slot column copy only, was never committed. R08
took the RTL of commit 97e728e through the flow of commit 378a4fb; its
first sign-off run, on a database whose router patches an extraction
had dropped, is recorded in its record. R09 ran ``make signoff`` from a
clean checkout of commit fbeaa11 on R08's layout stages, and R10, the
release run of release 1.0, ran ``make signoff`` and the release
sign-off from a clean checkout of commit 4dcab07 on the same stages.
R11 ran the clock-tree and global-route stages twice from one database
to find where builds diverge, with the flows of commits 7df3f3c and
38aed8d; it compares databases and measures no timing. R12 built the
flow of commit 38aed8d from an empty build folder and signed it off,
with its views committed. R13 built the same commit again from another
empty build folder and was compared with R12 stage by stage; it was not
signed off, since every file it gave equals R12's. R14, the release run
of release 1.0.1 (tag v1.0.1), built commit ae3f974, whose flow equals
38aed8d's, from a clean checkout with an empty build folder, equal to
R12 in every stage, and signed it off with ``make signoff`` and the
release run. R15 to R16d are release 1.1 trials stopped after the clock
tree; R16a to R16d repeated only the clock tree stage on R16's placed
database with the settings of their record. R17 built the release 1.1
design from an empty build folder (commit 0cf3139 to detailed routing,
commit f75dde2 from the ECO stage on, whose only changes in the flow
are the ECO's); its hold figure is the sign-off command's worst at FF,
a miss at ``scan_in[12]``. R17a to R17c repeated the clock tree stage,
and R17b global routing, on R17's placed database. R18 took the register
copies of commit 177f8b6 through synthesis and placement for the fanout
check only (77,927 cells; no register over 24 logical loads, three
``u_setup`` copies at 24). R19 built commit c1f77fd from an empty build folder to
global routing (record of R17, section 7). Up to R17b the
figures of runs that stop before routing are those of the stage's own
repair with placement or global-route parasitics. That figure can be
wrong: R20's global-route repair printed +15.1 ps where a separate
session on its database read -11.5 ps, so R19's +0.2 ps is not to be
trusted either. R20 built commit 5453bea from an empty build folder and
ran its routed ECO and everything after as commit 515a040, whose only
flow changes are the ECO's (``r20_release_11_pass2.rst``). R21 built
commit edacf15 from an empty build folder to global routing, and R21a
repeated its clock tree stage and global routing with the scan order of
commit 1969bcb (record of R20, section 6). R22 built commit f34e887
from an empty build folder to global routing, with the same text as
R21a in every database (record of R20, section 6). Their figures come from a
separate session on each global-routed database with its own
constraints and parasitics. R23 built commit a842ccb from
an empty build folder at 12 threads and signed it off; its views are
release 1.1's and its figures are recorded (``r23_release_11_build.rst``).
R24, the release run of release 1.1 (tag v1.1), built commit ef191fa,
whose RTL, constraints and flow equal a842ccb's, from a clean checkout
with an empty build folder at 12 threads, equal to R23 in every stage,
and signed it off with ``make signoff`` and the release run
(``r24_release_11.rst``). From R25 on, ``clk`` runs at 909 ps, and
the global-routing figures come from ``make path-classes``, with the
slow corner alone and wires from the route guides. R27 and R30 also
went on to GDS and sign-off, and their rows give the sign-off figures;
R30's figures at global routing are in the record of R25 to R31. R29,
the lookahead and fill changes without the multiplier, was stopped in
placement once the multiplier joined them, and decided nothing. R32
built commit 298279b from an empty build folder. R32a and R32b redid its
routed ECO stage and every later one on R32's databases with the flows
of commits ea8880e and 9516864; R32a was stopped inside that stage, and
R32b's views are those of release 1.2. R34 took R33's synthesis
database, whose inputs are the same, and built every later stage at
commit 840335f (flow of abf9a9f); its area includes the 228.9 um^2 of
spare cells. R34b redid global routing and every later stage on R34's
databases with the flow of commit 9759431. R36 made release 1.3.1's
metal-only change on R35's final database (a copy of R35's build
folder) in the flow variant ``eco``; its cells and their area are
release 1.3's. R37 repeated the change in a clean clone of commit
b10d1d5 on another copy of R35's build folder, equal to R36 byte for
byte. R38, the release run of release 1.3.1, built release 1.3's database
and the change from an empty build folder; its figures are those of
the change, and every stage equals R35's and the change R36's. R39
built the layout of commit e95e5e4 from an empty build folder and ran
the sign-off at commit b7af45a, whose stage inputs are the same; its
DRC figure is the sign-off routing check's one corner spacing, and its
detailed router ended with 0 markers. R40 redid the routed ECO
stage of commit a851e28 and the stages after it on a copy of R39's
build folder; a wiring patch of one net removed that corner. R41
built commit a851e28 from an empty build folder, and every stage and
view equals R40's.

Records:

- R01, first synthesis and lane count (``r01_trial_synthesis.rst``)
- R02, trial placement on the designed floorplan (``r02_trial_place.rst``)
- R03, first clock trees, SRAM clocks and scan order (``r03_clock_tree.rst``)
- R04, register copies for the fanout rule (``r04_register_copies.rst``)
- R05, first full pass to GDS and sign-off (``r05_first_full_pass.rst``)
- R06, new supply grid, clock and scan fixes (``r06_supply_grid.rst``)
- R07, full pass of the frozen RTL (``r07_frozen_rtl.rst``)
- R08, closure of the R07 misses (``r08_closure.rst``)
- R09, sign-off from a clean checkout (``r09_clean_checkout.rst``)
- R10, release 1.0 (``r10_release.rst``)
- R11, where two builds diverge (``r11_repeatable_builds.rst``)
- R12, first build of release 1.0.1 from an empty build folder (``r12_release_101_build.rst``)
- R13, second build of release 1.0.1, compared with R12 (``r13_second_build.rst``)
- R14, release 1.0.1 (``r14_release_101.rst``)
- R15 and R16, release 1.1 trials to the clock tree (``r16_release_11_trials.rst``)
- R17, first full pass of the release 1.1 design (``r17_release_11_pass.rst``)
- R20, second full pass of the release 1.1 design (``r20_release_11_pass2.rst``)
- R23, first build of release 1.1, with its views committed (``r23_release_11_build.rst``)
- R24, release 1.1 (``r24_release_11.rst``)
- R25 to R31, release 1.2 trials at 909 ps (``r25_speed_grade_trials.rst``)
- R27 and R30, first full passes at 909 ps (``r27_r30_full_passes.rst``)
- R32, R32a and R32b, first build of release 1.2, with its views committed (``r32_release_12_build.rst``)
- R33, release 1.2 (``r33_release_12.rst``)
- R34 and R34b, first build of release 1.3, with spare cells and its views committed (``r34_release_13_build.rst``)
- R35, release 1.3 (``r35_release_13.rst``)
- R36, first build of release 1.3.1, CONTROL bit 2 on spare cells (``r36_release_131_build.rst``)
- R37, the change repeated and compared with R36 (``r36_release_131_build.rst``, section 6)
- R38, release 1.3.1 (``r38_release_131.rst``)
- R39, first build of release 1.4, the RTL mends, with its views committed; routing open on one corner spacing (``r39_release_14_build.rst``)
- R40, the routed ECO stage with the corner patch on R39's build (``r40_corner_patch.rst``)
- R41, release 1.4's layout from an empty build folder, equal to R40 (``r41_empty_build.rst``)
