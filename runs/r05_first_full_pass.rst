.. =====================================================================
.. r05_first_full_pass.rst  first full pass to GDS and sign-off
.. =====================================================================

=======================================
R05 First full pass to GDS and sign-off
=======================================

1 Run
=====

``make gds`` at 8 threads took the RTL of commit 73391a8 (register copies
of R04) through synthesis, floorplan, placement, the clock tree of R03b,
global and detailed routing, fillers, the final report and GDS, with
the flow of commit 0016d33. Synthesis to the end of global routing took
35 minutes and detailed routing 70. The router ended clean after seven
iterations, so the marker ECO (``flow/eco_route.tcl``) found nothing to
reroute.

``signoff run signoff/wmp.toml -j 8`` then ran every check (R05a, 17
minutes), and was repeated with ``--record`` to write ``runs/signoff.csv``.

An ECO script on the detailed-routed database (R05b) then buffered the
16 ``scan_out`` ports, moved 45 clock sinks that lay more than 25 um
from their leaf buffer onto 15 new buffers, and repaired hold with
extracted parasitics (8 buffers). It removed the wires of the 157
changed nets and called the detailed router, which routed the whole
block again instead of those nets: 1,573,350 markers at 60% of its
first pass and 35 GB after 8 minutes. The run was stopped, the script
was dropped, and the layout of R05a stands.

.. image:: img/routed.png

The picture is the routing view of the final report (``final_routing``),
scaled down. The SRAM row with its three routing channels lies along
the north edge, and the pins of the three wide streams along the south
edge.

2 Flow figures
==============

The table gives the figures of the flow's own reports at each stage.

=============================== ============ ============
Figure                          Global route Final
=============================== ============ ============
Setup WNS, slow corner (ps)     +0.9         +8.9 (sign-off)
Hold WNS, fast corner (ps)      +10.0        -4.9 (sign-off)
Hold buffers                    2,241 + 126  --
Overflow                        0            --
Router markers                  --           0
Standard cells placed           86,346       86,481
Utilization                     --           54.9%
Wire length (um)                --           477,581
=============================== ============ ============

Global routing used 17.5% of the M2 to M7 resources, with M2 at 40.5%
and M7 at 0.01%, so the core has routing to spare.

3 Sign-off (R05a)
=================

The verdict was SIGNOFF FAIL with 19 checks passed. The failed checks
are listed below with the figures that the run gave. The run with
``--record`` followed with the reserved fill bits listed as unread
inputs, so ``structure`` passed too (20 checks). Its check lines are in
``r05_signoff_excerpt.txt``.

============ ==========================================================
Check        Result
============ ==========================================================
slack        hold at FF -4.9 ps, 2 of 27,332 endpoints, an SRAM write
             data pin in each mode; setup +8.9 ps at SS
clocks       clock-pin slew 67.5 ps at TT, limit 60, on 6 ``ring_clk``
             pins by the west edge (``u_ring_reset``, ``u_ring/in_data``)
electrical   15 ``scan_out`` ports driven straight from a flip-flop that
             also drives logic
structure    ``fill_data[127:122]`` unread (reserved bits, now listed)
routing      one VDD to VSS short on M8 at (15.240, 5.670) um
lvs          the same short
drc          2,370 V8 spacing, 18 M8 length and 10 M8 spacing markers,
             all in the supply via arrays
ir           10.3% on VDD (71.8 mV at an SRAM), 9.7% on VSS, limit 2%
rtl          1,061 of 14,059 registers unmatched or different from the
             RTL (960 transpose entries, the setup operand copies, and
             10 carry-save bits of the last adder level in each lane)
record       no row for the run in ``runs/signoff.csv`` yet
============ ==========================================================

The bench, gate-level simulation of the synthesized and final
netlists, equivalence of the final and synthesized netlists, crossings,
coverage (97.9% of lines, 96.3% of branches), mutants (100%, control
85%), power (63.1 mW over the workload's steady state, 38.7 mW of it
in the SRAMs), placement, macros, grid, constraints, exceptions and the
throughput goal (64 cycles a sub-block) passed. Port skew was 26 ps and
clock skew 54 ps.

4 Causes
========

The hold misses are SRAM inputs, whose Liberty asks for 50 ps of hold,
left 5 ps short because the flow repairs hold with placement and global
route parasitics. The ``ring_clk`` flip-flops by the west pins hang on
leaves up to 60 um away. The ``scan_out`` ports were tied low until the
chains were stitched, so they never got the output buffer that the flow
gives every other port. These three belong in the flow itself: a buffer
for each ``scan_out`` in the stitch script, smaller ``ring_clk``
clusters or a buffer by the pins, and a larger hold margin at the SRAM
inputs.

The supply misses come from the grid of ``flow/pdn.tcl``. The M8 mesh is
a grid of its own, so the M2 to M9 stacks of the core grid do not see
its straps, and one stack lands its M8 cut inside a strap of the other
supply. The cut pitch of 0.114 um in the M8 to M9 arrays is below the
deck's V8 spacing. The drop comes from 1.6 um straps every 16 um for
each supply on M8 and M9, fed at bumps 50 um apart: the worst cell sees
7.6% and the outer SRAMs 10%. Meeting 2% needs straps several times
wider or denser. Each of these needs a new floorplan, so they stay open
for the next full run.

``make views`` then wrote the hand-off views of this layout in about two
minutes: the GDS, the abstract LEF, ``wmp_slow.lib`` and ``wmp_fast.lib``
(each from a session with its corner alone), the netlist, the SPEF and
both SDC files.

5 Own checks on the routed netlist
==================================

The project's own checks ran on ``6_final.v`` and ``6_final.odb`` of R05a.

=============================== ========================= ========
Check                           Result                    Verdict
=============================== ========================= ========
Filter latency (``make latency``) 46 cycles on each of 6   pass
                                sub-blocks, limit 48
Setup latency                   at most 66 cycles, limit 96 pass
Four-state reset simulation     1,430 checks, control     pass
(``make netsim-reset``)         outputs known from edge 3
Scan shift (``make netsim-scan``) 16 chains, 13,377        pass
                                flip-flops, zeros, ones
                                and alternating bits
Fanout (``make metrics``)       305 registers over 24     fail
                                logical loads, largest 706
SLVT share                      27.7% of 86,481 cells     pass
                                by count, limit 35%
Utilization                     (12,608 + 5,618) / 33,352 info
                                um2 = 54.6%
=============================== ========================= ========

Each of these checks was seen to fail on a bad input: ``make netsim-bad``
(resets never asserted, a wrong chain length, an unparsable chain line,
a missing chain table, a cut scan link), ``make metrics-bad`` (fanout
limits of 4 and a buffered register of 30 loads, SLVT limit 5%,
utilization 0.20, a missing database, latency limits of 40 and 50), and
``make unit-bad`` (a corrupted expected vector for each bench with
vectors).

``flow/clock_report.tcl`` on the extracted database gave the insertion
delays below (ps).

=========================== ===== ===== ===== =====
Sinks                       min   mean  max   skew
=========================== ===== ===== ===== =====
``clk`` flip-flops, SS      320.6 348.3 379.7 59.1
``clk`` SRAMs, SS           379.6 390.9 399.1 19.6
``ring_clk`` flip-flops, SS 144.8 150.9 168.9 24.1
``clk`` flip-flops, FF      192.8 210.8 231.4 38.6
``clk`` SRAMs, FF           233.0 241.9 248.8 15.7
``ring_clk`` flip-flops, FF 88.9  94.8  109.9 21.0
=========================== ===== ===== ===== =====
