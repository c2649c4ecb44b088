# Minotaur-WMP

Minotaur-WMP (`wmp`) is the AV1 local warped-motion predictor of one decoder
core, hardened as a flat ASAP7 macro at 1.0 GHz. It takes prediction jobs
with up to eight neighbor motion-vector pairs on a 64-bit command stream,
fits the local warp model and its shear terms, loads a ping-pong reference
window from a 128-bit fill stream into eight `fakeram_256x64` SRAMs, and
returns the warped 8x8 sub-blocks, four 16-bit samples a beat, on a 64-bit
output stream. Arithmetic, rounding and clipping follow the AV1 Bitstream
and Decoding Process Specification, sections 7.10.4 and 7.11.3.5 to
7.11.3.8, bit for bit. Configuration and status use a daisy-chained
register ring on its own 100 MHz clock.

<img src="runs/img/routed_r23.png" alt="routed layout of run R23" width="450">

The routed layout of run R23 (release 1.1): eight SRAMs along the
north edge, the streams on the south edge, the ring and scan ports on
the west and east edges. Release 1.0.1's layout (run R12) is in
`runs/img/routed_r12.png`.

## Release 1.1

Release 1.1 is commit ef191fa, tagged v1.1. Its release run R24 cloned
that commit afresh, linked `build/` to an empty folder and ran
`NUM_CORES=12 make signoff` and then `signoff run signoff/wmp.toml
--release`: both ended SIGNOFF PASS with 30 checks passed and none
open, the `rebuilt` check found the rebuilt LEF and SS and FF Liberty
models equal to the committed ones, and every own check passed. `make
compare-builds` against R23, the build whose views the commit holds,
found every stage and view equal, the databases from global routing
on of the same text with other bytes (`runs/r24_release_11.rst`,
`runs/r24_release_excerpt.txt`, `runs/r24_compare.txt`). The build took
2 h 18 min, the release run 12 min.

Release 1.1 is a drop-in for release 1.0.1 that recovers power and
area. It keeps the frozen outline, every pin and its position, the port
budgets, the filter latency of 46 cycles, 64 cycles a sub-block and the
bit-exact function. The specification adds two goals, power over the
workload at most 52.0 mW and at most 85,000 cells after synthesis. The
changes:

- each SRAM clocked through its own clock gate, enabled by its
  registered access enable and joined to the clock tree one buffer level
  above the leaves, so that the SRAMs still arrive with the segment
  registers;
- one transpose buffer in place of two halves, written in 60 gated
  groups of 32 flip-flops with no hold multiplexer;
- clock gates on the status queue, the command buffer, the job queue,
  the fill samples, the bank write data and the lanes' sub-block terms
  (datapath registers only);
- the 14 RTL registers that synthesis removed as constant or unread
  taken out of the RTL, so that the `rtl` check pairs every register;
- clock gates of more than 200 flip-flops cloned by region before the
  clock tree is built, leaf clusters of 32 within 25 um, gated subtrees
  balanced against the ungated registers, and scan chains ordered by
  the clock arrival of their leaves;
- SLVT cells moved to LVT in the routed ECO where every path through
  them keeps 41 ps of setup slack at SS, and cells on paths under 15 ps
  moved to a faster threshold voltage first;
- a power report by unit and class (`make power-report`) against release
  1.0.1's, and a check that the abstract keeps release 1.0.1's pins
  (`make check-pins`).

Run R23 (`runs/r23_release_11_build.rst`) is the first build of release
1.1: commit a842ccb, whose RTL, constraints and flow the release commit
keeps, from an empty build folder at 12 threads, `make signoff`. Its sign-off run failed only on pending rows that nothing
failed under any more, and on `rebuilt` and `record`, which still held
release 1.0.1's views and figures; of the own checks only the power
report failed, on a clock buffer name it did not know (fixed in the
release commit, R23 section 3). Its views are committed under `views/`,
and `signoff run signoff/wmp.toml --record` on its build wrote
`runs/signoff.csv` and ended SIGNOFF PASS with 29 checks passed. The
release run R24 repeated it from the release commit.

