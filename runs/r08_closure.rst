.. =====================================================================
.. r08_closure.rst  closure pass of the sign-off misses of R07
.. =====================================================================

=================================
R08 Closure of the R07 misses
=================================

R07 ended SIGNOFF OPEN with hold, clock-pin slew, one routing marker
and the ``rtl`` check open, and the own fanout check failing. R08 is a
full pass with a fix for each, made at the stage that caused the miss.
Trials on R07's databases decided the ECO method and are recorded in
section 6.

1 Fanout
========

The fanout check counts a scan SI pin as a load. ``slot_x[4]`` drove 24
loads on the placed database of R07, and its scan link made 25 once the
chains were stitched in the clock tree stage. Timing repair had cloned
nothing (0 cloned gates in every repair table of R07), so the R07 record
was wrong on the cause.

A first synthesis of the new RTL with one more copy of ``slot_x`` (run
R08a, stopped after the clock tree) made it worse:

.. code-block:: text

   check_metrics: fanout       27     18  wmp_refwin    no reset  u_filter/u_refwin/slot_x\[5\]$_DFFE_PP_/QN
   check_metrics: fanout       25      3  wmp_copy_reg  no reset  u_seq/g_sign_copy\[6\].u_col_y_sign/q$_DFFE_PP_/QN

The divider that synthesis builds for ``x / 6`` loads one input bit with
27 gates, however many copies feed it. The column word is now
``(x * 43) >> 8``, which equals ``x / 6`` for every 7-bit x (checked
exhaustively) and is built from four shifted adds. The sign copies of
the cross spans gated four bits each, and in the sign extension every
adder bit reads the sign, so the copies there now gate two bits each
(20 copies in place of 16). Both are in the block specification,
section 5.2. On R08's clock-tree database no register but the waived
synchronizer drives more than 24 loads, and three drive exactly 24.

2 Register names through synthesis
==================================

The carry-save rows are arrays written in one loop. Yosys turned each
level into a memory, widened it by a factor of two and mapped it to one
vector, so that ``row[1][19]`` came out as ``row[0][43]``:

.. code-block:: text

   Widening base width of memory g_level[7].row in module wmp_vlane by factor 2.
   only in the final netlist: u_filter.g_vlane[0].u_vlane.g_level[7].row[0][43]

``flow/synth_canonicalize.tcl`` now maps every register array (a memory
with a write port) to flip-flops before the memory passes of synthesis.
ROMs are left to synthesis. All 44 registers of ``g_level[7]`` in the
vertical lane now carry their RTL names, ``row[0][2]`` to ``row[1][23]``.

3 Clock tree
============

The 84 ps clock-pin slew of R07 sat on registers that the tree builder
had hung on a trunk net (``clknet_4_5_0``), beside four leaf buffers
and three SRAM clock buffers, 47 um from its driver. The same registers
arrived 20 to 40 ps before the leaves and set the low end of the skew.
``flow/post_cts.tcl`` now gives every register on a net that also
drives a clock buffer, and every register more than 30 um from its leaf
buffer, a BUFx4 of its own, in both clocks. In R08 this took four
``clk`` groups (5 registers) and four ``ring_clk`` groups.

``make clock-report`` gives the arrivals at the flip-flops, at the
clock-tree stage with placement parasitics (clock wires on M5) and on
the final database with its extracted parasitics:

===================================== ========== ==========
Figure                                R07        R08
===================================== ========== ==========
clk skew at SS, clock-tree stage (ps) 92.9       71.8
clk skew at FF, clock-tree stage (ps) 60.5       46.3
clk skew at SS, final (ps)            97.3       72.0
clk skew at FF, final (ps)            62.1       48.0
clk latest arrival at SS, final (ps)  398.3      436.1
ring_clk skew at SS, final (ps)       61.2       99.0
Hold buffers of the tree stage        2,761      2,713
===================================== ========== ==========

In R07 the earliest ``clk`` sinks were ``bank_data[184]``,
``row_select[43]`` and ``bank_data[218]`` on trunk nets, and they set
the skew. In R08 the earliest are ordinary leaves (output FIFO entries
at FF, phase copies of a horizontal lane at SS), and the latest are
pending phase registers of horizontal lane 0 and a bank enable of the
reference window, behind their own sink buffers. The ``ring_clk`` skew
grew, because the far input registers of the ring (``in_data[3]`` to
``in_data[5]``) now hang behind a sink buffer. At 100 MHz it costs no
slack. The sign-off port skew rose from 45 to 83 ps for the same
reason, on ``in_data[3]`` (traced in the record of R09).

4 Routing marker
================

The M3 Corner_Spacing marker of R07 is already in the router's own
output, 5_2_route.odb, and no later stage touches it. The router closes
such a corner between the diagonal VIA23 enclosures of two nets (18 nm
across, under 20 nm apart) by lengthening the lower enclosure by 9 nm,
and did so about 4,400 times in R07. At this one pair it left the patch
out and also left the marker out of its report, whose tables never list
the rule. ``flow/check_route.tcl`` runs the router's check on the
routed database in strips of 40 um, and the ECO stage adds the same
patch where the check finds this pattern.

5 Hold
======

On R07's final database, the ECO stage's own view (extracted by the
flow, SDC read after the parasitics) gave the sign-off figures within
0.2 ps:

==================================== ============ ===========
Figure                               ECO stage    Sign-off
==================================== ============ ===========
Hold WNS, FF (ps)                    -0.9         -1.1
Setup WNS, SS (ps)                   +18.6        +18.6
Endpoints under 2 / 5 / 10 ps hold   1 / 10 / 97  --
==================================== ============ ===========

