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

``make clock-report`` gives the arrivals at the clock-tree stage
(placement parasitics, clock wires on M5):

=================================== ========== ==========
Figure                              R07        R08
=================================== ========== ==========
clk flip-flops, skew at SS (ps)     92.9       71.8
clk flip-flops, skew at FF (ps)     60.5       46.3
clk flip-flops, latest at SS (ps)   432.2      470.5
Hold buffers of the tree stage      2,761      2,713
=================================== ========== ==========

In R07 the earliest sinks were ``bank_data[184]``, ``row_select[43]``
and ``bank_data[218]`` on trunk nets. In R08 the earliest are
carry-save rows of a horizontal lane at SS and output FIFO entries at
FF, all on ordinary leaves.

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