| Figure | Release 1.0.1 (R14) | R20 | Release 1.1 (R23, R24) |
|---|---|---|---|
| Power over the workload, TT | 65.87 mW | 43.78 mW | 43.68 mW (goal 52.0) |
| SRAMs, registers, clock, logic, leakage | 37.6, 12.4, 7.3, 7.2, 1.3 mW | 20.0, 9.3, 7.0, 6.4, 1.1 mW | 20.0, 9.3, 7.1, 6.1, 1.1 mW |
| Cells after synthesis | 91,843 | 77,919 | 78,441 (goal 85,000) |
| Utilization of the frozen core | 54.7% | 50.3% | 50.3% (48.7% at the start) |
| Setup slack, SS | +26.2 ps | +15.1 ps | +19.4 ps (release 1.1 keeps 10 ps) |
| Hold slack, FF and SS | +3.8, +13.3 ps | +0.2, +6.7 ps | +4.6, +7.4 ps |
| Slew, SS (limit 320 ps) | met | 331 ps on one net, a miss | 270 ps at most |
| Register fanout (limit 24) | none over | 3 registers at 25, a miss | none over (four at 24) |
| Clock port skew, SS (limit 50 ps) | 30.6 ps | 40.0 ps | 13.5 ps |
| Clock-pin slew, TT (limit 60 ps) | 37.3 ps | 49.8 ps | 33.8 ps |
| Static drop, VSS | 0.68% | 0.68% | 0.63% |
| `clk` insertion and skew, SS (clock report) | 385 ps, 72 ps | 355 ps, 68 ps | 355 ps, 68 ps |
| Hold buffers in the final database | not counted in full | 3,189 | 2,440 |
| SLVT share | 24.5% | 1.6% | 1.3% |
| Latency, scan, reset, pins | pass | pass | pass |

The hold buffer counts are of every instance named `holdN` at any level
of the hierarchy; the figures given before for R20 (2,416) and R12
(1,960) counted only those at the top level (R23 record, section 4).

One aim of the job stays open, in `signoff/pending` as a project row
that enters no sign-off verdict:
the `clk` tree's insertion under 300 ps, skew under 50 ps and fewer
than 1,000 hold buffers (355 ps, 68 ps and 2,440 in R23). Four attempts
are recorded: leaf cluster sizes (R16), clock gate clones by region and
span (R17, R17b), the balance of gated subtrees (R17b, R19, R20) and the
scan order by clock arrival (R21a, R23). What limits them is in the
open items below.

Release 1.1 rebuilds from its own checkout: check out commit ef191fa
(tag v1.1) in a fresh clone, link `build/` to an empty folder, and run
`NUM_CORES=12 make signoff`. Release 1.0.1 stays buildable the same way
from commit ae3f974 (tag v1.0.1) with `NUM_CORES=8 make signoff`.

## Release 1.0.1

Release 1.0.1 is commit ae3f974, tagged v1.0.1. Its release run R14
cloned that commit afresh, linked `build/` to an empty folder and ran
`NUM_CORES=8 make signoff` and then `signoff run signoff/wmp.toml
--release`: both ended SIGNOFF PASS with 30 checks passed and none
open, the `rebuilt` check found the rebuilt LEF and SS and FF Liberty
models equal to the committed ones, and every own check passed
(`runs/r14_release_101.rst`, `runs/r14_release_excerpt.txt`). The build
took 2 h 28 min at a peak of 38.4 GB, the release run 16 min.

