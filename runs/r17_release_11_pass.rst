.. =====================================================================
.. r17_release_11_pass.rst  first full pass of the release 1.1 RTL
.. =====================================================================

=============================================
R17 First full pass of the release 1.1 design
=============================================

R17 built the release 1.1 RTL from an empty build folder at 8 threads,
in a checkout of its own, and ran ``make signoff``. The RTL and the flow
up to detailed routing are those of commit 0cf3139: SRAM clock gates,
one transpose buffer, clock gates on six further register groups, the
14 dead registers out of the RTL, clock gate clones of at most 200
flip-flops and leaf clusters of 32. The run was stopped as its ECO stage
began and resumed on commit f75dde2, whose only changes to the flow are
the leakage swaps of the routed ECO (and documents), so that the ECO
stage and everything after it ran as commit f75dde2 runs them.

::

   NUM_CORES=8 make signoff                (commit 0cf3139, to detailed routing)
   NUM_CORES=8 make signoff                (commit f75dde2, from the ECO stage)

1 Synthesis to global routing
=============================

Synthesis gave 77,417 cells, against 91,843 for release 1.0.1 and the
goal of at most 85,000. The floorplan put 48.6% of the frozen core in
cells and SRAMs at the start (49.2% in R16, whose RTL had not yet the
further gates and the dead registers out).

The clock tree stage split the setup gate into 20 clones and each lane
gate and the lane term gate into 4, and added 30 delay buffers and
2,645 hold buffers. Its clock tree, as the stage sees it, had a larger
skew than R16d's, 112 ps at SS:

::

   clk SRAM late               8    393.3    398.2    405.0     11.7
   clk flip-flops late     13367    340.1    387.6    452.5    112.4
   clk segment late          150    383.2    390.4    398.5     15.3

The tree builder hangs every gate on a tree of its own and balances it
against the register tree from its own estimate of the gated subtrees.
The flip-flops of each gate lie within a few ps of each other, but the
gates' means lay between 363 and 422 ps against 389 ps for the ungated
registers (a list of the mean arrival behind each of the 147 gates, read
from this database). Global routing ended with no overflow, repairing
135 setup and 171 hold endpoints to a worst slack of +0.03 ps at SS and
+10.0 ps (its margin) at FF.

2 Clock tree variants on R17's placement
========================================

Two variants repeated only the clock tree stage on R17's placed
database. R17a moves each gated group whose mean lies more than 12 ps
from the ungated registers' with BUFx4 delay buffers or one buffer level
up the tree. R17b also clones gates whose flip-flops span more than
60 um (the bank write data and fill samples under the SRAM row, the
output FIFO entries) and balances in two passes.

.. table:: Clock tree variants on R17's placement (SS unless marked, ps)

   ======  ===================================  =====  =====  ========  =========  ===========
   Run     Change                               Mean   Skew   Skew FF   Hold bufs  Clock bufs
   ======  ===================================  =====  =====  ========  =========  ===========
   R17     as built                             387.6  112.4  68.9      2,645      30 delay
   R17a    balance, one pass                    394.2  62.3   n/m       2,520      44 added
   R17b    span clones, balance in two passes   392.6  57.0   34.8      2,678      81 added
   ======  ===================================  =====  =====  ========  =========  ===========

