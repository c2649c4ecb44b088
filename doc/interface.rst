.. =====================================================================
.. interface.rst  Minotaur-WMP port and register interface
.. =====================================================================

==============================
Minotaur-WMP interface
==============================

The warped-motion predictor ``wmp`` takes jobs on a command stream and
reference windows on a fill stream, and returns predicted samples on an
output stream. All three streams are valid/ready links on the core clock
``clk``. Configuration and status pass over a daisy-chained register ring
on ``ring_clk``, which is asynchronous to ``clk``. This document gives
everything that is visible at the ports and registers. Arithmetic follows
the AV1 Bitstream and Decoding Process Specification, sections 7.10.4
(find warp samples, add sample) and 7.11.3.5 to 7.11.3.8 (block warp,
setup shear, resolve divisor, warp estimation), with BitDepth equal to 10.

1 Ports
=======

The ports are listed below. Every input is sampled and every output is
driven by a register on the named clock, except the clock and reset
inputs themselves and ``scan_en``.

==================== ===== ====== ========== ==========================================
Port                 Dir   Width  Clock      Function
==================== ===== ====== ========== ==========================================
``clk``              in    1      (clock)    core clock, 1.1 GHz
``rst_n``            in    1      async      core reset, active low
``cmd_valid``        in    1      clk        command beat valid
``cmd_data``         in    64     clk        command beat
``cmd_ready``        out   1      clk        command beat accepted
``fill_valid``       in    1      clk        fill beat valid
``fill_data``        in    128    clk        fill beat
``fill_ready``       out   1      clk        fill beat accepted
``pred_valid``       out   1      clk        output beat valid
``pred_data``        out   64     clk        four samples, or a status word
``pred_last``        out   1      clk        last beat of a job
``pred_invalid``     out   1      clk        beat is a status beat
``pred_ready``       in    1      clk        output beat accepted
``ring_clk``         in    1      (clock)    register ring clock, 100 MHz
``ring_rst_n``       in    1      async      ring reset, active low
``ring_in_valid``    in    1      ring_clk   ring word valid
``ring_in_data``     in    16     ring_clk   ring word
``ring_out_valid``   out   1      ring_clk   ring word valid
``ring_out_data``    out   16     ring_clk   ring word
``scan_en``          in    1      (static)   scan shift enable, 0 in functional mode
``scan_in``          in    16     clk, ring  scan chain inputs
``scan_out``         out   16     clk, ring  scan chain outputs
==================== ===== ====== ========== ==========================================

A transfer takes place on a rising edge of ``clk`` at which both valid and
ready are high. A sender that raises valid keeps it high, with its data
unchanged, until the transfer. ``pred_valid`` never depends on
``pred_ready``. The block may lower ``cmd_ready`` and ``fill_ready`` at
any time when no transfer takes place.

Scan chain 0 holds the ``ring_clk`` flip-flops and chains 1 to 15 the
``clk`` flip-flops. In functional mode ``scan_en`` is 0, ``scan_in`` is
ignored and ``scan_out`` carries no defined value.

2 Jobs and the command stream
=============================

2.1 Jobs
--------

A job predicts a rectangle of 8x8 sub-blocks of one prediction block in
one plane. A block whose rectangle is larger than one job allows is sent
as a new-block job followed by continuation jobs. A new-block job carries
the block's neighbor pairs, and the block fits the local warp model from
them. A continuation job carries no pairs and uses the parameters of the
most recent new-block job, which it names by its block tag. It takes
only the warp parameters from that job. Its other fields are its own,
and it ignores mv_row, mv_col, w4_log2 and h4_log2.

Each job is three header beats (H0, H1, H2) followed, for a new-block job
only, by one pair beat for each neighbor pair. Reserved bits must be
zero. Signed fields are two's complement.

2.2 Header beat H0
------------------

The first header beat holds the job flags, the block size and the block's
motion vector.

