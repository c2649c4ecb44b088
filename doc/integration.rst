.. =====================================================================
.. integration.rst  Minotaur-WMP integration datasheet
.. =====================================================================

==================================
Minotaur-WMP integration datasheet
==================================

1 Design
========

Minotaur-WMP (``wmp``) is the AV1 local warped-motion predictor of one
decoder core, delivered as a flat ASAP7 hard macro. It has a core clock
``clk``, a register ring on its own clock ``ring_clk``, three
valid/ready streams on the south edge, and scan chains. The ports,
beat layouts and registers are given in the Minotaur-WMP interface
specification. This datasheet gives what the chip needs to place, feed,
route around and time the block.

Every measured figure names the run that produced it. The current
figures are from run R39, the first build of release 1.4 (``clk`` at
909 ps, with spare cells, section 10). Run R40, which patched the
wiring of one net of R39's layout in the routed ECO stage, wrote the
same views byte for byte, and they are committed. Release 1.4 is a new layout of release 1.3.1's function
with three faults of the RTL mended (section 12). It is a drop-in for
releases 1.3.1, 1.3, 1.2 (runs R32b and R33, tag v1.2) and 1.1 (runs
R23 and R24, tag v1.1): the outline and every pin with its position
are the same (``make check-pins``), the port budgets
are the same absolute times, and the port timing differs as the tables
of section 8 show. The tables of pins, supply pins, feed points,
obstructions, clock insertion, scan chains and port timing are generated
from the views by ``scripts/view_tables.py``, as described in
section 11.

2 Views
=======

``make views`` writes the hand-off views into ``build/views`` from the
final database of the flow. They are listed below.

.. table:: Hand-off views

   ============  ==================  ===================  ==============
   View          File                Corner               Mode
   ============  ==================  ===================  ==============
   Layout        ``wmp.gds``         --                   --
   Abstract      ``wmp.lef``         --                   --
   Netlist       ``wmp.v``           --                   func and shift
   Parasitics    ``wmp.spef``        SS and FF            --
   Constraints   ``wmp_func.sdc``    SS and FF            func
   Constraints   ``wmp_shift.sdc``   SS and FF            shift
   Timing model  ``wmp_slow.lib``    SS                   func and shift
   Timing model  ``wmp_fast.lib``    FF                   func and shift
   ============  ==================  ===================  ==============

The layout, netlist and parasitics are copies of the final database's.
The netlist holds the clock trees, the stitched scan chains and the
hold buffers. The parasitics are extracted once and serve both corners.

The abstract is written with every occupied layer bloated to the
outline, so it carries the pins and one obstruction per layer (section
5).

Each constraint file is written by the timer from the mode's
constraints on the final database. Each port budget then names one
register of the block as its reference pin, so the files need no helper
script. They time the block from its netlist and parasitics, and are
not meant to be read into the chip's own constraints.

Each timing model is written by ``write_timing_model`` in a session that
loads its corner alone, because with both corners loaded the fast model
takes the slow clock-to-output delays. The session reads a copy of the
final database whose constraints carry no ``set_driving_cell``, since
the model would otherwise count the block's assumed input driver into
every arc. It uses the flow's functional constraints with ``scan_en``
left free, so one model holds the paths of both modes. The arcs contain
no on-chip variation derate and no clock uncertainty. The chip's timer
adds its own (section 8.2). The models' ``area`` attribute is not the
outline, which is taken from the abstract.

3 Outline and pins
==================

3.1 Outline
-----------

The abstract gives the outline below.

.. table:: Outline in the abstract (R39)

   =============  =======
   Figure         Value
   =============  =======
   Die width um   236.736
   Die height um  157.68
   =============  =======

The core is 230.256 x 153.360 um and starts at (3.240, 2.160) um in die
coordinates (R23, R32b, R34b and R39). The outline is frozen with the RTL.

3.2 Pin edges and layers
------------------------

Signal pins lie on three edges, as the table below shows. The north
edge holds the SRAM row and no pins. Each pin is a rectangle on its
layer's track that reaches inward from the die edge.

