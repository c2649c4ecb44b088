.. =====================================================================
.. specification.rst  Minotaur-WMP block specification
.. =====================================================================

================================
Minotaur-WMP block specification
================================

1 Design
========

Minotaur-WMP (level and top module ``wmp``) is the AV1 local
warped-motion predictor of one decoder core. It is hardened as one flat
ASAP7 macro clocked at 1.1 GHz (909 ps) from release 1.2 and at 1.0 GHz
in releases 1.0 to 1.1, with about 50,000 standard cells and
eight ``fakeram_256x64`` SRAM macros. From release 1.3 it also holds
94 groups of spare cells for metal-only changes (section 9.7). The
ports, beat layouts, registers
and reset behaviour are given in the Minotaur-WMP interface
specification. This document gives the internal organisation, the
schedules, the number ranges, the floorplan and the clocking.

Arithmetic follows the AV1 Bitstream and Decoding Process Specification,
sections 7.10.4.2 (add sample process), 7.11.3.5 (block warp process),
7.11.3.6 (setup shear process), 7.11.3.7 (resolve divisor process) and
7.11.3.8 (warp estimation process), with BitDepth equal to 10, so
InterRound0 is 3 and InterRound1 is 11 for final or 7 for compound
output. The reference model (model/wmp_model.py) implements those
sections and the job protocol of the interface specification.

The sizing parameter ``H_LANES`` sets the number of horizontal filter
lanes, 2 or 4, with ``H_LANES / 2`` vertical lanes. It is 2, the
setting nearest the planned 50,000 cells: the first synthesis (run R01)
gave 83,609 cells with two lanes and about 100,000 with four, and the
register copies and tiled multipliers of section 5.2 bring two lanes to
91,532. At 2 lanes a sub-block takes 64 cycles and the filter delivers
one sample a cycle.

2 Units
=======

Each unit below is one module in ``rtl/``. The cell figures are planning
estimates for two lanes.

=================== ============================================================ ======
Unit                Function                                                     Cells
=================== ============================================================ ======
wmp                 top level, clock gates, unit wiring                          --
wmp_cmd             command port, header decode, pair queue, parameter slots     1,500
wmp_setup           threshold, least-squares sums, determinant, Div_Lut,         12,000
                    parameters, shear terms, validity
wmp_seq             job order, window check, sub-block positions, credits        2,000
wmp_refwin          fill port, bank addressing, set state, eight wmp_sram        1,500
                    with their clock gates
wmp_align           set select, bank rotate, 15-sample row segment               2,500
wmp_phase           phase offsets of one lane                                    600
wmp_coef            Warped_Filters table of one lane (193 x 8)                   1,500
wmp_hlane           8-tap horizontal filter, Round2 by InterRound0               5,000
wmp_transpose       15 x 8 x 16-bit buffer in 60 gated groups, vertical tap       4,000
                    select
wmp_vlane           8-tap vertical filter, Round2 by InterRound1, Clip1          7,000
wmp_out             beat packing, 32-entry output FIFO, status queue, pred port  4,500
wmp_ring            ring node, CONTROL, status handshakes, counts                1,000
wmp_pipe_multiplier tiled signed multiplier, three stages in wmp_seq, four in    --
                    wmp_setup
wmp_sram            wrapper of one fakeram_256x64                                --
wmp_copy_reg        register copy kept apart from its twins                      --
wmp_clock_gate      wrapper of the integrated clock gate                         --
wmp_sync            two-flop synchronizer                                        --
wmp_reset_sync      reset synchronizer with two synchronous stages               --
=================== ============================================================ ======

The SRAM, clock gate and synchronizer cells are reached only through
their wrappers. Clock gates are instantiated in the RTL on the clock of
each SRAM, each written group of the transpose buffer, each entry of the
output FIFO, the status queue, the command buffer and the job queue,
each lane and its phase and coefficient registers, the sub-block terms
of the lanes, the fill samples and bank data of the reference window,
and the setup datapath, with the test enable on ``scan_en``, so that
every gated flip-flop shifts in shift mode. Synthesis infers no clock
gates.

Each SRAM's gate is enabled by the registered access enable that also
drives the SRAM's ``ce_in``. The enable is set at edge N - 1, the gate's
latch takes it while the clock is low, and edge N reaches the SRAM. An
SRAM that is not accessed sees no clock edge, and its read data holds
until the next access.

3 Unit interfaces
=================

3.1 Control to filter
---------------------

``wmp_seq`` starts the filter once for each sub-block, and once for each
status beat. A start is a one-cycle pulse of ``sb_start`` with the fields
below, all registered in ``wmp_seq``. Starts are at least
``64 * 2 / H_LANES`` cycles apart.

============== ===== ===========================================================
Signal         Width Meaning
============== ===== ===========================================================
sb_start       1     start of a filter slot
sb_status      1     slot carries a status beat and makes no reads
sb_job_last    1     last slot of the job
sb_set         1     reference set of the job
sb_x           7     window column of the footprint's left edge, ix4 - 7 - win_x
sb_y           6     window row of the footprint's top edge, iy4 - 7 - win_y
sb_sx4         16    sx4 of the block warp process
sb_sy4         16    sy4 of the block warp process
sb_alpha       16    alpha, signed, a multiple of 64
sb_beta        16    beta
sb_gamma       16    gamma
sb_delta       16    delta
sb_compound    1     compound-precision output
============== ===== ===========================================================

For a status slot, ``wmp_seq`` also pushes the status word into
``wmp_out`` with ``st_push`` and ``st_word[63:0]`` in the cycle of
``sb_start``.

3.2 Reference sets
------------------

``wmp_refwin`` reports ``set_full[1:0]``, the sets that hold a complete
window. ``wmp_seq`` starts the slots of job n only when set n mod 2 is
full. ``wmp_refwin`` empties a set itself once the last row of a slot
with ``sb_job_last`` has been read, or at once for a status slot with
``sb_job_last``.

3.3 Filter to output
--------------------

``wmp_vlane`` delivers ``H_LANES / 2`` samples a cycle with ``px_valid``.
Each slot gives 64 samples in raster order, also for a status slot,
whose samples are ignored. The fields ``px_first`` (sample 0 of the
slot), ``px_status`` and ``px_job_last`` travel with the samples.
``wmp_out`` packs four samples into a beat, or writes the status word at
``px_first`` of a status slot, and sets ``pred_last`` on the last beat of
the job.

3.4 Output credits
------------------

``wmp_seq`` holds a credit count, 16 for each horizontal lane after
reset (32 with two lanes, 64 with four), as many as ``wmp_out`` has FIFO
entries. A sub-block slot needs 16 credits to start and a status slot
needs one, and the start takes them. With four lanes a sub-block's beats
hold their credits until about 76 cycles after its start, so 64 credits
let a slot start every 32 cycles. ``wmp_out`` returns one credit with ``beat_taken`` in the cycle
after each transfer on the ``pred_*`` port, so a returned credit can
serve a start from the second cycle after its transfer. The FIFO
therefore never overflows, and ``pred_ready`` reaches only the FIFO.

3.5 Ring to core
----------------

``wmp_ring`` delivers ``cfg_accept``, ``cfg_translate`` and a one-cycle
``cfg_clear`` in the ``clk`` domain. It takes ``core_busy`` and
``set_full[1:0]`` from the core. ``core_busy`` is high while any unit
holds a job and while a filter slot is between its ``sb_start`` and the
arrival of its first sample at ``wmp_out``, so it covers every job from
the transfer of its first header beat to the transfer of its last output
beat. ``wmp_ring`` counts the beats that ``wmp_out`` reports with
``ev_job_done``, ``ev_miss``, ``ev_invalid`` and ``ev_reject``, each a
one-cycle pulse in the cycle after the transfer of the corresponding last
beat. A clear that meets a pulse in the same cycle wins, and the event
is not counted.

CONTROL bits 0 (``accept``) and 2 (``translate``) each have three
registers in ``wmp_ring``: the ring register (``control_accept``,
``control_translate``), written by a CONTROL write, the held copy
(``ctrl_accept_held``, ``ctrl_translate_held``), loaded by the
handshake's load, and the core copy (``cfg_accept``,
``cfg_translate``), taken by the handshake's capture. ``wmp_setup`` ORs
``cfg_translate`` into its warpValid test when it writes the slot
status.

