.. =====================================================================
.. design_review.rst  Review findings of the Minotaur-WMP plan
.. =====================================================================

=============================
Minotaur-WMP design review
=============================

1 Scope
=======

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and again by reading the plan and the
requirements for faults in job order, flow control and resets. Each
finding below was checked against the AV1 Bitstream and Decoding Process
Specification and the plan, and the plan was changed as stated. The
table gives each finding with its failing case, its severity, the fix,
and the test or run that covers it. Runs of the top-level testbench are
named by their plusargs (``test=review`` and so on), and cases by their
names under tests/cases.

2 Findings
==========

The findings of both reviews are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Every job loads a full 96 x 64 window (512 beats). An 8x8 block
       then takes 512 cycles for one sub-block, and the first job after
       reset waits about 500 cycles for its window, against the 96-cycle
       setup limit.
     - high
     - The window is sized for its job (rows and beat columns in header
       beat H2). An 8x8 job needs 30 beats. The setup latency is counted
       for a job whose window is complete and whose filter is free.
     - ``test=workload`` (8x8 and 16x16 jobs, prints
       ``subblock_cycles`` and ``setup_to_first_beat_cycles``)
   * - R2
     - Div_Lut[0] is 16384, which needs 15 bits. f is 0 when
       warpParams[2] lies in 65536 to 65663 or det is a power of two, and
       a 14-bit table then gives 0, so gamma is wrong.
     - high
     - The table stores each value less 8192 in 14 bits, and 8192 is
       added back.
     - case ``r2_divlut`` in ``test=review``
   * - R3
     - A 16x16 block at (3072, 1024) with MV (0, 0) and a valid 7% zoom
       clamps vx, and its footprint lies 92 samples right of the motion
       vector. A window centred on the MV misses, and clamped reads would
       give wrong samples.
     - high
     - Each sub-block reads exactly its 15 x 15 footprint. Before its
       first read a job checks its four corner footprints, and on a miss
       returns one status beat with the window that it needs, so that
       the core sends it again.
     - case ``r3_miss`` in ``test=review`` (miss, then resend)
   * - R4
     - The compound result of an identity warp at phase 93 with rows of
       1023 and 0 under the positive and negative taps is 32802, which a
       signed 16-bit field reads as -32734.
     - high
     - Compound samples are sent as unsigned values with 24576 added.
       The range is derived in the block specification, section 5.3.
     - case ``r4_extreme`` in ``test=review``
   * - R5
     - With the vertical lane started row by row, the second beat of
       row 0 is transferred at edge 49, over the 48-cycle limit.
     - high
     - The vertical lane starts column by column once column 0 of row 7
       is written. Row 0's second beat is transferred at edge 46.
     - the project's latency script on the routed netlist; output
       timing checked by ``test=workload``
   * - R6
     - A block whose only scanned neighbor fails the threshold is fitted
       by AV1 from that pair alone, but accumulating only passing pairs
       gives det equal to 0 and a false invalid flag.
     - high
     - The first scanned pair is also accumulated into a second set of
       sums, used when no pair passes.
     - case ``r6_allfail`` in ``test=review`` (one, zero and eight
       failing pairs)
   * - R7
     - An inferred clock gate has its test enable tied low, so a gate
       whose enable flop shifts zeros stops its flip-flops in shift mode
       and corrupts the chain.
     - medium
     - Clock gates are instantiated through ``wmp_clock_gate`` with the
       test enable on ``scan_en``, and the scan ports are declared in the
       RTL. The flow leaves ``scan_en`` free, and the sign-off modes hold
       it by case analysis.
     - scan shift simulation through every chain on the routed netlist
   * - S1
     - Block A is sent as A0 and A1, and B0 follows. A1 misses its window
       after B0 has been accepted, and is sent again as a continuation.
       It would then be predicted with B's parameters, without any flag.
     - high
     - Each job carries a 4-bit block tag. A continuation whose tag
       differs from the most recent new-block job returns a status beat
       (reason 4), and the core sends it again as a new-block job.
     - case ``stale`` in ``test=review``
   * - S2
     - A status beat that needs no reads could overtake the beats of
       earlier sub-blocks still in the filter, or be written into a full
       output FIFO while two sub-blocks hold all 32 entries.
     - high
     - A status beat takes a filter slot and one output credit, and
       travels through the pipeline in job order.
     - cases ``invalid`` and ``stale``, ``test=backpressure``
   * - S3
     - A 64 x 56 job with a vertical scale of 1.12 needs 68 reference
       rows, more than a set holds, so its window miss repeats for ever.
     - high
     - A job holds at most 8 x 5 sub-blocks, or 8 x 4 in a 4:2:2
       plane, where iy4 moves twice as far across a sub-block column.
       That fits the set under every valid warp (block specification,
       section 4). A larger rectangle returns a status beat (reason 5).
     - case ``invalid`` (reason 5); ``test=window_422``, whose 8 x 5
       job of a valid 4:2:2 block needs 65 rows and gets reason 5, and
       whose largest accepted job in each plane format (8 x 4 in 4:2:2,
       8 x 5 otherwise) misses and then predicts with the needed
       window; case ``s3_window`` in
       ``test=review``, whose 8 x 5 jobs at the parameter clamps need
       81 columns and 58 rows, the most that a valid warp reaches
       within the bound of 83 and 59 derived in the block
       specification; case ``clamps`` (four 8 x 5 jobs at the lower and
       upper diagonal clamps, both translation clamps and off-diagonal
       terms at the clamp) in the run of four tests of the block
       specification, section 10.1
   * - S4
     - A reset synchronizer that asserts asynchronously into
       synchronously reset control registers lets some registers clear
       while others load, which can raise a configuration request for
       one ring cycle.
     - medium
     - ``wmp_reset_sync`` adds two stages without asynchronous clear, so
       the control logic sees assertion and release on clock edges. The
       minimum reset length of 4 cycles includes them.
     - ``test=reset_core``, ``test=reset_ring``, ``test=reset_both``,
       and ``reset_core_first``, ``reset_ring_first`` and
       ``reset_sweep`` in the run of four tests (each reset alone with
       an access at the first edge after it, both resets at minimum
       length in each cycle of a CONTROL and a status transfer); the
       reset path is timed as a synchronous path