.. table:: Signal pins by edge (R39)

   =====  ====  =====  ========  ========  ========  =======
   Edge   Pins  Layer  Width um  Depth um  First um  Last um
   =====  ====  =====  ========  ========  ========  =======
   south  266   M5     0.024     0.4       5.244     231.468
   west   36    M4     0.024     0.4       4.188     109.5
   east   33    M4     0.024     0.4       4.188     109.5
   =====  ====  =====  ========  ========  ========  =======

3.3 South edge
--------------

The south edge carries the three streams and ``clk`` and ``rst_n``, west
to east in the order of the interface specification, section 7, with
each bus in ascending bit order. The pins are spread evenly over the M5
tracks of the edge, so neighbouring pins of a bus stand either 17 or 18
tracks apart. The pitch column gives the mean and the two steps. The
positions are pin centres in die coordinates.

.. table:: South edge, west to east, pin centres in x (R39)

   ===============  =============================  =====  ==========  =========  ======================
   Group            Pins                           Count  First x um  Last x um  Pitch um
   ===============  =============================  =====  ==========  =========  ======================
   command          ``cmd_valid``                  1      5.244       5.244      --
   command          ``cmd_ready``                  1      6.108       6.108      --
   command          ``cmd_data[0]`` to ``[63]``    64     6.972       60.732     0.853 (0.816 or 0.864)
   clock and reset  ``clk``                        1      61.596      61.596     --
   clock and reset  ``rst_n``                      1      62.46       62.46      --
   fill             ``fill_valid``                 1      63.276      63.276     --
   fill             ``fill_ready``                 1      64.14       64.14      --
   fill             ``fill_data[0]`` to ``[127]``  128    65.004      173.436    0.854 (0.816 or 0.864)
   output           ``pred_ready``                 1      174.252     174.252    --
   output           ``pred_valid``                 1      175.116     175.116    --
   output           ``pred_last``                  1      175.98      175.98     --
   output           ``pred_invalid``               1      176.844     176.844    --
   output           ``pred_data[0]`` to ``[63]``   64     177.708     231.468    0.853 (0.816 or 0.864)
   ===============  =============================  =====  ==========  =========  ======================

3.4 West and east edges
-----------------------

The register ring and the scan ports leave the west and east edges,
south to north, below the SRAM row. Their positions are given in the
two tables below.

.. table:: West edge, south to north, pin centres in y (R39)

   ====================  ===============================  =====  ==========  =========  ======================
   Group                 Pins                             Count  First y um  Last y um  Pitch um
   ====================  ===============================  =====  ==========  =========  ======================
   ring clock and reset  ``ring_clk``                     1      4.188       4.188      --
   ring clock and reset  ``ring_rst_n``                   1      7.212       7.212      --
   ring                  ``ring_in_valid``                1      10.188      10.188     --
   ring                  ``ring_in_data[0]`` to ``[15]``  16     13.212      58.332     3.008 (2.976 or 3.024)
   scan                  ``scan_en``                      1      61.356      61.356     --
   scan                  ``scan_in[0]`` to ``[15]``       16     64.38       109.5      3.008 (2.976 or 3.024)
   ====================  ===============================  =====  ==========  =========  ======================

.. table:: East edge, south to north, pin centres in y (R39)

   =====  ================================  =====  ==========  =========  ======================
   Group  Pins                              Count  First y um  Last y um  Pitch um
   =====  ================================  =====  ==========  =========  ======================
   ring   ``ring_out_valid``                1      4.188       4.188      --
   ring   ``ring_out_data[0]`` to ``[15]``  16     7.5         56.844     3.290 (3.264 or 3.312)
   scan   ``scan_out[0]`` to ``[15]``       16     60.156      109.5      3.290 (3.264 or 3.312)
   =====  ================================  =====  ==========  =========  ======================

4 Supply
========

4.1 Supply pins
---------------

``VDD`` and ``VSS`` are pins on the M9 straps of the block's grid, listed
below. Each strap is one pin shape.