============ ========== ======================================================
Bits         Field      Meaning
============ ========== ======================================================
0            new_block  1: new block, pairs follow and setup runs; 0: continuation
1            compound   1: compound-precision output; 0: final output
2            sub_x      plane is subsampled horizontally (chroma 4:2:0, 4:2:2)
3            sub_y      plane is subsampled vertically (chroma 4:2:0)
7:4          pairs      number of pair beats that follow (0 to 15, 0 for a continuation)
11:8         tag        block tag; a new-block job does not take the tag of an
                        earlier block while a continuation of that block may
                        still be sent; a continuation repeats its new-block
                        job's tag
15:12        (reserved)
18:16        w4_log2    log2 of Num_4x4_Blocks_Wide of the block (1 to 5)
21:19        h4_log2    log2 of Num_4x4_Blocks_High of the block (1 to 5)
31:22        (reserved)
47:32        mv_row     Mv[0][0] of the block, signed, 1/8 luma sample
63:48        mv_col     Mv[0][1] of the block, signed, 1/8 luma sample
============ ========== ======================================================

2.3 Header beat H1
------------------

The second header beat holds the block position and the job rectangle.

============ ========== ======================================================
Bits         Field      Meaning
============ ========== ======================================================
15:0         mi_row     MiRow of the block (below 4096)
31:16        mi_col     MiCol of the block (below 4096)
35:32        col8       first sub-block column of the job within the block (j8)
39:36        row8       first sub-block row of the job within the block (i8)
42:40        cols_m1    sub-block columns in the job, less one (0 to 7)
45:43        rows_m1    sub-block rows in the job, less one (0 to 4, and 0 to 3
                        in a 4:2:2 plane)
63:46        (reserved)
============ ========== ======================================================

The block's top-left sample in the plane is at
x = (4 mi_col) >> sub_x and y = (4 mi_row) >> sub_y. Sub-block (i8, j8)
of the block has its top-left sample at (x + 8 j8, y + 8 i8), as in the
block warp process. The job rectangle must lie within the block. A job
holds at most 8 sub-block columns and 5 sub-block rows (64 x 40 samples),
or 4 sub-block rows (64 x 32 samples) in a 4:2:2 plane (sub_x 1,
sub_y 0). The block specification (section 4) shows that such a job fits
a 96 x 64 window under every valid warp, so a job sent again after a
window miss always succeeds.

2.4 Header beat H2
------------------

The third header beat describes the reference window that the fill stream
delivers for this job.

============ ============= ======================================================
Bits         Field         Meaning
============ ============= ======================================================
15:0         win_x         plane column of window sample (0, 0), signed
31:16        win_y         plane row of window sample (0, 0), signed
37:32        win_rows_m1   window rows, less one (0 to 63)
39:38        (reserved)
42:40        win_beats_m1  fill beats per window row, less one (0 to 7)
63:43        (reserved)
============ ============= ======================================================

2.5 Pair beat
-------------

Each pair beat gives one candidate of the find warp samples process: the
centre of a neighboring block and that block's motion vector. Pairs are
sent in the order in which that process scans them, including those that
fail the motion-vector threshold.

============ ========== ======================================================
Bits         Field      Meaning
============ ========== ======================================================
15:0         mid_y      midY of the candidate, luma samples, unsigned
31:16        mid_x      midX of the candidate, luma samples, unsigned
47:32        cmv_row    Mvs[candRow][candCol][0][0], signed
63:48        cmv_col    Mvs[candRow][candCol][0][1], signed
============ ========== ======================================================

The block applies the threshold of the add sample process itself, keeps
the first scanned pair when no pair passes, and ignores pairs after the
eighth. The candidate centre must lie within 255 luma samples of the
block centre in each direction, which every neighbor that AV1 scans does.

3 Reference fill
================

3.1 Windows
-----------

Each job consumes exactly one window from the fill stream, whether or not
it reads it. Windows arrive in job order and are written alternately into
reference set 0 and set 1, starting with set 0 after a core reset. A
window is delivered already extended at the frame edges, so the block
never clamps coordinates to the frame. It holds ``win_rows_m1 + 1`` rows
of ``win_beats_m1 + 1`` beats, in raster order, and must agree with the
job's header beat H2.