The review of the plan also checked without fault the bank interleave
for every start column, the transpose ping-pong at two and four lanes,
the output FIFO depth, the intermediate ranges, the 86-cycle setup
budget, the SRAM row width and the one-cycle SRAM read path. The static
IR drop closes only if the M8 and M9 straps cover about a fifth of each
layer, which the power grid provides.

3 Release 1.1 review
====================

The changes of release 1.1 that touch the architecture (SRAM clock
gates, one transpose buffer, clock gates on further register groups)
were reviewed in the same way by one reviewer who had only the
requirements and the plan. The table below lists the cases of the plan's
own review (P1 to P3) and the reviewer's findings (Q1 to Q6), with the
fix and the test or run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A control register gated by its load enable alone misses its
       reset and clear. JOBS = 7, the ring writes a clear while no job
       ends, the gate passes no edge, and the next status read returns
       7. The output FIFO's read pointer, gated by pop, stays at entry 5
       through a reset while its copies reset to 0.
     - high
     - Only datapath registers (no reset) are gated, by their load
       enable. Control registers and their copies stay ungated in 1.1.
     - ``test=reset_core``, ``test=reset_ring``, ``test=reset_both``,
       ``test=ring`` and the run of four tests; the list of gated groups
       in the block specification, section 9.6
   * - P2
     - Swapping every SLVT cell on paths with more than 30 ps of slack:
       a +35 ps path with 8 SLVT cells of 22 ps each slows by about
       33 ps to +2 ps, and a cell shared with a +25 ps path drops that
       one to +20 ps.
     - medium
     - The routed ECO swaps one cell at a time with incremental timing
       on extracted parasitics, and keeps a swap only if the worst
       setup slack through the cell stays at 41 ps or more at SS and
       hold at FF stays met. Clock cells are left alone.
     - sign-off setup slack at SS of at least 10 ps: +2.1 ps in run
       R17, +15.1 ps in run R20, where the routed ECO first moves cells
       on paths under 15 ps to a faster threshold voltage, and +19.4 ps
       in run R23, release 1.1's build, after 16,590 leakage swaps (the
       leakage stage's own timer state is still open)
   * - P3
     - With one transpose buffer, about 1,430 um2 of cells goes and the
       frozen outline is filled to about 51%, so a utilization check set
       to 54% fails.
     - low
     - The outline stays the frozen one of release 1.0. The floorplan
       check expects the measured start figure, 48.7% (runs R20, R21
       and R23; 50.3% at the end of R20 and of R23).
     - ``make check-floorplan`` in CI (run R16)
   * - Q1
     - The SRAM clock gate adds 28 to 46 ps to the SRAM clock into its
       25 fF pin, while the bank-to-segment path has about 24 ps of
       slack. A gate fed at leaf depth leaves the path at -4 to -22 ps,
       and with 11 ps of difference between flow and sign-off
       parasitics the margin is gone even at mid-range. At FF a late
       SRAM clock eats hold at the SRAM inputs.
     - high
     - Each gate is fed one buffer level above the leaf nearest its
       SRAM and placed beside the clock pin, so that its delay replaces
       a buffer and the leaf wire. The clock report lists the SRAM
       arrivals beside the segment registers'. Hold at the SRAM inputs
       keeps 20 ps of uncertainty in the flow's constraints.
     - clock report of R16 (SRAMs 10 ps after the segment registers at
       SS, 45 ps after in R12) and of R17's extracted layout (2.5 ps
       after); the worst path through the SRAM read data has +327 ps
       of setup slack at SS on R17's extracted layout, and no SRAM pin
       is among sign-off's worst hold paths
   * - Q2
     - A shared gate for a register and its copies also catches a
       double buffer whose two halves hold different values: the
       parameters of block 2 load copy B while block 1 still runs from
       copy A, and a gate enabled by either load clocks both.
     - medium
     - The shared-gate rule applies only to copies that hold the same
       value. The halves of a double buffer are gated on their own
       loads or not at all.
     - list of gated groups in the block specification, section 9.6;
       ``test=basic`` and ``test=workload`` (jobs back to back)
   * - Q3
     - A control register with several write terms, such as the output
       credit counter (-16 at a sub-block start, +1 for each beat that
       leaves), loses every +1 if its gate is enabled by the start and
       reset terms alone, and the stream stops.
     - medium
     - No counter, state machine or other control register is gated in
       release 1.1.
     - as P1
   * - Q4
     - Mutants of the new gates that no functional test can catch: an
       SRAM gate enable stuck at 1 gives release 1.0's behaviour, since
       ``ce_in`` still qualifies each access, and a test enable stuck at
       0 passes every run with ``scan_en`` low.
     - medium
     - A gated group has no load condition left in its RTL, so an
       enable stuck at 1 changes the output. The SRAM gate enable stuck
       at 1 changes no output, only power. The test enables are covered
       by the scan shift simulation of the routed netlist.
     - sign-off mutants of run R17 and of CI, 29 of 30 caught, the
       survivor listed in the block specification, section 10.2;
       ``make netsim-scan``
   * - Q5
     - The SRAM saving counts reads only. Fill writes to the other set
       also raise ``ce_in``: for 8x8 jobs 45 beats make 90 bank writes
       a slot beside 60 reads, so 6.3 mW stays and 15.2 mW is saved,
       which leaves 1.3 mW of margin to the 52 mW goal from this change
       alone.
     - low
     - The power report gives the SRAM power of the workload itself,
       reads and fill writes together.
     - ``make power-report`` on the sign-off run: SRAMs 20.0 mW, of
       which 16 mW stated, against 37.6 mW (run R17)
   * - Q6
     - The leakage swap threshold of 40 ps is stated as 30 ps plus the
       11 ps of R07, which is 41 ps. Some baseline figures came from
       release 1.0 and not from release 1.0.1.
     - low
     - The swap threshold is 41 ps. Every before figure is R14's.
     - ``flow/eco.mk``; ``runs/r14_power.json``