The core resets its acknowledge ``ctrl_ack`` to 1 and holds it at 1
until the status guard (``guard_done``, 32 ``clk`` cycles after the
reset) has ended, and it follows the synchronized request after that.
It is high through the reset and the 32 cycles, at least 36 ``clk``
cycles, more than three ``ring_clk`` cycles, so the ring side sees it,
ends any transfer that it loaded before or during the reset without the
core taking it, and loads no new one until the acknowledge falls. The
core copies keep their reset values until the first value loaded after
the reset arrives, within the 12 ``ring_clk`` cycles that the interface
allows (test ``translate``). A clear carried by a dropped transfer is
covered by the reset's own clearing of the counts.

4 Reference window
==================

Each set holds one window of up to 96 x 64 10-bit samples in four banks.
Window sample (x, y) lies in word column c = x / 6, in field x mod 6
(bits 10 (x mod 6) + 9 to 10 (x mod 6)), in bank c mod 4, at address
4 y + c / 4. Bits 63:60 of each word are written as zero. A fill beat
carries word columns 2b and 2b + 1 of its row, which lie in two different
banks, so it is written in one cycle.

A row segment of 15 samples starting at column x spans word columns
x / 6 to (x + 14) / 6, at most four of them, in four different banks.
Bank k reads word column c0 + ((k - c0) mod 4) with c0 = x / 6. One read
cycle of the active set therefore gives the whole segment, which the
alignment unit rotates by c0 mod 4 and shifts by x mod 6 fields.

The job rectangle is limited to 8 sub-block columns and 5 sub-block
rows, or 4 rows in a 4:2:2 plane. Under every valid warp the diagonal
parameters lie within 65536 +- 8191 and the others within +- 8191 (the
clamps of the warp estimation process). In the block warp process a
sub-block column moves the source position by 8 << sub_x samples and a
row by 8 << sub_y, and x4 and y4 are shifted right by sub_x and sub_y.
Across the corner sub-blocks of a job with C columns and R rows, ix4
then changes by at most
(73727 x 8 (C - 1) + 8191 x 8 (R - 1) x 2^(sub_y - sub_x)) / 65536 and
iy4 by at most (8191 x 8 (C - 1) x 2^(sub_x - sub_y) + 73727 x 8 (R - 1))
/ 65536, each rounded up, with 1 added for rounding. The table below
gives these changes and the window with the 15 x 15 footprint added.

================== ====== ============= ============= ======= ====
Plane              Limit  ix4 change    iy4 change    Columns Rows
================== ====== ============= ============= ======= ====
luma, 4:2:0        8 x 5  68            44            83      59
4:2:2              8 x 4  66            42            81      57
sub_x 0, sub_y 1   8 x 5  72            41            87      56
================== ====== ============= ============= ======= ====

Every window fits a set. One more sub-block row would need 68 rows in a
luma or 4:2:0 plane, 66 in a 4:2:2 plane and 65 with sub_x 0 and
sub_y 1, more than a set holds, and in a 4:2:2 plane a valid block with
an 8 x 5 job does need 65 rows (test window_422). The bound is safe
rather than tight, because warpValid fails with all four parameters at
their clamps. The largest valid luma window is 81 columns by 58 rows,
which case s3_window reaches.

5 Filter pipeline and latency
=============================

5.1 Schedule
------------

Edges are counted from E0, the rising edge at which the SRAMs capture the
address of a sub-block's row 0. Row r (r = 0 to 14) is read at edge 4r.
The table below gives the schedule for two lanes.

================================================================= ==========
Step                                                              Edge
================================================================= ==========
Sub-block terms into the term copies of each lane                 -3
Horizontal start value and steps prepared                         -2
Horizontal run into the phase units, phase gates open             -1
Row 0 address captured by the SRAMs                               0
Phase of column j of row r into the horizontal accumulator        4r + j / 2
SRAM data, set select, rotate, field select into segment register 1
Taps of column j of row r into the coefficient register           1 + 4r + j / 2
Horizontal multiply, sum, round (3 stages)                        2 to 4
Column j of row r written into the transpose buffer               4 + 4r + j / 2
Vertical start value and steps prepared                           14
Vertical run into the phase unit, phase gate open                 31
Column 0 of row 7 written                                         32
Phase of output (r, j) into the vertical accumulator              32 + 8r + j
Vertical output (r, j) and its taps enter the tap select          33 + 8r + j
Tap select, multiply, sum, round and clip (4 stages)              33 to 36
Sample (0, 0) valid on px                                         36
Sample (0, 7) valid on px                                         43
Second beat of row 0 written into the output FIFO                 44
Beat presented on pred_data                                       45
Beat transferred with pred_ready high                             46
Limit                                                             48
================================================================= ==========

Each horizontal lane filters one column a cycle, and the two lanes take
columns 2t and 2t + 1 in cycle t of a row. Output (r, j) needs rows r to
r + 7 of column j, the last of which is written at 32 + 4r + j / 2, no
later than it is read at 33 + 8r + j.

One transpose buffer serves every slot. Entry (r, j) is written at edge
4 + 4r + j / 2 and read for the last time at 33 + 8 min(r, 7) + j. The
next sub-block starts 64 edges later at the earliest and writes the
entry at 68 + 4r + j / 2. For rows 0 to 7 that leaves 35 - 4r - ceil(j / 2)
edges after the last read, and more for rows 8 to 14, at least 3
(r = 7, j = 7). Status slots, stalls and resends only lengthen the gap. The buffer is written in 60 groups of
32 flip-flops, one for each row and write cycle, and each group has a
clock gate of its own, so an entry has no hold multiplexer and only the
group being written is clocked. The filter unit bench checks that slots
start at least 64 edges apart and that no entry is written between its
write and its last read. With four horizontal lanes, slots start 32
cycles apart, the buffer keeps two halves used in turn, and the second
beat of row 0 is transferred at edge 42 (``make latency-lanes4``).

The path from SRAM data through set select, rotate and field select ends
in the segment register, and the multiply and sum trees start from it.
Neither path may take another register stage, because the latency is a
contract with reconstruction. The phase offsets and coefficients do not
depend on the samples, so they run a cycle ahead of them. A lane's phase
accumulator holds the phase of an operation one edge before the segment
or tap select register takes the operation's samples, and the
coefficient table reads its offset bits as registered one-hot halves
(section 5.2). The register behind the table holds the raw taps and the
negation count and loads at the same edge as the samples, and the
radix-4 recoding lies between it and the partial-product selects. The
sub-block's terms reach each lane's copies at edge -3, and the start
value and steps are prepared from them before the run.

The phase and coefficient registers of a lane have a clock gate of their
own. It opens at the run and closes after the last coefficient, at edges
-1 to 60 for the horizontal lanes and 31 to 96 for the vertical lane.
The lane gates open at the sub-block start, edge -3, and close at 62 and
99, so they would cover the early edges as well, and the filter unit
bench passes with the phase registers moved onto them. The bench checks
that each phase clock rises at every edge of its window and at no other.
It runs back-to-back sub-blocks, job boundaries without a gap and starts
one edge late, and each of these runs fails when the phase gates open a
cycle late. Between two filtered back-to-back sub-blocks the vertical
lane's phase gate stays open, so there the wrong samples come from the
horizontal lanes, whose gate closes for two edges. With four lanes both
phase gates stay open between back-to-back sub-blocks, so a late gate
shows only where a run of them begins or ends.

5.2 Phases
----------

For row R (0 to 14) and column j (0 to 7) of the horizontal pass, the
phase is offs = Round2(sx4 + alpha (j - 4) + beta (R - 7), 10) + 64,
between 0 and 192 because 4 \|alpha\| + 7 \|beta\| is below 65536. The
vertical pass uses sy4, gamma and delta in the same way with R - 7
replaced by r - 4. Each lane holds its own registered copy of the
sub-block's terms, so that no datapath register drives more than 24
loads.