Release 1.0.1 rebuilds from its own checkout. Two builds of the flow
of release 1.0 did not repeat (run R11): the scan stitch removed 16 tie
cells in an order set by their memory addresses, so that the clock-tree
stage gave its hold buffers other object numbers in each run, and
detailed routing then took another course. Commit 38aed8d removes them
in order of their names. Run R12, the first build of that flow from an
empty build folder, gave the layout whose views are committed
(`runs/r12_release_101_build.rst`); run R13 built it again
(`runs/r13_second_build.rst`), and R14 a third time. `make
compare-builds` found every stage database of R13 and of R14, from
synthesis to the final one, byte for byte equal to R12's, and the route
guides, the final DEF, netlist, LEF and Liberty models too, the SPEF
and GDS apart from their dates (`runs/r13_compare.txt`,
`runs/r14_compare.txt`).

| Figure of the release run R14 | Measured |
|---|---|
| Verdicts | SIGNOFF PASS from `make signoff` and from `--release`, 30 checks passed, none open |
| Setup slack, SS | +26.2 ps |
| Hold slack, FF and SS | +3.8 ps and +13.3 ps |
| Static drop, VSS and VDD | 0.68% (4.8 mV), 0.65% (4.5 mV) at 65.9 mW |
| Clock-pin slew, TT | 37.3 ps |
| Coverage, mutants | 98.9% lines, 98.0% branches; 100% of 30, 100% of 20 in control |
| Own checks | latency 46 and at most 66, fanout 0 over 24, SLVT 24.5%, netsim-reset 1,430 checks, netsim-scan 16 chains of 15,545 flip-flops: all pass |

## Release 1.0

Release 1.0 is commit 4dcab07. Its release run R10 ran `make signoff`
and then `signoff run signoff/wmp.toml --release` from a clean checkout
of that commit: both ended SIGNOFF PASS with 30 checks passed and none
open, the views were rebuilt equal to the committed ones, and every own
check passed (`runs/r10_release.rst`, `runs/r10_release_excerpt.txt`).

Release 1.0 passes only on the layout of R08 as it stands in a build
cache. A `make signoff` from a clean checkout of it with an empty build
folder builds another layout and fails the `rebuilt` check: that layout
passed every other check, but its SS and FF Liberty models differ from
the committed ones in 94 and 92 entries (the input `cmd_valid`'s setup
constraint, for example, reads 16.96 ps against 11.07 ps). The
committed views of release 1.0 belong to a layout that its committed
files do not rebuild.

## Status

Release 1.1 (commit ef191fa, tag v1.1) is signed off by its release run
R24. Its first build, run R23, took the RTL
and flow of commit a842ccb to GDS on the frozen outline (a core of
230.256 x 153.360 um in a die of 236.736 x 157.680 um) from an empty
build folder, and its views and figures are the committed ones. With
those committed, `signoff run signoff/wmp.toml --record` on its build
ended SIGNOFF PASS with 29 checks passed (R23); the clock tree aims
stay open as a project row of `signoff/pending`, which enters no
verdict. Release 1.0.1 (run R14,
commit ae3f974) is signed off and stays buildable from its tag.

| Item | State | Run |
|---|---|---|
| RTL, testbench, mutants, coverage | closed; 29 of 30 mutants, the survivor listed in the specification, section 10.2 | R23 |
| Layout, timing, drop, DRC, LVS, routing, clocks, `rtl` | closed on R23's layout | R23 |
| Own checks on the routed netlist | closed, all pass (the power report with the clock names of the release commit) | R23 |
| Hand-off views and integration datasheet | closed for R23's layout: views committed, tables regenerated | R23 |
| Release 1.1: power and cell goals | met (43.7 mW, 78,441 cells) | R23 |
| Release 1.1: hold, setup margin of 10 ps, slew, fanout | closed: +4.6 ps at FF, +19.4 ps at SS, no pin over its slew limit, no register over 24 loads | R23 |
| Release 1.1: clock tree aims (insertion under 300 ps, skew under 50 ps, under 1,000 hold buffers) | open: 355 ps, 68 ps and 2,440 | R23 |
| Release 1.1: release run from a clean checkout, `--release`, `compare-builds`, tag | closed: commit ef191fa, tag v1.1, SIGNOFF PASS from `make signoff` and `--release`, every stage equal to R23 | R24 |
| Release 1.0.1 | closed, commit ae3f974, tag v1.0.1; rebuilds from an empty build folder | R14 |
| Release 1.0 | closed, commit 4dcab07; rebuilds only from a build cache | R10 |