4 Release 1.2 review
====================

The plan for the 1.1 GHz grade (``clk`` at 909 ps) was reviewed in the
same way, by one reviewer who had only the requirements and the plan,
hunting faults in ordinary operation, at limits and mode changes, and
against the budgets. The plan was changed as stated. The first step of
release 1.2 was then a measurement of release 1.1 at 909 ps through
global routing (run R25), and the table below gives for each finding
the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The plan let the filter take a stage between SRAM data and the
       segment register (latency 47) if an early SRAM clock and decoded
       controls fell short of the 67 ps it expected to miss. The
       requirements forbid a stage on that path, and 47 breaks the
       filter latency of 46.
     - high
     - No stage is added. An early SRAM clock is bounded by the setup
       of the SRAM's input paths, the gate enable path and the segment
       register's hold at FF, and beyond that the segment register would
       take a planned late arrival. The measurement showed neither to be
       needed: the selects were already registered a cycle early in
       decoded form, with copies of 20 loads.
     - bank read path in ``make clock-report``: +224.5 ps of setup at
       SS on R23's extracted layout under the 909 ps constraints,
       SRAM inputs +391.6 ps, segment hold +39.2 ps at FF; +267 ps at
       global routing in run R25; +247.1 ps at SS, segment hold
       +36.5 ps and SRAM input hold +16.9 ps at FF on release 1.2's
       first build R32b; filter latency 46 on every sub-block
       (``make latency``, R32b)
   * - G2
     - The plan took the setup latency as 66 of 96 cycles and let the
       solver add multiply stages freely. The budget of the setup table
       is 86 cycles, and the shared multiplier issues six products in
       series, so each added stage costs about one cycle a round, and
       two stages give 98 in the budget.
     - medium
     - One stage is added to the shared multiplier, which registers each
       tile product, and the solve is planned again so that products
       issue in steps that were idle. The setup table of the block
       specification, section 6.3, is budgeted again at 89 cycles.
     - ``make latency``: setup latency at most 65 cycles on the RTL and
       on the routed netlists of runs R30 and R32b (66 in release 1.1);
       setup unit bench, 300 blocks
   * - G3
     - Lookahead registers left behind a lane's clock gate miss their
       load when the gate opens with the sample registers: the first
       sample of a sub-block then takes the previous coefficient, after
       any idle cycle.
     - medium
     - The phase and coefficient registers of each lane have a gate of
       their own, opened at the run, one edge before the first sample
       registers take their operation, and the lane's term copies load
       at the sub-block start, two edges before the run. In this design
       the lane gates open at the start, so they cover the early edge
       too.
     - filter unit bench, schedules ``back_to_back``, ``job_boundary``
       and ``credit_delay``, each failing when the phase gates open a
       cycle late (bad runs ``filter-lookahead-*``), the phase clock
       check and its bad run ``filter-phase_open``, and the run with the
       phase registers on the lane gates (passes)
   * - G4
     - "Every limit of 1.1" kept 10 ps of setup slack, while the targets
       ask for 0 ps with an aim of 10, so a sign-off at +5 ps passed one
       and failed the other. The leakage margin was given as 40 ps.
     - low
     - Release 1.2 signs off at 0 ps or more at SS, and 10 ps is an aim.
       The leakage ECO keeps its absolute 41 ps margin.
     - sign-off slack of the release build: +29.6 ps at SS in R32b,
       the first build of release 1.2; ``flow/eco.mk``