R17b's global route repaired 119 setup and 173 hold endpoints against
R17's 135 and 171. The hold buffers barely move with the skew: most of
them sit on scan links (803 of 1,621 named hold buffers of R16d end at
a scan input, and 498 more feed another hold buffer), where a link
from one leaf to the next needs about 18 ps of hold slack (8 ps of
uncertainty and the flow's 10 ps margin) against a clock-to-output of
about 25 ps at FF. Commit 8c4f7a2 takes R17b's settings into the flow.
R17c (commit 0fdeb2e) adds 17 ps of hold uncertainty at the first
flip-flop of each chain (section 4) and gave 2,702 hold buffers; its
balance repeated R17b's exactly (81 delay buffers, 19 gates raised).
Neither has yet been through a full pass.

3 Routing and ECO
=================

Detailed routing took 1 h 29 min at 8 threads and a peak of 32.4 GB,
with markers 27,707, 3,523, 2,172, 55, 6, 5, 5 and 0 over its passes.
The routed ECO patched 21 of 29 M3 corner spacings and moved 17 cells
to a slower threshold for hold. Its leakage swaps moved 14,689 of
16,686 SLVT cells to LVT in 272 s:

::

   WMP eco hold: after  hold WNS    -3.9 ps, setup WNS     1.1 ps
   WMP eco hold: after  input scan_in[12]          hold slack    -3.9 ps
   WMP eco leakage: before setup WNS     1.1 ps at SS, hold WNS    -3.9 ps at FF, leakage   2506.3 uW at SS
   WMP eco leakage: after  setup WNS  -413.0 ps at SS, hold WNS    -3.9 ps at FF, leakage   1817.3 uW at SS

The setup WNS that the stage printed after its swaps is not the
layout's. A fresh session on the swapped database with the stage's own
parasitics reads +2.1 ps at SS on the lane path from
``u_phase/column[0]`` to ``u_coef/digit[30]``, as sign-off does. The
stage's timer state after some 16,000 cell replacements with both
corners loaded is therefore not to be trusted, and its swaps were
judged in that state. The Makefile required only the summary line, so
the build went on. This is open: the stage must read its slacks in a
state that agrees with a fresh session, and fail when the setup WNS
after its swaps falls below the margin or below the WNS before them.

4 Sign-off
==========

``make signoff`` ended FAIL in the sign-off run and the metrics check.
The sign-off run passed 27 checks and failed three:

::

   FAIL  slack        36 of 42 items passed
           fail hold/func/FF: -0.003941 ns (at least 0), scan_in[12] to u_filter/g_hlane[0].u_hlane/u_phase/g_term_copy[2].g_row_start.u_copy/q[9]$_DFF_P_/SI; 1 of 27470 endpoints miss
   FAIL  rebuilt      0 of 3 items passed
   FAIL  record
   PASS  goals: power_mw 43.526 (at most 52), synth_cells 77409 (at most 85000)
   SIGNOFF FAIL wmp (not signed off): 27 passed; failed: slack, rebuilt, record

- Hold misses by 3.9 ps at FF (2.3 at SS) on one path, from the input
  ``scan_in[12]`` to the first flip-flop of chain 12. That flip-flop is
  a lane sub-block term copy behind a clone of the term gate, whose
  clock arrives later than the ungated first flip-flops of release
  1.0.1's chains, and the ECO has no cell to swap between the pin and
  the flip-flop.
- ``rebuilt`` compares the committed views of release 1.0.1 with this
  layout's, and ``record`` release 1.0.1's figures with this run's
  (power, cell area, wire length). Both are expected to fail until the
  release run of 1.1 commits its views and records its figures.
- Setup holds at +2.1 ps at SS, inside the limit but short of the 10 ps
  that release 1.1 is to keep. The worst paths run from the lane phase
  to the coefficient digits, between two clones of the lane gate whose
  arrivals differ by about 30 ps (the tree's skew at SS was 113 ps).
- The clock port skew at SS is 44.3 ps against the limit of 50 ps (30.6
  ps in R12), at ``u_vlane/selected[15]``.

The own checks: latency 46 cycles on every sub-block and setup latency
at most 66, netsim-reset 1,430 checks, netsim-scan 16 chains of 13,489
flip-flops, check-pins (335 signal pins and the outline equal to release
1.0.1's) and SLVT 2.5% pass. The fanout check fails on three registers
(``u_refwin`` ``slot_x[5]`` with 31 logical loads and ``slot_x[6]`` with
25, ``u_out`` ``write_ptr[1]`` with 30). Synthesis maps the logic behind
them otherwise than in release 1.0.1, whose same RTL passed. The
``rtl`` check pairs every register: no register is listed under
[[retimed]] any more, and 360 of 42,385 compare points rest on its
random cycles (778 of 48,584 in R14).

5 Power
=======

The sign-off run measures 43.53 mW over the workload's steady state at
TT, against 65.87 mW for release 1.0.1 (R14). ``make power-report``
splits it as below (``runs/r17_power.json``; each class holds its own
cells' leakage apart from the leakage row, which the sign-off run counts
again in its total).

.. table:: Power by class, R14 against R17 (mW)

   =============  =======  =======  =======
   Class          R14      R17      Change
   =============  =======  =======  =======
   Register       12.386   9.278    -3.108
   Clock          7.275    6.933    -0.342
   Combinational  7.236    6.187    -1.048
   SRAM           37.645   20.003   -17.642
   Leakage        1.331    1.124    -0.207
   Total          65.872   43.526   -22.347
   =============  =======  =======  =======

The SRAM clock gates save 17.6 mW. Of the 20.0 mW left in the SRAM
class, 16 mW is the 2 mW at which each SRAM is counted. The transpose buffer falls from 5.45 to 1.56 mW,
the command unit from 0.63 to 0.26 mW and the output unit from 1.26 to
0.94 mW. The clock network gains little, since the clones, delay
buffers and gated subtrees add buffers where the gates remove flip-flop
clock pins. The final netlist holds 1,989 hold buffers (1,960 in R12).

6 Clocks
========

``make clock-report`` on the extracted final database:

::

   Clock sinks at the slow corner, extracted; times in ps
   clk SRAM late               8    346.4    353.0    358.2     11.7
   clk flip-flops late     13367    305.0    352.6    417.7    112.7
   clk segment late          150    342.0    350.5    360.3     18.4
   Clock sinks at the fast corner, extracted; times in ps
   clk flip-flops late     13367    185.1    214.1    256.1     71.0

The mean insertion delay at SS fell from 385 ps (R12) to 353 ps, and the
SRAMs now arrive 2.5 ps after the segment registers (R12: about 45 ps).
The skew rose from 72 to 113 ps, which sets the setup and port skew
figures above.

7 After R17
===========

The misses of R17 got fixes that have been judged only up to global
routing so far:

- Hold at the chain heads: 25 ps of hold uncertainty at the first
  flip-flop of each chain in the flow's own constraints (R17c).
- Fanout: each term of the column word in ``u_refwin`` and each half of
  the output FIFO entries read their own register copy (commits
  a41bda6, 177f8b6). Run R18 took them through synthesis and
  placement: 77,927 cells, and the fanout check passes on the placed
  database, with three ``u_setup`` copies, whose RTL is unchanged, at
  exactly 24 logical loads.
- The leakage ECO reports the worst path of a path search and fails if
  its swaps lower the setup WNS (commit 7e9354d). A rerun of the stage
  on R17's routed database made the same 14,689 swaps and read +1.1 ps
  before and +2.1 ps after them.

Run R19 built commit c1f77fd, which holds all of these and the gated
subtree balance, from an empty build folder to global routing at 8
threads:

::

   clk SRAM late               8    395.5    399.4    404.3      8.8
   clk flip-flops late     13390    368.4    392.0    440.3     71.9
   clk segment late          150    381.0    391.4    401.0     20.0
   (clock tree stage, placement estimate, SS; 72 ps of skew against
   R17's 112 ps, 44 ps at FF against 69 ps)

The clock tree stage added 61 delay buffers, raised 29 gates and 2,919
hold buffers (2,645 in R17). Global routing ended with no overflow and
repaired 95 setup endpoints (135 in R17) to +0.2 ps and 297 hold
endpoints to its 10 ps margin. The fanout check passes on R19's placed
database as on R18's. Whether R19's layout closes hold at the chain
heads and keeps more setup slack after routing is for its full pass to
show.