The 11 ps that R07 lost came from the global-route parasitics and the
mean clock arrival of the placed tree, both of which the flow's hold
repair used. The ECO stage repairs to a 5 ps margin on the extracted
view, 25 times the difference measured above.

6 Trials on R07's databases
===========================

The first ECO inserted hold buffers (7 on R07), routed them
incrementally and ran the detailed router on the routed database. The
router routed every net again over the old wires:

.. code-block:: text

   [INFO DRT-0184] Done with 393479 vertical wires in 9 frboxes and 282799 horizontal wires in 6 frboxes.
       Completing 30% with 1029507 violations.

It was stopped at 36 GB. Detailed routing in this OpenROAD does not
route a changed net alone, so the ECO stage changes no wire. Hold is
repaired by moving cells on the failing paths from SLVT to LVT or from
LVT to RVT, whose layouts differ only in the threshold implant layers,
as long as the swap raises the endpoint's hold slack and leaves every
path through the cell at least 1 ps above the block's setup WNS. On
R07's routed database this took hold from -0.9 to +2.2 ps with ten
swaps, setup unchanged at +18.6 ps. The remaining path,
``fill_data[11]``, has one cell, its input buffer, which ends at RVT.

The router check over the whole die at once was killed at 23 GB. In
strips of 40 um it took 7 minutes and 38.6 GB on R07's database and
found 933 markers, 49 of them corner spacings, most of them false at
the checker's own tile edges. Only corners of the pattern above are
patched, which adds metal where the router adds it itself.

7 Flow
======

The RTL of commit 97e728e went through ``make drt`` and ``make gds`` at
8 threads. Detailed routing ended without a marker after eight passes
(about 95 minutes, 36 GB). The first pass to detailed routing was lost
when an edit of the interface specification outside its pin order
changed the floorplan stage's hash, so that the next ``make`` removed
the routed database. The floorplan stage now hashes only the pin order
section, and synthesis only the source list of design.json. The repeat
gave the same clock tree and global route to the last figure.

The ECO stage found 66 M3 corner spacings in the router check and
patched 56 of the pattern above. Hold was +3.2 ps on the extracted view
before repair, on four endpoints under the 5 ps margin. Two threshold
swaps mended two of them. The other two had no cell left that a swap
could slow without costing setup, and hold stayed at +3.2 ps on
``scan_in[9]``, with setup unchanged at +24.4 ps. No other input port
lies within the margin (``scan_in[8]`` +5.8 ps, ``fill_data[50]``
+6.7 ps). Sign-off orders the endpoints differently: its worst hold,
+3.7 ps at FF, is the scan link from ``u_setup/round_low[30]`` to
``u_out/g_entry[28].stored[2]``, and ``scan_in[9]`` follows at +3.9 ps.

In the first sign-off run the ECO had written the database after
extraction, which drops the router's patches from the wires in memory.
The run failed drc and lvs with 23,594 V1 enclosure and 1,864 M3
corner markers, and the routing check listed thousands more. The stage
now writes the database before extraction and applies the swaps in a
session of its own.

8 Sign-off
==========

``signoff run signoff/wmp.toml -j 8 --record`` on the final layout
ended SIGNOFF PASS, with 29 checks passed and none open, in 23 minutes
(``r08_signoff_excerpt.txt``). A run before it, on the same layout with
the pending rows of R07 still listed and the [[retimed]] names written
as escaped patterns, failed only on those rows and on the names.

================================ =========================== ==========================
Check                            R07                         R08
================================ =========================== ==========================
slack, setup SS                  +18.6 ps                    +24.4 ps
slack, hold FF                   -1.1 ps                     +3.7 ps
clocks, clock-pin slew TT        84.1 ps on 3 pins           37.3 ps at most
routing                          1 Corner_Spacing on M3      pass
rtl                              220 registers differ        pass, 14 removed registers under [[retimed]]
drc, lvs                         pass                        pass
ir                               0.74%                       0.68% (4.8 mV) VSS, 0.65% VDD
clock skew, port skew            89 ps, 45 ps                94 ps, 83 ps
coverage, lines and branches     98.1%, 96.5%                98.9%, 98.0%
power                            65.9 mW                     65.9 mW
================================ =========================== ==========================

The ``rtl`` check pairs every register of the final netlist with the
RTL now that the carry-save rows keep their names. Its remaining
differences came through 14 RTL registers that synthesis removes: the
two lowest carry-save bits of level 7 in each lane and one bit of level
3, which are constant, and low bits in the setup and sequencer units
that no compare or table reads. They stand under [[retimed]] in
signoff/wmp.toml, and what they feed rests on the check's random
cycles. The check notes that five sign-extension bits of the vertical
lane behind them never changed in its random cycles.

The own checks on the routed database, each with ``make``:

================== ================================================== ======
Check              Result                                             Status
================== ================================================== ======
latency            filter 46 cycles on every sub-block, setup <= 66    pass
metrics, fanout    0 over 24 loads (one control register waived)       pass
metrics, SLVT      24.5% of cells                                      pass
utilization        54.7% of the core in cells and SRAMs                info
netsim-reset       1,430 checks, no control output unknown             pass
netsim-scan        16 chains, 15,545 flip-flops, three patterns        pass
================== ================================================== ======

.. image:: img/routed.png

The picture is the routing view of the final report, scaled down.