5 Release 1.3 review
====================

The plan for release 1.3, a drop-in for release 1.2 with spare cells
for metal-only changes, was reviewed once, by one reviewer who had the
requirements, the plan, the sign-off limits and the released scripts,
hunting faults in ordinary operation, at limits and mode changes, and
against the budgets. The plan was changed as stated, and the table
below gives for each finding the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The spare flip-flops as planned stop the build. With their clocks
       tied, the CI check of unclocked registers fails on each of them;
       with their scan enables tied, the floorplan check that every
       SDFH has its SE on ``scan_en`` fails; the scan stitch counts
       every SDFH and stops when the spares are not reached from a
       clock; and a dont_touch flip-flop stops the tree builder. The
       plan's fallback to a pending row covered only the sign-off
       command, not the project's own scripts.
     - high
     - The spare flip-flops are FIRM but not dont_touch
       (``flow/spares_hold.tcl``), and the spare report checks after a
       stage that every spare is still there, in its place, with its
       ties. The three project checks leave out the spares by their
       name pattern ``spare_cCC_rR_``, with the reason written beside
       the code, and each is seen to fail on an ordinary scan flip-flop
       tied as a spare is.
     - ``make rules-bad`` (in CI, on the placed database): the CI check
       names the flip-flop's CLK unclocked, the floorplan check names
       its SE, and the scan count stops; ``make spares-bad``: the report
       fails on each of seven broken rules; ``make spares`` on the final
       databases of runs R34 and R34b passes, the tree was built with the
       188 spare flip-flops in place, and the stitch counted 14,001 of
       14,001 scan flip-flops with the spares left out
   * - H2
     - The planned change (CONTROL bit 2) was sized at two flip-flops
       and ten gates in three places. Bit 0 passes through the ring
       register, a held copy loaded by the handshake and the core copy;
       loading the core copy from the live ring register adds an
       unlisted crossing and breaks the rule that a transfer in flight
       carries the value loaded when it began.
     - medium
     - The change is sized at three flip-flops (two on ``ring_clk``, one
       on ``clk``) and about 20 gates in five places, with inverters for
       the QN-only SDFH. Each group holds two flip-flops, four
       inverters and nine other gates, and the spare report gives the
       distance to the nearest group with two free flip-flops.
     - ``make spares`` on the final database of run R34b: 94 groups with
       two free flip-flops, the largest distance from a placed cell to
       one 17.2 um in x plus y; the block specification, section 9.7
   * - H3
     - The locked top-level testbench never writes CONTROL bit 2, so a
       1.3.1 patch whose core copy never loads passes every bench run,
       gate-level run, equivalence against equally wrong RTL, coverage
       and most mutant draws.
     - medium
     - The test patch of release 1.3.1 adds a run that sets the bit in
       mid-traffic and checks the status reason, tag and count,
       continuation jobs, read-back, a ring reset, a core reset and the
       12-cycle arrival.
     - not covered in release 1.3, which changes no function. Release
       1.3.1's test ``translate`` in ``test=ring,translate`` (block
       specification, section 10.1) fails on the RTL of release 1.3
       (CONTROL reads 0x0001 after a write of 0xFFFD), and passes on the
       patched RTL and, at gate level, on the change's routed netlist
       (run R36)
   * - H4
     - ASAP7 has no NOR2xp5, and the flow bars every xp cell, so six of
       the eleven combinational kinds could not be found or would never
       match a patch that the flow synthesizes.
     - low
     - Groups use the x1 kinds that synthesis maps to: INVx1, BUFx2,
       NAND2x1, NOR2x1, AOI22x1, OAI22x1, AO22x1, XOR2x1, XNOR2x1,
       SDFHx1, TIEHIx1 and TIELOx1, in LVT, 21 cells and 2.435 um2 a
       group.
     - ``flow/spare_group.txt``; the floorplan stage stops if a master
       is missing; ``make spares`` counts the cells by type (run
       R34b); the spare cell inventory
   * - H5
     - One group at mid-height of each 16.1 um by 44 um gap between SRAM
       pairs leaves its top corner 23 um away, and the 13 um distance
       of the plan is a straight-line half diagonal, 17.5 um in x plus
       y. A 12-column grid also puts four columns on the SRAM channel
       centres, so top-row groups sit in the channel mouths.
     - low
     - Two groups in each gap at a quarter and three quarters of the
       SRAM height, alternate grid rows (the top one among them) offset
       by half a column, and the distance stated in x plus y.
     - ``make spares`` on the final database of run R34b: largest
       distance in x plus y 17.2 um below the SRAM row and 16.4 um
       between SRAM pairs, no cell over 18 um; the layout picture of
       R34b with the groups marked (``runs/img/routed_r34b.png``)


