.. =====================================================================
.. r03_clock_tree.rst  first clock trees, SRAM clocks and scan order
.. =====================================================================

==================================================
R03 First clock trees, SRAM clocks and scan order
==================================================

1 Runs
======

Two clock-tree runs were made on the placed trial netlist (RTL of commit
8320c24, 80,401 cells at placement), both at 8 threads. ``flow/clock_report.tcl``
measured the insertion delay at each corner with only that corner's
Liberty loaded, and a timing report with both corners loaded gave the
worst paths. Parasitics are placement estimates, with clock wires on M5.

R03a used the flow of commit 3eef179. The scan chains were stitched
before the tree in 6 um columns, the SRAM clock pins were hung directly
on the nearest leaf net after the tree, and the hold margin was 20 ps.

R03b used the flow of commit 7745ed8. Each SRAM got a BUFx12 of its
own, driven from the net that feeds the nearest leaf buffer. The chains
were stitched after the tree, taking the flip-flops of one leaf net in
turn, and the hold margin was 10 ps.

2 Figures
=========

The table compares the two runs after the post-tree repair.

========================================= ========== ==========
Figure                                    R03a       R03b
========================================= ========== ==========
Hold endpoints before repair              10,689     1,353
Hold buffers inserted                     11,105     2,293
Cells after the tree (taps included)      94,047     83,963
Setup WNS, slow corner (ps)               +1.7       +1.0
Hold WNS, fast corner (ps)                -39.6      -1.3
SRAM clock arrival, slow, mean (ps)       446.8      431.5
SRAM clock skew among the SRAMs (ps)      55.2       11.0
Flip-flop clock arrival, slow, mean (ps)  384.3      386.8
Flip-flop skew, slow (ps)                 67.3       52.5
``ring_clk`` skew, slow (ps)              37.4       37.4
========================================= ========== ==========

In R03a the leaf buffer that took three SRAM clock pins drove 94 fF, and
the SRAM clock pins saw a 111 ps slew at the fast corner. The worst hold
path ran from an address register into an SRAM, whose Liberty asks for
50 ps of hold, against a clock that arrived 35 ps late::

   clkbuf_leaf_75_clk_regs/Y      93.9 fF  48.2 ps  246.6
   .../u_sram/u_ram/clk                   111.3 ps  293.8
   library hold time                         50.0   328.1
   slack (VIOLATED)                                 -39.6

Nearly every scan link between two flip-flops on different leaves needed
a buffer at the 20 ps margin.

3 Result
========

R03b removed 8,800 hold buffers and left hold at -1.3 ps before global
routing, where the flow repairs again with routed parasitics. The SRAMs
are clocked 45 ps after the mean flip-flop at the slow corner, because
each SRAM buffer drives a 25 fF pin over about 20 um of wire. That
costs hold at the SRAM inputs, where the repair added buffers, and setup
on the SRAM read path, which kept a positive slack. The ``ring_clk`` tree was the same in both
runs, since its 129 sinks already fell into clusters within 20 um.