.. table:: Supply pins, vertical straps (R39)

   ===  ======  =====  ======  ========  ==========  =========  ========  ================
   Pin  Use     Layer  Straps  Width um  First x um  Last x um  Pitch um  y span um
   ===  ======  =====  ======  ========  ==========  =========  ========  ================
   VDD  power   M9     23      2         5           225        10        2.151 to 156
   VSS  ground  M9     23      2         10          230        10        2.151 to 155.529
   ===  ======  =====  ======  ========  ==========  =========  ========  ================

4.2 Bump sites
--------------

The drop analysis feeds the block from the chip's bumps. The VDD bumps
stand on a 50 um grid whose origin is the die's lower-left corner, and
the VSS bumps on the same grid moved by 25 um in x and in y. Each bump
has a 16 um pad that feeds the M9 straps of its own net lying under it,
by points 1.6 um apart along each strap. The feed points that the
analysis used are summarized below, by strap column and by the rows of
pads.

.. table:: Supply feed points of the drop analysis (R39)

   ===  =====  ======  ====  ======================================================  ===========================================================
   Net  Layer  Points  Pads  Strap x um                                              Feed y um
   ===  =====  ======  ====  ======================================================  ===========================================================
   VDD  M9     279     20    5, 45 to 55, 95 to 105, 145 to 155, 195 to 205          3.475 to 6.675, 42.8 to 57.2, 92.8 to 107.2, 143.4 to 154.6
   VSS  M9     300     15    20 to 30, 70 to 80, 120 to 130, 170 to 180, 220 to 230  17.8 to 32.2, 67.8 to 82.2, 117.8 to 132.2
   ===  =====  ======  ====  ======================================================  ===========================================================

``make bumps`` writes these feed points from the floorplan database by
the rule above (``scripts/bump_sources.py``). A chip whose bump map
differs must change that rule and repeat the drop analysis.

4.3 Drop and power
------------------

The static drop was analysed at TT (0.70 V) with the instance power of
the workload's steady state, taken from the top-level testbench's
``test=workload`` run, and with each SRAM counted at 2 mW. The results
are given below.

.. table:: Static drop and power (R39)

   ===========================  ===============  ======
   Figure                       Value            Limit
   ===========================  ===============  ======
   Power, workload, TT          46.5 mW          52.0
   Worst static drop, VDD       0.95% (6.6 mV)   2%
   Worst static drop, VSS       0.72% (5.0 mV)   2%
   ===========================  ===============  ======

Release 1.3 drew 46.3 mW, with drops of 0.73% on VDD and 0.76% on VSS
(R34b). Release 1.2 drew 46.5 mW, with drops of 0.75% on each rail (R32b).
Release 1.1 drew 43.7 mW at 1.0 GHz, with drops of 0.62% and 0.63%
(R23), and release 1.0.1 65.9 mW, with drops of 0.65% and 0.68% (R12).

5 Routing over the block
========================

The abstract obstructs every routing layer over the whole outline, as
shown below. The chip must route no signal over the block and should
keep its own routing clear of the whole outline, because the
obstruction stops just short of the north die edge.

.. table:: Obstructions in the abstract (R39)

   ==============================================  =====  =======  ============================
   Layers                                          Boxes  Share %  Extent um
   ==============================================  =====  =======  ============================
   LVTN, LVTP, RVTN, RVTP, SLVTN, SLVTP, M1 to M9  1      99.8     (0, 0) to (236.736, 157.343)
   ==============================================  =====  =======  ============================

The block uses the layers below. Signal routing stays on M1 to M7
(none above M7 in R39), and the M8 and M9
straps carry only the supply.

.. table:: Layer use of the block

   ======  ================================================================
   Layer   Use
   ======  ================================================================
   M1      cell pins and rails
   M2      cell rails, signals
   M3      signals
   M4      signals, clock nets, west and east pins, SRAM pins
   M5      signals, clock nets, south pins, supply straps
   M6, M7  signals, clock nets, supply straps
   M8      horizontal supply straps
   M9      vertical supply straps, ``VDD`` and ``VSS`` pins
   ======  ================================================================

The M8 and M9 straps follow the rule below, in die coordinates, which
covers 40% of each layer. The gaps between the straps hold no metal of the
block, but the abstract does not release them, so routing across the
block on M8 or M9 needs a new abstract and a check against the straps.

