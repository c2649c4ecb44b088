.. =====================================================================
.. r36_release_131_build.rst  first build of release 1.3.1
.. =====================================================================

====================================
R36 First build of release 1.3.1
====================================

R36 made release 1.3.1's change, CONTROL bit 2 (``translate``) in the
metal layers of release 1.3, and signed it off, with the flow of commit
3320c97. It ran in a clean clone
whose build folder was a copy of R35's (release 1.3's release run):
every stage of release 1.3 kept its content hash, so no stage of 1.3
was redone, and the change started from R35's final database, which is
byte for byte that of R34b. The patched copy was synthesized afresh.
The change's router ran at its pinned 4 threads, the rest at 8.

::

   NUM_CORES=8 make eco-signoff                          (edit, route, report, GDS, views; stopped before sign-off)
   NUM_CORES=8 make eco-signoff ECO_SIGNOFF_ARGS=--record (views again, sign-off with --record, project checks)

The first call was stopped once the views were written, so that they
could be committed for the ``rebuilt`` check (commit 1be809d),
and the second rebuilt them equal and ran the sign-off with
``--record``.

1 Edit
======

``eco/translate.py`` found bit 0's registers and the tapped nets by
query, used 21 spares in 5 groups and changed 55 nets (the list in
``nets.txt`` of the flow variant): 21 new nets, 14 tapped nets that
gained a load, the 3 clock leaf nets and 2 scan enable nets of the
mirrored registers, 3 nets whose loads moved (the old D nets of
``ctrl_ack`` and ``ring_out_data[2]``, and the reason-2 term), the 3
scan links that were split, and 9 tie nets of the edited groups. The used spares, their places (um)
and functions:

::

   spare_c20_r2_sdfh_0    SDFHx1  (193.4, 40.8)  CONTROL bit 2, ring register
   spare_c19_r1_sdfh_1    SDFHx1  (185.2, 25.1)  CONTROL bit 2, held copy
   spare_c19_r1_sdfh_0    SDFHx1  (183.9, 25.1)  CONTROL bit 2, core copy
   spare_c20_r2_inv_2     INVx1   (193.4, 41.0)  write enable of CONTROL
   spare_c20_r2_aoi22_0   AOI22x1 (194.1, 41.3)  ring register data select
   spare_c20_r2_ao22_0    AO22x1  (195.6, 41.0)  ring register reset
   spare_c19_r1_inv_0     INVx1   (186.6, 25.1)  held copy load
   spare_c19_r1_aoi22_0   AOI22x1 (184.5, 25.6)  held copy data select
   spare_c19_r1_nand2_0   NAND2x1 (184.3, 25.4)  capture of the CONTROL request
   spare_c19_r1_inv_2     INVx1   (183.9, 25.4)  capture of the CONTROL request
   spare_c19_r1_ao22_0    AO22x1  (186.0, 25.4)  core copy data select
   spare_c19_r1_nor2_1    NOR2x1  (184.2, 25.6)  core copy reset
   spare_c18_r2_nor2_2    NOR2x1  (177.3, 41.3)  acknowledge held through the guard time
   spare_c18_r2_nand2_2   NAND2x1 (175.9, 41.0)  acknowledge held through the guard time
   spare_c20_r2_nor2_2    NOR2x1  (196.5, 41.3)  read of CONTROL bit 2
   spare_c20_r2_nor2_1    NOR2x1  (193.8, 41.3)  read address bits 2:1 zero
   spare_c20_r2_nand2_2   NAND2x1 (195.1, 41.0)  read of CONTROL bit 2
   spare_c20_r2_inv_1     INVx1   (196.3, 40.8)  read data bit 2 of release 1.3
   spare_c20_r2_oai22_0   OAI22x1 (194.6, 41.3)  read data bit 2
   spare_c07_r1_inv_0     INVx1   (71.4, 25.1)   CONTROL bit 2 to the setup unit
   spare_c09_r3_ao22_0    AO22x1  (90.1, 56.7)   slot status reason 2

The INV that carries the core copy to the setup unit stands near the
setup end, because every point between the two ends is as near by x
plus y; the core copy's QN drives 113 um of wire, with a slew of 259 ps
at SS there.

2 Routing
=========

Each round routed the 55 nets in a scratch session with 81,428 held
nets made special (1,671,093 shapes). The scratch router ended each
round clean, but the router's checker then found corner spacing markers
between new and held wires, which the scratch router does not see:

=====  ============  ===========  =============================================
Round  Scratch time  New markers  Where
=====  ============  ===========  =============================================
1      414 s         11           M2 and M3, at the spare pins and along the
                                  tapped nets (``u_ring/net4490``, ``net4692``)