Figures below are release 1.1's, from run R23 (commit a842ccb, with
its views committed); the release run R24 (commit ef191fa) rebuilt that
layout and measured the same figures. Release 1.0.1's are in its section above and in
`runs/r14_release_101.rst`. `runs/runs.rst` lists the runs.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, `func`, SS | setup slack >= 0 at 1.0 GHz (release 1.1: 10 ps kept) | +19.4 ps | R23 sign-off |
| Hold, every mode and corner | >= 0 | +4.6 ps at FF, +7.4 ps at SS | R23 sign-off |
| Throughput | <= 64 cycles a sub-block | 64 (`bench_subblock_cycles`) | R23 bench |
| Filter latency | <= 48 cycles, the same for every sub-block | 46 on every sub-block of the routed netlist | R23, `make latency` |
| Setup latency | <= 96 cycles | at most 66 on the routed netlist | R23, `make latency` |
| Register fanout | <= 24 loads | none over 24, counted through inverters and buffers, scan links included (one control register waived) | R23, `make metrics` |
| Slew, every mode and corner | <= 320 ps | 280 ps at most (FF) | R23 sign-off |
| Static IR drop | <= 2% a rail, SRAMs at 2 mW | 0.63% (4.4 mV) VSS, 0.62% VDD at 43.7 mW | R23 sign-off |
| DRC | no class beyond a stock block's | none | R23 sign-off |
| Routing | no marker, open or short | none | R23 sign-off |
| LVS | no open or short | clean | R23 sign-off |
| Clock-pin slew at TT | <= 60 ps | 33.8 ps at most | R23 sign-off |
| Port skew, `clk` at SS | <= 50 ps | 13.5 ps | R23 sign-off |
| Clock skew | (figure) | 98 ps by sign-off; 68 ps at SS by the clock report | R23 |
| Routing layers | signals M1 to M7, power M8 and M9 | 290 um of signal wire on M7, none above (final DEF) | R23 |
| SLVT share | <= 35% of cells | 1.3% | R23, `make metrics` |
| Standard cells | about 50,000 (ceiling 100,000; release 1.1 goal 85,000) | 78,441 after synthesis, 81,480 in the final database | R23 |
| Outline | 3:2, long edge south, frozen | core 230.256 x 153.360 um, 50.3% of it in cells and SRAMs | R23 |
| Power | release 1.1 goal 52.0 mW | 43.68 mW at TT over the workload's steady state | R23 sign-off |
| Coverage | 90% of lines and branches | 98.9% lines, 98.0% branches | R23 sign-off |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% (29 of 30), 100% in control | R23 sign-off |
| Scan | every chain shifts | 16 chains, 13,512 flip-flops, zeros, ones and alternating bits | R23, `make netsim-scan` |
| Reset | no control output unknown after reset | 1,430 checks pass in a four-state simulation | R23, `make netsim-reset` |
| Pins | every pin of release 1.0.1 in place | 335 signal pins and the supply pins equal | R23, `make check-pins` |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top module `wmp` |
| `tb/` | top-level testbench (`wmp_tb`) and simulation models for own runs |
| `model/` | bit-exact Python reference model and the case generator |
| `tests/cases/` | cases generated by `model/make_cases.py` |
| `tests/unit/` | unit benches of the filter, setup, sequencer, output and ring |
| `tests/latency/`, `tests/netlist/` | latency bench and the gate-level reset and scan shift benches |
| `mk/` | make targets of the own checks |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS settings by stage, and the floorplan, macro, pin, grid, scan, clock tree and route scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, the locked limits, pending items |
| `views/` | committed abstract LEF and SS and FF Liberty models of the layout |
| `doc/` | specification, interface, design review, integration datasheet |
| `runs/` | run table, run records, layout pictures and report excerpts |