.. table:: M8 and M9 supply straps

   =====  ==========  ========  ===========================  ===========================
   Layer  Direction   Width um  VDD centres um               VSS centres um
   =====  ==========  ========  ===========================  ===========================
   M8     horizontal  2.0       y = 5 + 10k, 5 to 155        y = 10 + 10k, 10 to 150
   M9     vertical    2.0       x = 5 + 10k (section 4.1)    x = 10 + 10k (section 4.1)
   =====  ==========  ========  ===========================  ===========================

6 Clocks and resets
===================

6.1 Clocks
----------

The two clocks are asynchronous to each other in both modes. Their
periods are given below. The block's constraints carry 30 ps of setup
and 8 ps of hold uncertainty on both clocks.

.. table:: Clocks

   ============  =======  ==========  ==============
   Clock         func     shift       Pin
   ============  =======  ==========  ==============
   ``clk``       1.1 GHz  100 MHz     south edge
   ``ring_clk``  100 MHz  100 MHz     west edge
   ============  =======  ==========  ==============

The timing models give the insertion delay from each clock pin to the
registers as below. The register mean and the two reference columns
are measured in the models' conditions by
``scripts/clock_reference.tcl`` (section 8.2).

.. table:: Clock insertion, ps from the clock pin (R39)

   ======  ====  ===  ========  ======  ========  ======  =============  ==============  ===============
   Corner  V     C    Clock     Pin fF  Earliest  Latest  Register mean  func reference  shift reference
   ======  ====  ===  ========  ======  ========  ======  =============  ==============  ===============
   SS      0.63  100  clk       15.9    281.2     394.5   306.5          305.4           302.5
   SS      0.63  100  ring_clk  15.0    136.0     241.0   150.8          147.8           147.8
   FF      0.77  0    clk       16.4    176.1     233.3   192.7          192.9           190.4
   FF      0.77  0    ring_clk  15.2    91.3      157.9   102.3          101.1           101.1
   ======  ====  ===  ========  ======  ========  ======  =============  ==============  ===============

6.2 Resets
----------

Each reset is active low and asserted asynchronously. Its release is
synchronized to its own clock, followed by two more register stages,
so the logic sees both edges on clock edges. The minimum assertion
lengths are given below.

.. table:: Resets

   ==============  ============  ============================================
   Reset           Domain        Minimum assertion
   ==============  ============  ============================================
   ``rst_n``       ``clk``       4 ``clk`` cycles, with ``clk`` running
   ``ring_rst_n``  ``ring_clk``  4 ``ring_clk`` cycles, with ``ring_clk`` running
   ==============  ============  ============================================

After power-up, both resets should be asserted together. The ring holds
no defined CONTROL value until its first reset has ended, and the core
may copy that value. If ``rst_n`` is released before ``ring_rst_n`` has
been asserted, ``cmd_valid`` must stay low until 12 ``ring_clk`` cycles
after the ring reset ends. Either reset may otherwise be asserted alone
at any time, with the effects given in the interface specification,
section 6.

The block bounds the path from each reset pin to its synchronizer
(500 ps for ``rst_n``, 5,000 ps for ``ring_rst_n``) and has no hold check
on it. The reset arcs of the timing models come from these bounds. The
chip should time both resets as asynchronous inputs and need not align
their edges with a clock.

7 Scan
======

``scan_en`` selects the mode. It is 0 in functional mode and 1 in shift
mode, and it is a static input in both. In shift mode every flip-flop
shifts and every clock gate is held open by its test enable. Chain
``k`` runs from ``scan_in[k]`` to ``scan_out[k]``. The chains are given
below.

.. table:: Scan chains (R39)

   ==========================  ========  ==========  =========
   Chains                      Clock     Flip-flops  Inverting
   ==========================  ========  ==========  =========
   0                           ring_clk  153         yes
   1, 3, 5, 7, 9, 11, 13       clk       923         yes
   2, 4, 6, 8, 10, 12, 14, 15  clk       924         no
   all 16                                14006
   ==========================  ========  ==========  =========