Every register whose value fans out that widely is built the same way.
Each copy is a ``wmp_copy_reg`` instance loaded with the same value in
the same cycle as the original and feeding a share of its loads, so
that hierarchical synthesis keeps the copies apart (Yosys merges equal
flip-flops within one module). A copy loaded on every edge clears the
``USE_ENABLE`` parameter, because synthesis does not see the tied enable
from inside the module and would keep a load multiplexer on each bit. A
control register is copied from its next value, reset included, so that
the reset drives one gate instead of every copy. A register's loads are
counted through the inverters and buffers that follow it. The copied
registers are listed below.

========================= ==========================================================
Unit                      Copied registers
========================= ==========================================================
wmp_reset_sync            last stage of the core reset, 21 copies for the groups of
                          control registers of the units
wmp_cmd                   input and queue pointers, block size for the setup unit
wmp_setup                 operands of the pair products, ``p3_valid``,
                          ``first_count``, signs of the offset and motion sums,
                          ``load``, solve step, slot, A[0][1], leading zero count
                          and sign of the divisor, sign of ``low_pass`` and of r1,
                          shift amount of r2, hold[31:0] for the translations,
                          signs of the block motion vector, sum_xy for A[0][1]
wmp_seq                   slot, subsampling, step counts, calculation step,
                          positions for the window check, signs of the cross spans,
                          ``sb_start`` for the reference window
wmp_pipe_multiplier       operand a for each chunk of b, each chunk of b for each
                          slice of a, signs of the pair sums, product (setup)
wmp_phase                 terms for each set bit of their factors, late run,
                          column count
wmp_filter, wmp_refwin    last status stage (``px_status``), read start, slot column
                          for the field and for each term of the column word
wmp_align                 set, rotate, field and shift selects
wmp_out                   one-hot FIFO read pointer, status queue read pointer,
                          FIFO write pointer for each half of the entries
wmp_ring                  register address of the read data
========================= ==========================================================

The coefficient table of a lane reads the phase offset as two one-hot
halves, 13 bits for its upper four bits and 16 bits for its lower four,
registered beside the accumulator. Each of the 193 row selects is the
AND of one bit of each half, so a half bit drives at most 16 selects,
and the table lies between these registers and the coefficient register.
The Div_Lut index is registered the same way, 17 bits for its upper five
bits and 16 bits for its lower four, and a half bit drives at most 17 of
the 257 table selects. The output FIFO is read through an AND-OR of
one-hot pointer copies, so a pointer bit drives one input for each entry
bit. The multipliers are built from tiles of at most 5 x 4 bits, each
with its own operand copies, and constant factors are applied as shifted
copies so that no product by a negative constant is mapped. The
reference window's column word is the slot column times 43, shifted
right by 8, which equals the column divided by 6 for every 7-bit column
and puts fewer loads on each bit than a divider. The four terms of 43
(1, 2, 8 and 32) each read their own copy of the column, so that
synthesis keeps an adder, and one column word serves the rotate and all
four banks. The signs of the cross spans in the sequencer have one copy
for each four bits of a corner term and one for each two bits of its
sign extension, where every adder bit reads the sign. Cycle behaviour at
every port is unchanged.

One register of the placed netlist drives more than 24 loads. The
ring-domain synchronizer of the core reset (``core_ready`` in
``wmp_ring``) drives 69 loads, because it clears the status copies. It
is a control register, outside the rule for datapath registers, and it
is kept single, since parallel second stages of one synchronizer can
resolve differently. The fanout check (scripts/check_metrics.py) lists
it as waived with that reason and judges every other flip-flop.

5.3 Number ranges
-----------------

The ranges below set the widths of the filter datapath.

===================================== =================== ======
Value                                 Range               Bits
===================================== =================== ======
Reference sample                      0 to 1023           10 u
Warped_Filters tap                    -22 to 127          8 s
Horizontal sum                        -48081 to 179025    19 s
Intermediate, Round2 by 3             -6010 to 22378      16 s
Vertical sum                          -2103516 to 4198620 24 s
Final sample, Round2 by 11 and Clip1  0 to 1023           10 u
Compound sample, Round2 by 7          -16434 to 32802     16 s
===================================== =================== ======

The compound range comes from the extreme case of an identity warp with
sx4 = sy4 = 29696 (phase 93 in both passes) and rows of 1023 and 0 under
the positive and negative taps, which gives intermediates of 22378 and
-6010 and a vertical result of 32802. A compound sample is therefore sent
with 24576 added, as an unsigned 16-bit value.

6 Setup
=======

6.1 Operation
-------------

``wmp_setup`` takes each pair as it arrives, computes sx, sy, dx and dy
as in the warp estimation process, applies the add sample threshold
Clip3(16, 112, Max(4 w4, 4 h4)) to the motion-vector difference and the
LS_MV_MAX test, and accumulates the seven sums. The first scanned pair is
also accumulated into a second set of sums, which is used when no pair
passes the threshold, because the find warp samples process then keeps
that pair alone. Pairs after the eighth are dropped. The threshold is
applied to 8-bit magnitudes of the difference, and a pair passes it only
if it also passes the LS_MV_MAX test. This gives the threshold test's
own result, because a difference of 256 or more is over every threshold.

The solve then computes det, resolves the divisor, forms the four
parameters and the two translations with their clamps, and runs the
setup shear process. ``Div_Lut`` holds values from 8192 to 16384, which
need 15 bits, so the table stores each value less 8192 in 14 bits and
adds 8192 back. Its index is registered one-hot (section 5.2), so the
lookup takes the cycle between the index and offset registers.

The solve shares one 27 x 25 ``wmp_pipe_multiplier`` of four stages.
Its first stage holds each tile product in a register of its own, and
the second sums the tiles of each chunk of b, so that no stage both
forms the tiles and adds them. A tile enters that sum with its top bit
inverted and without sign extension, and a constant per chunk takes the
top bits' weight back, so that no tile register drives an extension
across the chunk. The product leaves in five copies, one each for the
determinant and numerators, the translations and shear operands,
``low_pass``, and r1 at its two shifts, which keeps every bit within 24
loads. The sequencer's multiplier keeps three stages. A product issued in step k is taken in step k + 5,
after the operand copies and the four stages. The operands are an
AND-OR over the one-hot solve steps, and the product by divFactor takes
two passes, the low 25 bits of the numerator first. The solve issues
its products as follows.

====== ======================================== ====== =================================
Step   Product                                  Taken  Use
====== ======================================== ====== =================================
1, 2   A[0][0] A[1][1], A[0][1] A[0][1]         6, 7   det
5, 6   A[1][1] Bx[0], A[0][1] Bx[1]             10, 11 numerator of warpParams[2]
7, 8   A[0][1] Bx[0], A[0][0] Bx[1]             12, 13 numerator of warpParams[3]
9, 10  A[1][1] By[0], A[0][1] By[1]             14, 15 numerator of warpParams[4]
11, 18 A[0][1] By[0], A[0][0] By[1]             16, 23 numerator of warpParams[5]
12, 13 numerator of warpParams[2] by divFactor  17, 18 warpParams[2], written in step 20
14, 15 numerator of warpParams[3] by divFactor  19, 20 warpParams[3], written in step 22
16, 17 numerator of warpParams[4] by divFactor  21, 22 warpParams[4], written in step 24
21     centre x by warpParams[2] - 65536        26     warpParams[0]
23     centre y by warpParams[3]                28     warpParams[0], written in step 29
24, 26 numerator of warpParams[5] by divFactor  29, 31 warpParams[5], written in step 33
25     warpParams[3] by warpParams[4]           30     delta
27     warpParams[4] by divFactor               32     gamma, written in step 36
29     centre x by warpParams[4]                34     warpParams[1]
30     warpParams[3] warpParams[4] by divFactor 35     delta, written in step 39
34     centre y by warpParams[5] - 65536        39     warpParams[1], written in step 40
====== ======================================== ====== =================================

det enters the divisor resolution in step 7 and gives divFactor and
divShift in step 11. The shear terms resolve warpParams[2] in steps 21
to 25. Step 40 writes the status and marks the slot solved. With three
multiplier stages in release 1.1 the solve ended in step 41. Release 1.2
issues the numerator products in steps that were idle and runs the first
three parameters' passes back to back, which more than makes up for the
added stage.

