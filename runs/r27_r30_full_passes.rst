.. =====================================================================
.. r27_r30_full_passes.rst  first full passes at 909 ps
.. =====================================================================

=====================================
R27 and R30 Full passes at 909 ps
=====================================

R27 built commit e41b2a0 (release 1.1's RTL and flow with ``clk`` at
909 ps and the fill samples behind four gates) and R30 built commit
675ae8f (with the fill position, the coefficient lookahead and the
four-stage setup multiplier as well), each from a clean clone with an
empty build folder at 12 threads, through ``make signoff``. Neither is a
release candidate: R30 failed the fanout rule, which commit 4ceb857
mends (record of runs R25 to R31, section 5).

::

   NUM_CORES=12 make signoff                                 (R27, commit e41b2a0; R30, commit 675ae8f)
   signoff run signoff/wmp.toml                              (R27 again, alone on its build)
   make clock-report; make power-report                      (R30)

Detailed routing took 1 h 14 min for R27 and 1 h 12 min for R30, with
peaks of 33.5 GB. R30's routed the last of its markers away in its
eighth pass. The machine's memory ran short while R27's sign-off run
and R30's detailed routing ran together, and the sign-off run was
stopped, so it was run again alone on R27's build. Runs of detailed
routing now go alone, with no sign-off run beside them.

1 Sign-off
==========

Both layouts meet the 909 ps clock at SS with margin, and every check of
the layout passes. ``rebuilt`` and ``record`` compare with release 1.1's
views and figures and fail as expected until new ones are committed.
The table gives the figures of both runs beside those of R23, release
1.1's build at 1.0 ns.

============================== ============ ============ ============
Figure                         R23 (1.0 ns) R27          R30
============================== ============ ============ ============
Setup slack at SS              +19.4 ps     +23.4 ps     +26.5 ps
Hold slack at FF               +4.6 ps      +0.7 ps      +3.3 ps
Power over the workload        43.68 mW     46.71 mW     46.23 mW
Cells after synthesis          78,441       77,582       77,667
Cell area                      12,143 um2   12,152 um2   12,189 um2
Static drop, VSS and VDD       0.63%, 0.62% n/m          0.73%, 0.81%
Clock-pin slew at TT           33.8 ps      n/m          41.2 ps
``clk`` port skew at SS        13.5 ps      n/m          14.4 ps
SLVT share after the ECO       1.3%         n/m          2.0%
Hold buffers, final database   2,440        2,358        2,573
Filter latency                 46           46           46
Setup latency, routed netlist  66           66           65
Sign-off verdict               PASS         FAIL         FAIL
Failed checks                  none         gatesim,     rebuilt,
                                            rebuilt,     record
                                            record
============================== ============ ============ ============

The routed ECO found no path under its 15 ps setup margin in either
run. Its leakage step moved 14,049 SLVT cells to LVT in R27 and 15,762
in R30, where release 1.1's R23 moved 16,590, since fewer cells keep
41 ps of slack at 909 ps. Leakage at SS fell from 2,565 to 1,823 uW in
R30. Hold at FF ended at +0.7 ps in R27, whose last hold endpoints are
``fill_data`` inputs that the ECO has no cell to swap on, and at +3.8 ps
in the flow's view of R30 (+3.3 ps at sign-off).

R30's own checks passed except the fanout rule: the filter latency is 46
cycles on every sub-block and the setup latency at most 65 cycles on the
routed netlist, the reset and scan simulations pass (16 chains, 13,906
flip-flops), and every pin equals release 1.1's abstract. The fanout
check found the two setup multiplier registers over 24 loads that
commit 4ceb857 removes.

2 Gate-level simulation of R27
==============================

R27's ``gatesim`` failed one of 24 items: the run ``test=reset_both``
with seed 2 on the synthesized netlist saw ``pred_valid`` high at the
fourth edge after a core reset's assertion. The reset was asserted at
4,701.970 ns, which is exactly edge 5,167 of the bench's clock. The
bench's clock toggles every ``clk_period / 2.0``, which at 909 ps is
454.5 ps and rounds to 455 ps at the bench's 1 ps precision, so its
clock runs at 910 ps. The bench places asynchronous events clear of the
edges with the nominal 909 ps, and after some thousand cycles that
estimate has drifted by several periods, so a reset can fall on an
edge. Which of the two then comes first is a matter of event order in
the simulator, and the same test passes on the RTL and on R30's
netlists. The top-level testbench is part of the locked specification
and is not changed here. The defect is listed among the known
weaknesses and stands for any period that is not a whole number of
2 ps.

3 Clocks and power (R30)
========================

The clock report of R30 gives 401.2 ps of latest insertion and 76.4 ps
of skew over the flip-flops at SS (R23: 355.0 and 68.1). The latest
sinks are the vertical lane's phase preparation registers. The SRAM
clocks arrive at 334 to 364 ps and the segment registers at 348 to
361 ps, and the bank read path keeps ample slack on both sides:

::

   Bank read path at the slow corner, worst slack in ps
     SRAM data to segment, setup                 224.3
     SRAM inputs, setup                          356.3
     segment registers, hold                      88.5
   Bank read path at the fast corner, worst slack in ps
     segment registers, hold                      37.1
     SRAM inputs, hold                            19.1

The power report against R23 (``runs/r23_power.json``) is below. The
rise of 2.55 mW is the 10% faster clock on the registers and the clock
network, which also grew by the phase and tile registers. The
combinational power fell slightly, since the lookahead took the
accumulator's adder and select off the coefficient table's inputs.

::

   class          before mW  after mW  change       %
   register           9.322    10.483  +1.161  +12.5%
   clock              7.130     8.152  +1.022  +14.3%
   combinational      6.111     6.070  -0.041   -0.7%
   macro             20.003    20.401  +0.397   +2.0%
   leakage            1.118     1.126  +0.008   +0.7%
   total             43.684    46.231  +2.547   +5.8%

The layout picture of R30 is ``runs/img/routed_r30.png``, reduced from
the flow's final report by ``scripts/picture_scale.py``. Check lines are
in ``runs/r27_signoff_excerpt.txt`` and ``runs/r30_signoff_excerpt.txt``.

4 Unchecked
===========

R27's own checks of fanout found one register at 25 loads in the setup
unit (``g_sign_copy[1].u_dy_sign``), which R30's RTL no longer has. The
drop, slew and skew figures of R27 were not taken from its report. The
release build of the commit that mends the fanout is still to come.