Chain 0 holds the ``ring_clk`` flip-flops. The ``clk`` flip-flops fill
chains 1 to 15 in bands of equal count from south to north, matching
the order of the scan pins. Each chain holds one clock, so it needs no
lockup latch, and no chain contains a synchronizer. Every stage
inverts, so a chain of odd length inverts from ``scan_in`` to
``scan_out``. Each ``scan_out`` is driven by a buffer of its own.

Only shift is constrained. ``scan_en`` has no port budget, and its arcs
in the models (section 8.1) give the time it must be stable before a
clock edge. A capture cycle is timed by the functional mode.

8 Interface timing
==================

8.1 Model arcs
--------------

The models' arcs are measured from the rising edge at the clock pin.
The worst constraint of each input group is given below, at both
corners.

.. table:: Input constraints, worst of each group, ps from the clock pin (R39)

   ===================  ====  ========  ========  ========  =======  =======  ===============
   Group                Pins  Clock     Setup SS  Setup FF  Hold SS  Hold FF  Worst FF hold
   ===================  ====  ========  ========  ========  =======  =======  ===============
   command in           65    clk       -8.1      -35.0     218.5    152.1    cmd_valid
   fill in              129   clk       -26.6     -19.5     222.4    148.8    fill_data[44]
   output in            1     clk       49.8      22.3      233.4    153.3
   ring in              17    ring_clk  84.2      25.3      46.0     62.9     ring_in_data[3]
   scan chain 0 in      1     ring_clk  55.9      -17.4     -11.2    41.3
   scan chains 1-15 in  15    clk       -97.7     -93.9     180.2    136.8    scan_in[4]
   scan enable          1     clk       3682.6    2200.6    280.7    177.5
   scan enable          1     ring_clk  2740.8    1657.6    167.3    120.5
   core reset           1     clk       -307.2    -195.4    --       --
   ring reset           1     ring_clk  -218.9    -146.6    --       --
   ===================  ====  ========  ========  ========  =======  =======  ===============

The clock-to-output delays of each output group are given below at the
load that the block's constraints assume for it. The models' tables
cover other loads.

.. table:: Clock to output, each group at its SDC load, ps from the clock pin (R39)

   ====================  ====  ========  =======  =========  ===========  =========  ===========  =================
   Group                 Pins  Clock     Load fF  Latest SS  Earliest SS  Latest FF  Earliest FF  Earliest pin
   ====================  ====  ========  =======  =========  ===========  =========  ===========  =================
   command out           1     clk       4        461.8      458.0        274.6      274.5
   fill out              1     clk       10       567.6      555.0        334.3      330.9
   output out            67    clk       4        502.3      430.1        290.1      256.3        pred_data[28]
   ring out              17    ring_clk  4        383.9      284.3        215.3      169.6        ring_out_data[11]
   scan chain 0 out      1     ring_clk  10       270.1      268.3        165.9      165.0
   scan chains 1-15 out  15    clk       10       443.4      410.3        263.6      245.0        scan_out[11]
   ====================  ====  ========  =======  =========  ===========  =========  ===========  =================

8.2 Margins against the port budgets
------------------------------------

Each port budget of the block's constraints is an external delay from
the clock arrival at one register of the block, which its constraint
file names. The budgets assume that the chip's tree brings the clock to
the chip's own registers at the same time as to that register. The
arrival of that register in the models' conditions (no input drivers,
no derates) is given in the clock insertion table of section 6.1.

The margins below set the models' worst arcs against the budgets of
each mode, with the clock uncertainty of the constraints. The setup
margin is the clock period less the uncertainty, the maximum budget,
the reference arrival and the setup constraint (or, at an output, the
clock-to-output delay less the reference arrival). The hold margin is
the reference arrival plus the minimum budget, less the hold constraint
and the uncertainty (or, at an output, the clock-to-output delay less
the reference arrival, the minimum budget and the uncertainty).