Two parameter slots hold the results, so that the setup of the next
block overlaps the filtering of the current one. A continuation job uses
the slot of the most recent new-block job if its tag matches.

6.2 Number ranges
-----------------

With the candidate centre within 255 luma samples of the block centre,
the magnitudes of sx and sy are at most 2040, and those of dx - sx and
dy - sy below 256. Each
ls_product is then below 2^21, and each sum of up to eight is a signed
25-bit value. det and the four products A B are signed 50-bit values.
The product by divFactor needs 50 + 17 bits, because divFactor is shifted
left by up to 2 when det is below 4. Round2Signed shifts by up to 62
bits and is followed by the clamp. This multiply, round and shift is the
deepest arithmetic in the block. The product takes the four multiplier
stages in two passes, and the rounding sum and the shift take a
register each.

6.3 Latency
-----------

The setup latency is counted from the transfer of the last pair beat to
E0 of the job's first sub-block, for a job whose window is complete and
whose filter is free. The limit is 96 cycles, budgeted as follows.

============================================================= =========== ===========
Step                                                          Release 1.1 Release 1.2
============================================================= =========== ===========
Accumulate the last pair                                      8           8
Determinant and resolve divisor                               12          13
Four parameters, divFactor product, Round2Signed, clamp;
translations                                                  36          37
Setup shear, rounding to 64, validity                         20          21
First sub-block position, window check, first read address    10          10
Total                                                         86          89
============================================================= =========== ===========

Release 1.2 adds a fourth multiplier stage, which delays every product
by one cycle. The budget gives that cycle to each of the three rows that
wait on the multiplier, for the determinant, the parameters and the
shear terms. The re-packed solve ends a step earlier all the same
(section 6.1), and the latency bench measures at most 65 cycles on the
RTL, against 66 for release 1.1.

7 Clocks, resets and modes
==========================

7.1 Clocks and modes
--------------------

The SDC clock names equal the port names. The two clocks are
asynchronous in both modes.

====== ======= ========== ==================
Mode   clk     ring_clk   Setting
====== ======= ========== ==================
func   909 ps  10 ns      ``scan_en`` = 0
shift  10 ns   10 ns      ``scan_en`` = 1
====== ======= ========== ==================

Setup uncertainty is 30 ps and hold uncertainty 8 ps on both clocks.
Timing is signed off at SS (0.63 V, 100 C) and FF with 5% OCV. Release
1.1 and earlier ran ``clk`` at 1.0 ns in ``func``.

The port budgets are absolute times, because the neighbouring logic does
not get faster with the block's clock. They stay at 400 ps on ``cmd_*``
and ``pred_*`` and 500 ps on ``fill_*``, so the block keeps 479 ps for
its command and output paths and 379 ps for its fill paths, less the
setup uncertainty of 30 ps and the clock skew. A clock gate sits early
in the tree, so a port path that ends at a gate enable has about 100 ps
less than one that ends at a flip-flop (run R25: the fill samples' gates
clocked at 259 to 271 ps against the port reference of 379 ps at SS).

7.2 Crossings
-------------

CONTROL reaches the core by a four-phase request and acknowledge
handshake, with two-flop synchronizers on the request and the
acknowledge and the data held stable in the ring domain while the
request is high. Status and counts return by a second handshake of the
same kind, with the data held in the core domain. Both handshakes repeat
continuously, so each side converges after a reset of the other. The
data paths of both handshakes are bounded by set_max_delay of one
``ring_clk`` period less the synchronizer's settling margin.

7.3 Resets
----------

Each reset is asserted asynchronously into the first two stages of
``wmp_reset_sync`` and passes two more stages without an asynchronous
clear, so the logic sees assertion and release on clock edges. The last
stage of the core reset has copies, one for each group of control
registers, which all switch on the same edge as the original. Control
registers use that output as a synchronous reset. Datapath registers
have no reset, so that every functional flip-flop can be a scan flop.
The minimum reset length is 4 cycles of the domain's clock, which covers
the two synchronous stages and the clearing edge.

8 Floorplan
===========

The outline is a 3:2 rectangle with the long edge south, sized at RTL
freeze as (scan-inserted standard-cell area + macro area) / 0.54. The
macros take 8 x 16.72 x 42.0 = 5618 um^2. The plan estimated
195 x 130 um.

The RTL is frozen at commit f3d65ad. Its netlist (run R07) has
12,293 um^2 of cells after synthesis and 1,137 um^2 more after the scan
swap, 13,430 um^2 in all, so the core is (13,430 + 5,618) / 0.54 =
35,274 um^2. The frozen outline, rounded to the placement grid, is given
below. Later RTL changes need a reason from a report, a review or a
failing test.

.. table:: Frozen outline

   ======  =========  ==========  ===========
   Area    Width um   Height um   Area um^2
   ======  =========  ==========  ===========
   Core    230.256    153.360     35,312
   Die     236.736    157.680     37,329
   ======  =========  ==========  ===========

One RTL change followed the freeze, at commit 97e728e, because the
fanout check of run R07 found a column register with 25 loads. The
reference window computes its column word as (x * 43) >> 8 from two
copies of the slot column, and the sequencer has a sign copy for each
two bits of the cross-span sign extension.

The signed-off layout (run R12, for release 1.0.1) holds 93,371 standard
cells with 13,712 um^2 of cell area, and cells and SRAMs together fill
54.7% of the core, as in run R08 of release 1.0. The clock trees,
timing repair and that change added 2% of cell area to the
scan-inserted netlist of the freeze.

The floorplan follows the data flow from the south pins through the
SRAMs and back to the south. The eight SRAMs stand in one row along the
north edge, flush with the core edge, as four facing pairs. Pair k holds
bank k of set 0 (mirrored, pins east) and bank k of set 1 (pins west),
with a routing channel between them. The set select and write-data
fan-out for bank k sit at the channel mouth. The alignment unit lies
centred below the SRAM row, with the horizontal lanes and coefficient
tables beneath it. The transpose buffer and vertical lane lie east of the
lanes, and the output FIFO and ``pred_*`` registers in the south-east
corner. The command registers lie in the south-west corner and the setup
unit above them in the west. The fill registers lie south of centre,
with a second stage below the SRAM row.

9 Power, clock tree and test
============================

9.1 Power
---------

Signals use M1 to M7, and the supply grid uses every layer but M3 and
M4. Static IR drop is within 2% of the supply on each rail, with each
SRAM counted at 2 mW, at the power of the workload's steady state. The
grid is made of the straps below, each layer joined to the next by via
arrays.

.. table:: Supply straps (one VDD and one VSS strap per pitch)

   =====  ===========  =========  ========  ===============================
   Layer  Direction    Width um   Pitch um  Role
   =====  ===========  =========  ========  ===============================
   M1/M2  horizontal   0.018      0.54      cell rails
   M5     vertical     0.12       5.4       rails to M6
   M6     horizontal   0.288      5.4       to M7
   M7     vertical     0.544      21.6      to M8
   M8     horizontal   2.0        10.0      mesh
   M9     vertical     2.0        10.0      mesh and block pins
   =====  ===========  =========  ========  ===============================

The block is fed from the chip's bumps. The VDD bumps stand on a 50 um
grid whose origin is the die's lower-left corner, and the VSS bumps on
the same grid moved by 25 um in x and in y. Each bump has a 16 um pad
that feeds the M9 straps of its rail lying under it. The M9 strap
centres are fixed in die coordinates, VDD at 5 um plus a multiple of
10 um and VSS halfway between, so that every pad, including those of
the columns at both die edges, covers one or two straps of its own
rail. The feed points, 1.6 um apart along each strap under a pad, are
derived from the floorplan database by scripts/bump_sources.py.

Every SRAM draws about 7 mA through M4 pins 16.7 um long. Each gets its
own grid of M5 straps every 2.16 um and M6 and M7 straps every 2.88 um,
joined to its pins and to the M8 mesh above it. Its halo in the grid is
0.5 um on the south side, so that the core straps reach the top rail of
the rows below the SRAM row.

