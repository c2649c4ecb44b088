.. =====================================================================
.. r23_release_11_build.rst  first build of release 1.1
.. =====================================================================

=================================
R23 First build of release 1.1
=================================

R23 built commit a842ccb from an empty build folder at 12 threads, in a
clean clone of its own, and ran ``make signoff``. Its flow and RTL are
those of runs R21a and R22 (commits edacf15, 2eb4cb3 and 1969bcb on top
of R20's), taken for the first time through detailed routing. Its
views are the ones committed for release 1.1, and its figures the ones
recorded in ``runs/signoff.csv``.

::

   NUM_CORES=12 make signoff                                 (commit a842ccb)
   signoff run signoff/wmp.toml --record                     (views, pending list and power report script of the release commit)

1 Build
=======

``make signoff`` took 2 h 15 min wall from the empty build folder.
Synthesis gave 78,441 cells (goal 85,000; 77,919 in R20, the difference
being the A[0][1] and ``low_pass`` copies of commit edacf15). The
databases up to the clock tree are byte-equal to those of R22, which
ran at 8 threads, and the global-routed one differs, as there, in its
bytes only (``sha1sum``). The clock tree stage inserted 2,261 hold
buffers and global routing 179, as in R21a and R22; global routing
ended with no overflow.

Detailed routing took 1 h 26 min at 12 threads (R20: 1 h 53 min at 8)
with a peak of 33.4 GB, and its markers fell over the passes from
17,535 to 2,616, 1,873, 77, 24, 24 and 0. The routed ECO stage:

::

   WMP eco hold: 31 M3 corner spacing markers of the router check, 24 patched
   WMP eco hold: before hold WNS     3.9 ps, setup WNS    16.9 ps
   WMP eco setup: 0 swaps to a faster threshold voltage
   WMP eco hold: round 0, 6 endpoints under 5 ps, 5 swaps
   WMP eco hold: after  hold WNS     4.6 ps, setup WNS    16.9 ps
   WMP eco leakage: after  setup WNS    19.4 ps at SS, hold WNS     4.6 ps at FF, leakage   1786.1 uW at SS
   WMP eco leakage: 16590 of 17689 SLVT cells swapped to LVT (17001 tried, 889 again alone), leakage 2566.7 -> 1786.1 uW at SS, 219 s

No path was under the setup step's 15 ps margin, so it swapped
nothing.

2 Sign-off
==========

The sign-off run of ``make signoff`` passed 27 checks and failed one
item: the pending row for slew matched nothing, since no pin is over
its limit any more (``runs/r23_signoff_excerpt.txt``). ``rebuilt`` and
``record`` were open, comparing with release 1.0.1's views and
figures. Every own check passed except the power report (below).

After the views of R23 were copied to ``views/``, the pending rows
that nothing failed under were removed, and the power report's clock
names were completed, ``signoff run signoff/wmp.toml --record`` on the
same build wrote ``runs/signoff.csv`` and ended SIGNOFF PASS, with 29
checks passed, ``rebuilt`` among them, and ``record`` not compared
since it was being written. The pending list's one project row, the
clock tree aims (section 4), is the project's own and enters no
verdict.

.. table:: Figures of R23 against R20 and release 1.0.1 (R14)

   ================================  ==============================  ============  ============
   Figure                            R23                             R20           R14
   ================================  ==============================  ============  ============
   Setup slack, SS                   +19.4 ps, ``g_hlane[0]`` phase  +15.1 ps      +26.2 ps
                                     column to ``u_coef/digit[16]``
   Hold slack, FF                    +4.6 ps, ``u_out/pack[24]`` to  +0.2 ps       +3.8 ps
                                     ``g_entry[11].stored[24]``
   Hold slack, SS                    +7.4 ps, ``fill_data[0]``       +6.7 ps       +13.3 ps
   Slew, worst pin, SS               270 ps (limit 320)              331 ps        met
   Register fanout                   none over 24 (four at 24)       three at 25   none over 24
   Power, TT, workload               43.68 mW (goal 52.0)            43.78 mW      65.87 mW
   Cells after synthesis             78,441 (goal 85,000)            77,919        91,843
   Cell area, standard cells         12,143 um2                      12,148 um2    13,712 um2
   Utilization, frozen core          50.3% (48.7% at the start)      50.3%         54.7%
   Static drop, VSS and VDD          0.63% (4.40 mV), 0.62%          0.68%         0.68%, 0.65%
   Clock-pin slew, TT                33.8 ps (limit 60)              49.8 ps       37.3 ps
   Port skew, ``clk``, SS            13.5 ps (limit 50)              40.0 ps       30.6 ps
   SLVT share                        1.3%                            1.6%          24.5%
   Coverage, lines and branches      98.9%, 98.0%                    the same      98.9%, 98.0%
   Mutants, all and control          29 of 30, 20 of 20              the same      30, 20
   Latency                           46 on every sub-block, setup    the same      the same
                                     at most 66
   Scan, reset                       16 chains, 13,512 flip-flops;   the same      15,545
                                     1,430 reset checks                            flip-flops
   ================================  ==============================  ============  ============

The one mutant that survives the top-level bench is the known one of
the transpose's row 14 write enable (block specification, section
10.2). ``check-pins`` found every pin of release 1.0.1's abstract, with
its position, direction, use and shapes, in the new abstract.