.. table:: Margins of the models against the SDC budgets, ps (R39)

   ====================  =====  ========  ======  =========  ============  ===========
   Group                 Mode   Clock     Period  Budget     Setup margin  Hold margin
   ====================  =====  ========  ======  =========  ============  ===========
   command in            func   clk       909     0 to 400   181.7 (SS)    32.8 (FF)
   command in            shift  clk       10000   0 to 400   9275.6 (SS)   30.3 (FF)
   command out           func   clk       909     0 to 400   322.6 (SS)    73.6 (FF)
   command out           shift  clk       10000   0 to 400   9410.7 (SS)   76.1 (FF)
   fill in               func   clk       909     0 to 500   100.2 (SS)    36.1 (FF)
   fill in               shift  clk       10000   0 to 500   9194.1 (SS)   33.6 (FF)
   fill out              func   clk       909     0 to 500   116.8 (SS)    130.0 (FF)
   fill out              shift  clk       10000   0 to 500   9204.9 (SS)   132.5 (FF)
   output in             func   clk       909     0 to 400   123.8 (SS)    31.6 (FF)
   output in             shift  clk       10000   0 to 400   9217.7 (SS)   29.1 (FF)
   output out            func   clk       909     0 to 400   282.1 (SS)    55.4 (FF)
   output out            shift  clk       10000   0 to 400   9370.2 (SS)   57.9 (FF)
   ring in               func   ring_clk  10000   0 to 5000  4738.0 (SS)   30.2 (FF)
   ring in               shift  ring_clk  10000   0 to 5000  4738.0 (SS)   30.2 (FF)
   ring out              func   ring_clk  10000   0 to 5000  4733.9 (SS)   60.5 (FF)
   ring out              shift  ring_clk  10000   0 to 5000  4733.9 (SS)   60.5 (FF)
   scan chain 0 in       func   ring_clk  10000   0 to 2000  7766.3 (SS)   51.8 (FF)
   scan chain 0 in       shift  ring_clk  10000   0 to 2000  7766.3 (SS)   51.8 (FF)
   scan chain 0 out      func   ring_clk  10000   0 to 2000  7847.7 (SS)   55.9 (FF)
   scan chain 0 out      shift  ring_clk  10000   0 to 2000  7847.7 (SS)   55.9 (FF)
   scan chains 1-15 in   func   clk       909     0 to 400   271.3 (SS)    48.1 (FF)
   scan chains 1-15 in   shift  clk       10000   0 to 2000  7765.2 (SS)   45.6 (FF)
   scan chains 1-15 out  func   clk       909     0 to 400   341.0 (SS)    44.1 (FF)
   scan chains 1-15 out  shift  clk       10000   0 to 2000  7829.1 (SS)   46.6 (FF)
   ====================  =====  ========  ======  =========  ============  ===========

The margins contain no on-chip variation, so the chip's timer must
apply its own derates to the block's ports. The block's own sign-off
applies 5% derates and the assumed input drivers. There the least hold
slack at the inputs lies on the command data: +12.2 ps at
``cmd_data[1]`` at FF in the routed ECO stage's timing (R39), while
sign-off's worst hold path at FF holds no ``clk`` input. Release 1.3
had +5.3 ps at ``cmd_data[31]`` (R34b) and release 1.2 +4.1 ps at
``fill_data[83]`` (R32b). A chip that gives the ports less minimum delay than the
budgets, or larger derates, can therefore miss hold at the command and
fill data inputs first.

9 Estimates from the SRAM model
===============================

``fakeram_256x64`` has a single typical Liberty view (0.70 V, 25 C). The
same view serves the SS and FF analyses, with twice the derate of the
standard cells.
The SRAM is also a model without layout, and its cell in ``wmp.gds`` is
empty. The items below therefore rest on assumed SRAM behaviour and
are estimates.

- Timing of the paths into and out of the SRAMs inside the block, in
  the sign-off figures of both corners and in both timing models.
- Hold at the SRAM inputs, which the flow repairs with 20 ps of hold
  uncertainty at the SRAM clock pins.
- Power and drop, with each SRAM counted at a fixed power
  (section 4.3) and drawing about 7 mA through its M4 pins.