The metal resistance of M7 to M9 is about 0.4 ohm per square, so the
grid is derived from the drop and not from a strap share. A first grid
with 1.6 um straps on M8 and M9 every 16 um, joined to the rails by
stacks from M2 to M9, dropped 10.3% (run R05a). Its VDD straps missed
the bump column at the west die edge, and every SRAM hung on a single
M9 strap. The grid above,
analysed with OpenROAD's analyze_power_grid on the same placement and
power, drops 0.65% on VDD and 0.74% on VSS. The signed-off layout
of release 1.0.1 (run R12) drops 0.65% (4.5 mV) on VDD and 0.68%
(4.8 mV) on VSS at 65.9 mW, that of release 1.1 (run R23) 0.62%
(4.3 mV) on VDD and 0.63% (4.4 mV) on VSS at 43.7 mW, and that of
release 1.2 (run R32b) 0.75% (5.3 mV) on VDD and 0.75% (5.2 mV) on VSS
at 46.5 mW.

9.2 Clock tree
--------------

The ``clk`` tree is built from the south centre, where the pin lies,
with BUFx12 buffers, and clock wires are estimated on M5 while it is
built. Leaf clusters hold up to 32 flip-flops within 25 um.
``ring_clk`` gets a tree of its own from its pin. Clock nets are routed
on M4 to M7.

The tree builder balances each gated subtree against the register tree.
A clock gate with thousands of flip-flops behind it gets a deep subtree,
and the register branch is then padded with delay buffers to match it.
Before the tree is built, each clock gate with more than 200 flip-flops
(the setup datapath and each lane) is therefore split into clones with
the same enable and test enable, one for each region of at most 200 of
its flip-flops, placed at the region's centre. The regions are columns
by x, each split into rows by y. A gate whose flip-flops span more than
60 um is split in the same way.

The tree builder also balances the gated subtrees from its own estimate
of their delay, which left the flip-flops of one gate between 25 ps
early and 35 ps late against the ungated registers (run R17). After the
tree is built, the mean clock arrival behind each gate is therefore
compared with the ungated registers' mean at SS. A gate more than 12 ps
early gets BUFx4 delay buffers in front of its clock pin, and a gate
more than 12 ps late moves one buffer level up the tree where that
brings it nearer, in two passes. On R17's placement the skew at SS fell
from 112 to 57 ps (run R17b).

Each SRAM clock gate is taken off the net before the tree is built, so
that the tree builder does not hang it on a leaf, and is then joined to
the net one buffer level above the leaf buffer nearest the SRAM clock
pin. The gate (ICGx4) is placed beside the clock pin, below the SRAM
row, and its delay takes the place of the leaf buffer and leaf wire, so
that the SRAM clock arrives with the segment registers that its read
data reaches. That path has no register stage to spare (section 5.1).

The tree builder hangs a few registers on trunk nets and leaves some
``ring_clk`` leaf buffers far from their registers. Such pins see the
trunk's slew and arrive early. In both trees, every register on a net
that also drives a clock buffer, and every register more than 30 um
from its leaf buffer, is therefore moved to a BUFx4 of its own, one for
each group within 30 um, placed at the group's centre.

Hold at the SRAM inputs is repaired with 20 ps of hold uncertainty at
the SRAM clock pins in place of 8 ps, since extraction after routing
put these pins about 15 ps later against their inputs than the estimate
at the tree (run R05a). The first flip-flop of each scan chain gets 25 ps
of hold uncertainty, since its input path from the ``scan_in`` pin has no
cell that the routed ECO could swap, and such a path met the flow's
margin and missed sign-off hold by 3.9 ps in run R17. These
uncertainties are in the flow's constraints only.

The layouts of release 1.2 (run R32b), release 1.1 (run R23) and
release 1.0.1 (run R12) give the clock figures below, from the sign-off
run and, for the arrivals, from ``make clock-report`` on the extracted
final database.

.. table:: Clock tree figures of releases 1.2 (R32b), 1.1 (R23) and 1.0.1 (R12)

   ====================================  ========  ========  ========  ==============================================
   Figure                                R32b      R23       R12       Where
   ====================================  ========  ========  ========  ==============================================
   Clock-pin slew, TT                    39.6 ps   33.8 ps   37.3 ps   limit 60 ps
   ``clk`` register arrival, SS          351.2 ps  355.0 ps  385.2 ps  mean of the late arrivals
   ``clk`` skew, SS                      61.3 ps   68.1 ps   72.1 ps   late arrivals
   SRAM clock arrival, SS                346.8 ps  352.3 ps  --        mean of the eight SRAM clock pins
   Segment register arrival, SS          345.7 ps  354.1 ps  --        mean of the 150 segment registers
   ``ring_clk`` skew, SS                 81.1 ps   103.9 ps  98.9 ps   late arrivals
   Port skew, ``clk``, SS                13.6 ps   13.5 ps   30.6 ps   R32b: a ``u_setup`` factor copy; limit 45.45 ps
   Port skew, ``ring_clk``, SS           65.4 ps   75.9 ps   83.0 ps   ``in_data[4]`` (R32b) of the ring
   Hold buffers, final database          2,443     2,440     --        every instance named ``holdN``
   ====================================  ========  ========  ========  ==============================================

The limit of the ``clk`` port skew is 5% of the period, 45.45 ps at
909 ps. Release 1.1 aimed at an insertion under 300 ps, a skew under
50 ps at SS by the clock report and fewer than 1,000 hold buffers, and
release 1.2 keeps those aims. Both miss all three; the block's pending
list carries them with R32b's figures. In R32b the bank read path from
SRAM data to the segment registers has +247.1 ps of setup slack at SS,
and the segment registers +36.5 ps and the SRAM inputs +16.9 ps of hold
at FF, so the SRAM clocks need no planned skew at 909 ps.

The ``ring_clk`` figures are set by the ring's input registers near the
west edge (``in_data[3]`` to ``in_data[5]``), which hang behind sink
buffers and arrive about 80 ps after the mean. At 100 MHz this costs no
slack, and the port skew stays far inside its 500 ps limit.

9.3 Routing ECO
---------------

A scripted ECO stage runs between detailed routing and fill. Apart from
the nets of the wiring patches below, it changes no wire that the
router drew, so that the router's own patches are kept.

- The router check is run again in strips of 40 um.
- A corner spacing between two shapes of one net, which the router
  does not see, is mended by a wiring patch of that net
  (``flow/eco_corner_patch.txt``): a patch names the check's marker and
  the routing statements of the net that it replaces, adds or removes.
  It is applied only where its marker is in the check's report, and
  stops the stage unless each statement that it replaces is there
  exactly once. The net's wiring is then written anew from its
  statements. The check runs once more, and the stage stops if a
  patched marker is still listed (``make corner-patched-bad`` shows
  this check failing). The layout of release 1.4 has one patch: net4983
  links two M3 columns on M4 in place of an M2 wire whose VIA23 ended
  8 nm beside the M2 bar of a scan enable pin. Five more same-net
  corners of the check, which the sign-off routing check does not
  report, stay as routed.
- Each M3 corner spacing of the pattern that the router leaves
  unreported gets the router's own 9 nm patch.
- Parasitics are extracted, and cells on paths with less than 15 ps of
  setup slack at SS move to a faster threshold voltage (RVT to LVT,
  LVT to SLVT). A swap stands only if the endpoint's setup slack rises
  and hold at the cell's pins stays at 5 ps or does not get worse.
- Hold is repaired to a margin of 5 ps by moving cells on the failing
  paths to a slower threshold voltage (SLVT to LVT, LVT to RVT). A swap
  stands only if the path's hold slack rises and setup keeps its slack.
  The swapped cells have the same layout except for their implant
  layers.
- SLVT cells off the clock network then move to LVT to save leakage.
  Candidates are taken in groups of 50 in order of their names, and each
  cell is judged on its own pins: a swap stands only if every path
  through the cell keeps at least 41 ps of setup slack at SS and hold at
  its pins and at the drivers of its inputs stays at 5 ps or does not
  get worse. A cell that fails in a group is tried again alone.