6 Release 1.3.1 review
======================

The plan for release 1.3.1, CONTROL bit 2 as a metal-only change on
release 1.3, was reviewed once, by one reviewer who had the
requirements, the plan, the released project and the sign-off command's
documentation, hunting faults in ordinary operation, at limits and mode
changes, and against the budgets. The plan was changed as stated, and
the table below gives for each finding the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - J1
     - The plan rerouted only the touched nets and held
       ``nets_rerouted`` at the edit list's count. A plain incremental
       detailed route also rips up neighbouring nets and clock trunks,
       and the workaround for DRT-1231 destroys more nets, so the
       figure exceeds the goal and ``wmp_eco`` cannot pass. The same
       reroute moves arrivals on untouched paths while hold at FF has
       +3.2 ps, and the plan mended hold only on new paths.
     - high
     - Only the changed nets are routed: in a scratch session read from
       DEF, every other net is a special net whose shapes are fixed,
       and the new wiring of the changed nets is copied back into the
       patched database (``eco/route_changed.tcl``), which then checks
       that every other net's wiring is unchanged. Plain incremental
       routing stays a fallback with the extra nets listed. Spare BUFx2
       cells mend hold on any endpoint below 0, old or new, and the
       endpoints that moved by more than 2 ps are listed against
       release 1.3.
     - Run R36: three rounds routed the 55 changed nets (11, 1 and 0
       new corner spacing markers), with 81,430 held nets word for word
       equal and every cell unmoved; ``frozen`` keeps ports, base layers,
       pins and outline with no cell added, removed, moved or resized,
       and ``nets_rerouted`` is 55; ``make eco-gds-layers``: only M1 to M6
       and V1 to V5 differ; ``make eco-slacks``: no endpoint below 0
       (hold at FF +3.1 ps), 368 moved endpoint checks listed, none
       below +16.6 ps, so no spare BUFx2 was needed
   * - J2
     - A CONTROL write during a core reset: the ring side waits with its
       request high and the old value held, so when ``rst_n`` rises the
       core takes the stale bit 2 in its first cycle, and the written 0
       arrives one transfer later. The first new-block job after the
       reset is then translated, although the interface says that the
       core uses the reset value until the ring's value arrives. At
       power-up a short core reset can end before the ring logic enters
       its reset, so the core can take a random held bit 2, and the
       interface's claim that asserting both resets together avoids
       this is false.
     - medium
     - The acknowledge resets high and stays high for the status
       guard's 32 ``clk`` cycles after the reset, more than three
       ``ring_clk`` cycles, so the ring side drops any value that it
       loaded before or during the reset without the core taking it,
       and the core copies keep their reset values until a value loaded
       after the reset arrives (bits 0 and 2). The power-up rule
       becomes ``cmd_valid`` low until 12 ``ring_clk`` cycles after both
       resets have ended (interface, section 6.3).
     - ``test=ring,translate``: bit 2 is written to 0 eight ring
       cycles into a core reset of 32 ring cycles, at each ``clk``
       phase of a ring period, and just before a core reset of the
       minimum length at every quarter ring cycle; the block offered at
       the first edge after the reset must be predicted. With
       ``ctrl_ack`` reset to 0 the test fails (the core used bit 2 from
       before its reset). Interface, sections 6.1 and 6.3
   * - J3
     - The combinational spares and every tie net are dont_touch, so the
       database refuses to take a used spare's inputs off its tie net or
       to connect its pins, and once the marks are cleared the spare
       report fails on every used spare without its mark.
     - low
     - The change clears dont_touch on the used spares and the tie nets
       of the groups that it edits, and marks every tie net again. The
       spare report applies its dont_touch rule to free spares and to
       every tie net, and checks the used spares against the change's
       list.
     - ``make spares`` with the used list on the final database of run
       R36: 21 used spares named with their functions, every tie net
       dont_touch, every free spare tied, open and in place; ``make
       spares-used-bad``: a listed pin on another net, a used spare left
       out of the list, a free spare listed as used, a tie net without
       dont_touch, a free flip-flop in a chain and a used flip-flop out of
       its place in the chain are each named