============ ========== ======================================================
Bits         Field      Meaning
============ ========== ======================================================
119:0        samples    12 samples, sample k in bits 10k+9 to 10k
120          row_end    last beat of a window row
121          win_end    last beat of the window
127:122      (reserved)
============ ========== ======================================================

Beat b of row r carries window samples (12b + k, r) for k = 0 to 11.
The block places the beats by the ``row_end`` and ``win_end`` marks.

3.2 Flow control
----------------

``fill_ready`` is low while the target set still holds the window of an
earlier job that has not finished, and while the core is in reset. A job
starts only once its whole window has arrived. A job that predicts
releases its set once its last reference row has been read. A job that
returns a status beat releases its set without reading it. The fill
stream may therefore run one window ahead of the filter.

The two sets are separate memories. A fill write to one set never
competes with a filter read, because a job only reads the set that its
window has completed, and the fill stream only writes a set that no job
holds.

4 Prediction
============

4.1 Warp model
--------------

A new-block job runs the add sample threshold on its pairs, the warp
estimation process and the setup shear process. A job is predicted when
the warp estimation gives LocalValid equal to 1 and the setup shear gives
warpValid equal to 1. For each sub-block, the block warp process gives
the position (ix4, iy4) and the phase (sx4, sy4), and the sub-block's
footprint is the 15 x 15 samples from (ix4 - 7, iy4 - 7) to
(ix4 + 7, iy4 + 7) of the plane.

Before any read, the block checks that the footprints of the job's four
corner sub-blocks lie inside the window. Because the mapping is affine,
these bound every sub-block of the job.

4.2 Output beats
----------------

A predicted job returns its sub-blocks in raster order within the job
rectangle. A sub-block is 8 rows of 2 beats, and each beat holds four
samples of one row, the leftmost in bits 15:0. ``pred_last`` is high on
the last beat of the job, and ``pred_invalid`` is low on every beat.
``pred_data``, ``pred_last`` and ``pred_invalid`` are defined only while
``pred_valid`` is high.

Final output (compound = 0) holds Clip1(Round2(s, 11)), a 10-bit value
zero-extended to 16 bits. Compound output (compound = 1) holds
Round2(s, 7) + 24576 as an unsigned 16-bit value. The compound value
before the offset lies between -16434 and 32802 (section 5.4 of the
specification), so the offset keeps it positive.

4.3 Status beats
----------------

A job that is not predicted returns exactly one status beat, with
``pred_invalid`` and ``pred_last`` both high. It leaves the block in job
order, after every beat of earlier jobs.

============ ============= ======================================================
Bits         Field         Meaning
============ ============= ======================================================
3:0          reason        1: det equal to 0; 2: warpValid equal to 0; 3: window miss;
                           4: stale continuation; 5: rectangle too large
7:4          (zero)
11:8         tag           the job's block tag
15:12        (zero)
31:16        need_x        window miss only: plane column of the window needed, signed
47:32        need_y        window miss only: plane row of the window needed, signed
53:48        need_rows_m1  window miss only: rows needed, less one
55:54        (zero)
58:56        need_beats_m1 window miss only: beats per row needed, less one
63:59        (zero)
============ ============= ======================================================

Fields marked "window miss only" are zero for other reasons. The reasons
are:

- Reasons 1 and 2 are given for the new-block job of an invalid block and
  for every continuation job that names it. The core falls back to
  translation for that block. From release 1.3.1, a block whose solve
  ends while CONTROL bit 2 (``translate``) is set in the core is invalid
  too, with reason 2, or reason 1 if its determinant is 0.
- Reason 3 is given when a corner footprint leaves the window. The needed
  window starts at (min ix4 - 7, min iy4 - 7) over the four corners, and
  ends at (max ix4 + 7, max iy4 + 7). Within the rectangle limits of
  section 2.3 it is at most 83 columns (7 beats) and 59 rows in a luma or
  4:2:0 plane, 81 columns (7 beats) and 57 rows in a 4:2:2 plane, and
  87 columns (8 beats) and 56 rows with sub_x 0 and sub_y 1. The core
  fetches it and sends the job again with that window.