- The database is written before extraction, and the swaps are applied
  in a session of their own.

The 41 ps of the leakage swaps is 30 ps plus the 11 ps by which the
flow's and sign-off's parasitics differed in R07, so that sign-off keeps
well over its 10 ps of setup slack. On R12's routed database the
swaps moved 22,077 of 22,847 SLVT cells to LVT and cut the standard
cells' leakage at TT from 261 to 84 uW, with setup at SS at +27.8 ps
and hold at FF unchanged (a trial of the stage on that database).

The margin covers the difference between the flow's global-route
parasitics and sign-off's extraction, which was 11 ps in run R07. In run
R12 the stage found 72 corner spacings and patched 63 of that pattern.
Two cells were swapped, and four endpoints stay under the margin with
no cell left to swap, the worst on ``scan_in[9]`` at +3.5 ps in the
stage's own view. At sign-off the worst hold is +3.8 ps, on the scan
link from ``round_low[30]`` of the setup unit to an output FIFO entry,
and ``scan_in[9]`` has +4.9 ps. No other input port lies within 10 ps
of its hold limit there (the next is ``ring_in_data[4]`` at +11.2 ps).
Run R08 of release 1.0 had +3.7 ps on the same link and +3.9 ps at
``scan_in[9]``. In release 1.1's run R23 the stage patched 24 of 31
corner spacings, the setup step found no path under its margin, five
hold swaps took the worst hold at FF from +3.9 to +4.6 ps, and the
leakage swaps moved 16,590 of 17,689 SLVT cells to LVT with setup at
+19.4 ps at SS; sign-off read +19.4 ps of setup at SS and +4.6 ps of
hold at FF.

Release 1.2's first build R32 left the input path from ``fill_data[83]``
to its samples register at -0.5 ps of hold at FF, at sign-off and in the
stage's own view: the path holds only its input buffer, already RVT,
and the samples registers sit behind their own clock gates, about 23 ps
after the port budget's reference register. The hold step therefore
takes the capturing flip-flop as the last candidate of a path, after
every cell on it. Its RVT twin has a hold time about 4 ps shorter at
FF, and its swap stands only if the setup slack at all of its pins
stays 1 ps above the block's WNS. With the stage redone (run R32b), 15
swaps, four of them samples registers, took the worst hold at FF in
the stage's view from -3.9 to +3.2 ps; sign-off read +29.6 ps of setup
at SS and +3.4 ps of hold at FF. A hold buffer with a partial detailed
route was also tried on R32's database: the router's first pass over
the block took 14 min 40 s and its second left 1,154 of 1,162 markers,
so the trial was stopped and the buffer ECO is not part of the flow.

9.4 Scan
--------

All functional flip-flops except synchronizers and reset synchronizers
are scan flip-flops (SDFH, inverting), swapped in on the floorplan and
stitched after the clock tree by flow/scan_stitch.tcl. Chain 0 holds
the ``ring_clk`` flip-flops. The ``clk`` flip-flops are split by height
into 15 bands of equal count, chains 1 to 15 from south to north,
matching the scan pins on the west and east edges. Within a chain the
flip-flops of one leaf net follow each other, so that a shift link
rarely crosses between clock buffers and needs no hold buffer. The
leaves are visited west to east in 20 um columns, and within a column
from the latest mean clock arrival to the earliest, so that a link
between two leaves launches no earlier than it captures. On the placed
database of run R21 this took the hold buffers of the clock tree stage
from 2,573 to 2,261 and of global routing from 194 to 179 (run R21a).
Each chain holds one
clock, so no lockup latch is needed, and no chain contains a
synchronizer. Every stage inverts, so a chain of odd
length inverts from ``scan_in`` to ``scan_out``. Each ``scan_out`` port
is driven by a BUFx4 of its own from the last flip-flop, so that the
port's load stays off the flip-flop's functional net. The 188 spare
flip-flops of release 1.3 (section 9.7) are SDFH cells too, but their
clock, scan enable and scan input are tied low, and they join no
chain. The chain lengths
and polarities are written to scan_chains.tsv beside the database.

The layouts of release 1.3 (run R34b) and release 1.2 (run R32b) have
14,001 scan flip-flops in 16
chains, 151 in chain 0 and 923 or 924 in each ``clk`` chain (release
1.1, run R23: 13,512; release 1.0.1, run R12: 15,545). ``make netsim-scan`` shifts zeros, ones and
alternating bits through every chain of its routed netlist, and every
chain passes.

SLVT cells are at most 35% of all cells. The layout of release 1.3 has
1.8% (run R34b, ``make metrics``), that of release 1.2
1.8% (run R32b), that of release 1.1 1.3% (run R23)
and that of release 1.0.1 24.5% (run R12).

9.5 Repeatable builds
---------------------

Two builds of one commit from empty build folders, at the same thread
count (8), give the same layout: runs R12 and R13 built commit 38aed8d
twice, and every stage database, from synthesis to the final one, is
byte for byte equal, as are the views, the final DEF, netlist and SPEF
and the GDS apart from the dates it holds. ``make compare-builds OTHER=<results folder>`` compares a build
with another stage by stage (``scripts/compare_builds.py``). The flow's
scripts take objects in the database's order or sorted by name, never
by handle, since a handle sorts by memory address and the database
reuses the numbers of removed objects (run R11). In one of six runs of the
global-route stage (R11), the database file differed in a few kilobytes
of the pin access records, which list the instance pins that share an
access point in the order the router's threads solved them, with DEF
and object list equal; the layout does not depend on that order, and
the comparison reports such a stage as ``same text``.
The release run of release 1.0.1 (run R14) built the release commit,
whose flow equals 38aed8d's, a third time from a clean checkout and an
empty build folder, with every stage database equal to R12's. Release
1.1's views come from run R23 at 12 threads, whose databases up to the
clock tree are byte-equal to those of run R22 at 8 threads. Its release
run R24 built the release commit from a clean checkout and an empty
build folder at 12 threads: the databases up to the clock tree are
byte for byte equal to R23's, the later ones of the same text, and the
route guides, final DEF, netlist, SPEF, GDS and views equal. Release
1.2's views come from run R32b at 12 threads, whose routed ECO stage
and later ones were redone on the databases of R32. Its release run R33
built the release commit from a clean checkout and an empty build
folder at 12 threads: the databases up to the clock tree are byte for
byte equal to R32's, the later ones of the same text as R32b's, and the
route guides, final DEF, netlist, SPEF, GDS and views equal. Release
1.3's views come from run R34b at 12 threads, whose stages came from
three sessions (synthesis in R33, floorplan with the spares to the
clock tree in R34, global routing and later in R34b). Its release run
R35 built the release commit from a clean checkout and an empty build
folder at 12 threads, and every stage database, from synthesis to the
final one, is byte for byte equal to R34b's, with the route guides,
final DEF, netlist, SPEF, GDS and views equal.

9.6 Clock gates and power
-------------------------

Every clock gate is a ``wmp_clock_gate`` in the RTL, with its test
enable on ``scan_en``. The flip-flops behind the gates of the SRAM
clocks, the transpose buffer, the queues, the fill data and the lane
terms have no load condition of their own, so that a gate enable stuck
at 1 changes what they hold. Only datapath registers, which have no reset, are gated.
Counters, state machines and other registers with a reset or clear stay
on the ungated clock, since a gate enabled by their load alone would
miss a reset, a clear or a second write term. A register and its
copies share one gate. The gates are listed below.

.. table:: Clock gates of the RTL (two lanes)

   ====================  =====  ===============  =============================================
   Group                 Gates  Flops            Enable
   ====================  =====  ===============  =============================================
   SRAM clock            8      --               registered access enable (``ce_in``)
   Transpose buffer      60     32 each          write of its row and step
   Output FIFO entries   32     66 each          write of the entry
   Status queue          4      64 each          push at the entry
   Command buffer        2      64 each          push at the entry
   Job queue             2      89 each          dispatch at the entry
   Fill samples          4      30 each          fill transfer
   Bank write data       1      120              ``write_valid``
   Lane sub-block terms  1      432              ``lane_load`` (start of a filtered sub-block)
   Lanes                 3      290 to 490 each  lane busy
   Lane phases           3      160 each         run until the last coefficient
   Setup datapath        1      3,362            setup step in progress
   ====================  =====  ===============  =============================================

