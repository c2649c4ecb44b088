.. =====================================================================
.. r07_frozen_rtl.rst  full pass of the frozen RTL
.. =====================================================================

=================================
R07 Full pass of the frozen RTL
=================================

1 RTL
=====

The fanout check of R05a found 305 registers over 24 loads counted
through inverters and buffers. The RTL of commit f3d65ad answers it.

- The output FIFO is read through a one-hot pointer in four copies and
  an AND-OR select, in place of the binary read pointers (706 loads).
- The phase units read their coefficient tables from the accumulator's
  next value, and apply constant factors as shifted copies.
- The setup multipliers are built from tiles of at most 5 x 4 bits with
  their own operand copies. The Div_Lut index is registered as two
  one-hot halves, so that no bit drives more than 17 table selects.
- Resets, selects, counts and positions in the sequencer, reference
  window, ring and command unit got copies where they drove more than
  24 loads, and copy registers loaded every cycle lost their load
  multiplexer (3,664 cells fewer).
- The transpose entries and the alignment segment register are written
  under one name, so that synthesis names their flip-flops after the
  RTL.

Cycle behaviour at the ports is unchanged: the latency bench on the
RTL gives a filter latency of 46 cycles on every sub-block and a setup
latency of at most 66 cycles, as before. A new case (``solver``, in
``test=review``) runs every reachable determinant length and the
rounding cases next to a half, and catches the two mutants that the
first draw of the new RTL let through.

===================================== ========== ==========
Figure                                R05 RTL    R07 RTL
===================================== ========== ==========
Cells after synthesis                 85,561     91,532
Flip-flops                            13,395     15,572
Registers over 24 loads (placed)      305        0 (1 waived)
Placed setup WNS, slow corner (ps)    +26.0      +22.7
===================================== ========== ==========

The one waived register is the ring-domain synchronizer of the core's
reset release (69 loads), a control register. A copy would need a
second synchronizer or a cycle more.

2 Floorplan
===========

The floorplan script sizes the core from the scan-inserted cell area
at 54%: 12,293 um^2 after synthesis and 1,137 um^2 of scan, with
5,618 um^2 of SRAMs, give a core of 230.256 x 153.360 um in a die of
236.736 x 157.680 um. This is the frozen outline. The supply grid,
clock tree and scan fixes are those of R06.

3 Flow
======

``make grt`` and then ``make gds`` at 8 threads built the RTL of commit
f3d65ad with the flow of the same commit (the flow of R06). Detailed
routing started only after R06 had been stopped, since each takes
about 35 GB. It took 93 minutes and eight passes and ended without a
marker, so the marker ECO found nothing to reroute. The M5 and M6
supply straps make it slower than R05's 70 minutes.

The table gives the figures of the flow's own reports at each stage.

=============================== ============ ============ ============
Figure                          Clock tree   Global route Final
=============================== ============ ============ ============
Setup WNS, slow corner (ps)     +3.5         +0.0         +18.6
Hold WNS, fast corner (ps)      +10.0        +10.0        -1.1
Hold buffers inserted           2,761        207          --
Overflow                        --           0            --
Router markers                  --           --           0
Standard cells                  --           --           93,203
Utilization (cells and SRAMs)   --           --           54.7%
=============================== ============ ============ ============

Global routing used 17.6% of the M2 to M7 resources, M2 38.6%. The
final column's timing figures are the sign-off command's, with
extracted parasitics.

.. image:: img/routed_r07.png

The picture is the routing view of the final report (``final_routing``),
scaled down.

4 Sign-off
==========

``signoff run signoff/wmp.toml -j 8`` ran every check on the layout in
20 minutes, and was repeated with ``--record`` to write
``runs/signoff.csv``. ``r07_signoff_excerpt.txt`` holds the check
lines of the recorded run. The table sets the misses of R05a beside
R07.

================================ =========================== ==========================
Check                            R05a                        R07
================================ =========================== ==========================
ir                               10.3% VDD, 9.7% VSS         0.74% (5.1 mV)
drc (beyond stock classes)       2,398 markers               0
lvs, routing shorts              one VDD to VSS short on M8  none
routing rules                    0                           1 Corner_Spacing on M3
electrical                       15 unbuffered scan_out      pass
slack, setup SS                  +8.9 ps                     +18.6 ps
slack, hold FF                   -4.9 ps, 2 SRAM inputs      -1.1 ps, 1 input path
clocks, clock-pin slew TT        67.5 ps, 6 ring_clk pins    84.1 ps, 3 clk pins
rtl                              1,061 registers             239 carry-save bits
================================ =========================== ==========================

The new grid and feed points closed the drop, and the single core grid
removed the V8, M8 and short markers. The buffered ``scan_out`` ports
passed the electrical check, the SRAM inputs met hold with the added
uncertainty, and the far ``ring_clk`` pins passed the slew limit.

Three misses are new. Hold misses by 1.1 ps on the input path from
``fill_data[11]`` to ``write_samples[11]``, against the registers' mean
clock arrival; the flow left it at +10 ps on global-route parasitics.
Three ``clk`` pins of alignment registers see 84.1 ps of slew at TT
behind one long leaf net. The sign-off router check finds one
Corner_Spacing marker on M3 that the flow's router did not report.
Each needs an ECO on the routed database, which this run did not make.

The own checks on the routed database, each with ``make``:

================== ================================================== ======
Check              Result                                             Status
================== ================================================== ======
latency            filter 46 cycles on every sub-block, setup <= 66    pass
metrics, fanout    slot_x[4] in wmp_refwin drives 25 loads             fail
metrics, SLVT      22.8% of cells                                      pass
utilization        54.7% of the core in cells and SRAMs                info
netsim-reset       1,430 checks, no control output unknown             pass
netsim-scan        16 chains, 15,533 flip-flops, three patterns        pass
================== ================================================== ======

``slot_x[4]`` drove 24 loads on the placed database, and timing repair
cloned one of them. ``make views`` wrote the hand-off views from the
layout (GDS, abstract LEF, SS and FF Liberty in separate sessions,
netlist, SPEF and the SDC of both modes).
