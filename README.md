# Minotaur-WMP

Minotaur-WMP (`wmp`) is the AV1 local warped-motion predictor of one
decoder core, hardened as a flat ASAP7 macro, signed off at 1.0 GHz in
release 1.1 and at 1.1 GHz (909 ps) from release 1.2. It takes
prediction jobs with up to eight neighbor motion-vector pairs on a 64-bit
command stream, fits the local warp model and its shear terms, loads a
ping-pong reference window from a 128-bit fill stream into eight
`fakeram_256x64` SRAMs, and returns the warped 8x8 sub-blocks, four
16-bit samples a beat, on a 64-bit output stream. Arithmetic, rounding
and clipping follow the AV1 Bitstream and Decoding Process
Specification, sections 7.10.4 and 7.11.3.5 to 7.11.3.8, bit for bit.
Configuration and status use a daisy-chained register ring on its own
100 MHz clock. The layout holds 94 groups of spare cells for metal-only
changes. Release 1.4, the head, is a new layout with CONTROL bit 2
(`translate`) in the RTL, which release 1.3.1 had made on spare cells,
and three faults of the RTL mended: the rectangle limit of 4:2:2
planes, the output credits of the four-lane configuration and STATUS
busy. Its first build R39 passed every sign-off check but one routing
rule, a corner spacing on M2 between two shapes of one net; run R40
patched that net's wiring in the routed ECO stage, and its layout
passed every check. Release 1.4 has no release run and no tag yet.

<img src="runs/img/routed_r40.png" alt="routed layout of run R40 with the spare groups in red" width="450">

The routed layout of run R40 (release 1.4) has the eight SRAMs along
the north edge, the streams on the south edge, the ring and scan ports
on the west and east edges, and the 94 spare groups, marked in red, on
a grid below the SRAMs and in the gaps between SRAM pairs.

## Targets and results

The targets below are those of the sign-off limits
(`signoff/wmp.limits.toml`). The release 1.4 figures are those of run
R40 (R39's layout of commit e95e5e4 with the routed ECO stage of commit
a851e28, sign-off run with `--record`), equal to those of R39; the head
holds its views and recorded figures. The release 1.3.1 figures are those of
`wmp_eco` in its release run R38 (commit 13021b8), the release 1.3
figures those of its release run R35 (commit 9f19c22) and the release
1.2 figures those of its release run R33 (commit 4c25f05), each equal
to its first build.

| Target | Limit | Release 1.4 (R40) | Release 1.3.1 (R38) | Release 1.3 (R35) | Release 1.2 (R33) |
|---|---|---|---|---|---|
| `clk` period, `func` | 1.0 ns; from release 1.2 goal at most 0.909 ns | 0.909 ns, setup slack +24.2 ps at SS | 0.909 ns, setup slack +28.9 ps at SS | 0.909 ns, setup slack +28.9 ps at SS | 0.909 ns, setup slack +29.6 ps at SS |
| Hold slack | at least 0 | +4.5 ps at FF, +21.6 ps at SS | +3.2 ps at FF, +20.2 ps at SS | +3.2 ps at FF, +20.2 ps at SS | +3.4 ps at FF, +6.9 ps at SS |
| Cycles a sub-block | at most 64 | 64 | 64 | 64 | 64 |
| Filter and setup latency | at most 48 cycles, fixed for every sub-block; setup at most 96 | 46, 65 | 46, 65 | 46, 65 | 46, 65 |
| Die area | 37,328 to 37,329 um², frozen | 37,329 um² | 37,329 um², frozen with every base layer | 37,329 um² | 37,329 um² |
| Power over the workload, TT | at most 52.0 mW | 46.52 mW | 46.30 mW | 46.30 mW | 46.51 mW |
| Cells after synthesis | at most 85,000 | 78,067 | 77,899 (patched RTL) | 78,124 | 78,124 |
| Static IR drop | at most 2% a rail | 0.72% VSS, 0.95% VDD | 0.76% VSS, 0.73% VDD | 0.76% VSS, 0.73% VDD | 0.75% VSS, 0.75% VDD |
| Loads of a register | at most 24 | 24 at most | 24 at most | 24 at most | 24 at most |
| Signal layers | M1 to M7 | none above M7 | 193 um on M7, none above | 193 um on M7, none above | 284 um on M7, none above |
| Spare cells | every spare in place, tied, open, in no chain | 94 groups, 1,974 cells, all free; 17.2 um at most to a group | 21 used (3 flip-flops, 18 gates), 1,953 free and in place | 94 groups, 1,974 cells; 17.2 um at most to a group | none |

[Minotaur-WMP releases](doc/releases.rst), sections 1.1.4, 1.2.4, 1.3.5,
1.4.5 and 1.5.5, gives every target of releases 1.4, 1.3.1, 1.3, 1.2
and 1.1 with its measured figure.

## Releases

