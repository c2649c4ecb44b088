.. =====================================================================
.. r16_release_11_trials.rst  trial runs of release 1.1 to the clock tree
.. =====================================================================

==================================================
R15 and R16 Release 1.1 trials up to the clock tree
==================================================

Runs R15 and R16 took the first changes of release 1.1 through
synthesis, placement and the clock tree, each in a build folder of its
own, and the variants R16a to R16f repeated only the clock tree stage on
a placed database, with ``make clock-report`` on the result. Clock
figures are the slow corner's late arrivals at the register clock pins
with placement parasitics and clock wires on M5, as the clock tree
stage sees them. The reference is R12's clock tree database (release
1.0.1), read by the same report.

1 SRAM clock gates (R15)
========================

R15 synthesized commit 26a49ce, the RTL of release 1.0.1 with a clock
gate on each SRAM clock, and built its clock tree with the gates fed one
buffer level above the leaf nearest each SRAM clock pin. Synthesis gave
91,859 cells, 16 more than R12 (eight gates and their enable wiring).
The SRAMs moved from 45 ps after the segment registers, which their
read data reaches, to 7 ps after them.

::

   clk SRAM late               8    415.4    425.7    432.5     17.1
   clk flip-flops late     15423    395.4    420.3    451.2     55.7
   clk segment late          150    415.3    418.4    421.9      6.6

2 One transpose buffer (R16)
============================

R16 synthesized commit 9039436, which adds the single transpose buffer
with 60 gated groups. Synthesis gave 79,956 cells against 91,859, and
the floorplan put 49.2% of the frozen core in cells and SRAMs at the
start, against 54.7% for release 1.0.1.

3 Clock tree variants
=====================

The tree builder hangs every clock gate on a tree of its own and pads
the register tree with delay buffers to match the deepest gated
subtree, which R16's setup gate (3,362 flip-flops) and lane gates (600
to 800) set. R16a splits each gate of more than 200 flip-flops into
clones by region before the tree is built, which took 64 ps off the
mean arrival. R16b (clones of at most 100) gave more hold buffers,
R16c (the tree builder's level balance option) gave the same tree as
R16a, and R16d (R16a with leaf clusters of 32 flip-flops within 25 um
in place of 24 within 20 um) the fewest hold buffers.

.. table:: Clock tree variants on R16's placement (SS, ps)

   ======  ==============================  =====  ===========  ======  =========  ==========
   Run     Change                          Mean   Skew         SRAMs   Segment    Hold bufs
   ======  ==============================  =====  ===========  ======  =========  ==========
   R12     release 1.0.1                   419.8  71.8         472.4   426.9      2,713
   R15     SRAM gates                      420.3  55.7         425.7   418.4      2,372
   R16     one transpose buffer            436.5  75.5         455.4   445.3      2,456
   R16a    clones of at most 200           372.0  70.7         376.2   366.2      2,192
   R16b    clones of at most 100           367.0  73.6         377.1   367.0      2,403
   R16c    R16a, level balance option      372.0  70.7         376.2   366.2      2,192
   R16d    R16a, clusters of 32 in 25 um   371.5  66.2         376.5   368.0      2,044
   ======  ==============================  =====  ===========  ======  =========  ==========

Commit 3239d33 takes R16d's settings into the flow.