2      478 s         1            M3, ``clknet_4_11__leaf_ring_clk`` beside
                                  ``clknet_4_10__leaf_ring_clk``
3      524 s         0
=====  ============  ===========  =============================================

Each round after the first blocked the places of the earlier markers,
0.02 um around each (``eco/avoid_markers.py``). The third round gave 55
routed nets, 936.9 um of new wire, 81,430 held nets word for word equal
to the input, every cell unmoved, and no new marker; the checker's 207
markers inside the change's area stand in release 1.3's database as
well. The three rounds took 36 min at up to 6.2 GB. A first trial with
0.1 um around each marker blocked pin access at two spares and ended
with 7 markers in the scratch router.

The flow's report step then wrote the final database, DEF, netlist and
SPEF of the variant ``eco``, and the GDS step its GDS. Against release
1.3's GDS (``make eco-gds-layers``), 11 layers differ, all metal or via:
M1 to M6 and V1 to V5 (19/0, 20/0, 21/0, 25/0, 30/0, 35/0, 40/0, 45/0,
50/0, 55/0, 60/0). M1 differs only in the enclosures of 287 new V1 vias.
No instance other than a via differs, and no base layer.

3 Timing against release 1.3
============================

``make eco-slacks`` timed every endpoint of both final databases with
the flow's extracted parasitics, each mode's SDC as sign-off reads it,
at SS for setup and hold and at FF for hold.

=====  ======  =====  ==========  ============  ===========
Mode   Corner  Check  Endpoints   Release 1.3   R36
=====  ======  =====  ==========  ============  ===========
func   SS      setup  28,656      +28.9 ps      +28.9 ps
func   SS      hold   28,647      +20.2 ps      +20.2 ps
func   FF      hold   28,647      +3.2 ps       +3.1 ps
shift  SS      setup  6,889       +497.5 ps     +497.5 ps
shift  SS      hold   6,880       +26.1 ps      +25.9 ps
shift  FF      hold   6,880       +8.9 ps       +10.6 ps
=====  ======  =====  ==========  ============  ===========

The worst hold at FF is the same endpoint in both (scan input of
``u_filter/g_hlane[1].u_hlane/u_phase/row_step[0]``, +3.16 and +3.15 ps),
far from the change. 368 endpoint checks moved by more than 2 ps: 234
in ``u_ring``, 93 in ``u_out``, 36 at ports and 5 in ``u_setup``, all on
paths through the changed nets or clocked from the three rerouted leaf
nets; the smallest slack among them is +16.6 ps (hold at FF, scan input
of ``u_ring/in_valid``). The paths that the change touches:

::

   endpoint                               setup SS   hold SS   hold FF   (ps, release 1.3 -> R36)
   u_setup/slot_status[1]/D               398.2 -> 370.4   .. 98.0      .. 42.5
   u_setup/slot_status[3]/D               398.4 -> 370.3   .. 114.7     .. 51.5
   u_ring/ctrl_ack/D                      721.0 -> 612.6   74.5 -> 85.9  33.1 -> 38.3
   u_ring/ring_out_data[2]/D              9447.6 -> 9357.4 115.9 -> 124.7 48.9 -> 52.5
   u_ring/serve_addr[0]/SI (scan link)    9857.9 -> 9825.6 56.1 -> 76.9  24.1 -> 35.5
   u_ring/ctrl_clear_held/SI (scan link)  9868.1 -> 9853.0 49.1 -> 60.8  20.5 -> 26.1

The 36 new endpoint checks (D and SI of the three new flip-flops in both
modes) have at least +21.4 ps of hold at FF (``spare_c19_r1_sdfh_1/D``).
No endpoint went below 0, so no spare BUFx2 was used for hold.
``build/eco/slacks/compare.txt`` lists every moved endpoint.

4 Sign-off
==========

The first sign-off run ended SIGNOFF FAIL on one goal: the
configuration still held ``nets_rerouted`` at 53, the count of the edit
list before the acknowledge's guard term was added, against 55
rerouted. The goal was set to the final list's 55 and the run repeated
with ``--record``:

::

   SIGNOFF OPEN wmp_eco (not signed off): 29 passed; open: rtl; not applicable: antenna, levels, faults, record