## Tools

The project needs the installed OpenROAD, Yosys (with `read_slang`),
Verilator, Icarus Verilog, KLayout and OpenROAD-flow-scripts (`$FLOW_HOME`),
the ASAP7 kit of that installation, Python 3, and the `signoff` command,
which is the project's sign-off. Only its verdict SIGNOFF PASS counts as
signed off.

## Test command

    signoff run signoff/wmp.toml --only lock,design,bench,mutants,coverage

`.ci/run` runs this command, the flow through global placement with its
checks, the early constraint run on the placed database, the floorplan
check, the bad-input run of the build comparison, the unit benches with their bad-input run, the self test of the
gate-level benches and the latency bench on the RTL.

## Building

| Command | Result |
|---|---|
| `make gds` | the whole flow to `build/flow/results/asap7/wmp/base/6_final.gds` |
| `make signoff` | the views, then the full sign-off run on that layout, then the own checks below on the same layout |
| `make bumps` | the supply feed points under the bumps, from the floorplan, into `signoff/wmp_bumps.toml` |
| `make views` | GDS, abstract LEF, SS and FF Liberty, netlist, SPEF and SDC in `build/views/` |
| `make latency`, `make metrics` | filter and setup latency on the routed netlist; fanout, SLVT share and utilization |
| `make netsim-reset`, `make netsim-scan` | four-state reset simulation and scan shift through every chain |
| `make unit` | unit benches |
| `make clock-report` | clock arrivals and skew of each clock at both corners, on the final database or on `CLOCK_ODB` |
| `make check-pins` | the abstract's outline and every signal pin, with its direction, use and shapes, against release 1.0.1's LEF |
| `make power-report` | the sign-off run's power by class and by unit, against release 1.0.1's (`runs/r14_power.json`) |
| `make compare-builds OTHER=<results folder>` | every stage database, the route guides and the views of this build against another build of the same commit (`-bad` twin: a changed stage must fail) |

Each check target has a `-bad` twin that feeds it a bad input and passes
only if the check fails. A stage is redone when the content of its
inputs changes. Build output goes to `build/`.

From an empty build folder at 12 threads (`NUM_CORES=12`), `make
signoff` of release 1.1 took 2 h 15 min wall, detailed routing 1 h 26 min
of it at a peak of 33.4 GB (R23); release 1.0.1 took 2 h 28 min at 8
threads with a peak of 38.4 GB (R14). The machine needs about 40 GB of
memory free. Builds repeat at a fixed thread count: release 1.1's
views come from 12 threads.

## Hand-off views

`make views` writes the views of the final layout into `build/views/`:
the GDS, the abstract LEF, the final netlist, its SPEF, a standalone SDC
for each of `func` and `shift`, and the SS and FF Liberty timing
models, each model written in a session that loads its corner alone.
The target fails if an SDC there reads another file. The LEF and both
Liberty models are committed under `views/` (their generator is named
in `views/README.md`), and the sign-off command's `rebuilt` check
compares them with the ones just built. `make signoff` builds the views
first. After a layout change, copy the three files into `views/`.

`doc/integration.rst` is the integration datasheet: pins and their
positions, supply pins and the bump sites of the drop analysis, routing
over the block, clocks, resets, scan, and the port timing of the models
against the port budgets. `scripts/view_tables.py` regenerates its
tables from the views (section 10 there).

## Open items

Releases 1.0.1 and 1.1 have no open sign-off item. Release 1.1 leaves
one aim of its job open:

- The clock tree aims (insertion under 300 ps, skew under 50 ps, fewer
  than 1,000 hold buffers) are not met: 355 ps, 68 ps and 2,440 in R23,
  a project row in `signoff/pending`. The clock tree stage's database of
  R23 is byte-equal to R21a's, where 1,039 of the stage's 2,261 hold
  buffers sit on 829 scan links between flip-flops of different leaf
  nets: a link between two leaves whose mean arrivals lie within a few
  ps still takes a buffer, since the last flip-flop of one leaf and the
  first of the next need not be its leaf's latest and earliest. The
  insertion is set by the depth of the gated subtrees (the lane and
  setup gates and their clones) that the register tree is padded to
  match. Four attempts are recorded: leaf cluster sizes (R16), clock
  gate clones by region and span (R17, R17b), the balance of gated
  subtrees (R17b, R19, R20) and the scan order by clock arrival (R21a,
  R23: 3,189 hold buffers in R20's final database, 2,440 in R23's).

Known weaknesses of release 1.1's flow and tests:

- The repair of the global routing stage printed a worst setup slack
  of +15.1 ps in R20 where a separate session on its database read
  -11.5 ps. The routed ECO's setup step, which reads extracted
  parasitics, took R20's routed layout from -16.1 to +14.0 ps with nine
  threshold swaps; in R23 it found no path under its 15 ps margin.
- Hold at FF is +4.6 ps in R23, on a link inside the output unit
  (`u_out/pack[24]` to `g_entry[11].stored[24]`), under the ECO's 5 ps
  margin; one endpoint stayed under it with no cell on its path to swap.
- Four registers stand at exactly 24 logical loads, the limit, in R23
  (`u_align` `segment[59]`, a `u_seq` step copy, `u_seq` `state[1]` and
  a `u_setup` factor copy), so a later synthesis may push one over.
- After some 16,000 replacements, the leakage swaps' timer read a setup
  WNS of -413 ps from `worst_slack` where `report_checks`, a fresh
  session and sign-off found no path under +2.1 ps (R17). The stage now
  reports the worst path of a path search and fails if its swaps lower
  that WNS. Its per-cell judgement reads pin slacks from the same timer
  and has not been checked cell by cell against a fresh session.
- The power report classes cells by name. Three buffers that repairs
  put on clock nets (`wireNNNN`, 5 uW in R23) count as combinational
  where the sign-off counts them as clock network; the report's check
  against the sign-off's classes allows 0.5% of the total.
- One drawn mutant survives the top-level testbench: `write_row[2]`
  stuck at 1 in the transpose's row 14 write enable, which writes row
  10's results into row 14 before row 14's own and before any read, so
  no output changes. The filter unit bench fails it.

Limits of the checks that passed:

- The RTL no longer holds the 14 registers that synthesis removed, and
  the `rtl` check pairs every register with no [[retimed]] entry.
- The `rtl` check is not a full proof: 373 of its 42,454 compare points
  rest on 20,000 random cycles in R23 (778 of 48,584 in R12). Both
  `rtl` and `equiv` compare with `scan_en` at 0 only, and shift is
  checked by `make netsim-scan`.
- The sign-off DRC deck ran on 77 of the die's 384 windows, as the
  command samples them. LVS has no device extraction in this kit: the
  metal and vias of the GDS are traced to the cells' pins.
- Power, IR drop and the paths through the SRAMs rest on the typical-only
  SRAM model and are estimates. The SRAM cells in the GDS are empty.
- Builds repeat at a fixed thread count: release 1.0.1 at 8 threads
  (R12, R13, R14), release 1.1 at 12 (R23 and R24). At
  another thread count the layout may differ: R23's databases up to the
  clock tree are byte-equal to R22's at 8 threads; no full build of
  release 1.1 was compared across thread counts. In one of six global-route runs of R11 the database file
  differed in pin access records (which instance pins share an access
  point, in the order the router's threads solved them), with equal
  DEF and objects (R11, section 3). `make compare-builds` reports such
  a stage as `same text` and counts it as equal.