- Reason 4 is given for a continuation job whose tag differs from the
  tag of the most recent new-block job accepted, or for one that arrives
  before any new-block job after a core reset. A continuation job sent
  again after a window miss gets this reason if a new-block job of
  another block was accepted in between. The core must then send it
  again as a new-block job, with the block's H0 and all its pairs, and
  the rectangle of the missed job.
- Reason 5 is given for a job with ``rows_m1`` above 4, or above 3 in a
  4:2:2 plane. A new-block job with reason 5 still fits its block and is
  the most recent new-block job for reason 4.

Reasons are checked in the order 5, 4, then 1 or 2, then 3.

4.4 Order and timing
--------------------

Jobs are completed strictly in the order in which their headers were
accepted, and output beats follow that order. The block accepts the next
block's header and pairs, and fits its warp model, while the filter still
works on earlier jobs.

In steady state the filter completes one sub-block every 64 cycles, or
every 32 with four horizontal lanes. The filter latency is 46 cycles
with two horizontal lanes and 42 with four, the same for every
sub-block: from the clock edge at which a reference memory captures the
address of a sub-block's first row to the edge at which the second beat
of that sub-block's first row is transferred, when ``pred_ready`` is
high. Output backpressure never
stalls the filter. A sub-block is started only when the output buffer
has room for all its 16 beats, and a status beat only when it has room
for one. For a new-block job whose window has arrived and whose filter is
free, the first reference read follows the transfer of the last pair
beat within 96 cycles.

5 Register ring
===============

5.1 Ring protocol
-----------------

The ring carries packets of two words, a header word and a data word, on
``ring_in_data`` with ``ring_in_valid`` high. Cycles with
``ring_in_valid`` low are idle and may fall between the two words. Each
node passes every word on to ``ring_out_data`` two ``ring_clk`` cycles
later, changing only the packets addressed to it. A word sampled from
``ring_in_data`` at a rising edge of ``ring_clk`` is driven on
``ring_out_data`` from the next rising edge.

============ ========== ======================================================
Bits         Field      Meaning
============ ========== ======================================================
7:0          address    register address
14:8         hops       nodes still to pass; 127 marks a packet already served
15           write      1: write the data word; 0: read into the data word
============ ========== ======================================================

A node that receives a header with ``hops`` from 1 to 126 passes it on
with ``hops`` less one. With ``hops`` equal to 0 the node serves the
packet. It writes the register, or replaces the data word with the
register's value, and passes the header on with ``hops`` set to 127. A
header with ``hops`` equal to 127 and its data word pass unchanged.

5.2 Registers
-------------

The registers of the block are listed below. Other addresses read as 0
and ignore writes.

======== ============ ==== ======= ===============================================
Address  Name         Type Reset   Function
======== ============ ==== ======= ===============================================
0x00     ID           RO   0x5750  block identifier
0x01     CONTROL      RW   0x0001  bit 0 accept: new jobs are accepted;
                                   bit 1 clear: write 1 to clear the counts, reads 0;
                                   bit 2 translate: blocks solved while set are
                                   invalid (release 1.3.1 and later)
0x02     STATUS       RO   0x0000  bit 0 core_ready: core out of reset;
                                   bit 1 busy: a job is in progress, from the
                                   transfer of its first header beat to the
                                   transfer of its last output beat;
                                   bits 3:2 set_full: sets holding a complete window
0x03     JOBS         RO   0x0000  jobs completed, modulo 65536
0x04     MISSES       RO   0x0000  window-miss status beats
0x05     INVALIDS     RO   0x0000  status beats with reason 1 or 2
0x06     REJECTS      RO   0x0000  status beats with reason 4 or 5
======== ============ ==== ======= ===============================================

When ``accept`` is 0, the block takes no further job header beat after
the job in progress. Counts saturate at 65535 except JOBS, which wraps.
Bits 15:3 of CONTROL ignore writes and read 0. Release 1.3 and earlier
also ignore bit 2 and read it as 0.

CONTROL is held in the ring domain and copied into the core domain by a
repeating request and acknowledge handshake, so a write takes effect in
the core within 12 ``ring_clk`` cycles of the ``ring_clk`` edge that
samples its data word, and after a write of accept = 0 no header beat is
taken once they have passed. The STATUS and count registers
are copies of core-domain values taken by the same kind of handshake, and
a read returns a value at most 12 ``ring_clk`` cycles old.