- DRC and LVS of the block, which cannot check the SRAM's interior.
  The chip must merge the SRAM layout into the empty cell.

Every port is sampled or driven by a flip-flop, so no arc of section 8
passes through an SRAM.

10 Spare cells
==============

From release 1.3 the block holds 94 groups of 21 spare cells for
metal-only changes, 1,974 cells in LVT, each group with its own TIEHI
and TIELO cell holding every input, and every output open (Minotaur-WMP
block specification, section 9.7; the spare cell inventory lists every
group with its place). They stand fixed on a grid over the
standard-cell area below the SRAM row and in the gaps between SRAM
pairs, and take up no pin, port or clock. A change that uses them
changes wiring in the metal layers only, and keeps the outline, the
pins and every base layer of this release.

.. table:: Spare cells (runs R34b and R39)

   ================================  =====================================
   Item                              Figure
   ================================  =====================================
   Groups                            94: 88 on the grid, 6 between SRAMs
   Cells                             1,974 (21 a group), in LVT
   Flip-flops                        188 SDFHx1
   Area                              228.9 um2, 0.65% of the core
   Leakage at TT                     2.24 uW (0.0022 mW) in the tied state
   Cells and SRAMs in the core       51.3% (R39), 49.7% at the floorplan
   Largest distance (x plus y)       17.2 um to two free flip-flops
   ================================  =====================================

The leakage is the Liberty figure of each cell in the state its ties
hold it in; the sign-off power run counts it within the block's
leakage.

The spare flip-flops are SDFHx1 with CLK, SE, SI and D tied low: they
are not clocked, in no scan chain, and without arcs in the timing
models. A chip-level check of unclocked registers finds them; their
names match ``spare_c*_r*_sdfh_*``, the pattern by which the block's
own checks leave them out.


11 Regenerating the tables
==========================

The generated tables are rebuilt after ``make views`` in three steps.
The first two measure the reference arrivals at each corner, and the
third replaces every generated table of this datasheet, found by its
title. The script fails if a table is missing from the datasheet.
``SCRATCH`` is a work folder outside the repository.

::

   for corner in slow fast; do
     make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/config.mk NUM_CORES=2 \
       WORK_HOME=$SCRATCH run RUN_SCRIPT=$PWD/scripts/clock_reference.tcl \
       RUN_LOG_NAME_STEM=reference_$corner WMP_VIEWS=$PWD/build/views WMP_CORNER=$corner
   done
   python3 scripts/view_tables.py --run R39 --update doc/integration.rst \
     --reference $SCRATCH/logs/asap7/wmp/base/reference_slow.log \
     --reference $SCRATCH/logs/asap7/wmp/base/reference_fast.log \
     --bumps signoff/wmp_bumps.toml \
     --chains build/flow/results/asap7/wmp/base/scan_chains.tsv


12 Release 1.4
==============

Release 1.4 is a new layout of release 1.3.1's function on the same
floorplan, with three faults of the RTL mended (Minotaur-WMP releases,
section 1.1). The outline, every pin and its position, the supply grid
and the port budgets are those of releases 1.1 to 1.3.1, so a chip can
take it in place of any of them without a change of floorplan. What
differs for integration is listed below.

.. table:: Release 1.4 against release 1.3.1 (run R39)

   ================================  ==========================================================
   Item                              Release 1.4
   ================================  ==========================================================
   CONTROL                           bit 2 ``translate`` as in release 1.3.1, now in the RTL
   4:2:2 jobs                        at most 4 sub-block rows; 5 return reason 5, which
                                     release 1.3.1 took and could not serve (interface,
                                     sections 2.3 and 4.3)
   STATUS busy                       1 from the transfer of a job's first header beat to the
                                     transfer of its last output beat (interface, section 5.2)
   Spare cells                       94 groups, every spare free
   Scan                              14,006 scan flip-flops in 16 chains: chain 0 has 153, the
                                     clk chains 923 or 924 (section 7)
   Timing models                     those of a new layout (section 8); ``clk`` pin 15.9 fF at
                                     SS (14.6 in release 1.3), register mean insertion at SS
                                     21 ps later
   ================================  ==========================================================