3 Power
=======

The power report (``runs/r23_power_report.txt``, ``runs/r23_power.json``)
failed in ``make signoff``: its clock class was 0.254 mW under the
sign-off's clock power, against a tolerance of 0.5% of the total. The
sign-off counts every cell that drives a clock net as clock network,
and the report classed cells by name; the 81 delay buffers that balance
the gated subtrees (``clkgate_delay_N``, section 9.2 of the
specification) were not among its names and counted as combinational.
R20 had been 0.189 mW off for the same reason and passed within the
tolerance. Their power is 0.254 mW in R23. The release commit adds the
name, and the report then lies within 0.005 mW of the sign-off in every
class. Three buffers that repairs put on clock nets (``wireNNNN``,
5 uW) still count as combinational.

.. table:: Power by class, R14 against R23 (mW)

   =============  =======  =======  =======
   Class          R14      R23      Change
   =============  =======  =======  =======
   Register       12.386   9.322    -3.064
   Clock          7.275    7.130    -0.145
   Combinational  7.236    6.111    -1.125
   SRAM           37.645   20.003   -17.642
   Leakage        1.331    1.118    -0.213
   Total          65.872   43.684   -22.188
   =============  =======  =======  =======

4 Clocks and hold buffers
=========================

``make clock-report`` on the extracted final database:

::

   Clock sinks at the slow corner, extracted; times in ps
   sinks                   count      min     mean      max     skew
   clk SRAM late               8    346.3    352.3    359.8     13.5
   clk flip-flops late     13390    326.4    355.0    394.5     68.1
   clk segment late          150    334.5    354.1    365.3     30.8
   Clock sinks at the fast corner, extracted; times in ps
   clk flip-flops late     13390    198.5    215.2    238.4     39.9

The final database holds 2,440 hold buffers, the 2,261 of the clock
tree stage and the 179 of global routing. Counted the same way, by
every instance named ``holdN`` at any level of the hierarchy, R20's
final database holds 3,189 (2,920 and 269). The figure of 2,416 given
for R20 before counted only the hold buffers at the top of the
hierarchy, as did the 1,960 given for R12, whose database is no longer
at hand. The scan order by clock arrival (commit 1969bcb) thus cut the
hold buffers by 749, or 23%. The aims of 300 ps of insertion, 50 ps of
skew and fewer than 1,000 hold buffers are still not met; they stay as
a project row in ``signoff/pending``.