The releases are listed below.

| Release | Commit | Tag | Release run | Verdict |
|---|---|---|---|---|
| 1.3.1 | 13021b8 | v1.3.1 | R38 | `wmp` (release 1.3's database) SIGNOFF PASS; `wmp_eco` (the change) SIGNOFF OPEN, one open row, `wmp_eco:rtl:random` (`tool:`), whose stand-ins pass; `--release` SIGNOFF FAIL on that row alone (30 passed) |
| 1.3 | 9f19c22 | v1.3 | R35 | SIGNOFF PASS |
| 1.2 | 4c25f05 | v1.2 | R33 | SIGNOFF PASS |
| 1.1 | ef191fa | v1.1 | R24 | SIGNOFF PASS |
| 1.0.1 | ae3f974 | v1.0.1 | R14 | SIGNOFF PASS |
| 1.0 | 4dcab07 | none | R10 | SIGNOFF PASS, rebuilds only from a build cache |

## Status

The state of the work is listed below, and
[Minotaur-WMP releases](doc/releases.rst), sections 2 to 5, gives the
detail.

| Item | State | Run |
|---|---|---|
| Release 1.4: the rectangle limit of 4:2:2 planes, output credits and FIFO by lane count, STATUS busy through the filter, CONTROL bit 2 in the RTL | closed: each of the tests `window_422`, `busy`, `rate` (four lanes) and `translate` fails on release 1.3.1's RTL and passes on release 1.4's; mutants 29 of 30 and 19 of 20, coverage 99.7% of lines | R39 |
| Release 1.4 first build from a clean clone with an empty build folder | closed for a first build: `--record` ended SIGNOFF FAIL on `routing` alone, one corner spacing on M2 between two shapes of net4983; +24.2 ps setup at SS, +4.5 ps hold at FF, 46.52 mW; every project check passed | R39 |
| Release 1.4 routing rule: the corner spacing on M2 of R39 | closed: the routed ECO stage patches the net's wiring (`flow/eco_corner.tcl`, `flow/eco_corner_patch.txt`), the router check lists the corner no more, and the row is gone from `signoff/pending`; `make signoff` SIGNOFF PASS, 30 checks passed, none open, every project check passed; figures and views equal to R39's | R40 |
| Release 1.4 release run from a fresh clone of its commit with an empty build folder, `make signoff`, `--release`, tag v1.4 | open: not run yet; R41 built commit a851e28 (the candidate's stage inputs) from an empty build folder, and `make compare-builds` found every stage and view equal to R40's | R41 |
| Release 1.3.1, CONTROL bit 2 as a metal-only change on release 1.3 | closed with commit 13021b8 and tag v1.3.1: `wmp` SIGNOFF PASS, `wmp_eco` SIGNOFF OPEN on its `tool:` row `wmp_eco:rtl:random`; its scripts stay in `eco/` and run from that commit | R36, R38 |
| Design review item S3 in a 4:2:2 plane: an 8 x 5 job of a valid block needs 65 rows | closed by the 4:2:2 limit of release 1.4 and the test `window_422` | R39 |
| Design review item H3: the locked top-level testbench cannot show CONTROL bit 2 | closed by the test `translate` of `tests/wmp_tb.patch` | R36, R39 |
| Release 1.3, spare cells | closed with commit 9f19c22 and tag v1.3, SIGNOFF PASS | R34b, R35 |
| Release 1.2, `clk` at 909 ps | closed with commit 4c25f05 and tag v1.2, SIGNOFF PASS | R32b, R33 |
| Clock tree aims of releases 1.1 to 1.4 (insertion under 300 ps, skew under 50 ps, under 1,000 hold buffers) | open at 356 ps, 70 ps and 2,786 (R34b: 332 ps, 68 ps and 2,626), a project row in `signoff/pending` | R39, R34b |
| Release 1.1 sign-off and `--release` | closed, every stage equal to R23 | R24 |
| Release 1.0.1 | closed | R14 |

The head of `main` builds the release 1.4 candidate: the RTL of release 1.3.1's
function with the three mends, on release 1.3's floorplan with its
spare cells, `clk` at 909 ps in `constraints/func.sdc`. It no longer
builds an earlier release. Release 1.3.1's change (`eco/`, with its
patch, scripts, make rules and `wmp_eco` configurations) runs from a
checkout of commit 13021b8, where its make rules lie in `mk/` and its
configurations in `signoff/`; no build or CI step of the head uses it.
A release is built from a fresh clone checked out at its tag (`git
checkout v1.3.1`, `v1.3`, `v1.2`, `v1.1` or `v1.0.1`) with the build
commands below. In a clone without the tags the commit works the same
(`git checkout 13021b8`, `9f19c22`, `4c25f05`, `ef191fa` or `ae3f974`).

## Tools

The project needs the installed OpenROAD, Yosys (with `read_slang`),
Verilator, Icarus Verilog, KLayout and OpenROAD-flow-scripts (`$FLOW_HOME`),
the ASAP7 kit of that installation, Python 3, and the `signoff` command,
which is the project's sign-off. Only its verdict SIGNOFF PASS counts as
signed off.

## Test command

    make bench-src && signoff run signoff/wmp.toml --only lock,design,bench,mutants,coverage

`make bench-src` applies the tests of `tests/wmp_tb.patch` to a copy of
the locked top-level testbench under `build/bench`, which the sign-off
runs. `.ci/run` runs this command, the four-lane bench
(`make bench-lanes4`), the flow through global placement with its
checks, the early constraint run on the placed database, the floorplan
check, the spare report on the placed database with its bad-input run,
the bad-input run of the checks that leave the spares out, the bad-input
run of the build comparison, the unit benches with their bad-input run,
the self test of the gate-level benches, the latency bench on the RTL
with two and with four lanes and the bad-input run of the path class
table.

## Building

| Command | Result |
|---|---|
| `make gds` | the whole flow to `build/flow/results/asap7/wmp/base/6_final.gds` |
| `make signoff` | the views, then the full sign-off run on that layout, then the project's checks on the same layout |
| `make bench-src`, `make bench-lanes4` | the patched top-level testbench under `build/bench`, and its runs `rate` and `basic` with four horizontal lanes |
| `make bumps` | the supply feed points under the bumps, from the floorplan, into `signoff/wmp_bumps.toml` |
| `make views` | GDS, abstract LEF, SS and FF Liberty, netlist, SPEF and SDC in `build/views/` |
| `make latency`, `make latency-lanes4`, `make metrics` | filter and setup latency on the routed netlist (or the RTL with `NETLIST=rtl`), on the RTL with four lanes, and fanout, SLVT share and utilization |
| `make netsim-reset`, `make netsim-scan` | four-state reset simulation and scan shift through every chain |
| `make unit` | unit benches |
| `make clock-report` | clock arrivals and skew of each clock at both corners, and the bank read path's worst slacks, on the final database or on `CLOCK_ODB` |
| `make path-classes` | the setup endpoints under `PATHS_SLACK` ps at SS by path class, on the globally routed database or on `PATHS_ODB` |
| `make spares`, `make scan-count` | the spare cell report on the final database or on `SPARES_ODB`: groups and cells by type, distances, ties, open outputs, chains (`spares-bad`, and `rules-bad` for the checks that leave spares out), and the count of scan flip-flops reached from the clocks |
| `make corner-patched-bad` | the routed ECO stage's check that no patched corner is left in the router check, run on the report from before the patches, where it must fail |
| `make check-pins` | the abstract's outline and every signal pin, with its direction, use and shapes, against release 1.1's LEF |
| `make power-report` | the sign-off run's power by class and by unit, against release 1.2's (`runs/r32b_power.json`) |
| `make compare-builds OTHER=<results folder>` | every stage database, the route guides and the views of this build against another build of the same commit (`-bad` twin: a changed stage must fail) |

Each check target has a `-bad` twin that passes only if the check fails
on a bad input. A stage is redone when the content of its inputs changes.
Build output goes to `build/`. Builds repeat at a fixed thread count.
The release 1.4 candidate, the head, builds at `NUM_CORES=12` (3 h 57 min
to GDS in R39 from an empty build folder, detailed routing 2 h 42 min of
it at up to 33.4 GB beside a CI run; the views 8 min and the sign-off
run 31 min more; the routed ECO stage to GDS 31 min in R40). Detailed
routing and a sign-off run do not fit in memory at once: in R41 the
kernel stopped the router beside R40's sign-off run. Release 1.3.1
builds at `NUM_CORES=12` from its tag (4 h 35 min in R38, the change's
router pinned at 4 threads); run the `--release` check of its
`wmp_eco` configuration alone, since two sign-off runs of the change at
once ran out of memory in R38. Release 1.3 builds at `NUM_CORES=12`
(2 h 0 min in R35), release 1.2 at `NUM_CORES=12` (2 h 1 min in R32 and
2 h 9 min in R33), release 1.1 at `NUM_CORES=12` (2 h 15 min in R23) and
release 1.0.1 at `NUM_CORES=8` (2 h 28 min in R14). The machine needs
about 40 GB of memory free, so detailed routing runs alone.

## Repository and views

The RTL is in `rtl/`, the constraints in `constraints/`, the flow in
`flow/`, the sign-off configuration in `signoff/`, the run records in
`runs/` and release 1.3.1's change in `eco/`. The committed LEF and
Liberty models are in `views/`, and the
[Minotaur-WMP integration datasheet](doc/integration.rst) gives their
pins, supplies and port timing. [Minotaur-WMP releases](doc/releases.rst),
sections 6 and 7, describes the hand-off views and every folder.
