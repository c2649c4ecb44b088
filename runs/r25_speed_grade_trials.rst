.. =====================================================================
.. r25_speed_grade_trials.rst  release 1.2 trials at 909 ps
.. =====================================================================

=========================================
R25 to R28 Trials at 909 ps
=========================================

Release 1.2 runs ``clk`` at 909 ps in ``func``. R25 took the RTL and
flow of release 1.1 with only the clock changed (commit 1c011bb) from an
empty build folder through global routing at 12 threads, so that every
later change could be set against a measured table. R26 repeated the
same stages at 8 threads with the one change that table called for
(commit e41b2a0).

::

   NUM_CORES=12 make grt                                     (R25, commit 1c011bb)
   make path-classes PATHS_SLACK=60 PATHS_LIMIT=60
   NUM_CORES=8 make grt                                      (R26, commit e41b2a0)
   make path-classes PATHS_SLACK=60 PATHS_LIMIT=200

``make path-classes`` reads the global-routed database in a session
with the slow Liberty alone and wires estimated from the route guides,
and sorts every setup endpoint under the given slack into classes by
launching and capturing unit and register group. Launch and capture are
the late and early clock arrivals of the worst path, before the
reconvergence credit.

The port budgets count from the register nearest the mean clock
arrival, chosen when the constraints are read. In R25 and in the first
table of R26 the constraints were read before the wires were estimated,
so the register was chosen on cell delays alone. It sat at 378.9 ps in
R25 and about 5 ps after the mean of 380.3 ps in R26, and 45 ps after
the mean in R28. From commit fc5380a on, the tool reads the constraints
after the parasitics, as sign-off does, and prints the mean. R25's
database was not kept, so its port figures stay those of its own
reference register.

1 Before: release 1.1 at 909 ps (R25)
=====================================

Synthesis was unchanged by the new clock target (78,441 cells, the same
area as R23). The clock tree stage inserted 2,342 hold buffers and
global routing 172, and global routing ended with no overflow. The
flow's repair brought every register-to-register class to the 15 ps
margin it aims at, at an SLVT share of 22.0% by count (R23 had 21.7% at
the same stage, before its leakage ECO). Four endpoints failed, all in
one class. The table below gives the failing class and the nearest
others.

================================ ================================ ===== ======= ===== ========== ===========
Launch                           Capture                          Count Worst   Depth Launch     Capture
                                                                        (ps)          clock (ps) clock (ps)
================================ ================================ ===== ======= ===== ========== ===========
port ``fill_valid``              refwin samples gates (4)         4     -19.5   7     --         259 to 271
port ``fill_valid``              refwin ``fill_row``              6     +4.7    12    --         346.3
setup ``m1/a``                   setup ``m1/part``                32    +14.2   21    397.8      348.6
hlane[0] ``phase/column``        hlane[0] ``coef/digit``          47    +14.4   21    395.7      328.7
setup ``m1/digit``               setup ``m1/part``                19    +14.9   19    386.8      331.2
vlane[0] ``phase/column_step``   vlane[0] ``coef/digit``          14    +15.1   22    385.7      336.1
seq ``sub_x``                    seq ``window_x``                 12    +15.2   16    385.3      336.2
setup ``m1/part``                setup ``m1/pair``                12    +15.3   20    397.2      331.9
vlane[0] ``phase/column``        vlane[0] ``coef/digit``          39    +15.3   24    386.4      340.3
setup ``slot_wp3``               seq ``row_x_sign``               10    +15.7   18    388.1      329.2
================================ ================================ ===== ======= ===== ========== ===========

The failing path runs from the ``fill_valid`` pin through two input
buffers, the NAND and inverter of ``transfer`` and three buffers of its
net to the enables of the samples gate and the three clones that repair
had made of it (20 ps of slack lost). The port budget counts from the
mean clock arrival, 379 ps at the port reference register, while the
gates are clocked at 259 to 271 ps, high in the tree, and the gate's
setup is 38.6 ps. The path therefore had 229 ps for 7 cells and 250 ps
of delay.

The bank read path, which the plan expected to be about 70 ps short at
909 ps, had +267 ps of setup slack at global routing (SRAM clock at
403 ps, segment register at 334 ps). The clock report of R23's routed
and extracted layout under the 909 ps constraints gives the same
picture:

::

   Bank read path at the slow corner, worst slack in ps
     SRAM data to segment, setup                 224.5
     SRAM inputs, setup                          391.6
   Bank read path at the fast corner, worst slack in ps
     segment registers, hold                      39.2
     SRAM inputs, hold                            16.1

No early SRAM clock or late segment clock is needed, and none was
planned.

2 Change and after (R26)
========================

Commit e41b2a0 splits the samples register into four groups of 30 bits,
each behind its own clock gate whose enable is ``fill_valid`` ANDed with
a register copy of ``fill_ready`` of its own. The port then reaches each
enable through one buffer and one AND gate. The filter unit bench
checks each gate for a clock edge without a transfer, and its bad-input
run, which holds one gate open, still fails.

=============================== ============ ============ ============
Class                           R25          R26          R26, mean
=============================== ============ ============ ============
``fill_valid`` to gate enables  -19.5 ps, 7  +11.4 ps, 3  +16.7 ps, 3
``fill_valid`` to ``fill_row``  +4.7 ps, 12  +4.2 ps, 8   +9.5 ps, 8
``fill_valid`` to ready copies  --           +7.1 ps, 7   +12.4 ps, 7
``fill_valid`` to ``fill_beat`` +35.1 ps, 9  +7.5 ps, 6   +12.8 ps, 6
Failing endpoints               4            0            0
SLVT share by count             22.0%        21.3%        21.3%
Hold buffers, tree and route    2,342, 172   2,165, 193   2,165, 193
=============================== ============ ============ ============