While ``translate`` is 1 in the core, each block whose solve ends gets
reason 2 (reason 1 if its determinant is 0), so its new-block job and
every continuation job that names it return one status beat, and
INVALIDS counts them. The bit is sampled when the solve ends, so a block
keeps its outcome when the bit changes later. A block whose solve ends
within 12 ``ring_clk`` cycles after a write of the bit may take either
value: that order is free.

6 Resets
========

6.1 Core reset
--------------

``rst_n`` is asserted asynchronously and released through a synchronizer
on ``clk``, followed by two more register stages, so that the core
control logic sees assertion and release on clock edges. ``rst_n`` must
stay low for at least 4 ``clk`` cycles, with ``clk`` running.

A core reset alone discards every job, window and output beat in the
block, empties both reference sets, forgets the warp parameters of
earlier blocks, and clears the counts. The core logic is held in reset
from the third rising edge of ``clk`` after ``rst_n`` falls to the fourth
rising edge after it rises. ``cmd_ready``, ``fill_ready`` and
``pred_valid`` are low throughout, and rise no earlier than the fifth
rising edge after ``rst_n`` rises. A transfer made between the fall of
``rst_n`` and the third edge is discarded with the rest. After
the reset, the first window goes into set 0, and a continuation job gets
a stale status beat (reason 4). The core must restart both streams at a
job and window boundary. The ring keeps running. CONTROL keeps its ring
value, which reaches the core again within 12 ``ring_clk`` cycles of the
reset ending, and the core uses the reset value until then. From
release 1.3.1 the core holds its CONTROL acknowledge high through the
reset and for 32 ``clk`` cycles after it, so the ring side drops any
transfer loaded before or during the reset without the core taking it.
The first value that the core takes was loaded after the reset, so it
holds every write made before or during the reset. In release 1.3 and
earlier the core took the value held when the reset began, and a write
made during the reset arrived one transfer later.

6.2 Ring reset
--------------

``ring_rst_n`` is asserted asynchronously and released in the same way
on ``ring_clk``. It must stay low for at least 4 ``ring_clk`` cycles.

A ring reset alone sets CONTROL to its reset value and drops any packet
in progress. The ring logic is held in reset from the third rising edge
of ``ring_clk`` after ``ring_rst_n`` falls to the fourth rising edge after
it rises, and ``ring_out_valid`` is low throughout. Words sent while the ring is in reset are lost. The core keeps
predicting. It receives the reset value of CONTROL within 12 ``ring_clk``
cycles of the ring reset ending, and keeps its last copy until then.

6.3 Both resets
---------------

Both resets may be asserted together or overlap in any order. Each
domain then behaves as in its own section, and the block is idle with
CONTROL at its reset value once both have ended.

After power-up the ring holds no defined CONTROL until its first reset
has ended, and the core may take that undefined value through the
handshake, even when both resets are asserted together, since a short
core reset can end before the ring reset has acted. ``cmd_valid`` must
therefore stay low until 12 ``ring_clk`` cycles after both resets have
ended.

7 South pin order
=================

All wide interfaces leave the south edge. The pin script reads the order
below, west to east, and places each bus in ascending bit order.

1. ``cmd_valid``, ``cmd_ready``, ``cmd_data[0]`` to ``cmd_data[63]``
2. ``clk``, ``rst_n``
3. ``fill_valid``, ``fill_ready``, ``fill_data[0]`` to ``fill_data[127]``
4. ``pred_ready``, ``pred_valid``, ``pred_last``, ``pred_invalid``,
   ``pred_data[0]`` to ``pred_data[63]``

The west edge holds ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``,
``ring_in_data[0]`` to ``ring_in_data[15]``, ``scan_en`` and
``scan_in[0]`` to ``scan_in[15]``, south to north. The east edge holds
``ring_out_valid``, ``ring_out_data[0]`` to ``ring_out_data[15]`` and
``scan_out[0]`` to ``scan_out[15]``, south to north.

