.. =====================================================================
.. r20_release_11_pass2.rst  second full pass of the release 1.1 design
.. =====================================================================

==============================================
R20 Second full pass of the release 1.1 design
==============================================

R20 built commit 5453bea from an empty build folder at 8 threads, in a
checkout of its own, and ran ``make signoff``. It holds everything of
R19 (commit c1f77fd) and one more setting: the repairs of the clock
tree and global routing stages aim at 15 ps of setup slack. While
detailed routing ran, commits e8755bb and 515a040 added a setup step to
the routed ECO, and the checkout was brought to commit 515a040 before
the ECO stage began. The stages before it have the same inputs in both
commits, so the whole build is that of commit 515a040.

::

   NUM_CORES=8 make signoff                (commit 5453bea; 515a040 from the ECO stage)

1 Clock tree and global routing
===============================

Synthesis gave 77,919 cells (goal 85,000), and the floorplan put 48.7%
of the frozen core in cells and SRAMs at the start. The clock tree
stage split the three lane gates into four clones each and the term
gate into three, added 61 delay buffers, raised 29 gates and inserted
2,920 hold buffers. Global routing ended with no overflow and added 269
hold buffers.

The setup margin of 15 ps did not carry through global routing. The
stage's repair printed a worst slack of +15.1 ps, but a separate
session on its database with the same parasitics reads -11.5 ps at SS:

::

   Startpoint: u_filter/g_vlane[0].u_vlane/u_phase/column[1]$_DFF_P_
   Endpoint: u_filter/g_vlane[0].u_vlane/u_coef/digit[39]$_DFF_P_
     404.6  clock network delay (propagated)
     117  101.4  68.6  41.8  988.5 ^ u_coef/place3606/Y (BUFx24_ASAP7_75t_L)
       3    2.5  86.6 113.9 1102.4 ^ u_coef/_1249_/Y (XNOR2x1_ASAP7_75t_SL)
     352.9  clock network delay (propagated)
     -11.5  slack (VIOLATED)

The path runs from the phase unit of the vertical lane through a
select buffer with 117 loads to a coefficient digit, and its capture
clock arrives 52 ps before its launch clock, since the two registers sit
behind different clones of the lane gate. The five LVT and RVT cells on
such paths (among them that BUFx24) were left at their threshold by the
stage's repair. Moving them to SLVT in that session took the worst slack
from -11.5 to +15.0 ps, with hold unchanged at +9.8 ps. The routed ECO
now does the same with extracted parasitics (section 9.3 of the
specification).

2 Routing and ECO
=================

Detailed routing took 1 h 53 min at 8 threads and a peak of 32.1 GB,
with markers 27,443, 3,213, 2,173, 86, 22, 22 and 0 over its passes.
The routed ECO patched 23 of 33 M3 corner spacings. Its new setup step
found the routed layout at -16.1 ps at SS and took it to +14.0 ps with
nine swaps, hold stayed at +0.2 ps at FF, and no cell was left to swap
on the 15 endpoints under the 5 ps hold margin:

::

   WMP eco hold: before hold WNS     0.2 ps, setup WNS   -16.1 ps
   WMP eco setup: round 0, 15 endpoints under 15 ps at SS, 7 swaps
   WMP eco setup: round 1, 2 endpoints under 15 ps at SS, 2 swaps
   WMP eco setup: 9 swaps to a faster threshold voltage
   WMP eco hold: setup  hold WNS     0.2 ps, setup WNS    14.0 ps
   WMP eco leakage: 15653 of 16986 SLVT cells swapped to LVT, leakage 2527.1 -> 1792.0 uW at SS, 198 s

3 Sign-off
==========

``make signoff`` ended FAIL in the sign-off run and the metrics check
(``runs/r20_signoff_excerpt.txt``). The sign-off run passed 26 checks:

::

   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 19 pins over; worst u_filter/g_hlane[0].u_hlane/u_coef/_2049_/B 0.3306 ns (at most 0.32)
   FAIL  slack        42 of 43 items passed
           fail pending/hold/*: nothing fails under the pending row wmp:slack:hold/*: remove the row
   PASS  goals        power_mw 43.776 (at most 52), synth_cells 77919 (at most 85000)
   SIGNOFF FAIL wmp (not signed off): 26 passed; failed: slack, electrical; open: rebuilt, record

- Hold is met: +0.2 ps at FF and +6.7 ps at SS, against -3.9 ps at
  ``scan_in[12]`` in R17. The chain heads hold. The pending row for
  hold is to go.
- Setup is +15.1 ps at SS (R17: +2.1 ps), above the 10 ps that release
  1.1 keeps.
- Slew misses its limit of 320 ps on one net: the coefficient select of
  the first horizontal lane, 106 loads behind one BUFx10, at 331 ps at
  SS and 346 ps at FF. Global routing estimated 283 ps there, and
  moving the driver to SLVT gains only 2.5 ps, since the wire sets the
  slew.
- The clock port skew at SS is 40.0 ps (limit 50), the clock-pin slew
  49.8 ps at TT (limit 60), and the static drop 0.68% (4.7 mV).
- ``rebuilt`` and ``record`` compare with release 1.0.1's views and
  figures, as expected before the release run of 1.1.

Of the own checks, latency (46 cycles on every sub-block, setup at most
66), netsim-reset (1,430 checks), netsim-scan (16 chains of 13,512
flip-flops), check-pins and SLVT (1.6%) pass. The fanout check fails on
three ``u_setup`` registers with 25 logical loads each:

::

   check_metrics: fanout       25      3  wmp_copy_reg         no reset     u_setup/g_a01_copy\[1\].u_a01_bx/q\[4\]$_DFFE_PP_/QN
   check_metrics: fanout       25      3  wmp_copy_reg         no reset     u_setup/g_low_sign\[1\].u_low_sign/q$_DFFE_PP_/QN
   check_metrics: fanout       25      3  wmp_copy_reg         no reset     u_setup/g_low_sign\[2\].u_low_sign/q$_DFFE_PP_/QN

These are the three copies that stood at exactly 24 on the placed
databases of R18 and R19, before the scan chains were stitched. Each
drives 22 or 23 gates of the sum logic, its own load multiplexer and
the scan input of the next flip-flop in its chain.

4 Power
=======

The sign-off run measures 43.78 mW over the workload at TT, against
65.87 mW for release 1.0.1 (R14) and the goal of 52.0 mW
(``runs/r20_power_report.txt``, ``runs/r20_power.json``).

.. table:: Power by class, R14 against R20 (mW)

   =============  =======  =======  =======
   Class          R14      R20      Change
   =============  =======  =======  =======
   Register       12.386   9.315    -3.071
   Clock          7.275    6.981    -0.294
   Combinational  7.236    6.358    -0.878
   SRAM           37.645   20.003   -17.641
   Leakage        1.331    1.119    -0.212
   Total          65.872   43.776   -22.097
   =============  =======  =======  =======

The final database holds 2,416 hold buffers (1,960 in R12), 1,403 of
them, at the clock tree stage, on 1,029 scan links between flip-flops
of different leaf nets, 434 on input ports and 297 on functional paths.
No scan link within one leaf net needed one.

5 Clocks
========

``make clock-report`` on the extracted final database:

::

   Clock sinks at the slow corner, extracted; times in ps
   clk SRAM late               8    346.7    354.8    361.8     15.2
   clk flip-flops late     13390    329.0    355.2    396.9     67.9
   clk segment late          150    339.6    355.7    371.1     31.5
   Clock sinks at the fast corner, extracted; times in ps
   clk flip-flops late     13390    196.8    217.1    239.5     42.7

Against R17, the skew at SS fell from 113 to 68 ps at about the same
insertion delay (355 against 353 ps), and the SRAMs arrive with the
segment registers. The targets of 300 ps of insertion, 50 ps of skew
and 1,000 hold buffers are not reached.

6 After R20: runs R21 and R21a
==============================

Two fixes followed, and run R21 built them (commit edacf15, which holds
commit 2eb4cb3) from an empty build folder to global routing at 8
threads:

- Global routing repairs slew to 20% under the limits (commit 2eb4cb3).
  On R20's global-routed database, repair_design with that margin
  buffers six nets with ten buffers and takes the lane's select net
  from 283 to 116 ps. In R21 the stage buffered 13 nets with 26
  buffers, and a separate session on its database finds no pin over
  its slew limit.
- The copies of A[0][1] for the B sums load A[0][1]'s next value on
  every edge and need no load multiplexer, and low_pass has eight sign
  copies of two bits each (commit edacf15). The unit benches and the
  sign-off checks lock, design, bench, mutants and coverage pass on
  it. On R21's database after the clock tree, with the chains
  stitched, the fanout check finds no register over 24 (the largest
  besides the waived synchronizer is ``u_align`` ``segment[59]`` at 24).

A separate session on R21's global-routed database reads +15.9 ps of
setup slack at SS, on a lane path from ``u_phase/column[2]`` to
``u_coef/digit[42]``, and no slew miss. Global routing ended with no
overflow. The clock tree stage inserted 2,573 hold buffers and global
routing 194.

Run R21a repeated the clock tree stage and global routing on R21's
placed database with the scan chains ordered by clock arrival within
each 20 um column (commit 1969bcb, section 9.4 of the specification).

.. table:: Scan order by clock arrival, R21 against R21a

   ==========================================  ========  ========
   Figure                                      R21       R21a
   ==========================================  ========  ========
   Hold buffers inserted at the clock tree     2,573     2,261
   Hold buffers inserted at global routing     194       179
   Scan links between leaves with a buffer     1,056     829
   Hold buffers on those links                 1,360     1,039
   Global route wire length (um)               586,990   587,870
   Setup WNS at SS, global route (ps)          +15.9     +15.1
   Global route overflow                       0         0
   ==========================================  ========  ========

The link and buffer counts are read from each global-routed database.
A link between leaves still takes a buffer where the two leaves' mean
arrivals lie within a few ps, since the last flip-flop of one leaf and
the first of the next need not be its leaf's latest and earliest. None
of R21 and R21a has been through detailed routing, and the next full
pass is to show whether slew, fanout and the hold buffer count hold
after routing.

Run R22 built the head of that time (commit f34e887, which adds only
the floorplan check's figure and documents to commit 1969bcb) from an
empty build folder to global routing at 8 threads. Its databases up to
the clock tree are byte-equal to R21's and R21a's, and it inserted the
same 2,261 and 179 hold buffers. Its global-routed database has the
same DEF and object list as R21a's, but other bytes, as in one of the
global-route runs of R11 (``scripts/compare_builds.py``: ``same
text``).