Every check passed but ``rtl``, which is open (``signoff/pending``,
``tool:``). ``frozen`` kept ports, base layers, pins and outline, with
``cells_added``, ``cells_removed``, ``cells_moved`` and
``cells_resized`` 0 and ``nets_rerouted`` 55. ``equiv`` proved the
change's netlist equal to the resynthesized patched netlist (77,899
cells), the three spare flip-flops matched to their registers. The
patched testbench passed all twelve runs on the RTL and on both
netlists (``gatesim`` 24 of 24), with mutants caught 29 of 30 and 19 of
20 and coverage 99.7% of lines and 99.5% of branches. Setup at SS
+28.9 ps, hold at FF +3.2 ps and at SS +20.2 ps, slew at most 285 ps,
clock-pin slew 47.5 ps, port skew 16.7 ps at ``clk``, power 46.30 mW,
IR drop 0.73% on VDD and 0.76% on VSS, DRC and LVS clean, router
markers 0. ``runs/r36_signoff_excerpt.txt`` has the run's lines.

The ``rtl`` check read the RTL a second time, optimised, when the final
netlist had three registers under spare names, merged registers there
that the netlist keeps (``u_phase`` accumulators, 24 points only in the
netlist), and its random runs then differed in cycle 0 on ``u_seq``
registers that the change does not touch (540 differences in 64 runs).
The same check on the resynthesized netlist against the same RTL, with
43,994 compare points, passed (``make eco-rtl-standin``, 7 of 7), and a
``[[retimed]]`` entry for the three registers changed nothing.
``make eco-locked-bench`` ran the locked testbench, unpatched, at gate
level on the change's netlists: 24 of 24 runs passed.

5 Project checks
================

Every project check passed on the change's netlist and layout:

::

   latency: filter latency 46 to 46 cycles over 6 sub-blocks, setup latency at most 65 cycles
   metrics: fanout 0 over the limit 24, SLVT share and utilization within their limits
   netsim-reset: PASS 1430 checks, control outputs known from edge 3 of each clock
   netsim-scan: PASS 16 chains, 14004 flip-flops, zeros, ones and alternating bits, 42028 checks
   check-pins: PASS views_eco/wmp.lef keeps the size 236.736 x 157.68 and the 335 signal pins of release 1.1's LEF
   power-report: 46.302 mW against R34b's 46.299 mW (+0.003 mW)
   spares: PASS every spare present and in place, 21 used as listed, the free ones tied, with open outputs and in no chain
   scan-count: 14004 of 14004 scan flip-flops reached from clk and ring_clk (used spares among them: 3), 185 free left out
   spares-used-bad: PASS the seven broken rules fail with the list, and each of 6 faults in the list, tie nets and chain table is named
   rules-used-bad: PASS ci-flow and the scan count name an unclocked used flip-flop, check-floorplan one off scan_en,
                   the scan count a free one on a clock, the chain rule one in no chain
   eco-ci-check: pass, 185 findings on free spare flip-flops left out
   compare_slacks: PASS 106599 endpoint checks, none negative, 368 moved by more than 2 ps
   gds-layers: PASS 11 layers differ, every one of them a metal or via layer; gds-layers-bad: PASS
   eco-rtl-standin: PASS rtl 7 of 7; eco-locked-bench: PASS gatesim 24 of 24

With two of its groups' four flip-flops used, the largest distance from
a placed cell to a group with two free flip-flops grew from 17.2 to
22.2 um (686 cells over 18 um, around the ring unit); the distance to a
free NAND2 stays 16.6 um (``runs/r36_spares.txt``). The power report is
``runs/r36_power_report.txt``, the endpoint comparison
``runs/r36_endpoint_slacks.txt``, the layer comparison
``runs/r36_gds_layers.txt`` and the routing rounds
``runs/r36_route_rounds.txt``. ``runs/img/routed_r36.png`` marks the
spare groups in red, the used spares in blue and the changed wires in
magenta.

6 Repeat, run R37
=================

R37 made the change again in a clean clone of commit b10d1d5, whose
change scripts differ from R36's only in a variable name, on another
copy of R35's build folder (``NUM_CORES=8 make eco-gds``). Its rounds
found the same markers (11, 1, 0), and ``make compare-eco`` found the
edited and final databases byte for byte equal to R36's, as are the net
and spare lists, the chain tables, the DEF, netlist, SPEF and GDS
(``runs/r37_compare_eco.txt``).

7 Not done or open
==================

- The release run from an empty build folder, its ``--release`` runs and
  the comparison of its build with R36 are not done.
- ``wmp_eco:rtl:random`` stays open with a ``tool:`` reason
  (``signoff/pending``); the stand-in passes (section 4).
- The routed nets include three clock leaf nets, which the scratch
  session routes as signal nets without the SDC: their arrivals moved
  (section 3), within the clock checks of the sign-off run.