8 Concurrent requests
=====================

Two requests can meet on one resource of the block in the same clock
cycle in the places listed in this section. Each table gives the outcome,
or the reason why the two cannot meet. Its last column names the runs
that check the outcome, which are the top-level testbench runs of the
Minotaur-WMP block specification (section 10.1) and the unit testbench
runs (unit filter, unit out, unit ring, unit seq).

8.1 Ports
---------

The cases at the ports are listed below.

========================== ========================================================== =====================
Case                       Outcome                                                    Checked by
========================== ========================================================== =====================
Command beat, not ready    No transfer. The sender holds the beat, and ``cmd_ready``  test=basic,
                           does not depend on ``cmd_valid``.                          test=late_fill
Fill beat, not ready       No transfer. The sender holds the beat, and ``fill_ready`` test=late_fill,
                           does not depend on ``fill_valid``.                         unit filter
Output beat, not ready     No transfer. The beat on ``pred_data``, ``pred_last`` and  test=backpressure,
                           ``pred_invalid`` holds, and the filter keeps running       unit out
                           (section 8.4).
Header as accept falls     A header beat offered while a write of accept = 0 is on    test=ring,
                           its way to the core may be taken, and its job then runs    test=reset_ring_first
                           to the end. Headers are held once the write has taken
                           effect (section 5.2).
Fill beat for a read set   The fill stream writes only a set that no job holds. While test=ring,
                           its target set is still being read, ``fill_ready`` stays   unit filter
                           low until the set is released.
Status job, output queued  The status beat leaves after every beat of earlier jobs.   test=invalid
                           Its slot starts once the job's window is complete and one
                           credit is free, and releases the set at once.
Job abort                  The block has no job abort. Only a core reset ends a job   test=reset_core
                           early, and it discards every job in the block.
Transfer at a core reset   Discarded if it falls before the third ``clk`` edge after  test=reset_core,
                           ``rst_n`` falls (section 6.1).                             test=reset_core_first
========================== ========================================================== =====================

8.2 Reference sets and banks
----------------------------

Fill writes, filter reads and the set state meet as given below. A set
is written until its ``win_end`` beat, read only once it is full, and not
written again until it is released.

========================== ========================================================== =====================
Case                       Outcome                                                    Checked by
========================== ========================================================== =====================
Fill and read, two sets    Both proceed. The sets are separate SRAMs with their own   test=workload,
                           enables and address registers.                             unit filter
Fill and read, one set     Cannot occur, because of the set state above. Were they    unit filter
                           to meet, the bank address register would take the write
                           address.
Release and ``win_end``    They always concern different sets, and both take effect.  unit filter
                           ``fill_ready`` then follows the set of the next window.
Release, then fill         ``fill_ready`` rises at the edge after the release. The    unit filter
                           first write into the released set reaches the SRAMs three
                           edges after they capture the set's last read address.
Set switch                 The fill stream moves to the other set after each          test=basic,
                           ``win_end`` beat, and the filter after the last slot of    test=late_fill
                           each job, both from set 0 after a core reset. The two
                           switches are independent and can fall in one cycle.
Status slot during reads   The reads of the earlier sub-block continue. A status slot unit filter
                           makes no reads.
========================== ========================================================== =====================

8.3 Command buffer and job queue
--------------------------------

The command path holds a two-beat input buffer, a two-job queue to the
sequencer and two parameter slots. Their boundaries are given below.

========================== ========================================================== =====================
Case                       Outcome                                                    Checked by
========================== ========================================================== =====================
Buffer push and pop        Both take place and the occupancy is unchanged, so the     test=workload
                           port takes one beat a cycle.
Push into empty buffer     The beat is decoded in the next cycle. There is no bypass. test=workload
Full buffer                ``cmd_ready`` is low exactly while the buffer holds two    test=late_fill
                           beats. A pop frees a place for the next cycle, not for
                           the cycle of the pop.
Queue push and pop         Both take place. A full queue refuses a push even when a   test=late_fill
                           job leaves in the same cycle, and the push follows in the
                           next cycle. A job pushed into an empty queue reaches the
                           sequencer in the next cycle.
