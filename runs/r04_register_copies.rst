.. =====================================================================
.. r04_register_copies.rst  register copies for the fanout rule
.. =====================================================================

=========================================
R04 Register copies for the fanout rule
=========================================

1 Cause
=======

``scripts/check_metrics.py --check fanout`` on the placed trial netlist
(R02 flow, RTL of commit 8320c24) counted the sink pins on each
flip-flop's output net and found 20 registers over the limit of 24.

================================================ =====
Register                                         Loads
================================================ =====
``u_setup/slot``                                 48
``u_seq/sub_x``                                  47
``u_out`` read pointer copy made by Yosys        47
``u_filter/u_align/rotate_select``               38-41
``u_seq/sub_y``                                  39
``u_cmd`` queue read pointer copy made by Yosys  38
``u_cmd/queue_write_ptr``                        37
``u_seq/slot``                                   34
``u_filter/u_align/field_select``                27-38
``u_setup/sum_dy[11]``                           27
``u_filter/u_align/shift``                       26
``u_out/read_ptr[0]``                            25
================================================ =====

Yosys also merged copies that the RTL meant to keep apart: the per-bank
set selects of the alignment unit had become 2 flip-flops and the 16
rotate selects 12.

2 Change
========

Commit 73391a8 adds ``wmp_copy_reg``, one register copy per instance, so
that hierarchical synthesis cannot merge the copies. Each listed
register got copies loaded in the same cycle with the same value, each
feeding a share of the loads (a 2:1 mux select takes two loads a bit
after mapping, so mux selects are split into groups of 6 to 12 bits).
Four more registers that crossed the limit on a second placement
(command read pointer, ``p3_valid``, a multiplier operand and a phase
column copy) were copied the same way.

3 Result
========

=========================================== ========== ==========
Figure                                      R02 RTL    73391a8
=========================================== ========== ==========
Cells after synthesis                       83,609     85,561
Flip-flops                                  12,954     13,404
Largest direct fanout, placed               48         21
Registers over 24 logical loads, placed     n/m        279
Placed utilization                          52.5%      53.4%
Setup WNS, slow corner, placed (ps)         +32.1      +26.0
=========================================== ========== ==========

The sign-off bench, mutants and coverage passed on the new RTL
(``signoff run signoff/wmp.toml --only lock,design,bench,mutants,coverage``:
30 of 30 mutants, 17 of 20 in control with the three known survivors,
97.9% of lines and 96.3% of branches), as did the unit benches and the
RTL latency bench (filter latency 46 on every sub-block, setup latency
at most 66).

4 What is still open
====================

The direct count hides loads behind the inverter that follows every
SDFH (which has only QN) and behind repair buffers. Counted through
inverters and buffers, as the check now does, 279 of 13,395 register
outputs on the placed database still drive more than 24 loads. The
largest are the three read-pointer copies of the output FIFO (705 each,
a 32:1 read mux of 66 bits), the core reset (409), the phase
accumulator bits that become the filter phase in every lane (60 to
212), the setup multiplier operands (31 to 107) and the sequencer spans.
81 of them are copies whose share is still too large. Meeting the rule
needs a one-hot FIFO read select and copies of the phase and multiplier
operands, so the RTL is not frozen.