The clock tree stage clones a gate with more than 200 flip-flops by
region (section 9.2). The enables are registered signals or inputs with
a port budget, and each gate's latch takes its enable while the clock
is low.

The power of the workload's steady state is measured by the sign-off
run at TT on the extracted final layout, with each SRAM counted at the
2 mW that the specification states on top of its Liberty power. ``make
power-report`` splits the run's instance power by class (register,
clock network, combinational, SRAM, leakage) and by unit, and sets it
beside release 1.2's (run R32b, ``runs/r32b_power.json``; release 1.1's
is ``runs/r23_power.json``). A cell
counts as clock network by its name: the tree's buffers, the gates,
the sink and SRAM clock buffers and the delay buffers that balance the
gated subtrees.

.. table:: Power over the workload at TT by class, mW

   =============  =======================  ===================  ===================  ===================
   Class          Release 1.0.1 (R14)      Release 1.1 (R23)    Release 1.2 (R32b)   Release 1.3 (R34b)
   =============  =======================  ===================  ===================  ===================
   Register       12.386                   9.322                10.521               10.527
   Clock          7.275                    7.130                8.397                8.145
   Combinational  7.236                    6.111                6.068                6.099
   SRAM           37.645                   20.003               20.401               20.400
   Leakage        1.331                    1.118                1.124                1.127
   Total          65.872                   43.684               46.511               46.299
   =============  =======================  ===================  ===================  ===================

Release 1.2 runs ``clk`` 10% faster than release 1.1 on the same
workload, and draws 6.5% more (``make power-report`` against R23).
Release 1.3 adds only the spares' leakage, about 0.002 mW at TT, and
draws 0.5% less than release 1.2, from a clock network 3% lighter
after placement around the spares (``make power-report`` against
R32b).

9.7 Spare cells
---------------

From release 1.3 the block holds spare cells, so that a functional
change found after the masks can be made in the metal layers alone.
The set is sized for the first such change planned, CONTROL bit 2
(``translate``) of release 1.3.1, and for changes of its kind: bit 2
follows bit 0 through the ring register, the held copy that the
CONTROL handshake loads and the core-domain copy, three flip-flops
(two on ``ring_clk``, one on ``clk``) and about 20 gates in five places
(write multiplexer and reset term, held-copy load, core capture and
its reset term, read decode into ``read_data[2]``, status reason and
INVALIDS count).

**The group.** A spare group holds 21 LVT cells of the kinds that the
flow's synthesis maps to, so that a patch synthesized by the flow maps
onto them cell for cell (the flow bars every xp cell, and a metal-only
change cannot change a threshold). The kinds and their uses are:

- four INVx1: SDFHx1 gives only QN, so a new register needs an
  inverter on its output, and inverted enables and selects;
- two BUFx2: a repeater for a long patch wire, or a delay for hold;
- three NAND2x1 and three NOR2x1: any small function, reset and load
  terms;
- one AOI22x1, one OAI22x1 and one AO22x1: a two-way multiplexer, such
  as a register's write or load select, or an AND-OR decode term;
- one XOR2x1 and one XNOR2x1: a compare or a toggle;
- two SDFHx1: new state, scan-ready;
- one TIEHIx1 and one TIELOx1, which hold the group's inputs.

``flow/spare_group.txt`` lists the cells with their place in the group
and the tie of their inputs: three cell rows of 3.0, 2.6 and 3.3 um,
2.435 um2 in all, with the tie cells in the middle row.

**Grid.** ``flow/spares.tcl`` places the groups after the SRAMs and the
tap cells and before the power grid and global placement, so that
every build puts them in the same places and the placer works around
them. The standard-cell area below the SRAM row (230.3 x 109.4 um) is
divided into 12 columns of 19.2 um and 7 rows of 15.6 um. Odd rows
hold a group at the middle of each column (12 groups). Even rows, the
top row among them, are offset by half a column: a group at each
column edge (13 groups), the outer two held 5 um inside the west and
east pin edges. The SRAM channels' mouths lie at column middles, so no
group of the top row stands in one. Each of the three gaps between
SRAM pairs (16.1 um wide, rows 12 um wide inside the SRAM halos) holds
two more groups, at a quarter and three quarters of the SRAM height.
That is 4 x 13 + 3 x 12 + 6 = 94 groups and 1,974 cells, 228.9 um2,
0.65% of the core. With them the cells and SRAMs fill 49.7% of the core
at the floorplan and 51.2% in the final layout (run R34b, ``make
check-floorplan`` and ``make metrics``; release 1.2: 50.6%). A group goes to the free legal sites
nearest its grid point in x plus y, on rows (so clear of the SRAM
halos and the blocked strips), clear of the tap cells, and every spare
is FIRM.

The brick pattern keeps the distance from any point of the
standard-cell area to a group under about 18 um in x plus y: a point
midway between two groups of a row is 9.6 um from each, and one at the
middle of the area's top or bottom edge 9.6 + 7.8 = 17.4 um from the
nearest. The spare report measures it from the centre of every placed
standard cell to the centre of the nearest group, by region:

.. table:: Largest distance in x plus y from a placed standard cell to a spare (run R34b, final database)

   ==========================  ========  ===========================  ===============
   Region                      Cells     Group with two free          Free NAND2
                                         flip-flops
   ==========================  ========  ===========================  ===============
   Below the SRAM row          79,170    17.2 um                      16.6 um
   Between SRAM pairs          2,295     16.4 um                      16.1 um
   All placed cells            81,465    17.2 um                      16.6 um
   ==========================  ========  ===========================  ===============

The largest distances lie at the core's south edge (a hold buffer at
(31.8, 2.3) um), midway between two groups of row 0.

The channels inside the SRAM pairs (8 um) and the strips beside the
outer SRAMs are blocked, so no standard cell stands there.

**Names.** Instances are named ``spare_cCC_rR_CELL``: column CC in half
columns from the west core edge (c00, c02, ..., c24 on even rows, c01,
c03, ..., c23 on odd rows), row R (0 at the south, 7 and 8 for the
groups between the SRAMs, at a quarter and three quarters) and the
cell of the group file, such as ``spare_c05_r3_nand2_1``. The tie nets
are ``spare_cCC_rR_hi`` and ``spare_cCC_rR_lo``. The spare cell
inventory (``doc/spare_inventory.rst``, written by
``make spare-inventory`` from a final database) lists every group with
its place and the cells with their area and leakage.

**Ties.** Every spare input is held by its group's tie cells: TIEHI
holds the 12 inputs of the three NAND2, the AOI22 and the XNOR2, and
TIELO the other 30, among them the flip-flops' CLK, SE, SI and D. The
tie cells' Liberty views set no capacitance or fanout limit and the
SDC sets none; a tie net stays inside its group, about 3 um long.
Spare outputs stay open. So no spare joins a scan chain or a clock
tree, and a spare flip-flop never toggles.

**What no stage may do.** Every spare is FIRM, so no placement,
legalization or ECO moves it (the database refuses to move a FIRM
cell). ``flow/spares_hold.tcl`` runs after the power grid, which
joins the spares' supply pins (``global_connect`` skips a dont_touch
cell), and marks the combinational spares, the tie cells and the tie
nets dont_touch, so that no repair, threshold or leakage swap or buffer
removal resizes or deletes them (the database refuses to delete a
dont_touch cell). The flip-flops are not marked, because the tree
builder stops on a dont_touch flip-flop; no stage has a reason to
touch them, since they are on no timed path and their nets are held.
The routed ECO's swap step stops if it names a spare
(``flow/eco_apply.tcl``). ``make spares`` checks the result: every spare
of the floorplan present, of its master, in its place and orientation,
FIRM, its supply pins on VDD and VSS, every tie net dont_touch, and for
each free spare dont_touch as above, every input on its group's tie net
of the right level, no output loaded, and no chain or clock net. Given
the list of used spares of a change (``SPARES_USED``), it also checks
the list against the database and each used flip-flop's place in its
chain. It gives the counts by type and
the distances above, and fails on a bad input (``make spares-bad``).
``make signoff`` runs it on the final database, and CI on the globally
placed one.