Claim and release of slot  A new-block job waits until no queued or active job uses   test=basic,
                           the slot it claims and setup is free. A release in the     test=workload
                           same cycle is seen in the next cycle. A continuation job
                           queued in the cycle its slot is released keeps the slot
                           in use.
========================== ========================================================== =====================

8.4 Output FIFO and status queue
--------------------------------

The output path holds a FIFO of 16 entries for each horizontal lane (32
with two lanes, 64 with four) ahead of the ``pred_*`` registers and a
four-entry status queue. Their cases are given below.

========================== ========================================================== =====================
Case                       Outcome                                                    Checked by
========================== ========================================================== =====================
FIFO write and read        Both take place.                                           test=workload,
                                                                                      unit out
Write into empty FIFO      The beat reaches the port at the next edge. There is no    unit out
                           bypass.
``pred_ready`` low         The port holds its beat and the FIFO keeps taking the      test=backpressure,
                           beats of started slots. It never overflows, because a      unit out, unit seq
                           sub-block starts only with 16 credits and a status slot
                           with one, and there are as many credits as entries.
Credit return and start    Both apply to the count. The start is decided on the       unit seq
                           count before the return, so a credit serves a start from
                           the second cycle after its transfer.
Status push and pop        Both take place. A word is pushed at the start of its      unit out
                           slot and leaves about 40 cycles later, and slots start at
                           least 64 cycles apart (32 with four lanes), so the queue
                           holds at most one word (two with four lanes).
Status and sample beats    Written into the FIFO in slot order. Two slots never write test=invalid,
                           in the same cycle.                                         unit out
========================== ========================================================== =====================

8.5 Register ring
-----------------

The ring node serves one word a ``ring_clk`` cycle, so two packets never
meet at the node. Packets meet the two handshakes, the counts and the
ring reset as given below.

========================== ========================================================== =====================
Case                       Outcome                                                    Checked by
========================== ========================================================== =====================
CONTROL write, then read   The read returns the written value, also before the value  test=ring,
                           has reached the core.                                      unit ring
CONTROL write, STATUS read Served in ring order. STATUS shows the effect of the write test=ring
                           only once the write has reached the core and a later
                           status transfer has ended.
Read during status copy    The read returns the copies from before the update. All    unit ring
                           STATUS and count copies are taken in one ``clk`` cycle,
                           but two reads can return values of different transfers.
Second CONTROL write       The ring register takes the new value at once. The         unit ring
                           transfer in flight carries the value loaded when it
                           began, and the next one the latest value, so an accept
                           value overwritten before its transfer began never reaches
                           the core. Clears written meanwhile reach the core as one
                           clear.
Clear and count event      The clear wins, and the event is not counted.              unit ring
Ring reset inside a packet The packet is dropped, and no register is written or read. test=reset_ring,
                                                                                      unit ring
Data word after ring reset A data word whose header was sent before the reset is      unit ring
                           taken as a header, and the next word as its data word.
                           The sender must send one more word before it sends the
                           whole packet again. If the stray word is a write header
                           with hops 0, that extra word is written into the
                           register it addresses, so CONTROL must then be written
                           again.
Ring reset in a transfer   The core keeps its last CONTROL copy until the reset value test=reset_both,
                           arrives (section 6.2). A clear in flight reaches the core  unit ring
                           once or not at all.
Read during core reset     STATUS and the counts read 0. ID and CONTROL read as       test=ring,
                           usual.                                                     unit ring
Translate write, solve end A block whose solve ends within 12 ``ring_clk`` cycles     test=ring,translate
                           after a write of CONTROL bit 2 takes either value of the
                           bit (release 1.3.1). Every block solved later takes the
                           new value, and a block keeps its outcome when the bit
                           changes after its solve.
CONTROL write in a core    The core takes no value loaded before its reset ended. It  test=ring,translate
reset                      uses the reset value (accept 1, translate 0) until a value
                           loaded after the reset arrives, within 12 ``ring_clk``
                           cycles (release 1.3.1).
========================== ========================================================== =====================