In R26 no endpoint fails at global routing. The port paths from
``fill_valid`` to the fill position and to the ready copies are the
closest. Every register-to-register class sits at the repair margin, at
+13.4 ps and above, with the setup unit's solver, the shared multiplier
and the lanes' coefficient paths in front. Their order changes from one
run to the next, since repair stops at the same margin for all of them.
R27, the full build of commit e41b2a0 at 12 threads, gave the same
table at global routing as R26 at 8.

3 Fill position (R28)
=====================

Commit 114412d makes ``fill_valid`` and the window markers enter the
fill position, the fill set and the ready copies only at their final
load select. The increments and both candidate ready values come from
registers, and each position register is a copy register, whose module
boundary keeps synthesis from moving the load multiplexer in front of
the increment. R28 took the commit through global routing at 4 threads.

=============================== ============ ============
Class (mean reference)          R26          R28
=============================== ============ ============
``fill_valid`` to ready copies  +12.4 ps, 7  +16.8 ps, 8
``fill_valid`` to gate enables  +16.7 ps, 3  +20.4 ps, 5
``fill_valid`` to ``fill_row``  +9.5 ps, 8   +26.7 ps, 8
``fill_valid`` to ``fill_beat`` +12.8 ps, 6  +37.9 ps, 7
Worst endpoint                  +9.5 ps      +14.1 ps
SLVT share by count             21.3%        21.6%
Hold buffers, tree and route    2,165, 193   2,381, 158
=============================== ============ ============

Every port class of R28 is above the repair margin, and the worst
endpoint is the setup unit's ``hold_low`` to ``trans`` path at
+14.1 ps.

4 Lookahead and four-stage multiplier (R30)
============================================

The coefficient lookahead (commit a914980 and its bench and
specification commits) and the four-stage setup multiplier (commit
199607b and the solve re-planned in fb6857c) were each judged at global
routing at 4 threads on top of commit 1c011bb, and then merged with the
fill changes (commit 675ae8f). R30 built the merged commit from a clean
clone and an empty build folder through global routing at 12 threads.

The lookahead removed the accumulator's adder and run select from the
coefficient path. The table reads a register pair of one-hot offset
halves, and the raw taps are registered before the recoding. On its own
it left no filter-lane endpoint under 60 ps, where R25 had 47 coefficient
endpoints under 15 ps at depth 21. The fourth multiplier stage registers
each tile product, and on its own it left no class inside the multiplier
under 60 ps (depth 13 to 15, against 19 to 22 in R25).

=============================== ============ ============ ============
Figure                          R25          R28          R30
=============================== ============ ============ ============
Worst endpoint                  -19.5 ps     +14.1 ps     +15.0 ps
Failing endpoints               4            0            0
Endpoints under 60 ps           576          895          605
Coefficient classes, worst      +14.4 ps     +14.5 ps     over 60 ps
Multiplier classes, worst       +14.2 ps     +15.1 ps     over 60 ps
``fill_valid`` classes, worst   -19.5 ps     +16.8 ps     +15.6 ps
SLVT share by count             22.0%        21.6%        21.5%
Hold buffers, tree and route    2,342, 172   2,381, 158   2,324, 249
Cells after synthesis (stat)    78,449       --           77,675
=============================== ============ ============ ============

The worst classes of R30 sit at the repair margin in the sequencer's
window arithmetic (``sub_y`` to ``window_x``, +15.0 ps, depth 17), the
setup unit's solver and the ``fill_valid`` gate enables, none of them
failing. The full pass of R30 continues from this database.

5 Fanout of the setup multiplier (R31)
======================================

The fanout check on R30's global-routed database found two registers
over 24 logical loads, both new with the four-stage multiplier: a tile
register of the top chunk at 53 (synthesis had merged the sign bits of
the tile, so one flip-flop drove the sign extension across the part)
and bit 32 of the product copy that serves ``low_pass`` and three
shifts of r1, at 25. Commit 4ceb857 adds each tile with its top bit
inverted and no extension, with a constant per chunk that restores the
top bits' weight, and gives ``low_pass`` and r1's two shift groups
product copies of their own. A throwaway bench compared 200,000 random
and extreme products of the 27 x 25 instance with a x b and found no
difference. R31 took the commit through global routing at 4 threads in
the working build folder.

=============================== ============ ============
Figure                          R30          R31
=============================== ============ ============
Worst endpoint                  +15.0 ps     +11.8 ps
Failing endpoints               0            0
Endpoints under 60 ps           605          498
Registers over 24 loads         2            0
Largest unwaived fanout         53           24
SLVT share by count             21.5%        22.7%
Hold buffers, tree and route    2,324, 249   2,220, 223
Cells after synthesis (stat)    77,675       78,132
=============================== ============ ============

The worst class of R31 is ``fill_valid`` to the samples gate enables,
at +11.8 ps with depth 4, and then the fill position and the setup
unit's r1 at about +15 ps. One register stands at exactly 24 loads, a
bit of the segment register (``segment[59]``), as four did in release
1.1.