Three of the project's own checks would fail on the free spare
flip-flops, and each leaves out the free spares, those named
``spare_cCC_rR_`` whose outputs drive no other pin, with the reason
written beside it: the CI check of registers without a clock and
unconstrained endpoints (``flow/ci_check.tcl``), the floorplan check
that every flip-flop but the synchronizers' is an SDFH on ``scan_en``
(``scripts/check_floorplan.py``), and the count of scan flip-flops
reached from the clocks (``make scan-count``, ``flow/spare_rules.tcl``).
A used spare is judged as any other cell. The scan stitch of the clock
tree stage keeps its own count, which leaves out every spare by name,
since no spare is used when it runs. ``make rules-bad`` ties an
ordinary scan flip-flop as a spare is, and ``make rules-used-bad``
leaves used spare flip-flops unclocked, off ``scan_en`` and outside
every chain; each check fails on them. The sign-off command needs no
entry for spare cells.

Release 1.3.1 made CONTROL bit 2 (``translate``) on release 1.3's
layout from 21 spares in five groups (Minotaur-WMP releases, section
1.2.5). From release 1.4 that logic is in the RTL, and every spare of
the layout is free.

10 Verification
===============

10.1 Testbench runs
-------------------

The top-level testbench ``wmp_tb`` is written from this specification and
the interface specification, and checks every output beat against the
reference model's expected beats in tests/cases. It is locked, so its
later tests are carried in ``tests/wmp_tb.patch``, which ``make
bench-src`` applies to a copy under ``build/bench``. That copy is the
bench that sign-off runs. Its runs are listed below.

=================== =================================================================
Run                 Covers
=================== =================================================================
test=basic          luma and 4:2:0 chroma jobs, random gaps and output stalls
test=compound       compound-precision output mixed with final output
test=review         review cases R2, R3 (miss, then resend), R4, R6, S1 and S3,
                    directed Div_Lut, position and needed-window cases, det of
                    every bit length and pairs up to 255 samples from the centre,
                    and in the same run (``test=review,window_422``) the rectangle
                    limit of each plane format
test=invalid        det equal to 0, warpValid equal to 0, reasons 4 and 5, and
                    in the same run (``test=invalid,busy,rate``) STATUS busy across
                    the filter latency and the sub-block spacing at full rate
test=backpressure   ``pred_ready`` low at each beat of a sub-block, stalls of 1 to
                    100 cycles, then random
test=late_fill      commands far ahead of their windows, fill with long pauses
test=reset_core     core reset alone at the minimum length in mid-traffic, an
                    access in the first cycle after it
test=reset_ring     ring reset alone in mid-packet and mid-traffic
test=reset_both     both resets together and overlapping, from random states and
                    at each phase of a CONTROL transfer
test=ring           ring protocol, registers, accept, clear and counts, and in the
                    same run (``test=ring,translate``) CONTROL bit 2
test=workload       full-rate stream, ``subblock_cycles`` and the setup latency at
                    the ports, activity for power
four tests          one run, ``test=reset_core_first,reset_ring_first,reset_sweep,``
                    ``clamps``, each test after both resets: each reset
                    alone in mid-traffic with an access at the first edge after
                    it (``reset_core_first``, ``reset_ring_first``), both resets
                    at their minimum lengths in each cycle of a CONTROL and a
                    status transfer (``reset_sweep``), and four 8 x 5 jobs at the
                    parameter clamps (``clamps``)
=================== =================================================================

The tests of the patch are these. ``translate`` writes CONTROL bit 2 in
mid-traffic and requires reason 2 with the job's tag for every later
new-block and continuation job, INVALIDS and the read-back (bits 15:3
read 0). It sweeps 66 blocks across the 12-cycle window and accepts
either outcome only inside it. It offers a block at the first edge after
a ring reset and after a core reset, clears the bit during a core reset
at every ``clk`` phase of a ring period and just before a minimum-length
core reset, and requires the block offered in the first cycle after the
reset to be predicted. Clearing the bit restores bit-exact prediction of
the ``basic`` case, and the ``invalid`` case keeps reasons 1, 4 and 5
ahead of reason 2.

``window_422`` sends a 128 x 128 block with warpParams 748302, -1547906,
73727, -625, 8191 and 73727, close to the widest valid spread, in each
plane format. Its 8 x 5 new-block job in a 4:2:2 plane needs 65 rows
and must return reason 5 with its tag, and must still fit the block for
a later continuation. In each format the largest accepted rectangle
misses a one-beat window, the miss must name the reference model's
window within the bounds of section 4, and the job sent again with that
window must be predicted. One sub-block row more must give reason 5 in
every format, also ahead of reason 4.

``busy`` sends a one-sub-block job and a job that misses, 80 times each,
with the window released one cycle later each time and ``pred_ready``
low, while STATUS is read back to back. Every read whose copy was taken
inside the job must show busy 1, and a read after the last beat and the
copy delay must show 0.

``rate`` sends 320 sub-blocks of one 128 x 128 luma block as eight 8 x 5
jobs with their windows ready and ``pred_ready`` high, and requires every
sub-block's first beat to follow the previous one's by exactly
``128 / H_LANES`` cycles. ``make bench-lanes4`` builds the bench with
four horizontal lanes and runs ``rate`` and ``basic``.

Each of the four fails on the RTL of release 1.3.1 or earlier: ``rate``
with four lanes (32 and 44 cycles in turn), ``busy`` (busy 0 for about
41 cycles after the last slot's start), ``window_422`` (a reason 3 that
names one row) and ``translate`` (bit 2 reads 0). Each passes on
release 1.4's RTL.

10.2 Mutants
------------

The draw of release 1.2's RTL (commit 675ae8f, and again in run R32b
of commit 298279b) is caught 29 of 30 in the full draw and 19 of 20 in
the control draw. The case ``solver``
catches two that the other cases let through, a clear of one bit of
sum_yy and a low bit of the rounding constant for divShift 16 and 17.
Release 1.1's draw was caught 29 of 30 and 20 of 20 (run R23).
Release 1.3.1's patched RTL, with the test ``translate``, is caught 29
of 30 and 19 of 20 (run R36), and release 1.4's RTL with the tests of
``tests/wmp_tb.patch`` 29 of 30 and 19 of 20 (run R39), each with the
same two survivors as release 1.2's draw. Release 1.4's coverage is
99.7% of lines and 99.5% of branches.

The survivors of the current draw and control mutants of earlier draws
change no output under any input. Each is listed below with the unit
bench that fails it, where one does.

- ``wmp_seq`` calc_step cleared in the wait state instead of the idle
  state. The wait state is entered only from idle, so the calculation
  still starts at step 0, and outside the calculation the step count only
  selects multiplier operands whose products are not captured.
- ``wmp_cmd`` use_count without reset on the release port of slot 1. The
  release needs a valid release, which the first edge of a reset clears,
  and the reset lasts at least two edges, so the second edge clears the
  count.
- ``wmp_filter`` front_half held at 1 (release 1.0). Slots start at
  least 64 cycles apart and every slot writes all 120 entries of a half
  before reading them, and each write comes at least three edges after
  the previous slot's last read of that entry, so one half serves every
  slot. Release 1.1 keeps one buffer at two lanes for that reason.
- ``wmp_filter`` ``h_phase_busy`` reset to 8 (release 1.2, control
  draw). The horizontal phase gates then open for eight edges after a
  reset, when no phase register is read, so no output changes. The
  filter unit bench fails it, since a phase clock rises outside its
  window.
- ``wmp_transpose`` row 14 write enable with ``write_row[2]`` stuck at 1
  (full draw of releases 1.1 and 1.2).
  Row 14's group then also takes row 10's results at edge 44 of a slot,
  and its own at edge 60, before its first read at edge 89, so no output
  changes. The filter unit bench fails it, since an entry is written
  twice before its last read.
