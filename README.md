# Minotaur-WMP

Minotaur-WMP (`wmp`) is the AV1 local warped-motion predictor of one decoder
core, hardened as a flat ASAP7 macro, signed off at 1.0 GHz in release 1.1,
and at 1.1 GHz (909 ps) in release 1.2 and in release 1.3, which adds
94 groups of spare cells for metal-only changes. It takes prediction jobs
with up to eight neighbor motion-vector pairs on a 64-bit command stream,
fits the local warp model and its shear terms, loads a ping-pong reference
window from a 128-bit fill stream into eight `fakeram_256x64` SRAMs, and
returns the warped 8x8 sub-blocks, four 16-bit samples a beat, on a 64-bit
output stream. Arithmetic, rounding and clipping follow the AV1 Bitstream
and Decoding Process Specification, sections 7.10.4 and 7.11.3.5 to
7.11.3.8, bit for bit. Configuration and status use a daisy-chained
register ring on its own 100 MHz clock. Release 1.3.1 adds CONTROL bit 2
(`translate`) to release 1.3 in the metal layers alone, built from 21 of
those spares (`runs/img/routed_r36.png`).

<img src="runs/img/routed_r34b.png" alt="routed layout of run R34b with the spare groups in red" width="450">

The routed layout of run R34b (release 1.3's first build, commit
9759431) has the eight SRAMs along the north edge, the streams on the
south edge, the ring and scan ports on the west and east edges, and
the 94 spare groups, marked in red, on a grid below the SRAMs and in
the gaps between SRAM pairs.

## Targets and results

The targets below are those of the sign-off limits
(`signoff/wmp.limits.toml`). The release 1.1 figures are those of its
release run R24 (commit ef191fa), equal to those of its first build R23;
their records are in commit 8f5f4fb. The release 1.2 figures are those
of its release run R33 (commit 4c25f05), equal to those of its first
build R32b, whose views and recorded figures the release commit holds.
The release 1.3 figures are those of its release run R35 (commit
9f19c22), equal to those of its first build R34b, whose views and
recorded figures the release commit holds. The release 1.3.1 figures
are those of `wmp_eco` in its release run R38 (commit 13021b8), equal
to those of its first build R36, whose views the release commit holds.

| Target | Limit | Release 1.1 (R24) | Release 1.2 (R33) | Release 1.3 (R35) | Release 1.3.1 (R38) |
|---|---|---|---|---|---|
| `clk` period, `func` | 1.0 ns; from release 1.2 goal at most 0.909 ns | 1.0 ns, setup slack +19.4 ps at SS | 0.909 ns, setup slack +29.6 ps at SS | 0.909 ns, setup slack +28.9 ps at SS | 0.909 ns, setup slack +28.9 ps at SS |
| Hold slack | at least 0 | +4.6 ps at FF, +7.4 ps at SS | +3.4 ps at FF, +6.9 ps at SS | +3.2 ps at FF, +20.2 ps at SS | +3.2 ps at FF, +20.2 ps at SS |
| Cycles a sub-block | at most 64 | 64 | 64 | 64 | 64 |
| Filter and setup latency | 46 cycles, setup at most 96 | 46, 66 | 46, 65 | 46, 65 | 46, 65 |
| Die area | 37,328 to 37,329 um², frozen | 37,329 um² | 37,329 um² | 37,329 um² | 37,329 um², frozen with every base layer |
| Power over the workload, TT | at most 52.0 mW | 43.68 mW | 46.51 mW | 46.30 mW | 46.30 mW |
| Cells after synthesis | at most 85,000 | 78,441 | 78,124 | 78,124 | 77,899 (patched RTL) |
| Static IR drop | at most 2% a rail | 0.63% VSS, 0.62% VDD | 0.75% VSS, 0.75% VDD | 0.76% VSS, 0.73% VDD | 0.76% VSS, 0.73% VDD |
| Loads of a register | at most 24 | 24 at most | 24 at most | 24 at most | 24 at most |
| Signal layers | M1 to M7 | none above M7 (R23) | 284 um on M7, none above | 193 um on M7, none above | 193 um on M7, none above |
| Spare cells | every spare in place, tied, open, in no chain | none | none | 94 groups, 1,974 cells; 17.2 um at most to a group | 21 used (3 flip-flops, 18 gates), 1,953 free and in place |

[Minotaur-WMP releases](doc/releases.rst), sections 1.1.4, 1.2.5, 1.3.5 and
1.4.5, gives every target of releases 1.3.1, 1.3, 1.2 and 1.1 with its
measured figure.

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
| Release 1.3, spare cells, first build | closed: R34 passed every check with the spares but hold at FF (-1.1 ps into the fill samples registers); R34b, with more hold margin for those registers at global routing (commit 9759431), passed every check, its views are committed and `--record` ended SIGNOFF PASS | R34, R34b |
| Release 1.3 release run from a clean checkout, `--release`, `compare-builds`, tag v1.3 | closed, SIGNOFF PASS from `make signoff` and `--release`, every stage byte for byte equal to R34b | R35 |
| Release 1.3.1, CONTROL bit 2 as a metal-only change on release 1.3: first build (21 spares, 55 nets routed with every other wire held, sign-off of `wmp_eco`, project checks) | closed for a first build: `wmp_eco` SIGNOFF OPEN (every check passed but `rtl`, a `tool:` row whose stand-in passes), no cell changed, only metal and via layers differ, every project check passed; R37 repeated the change byte for byte | R36, R37 |
| Release 1.3.1 release run from a clean checkout (`make signoff` for both configurations, `--release`, `compare-builds`), tag v1.3.1 | closed with commit 13021b8 and tag v1.3.1: `wmp` SIGNOFF PASS from `make signoff` and `--release`; `wmp_eco` SIGNOFF OPEN from `make signoff` (30 passed, `rtl` open) and `--release` SIGNOFF FAIL on `rtl` alone, the open `tool:` row (30 passed); every project check passed on both layouts; every stage equal to R35's, the change equal to R36's | R38 |
| `wmp_eco:rtl:random`, a `tool:` row: the `rtl` check's random runs differ in cycle 0 on registers that the change does not touch | open, tried again in R38 with the same result; its stand-ins (`make eco-rtl-standin`, `equiv`) pass | R36, R38 |
| Design review item H3: the locked top-level testbench cannot show CONTROL bit 2 | closed by release 1.3.1's test `translate` (run `test=ring,translate`), which fails on release 1.3's RTL | R36 |
| Release 1.2, `clk` at 909 ps, first build | closed: R32 missed hold at FF by 0.5 ps on `fill_data[83]`, mended by the routed ECO (commits ea8880e, 9516864); R32b passed every check, its views are committed and `--record` ended SIGNOFF PASS | R32, R32b |
| Release 1.2 release run from a clean checkout, `--release`, `compare-builds`, tag v1.2 | closed, SIGNOFF PASS from `make signoff` and `--release`, every stage equal to R32b | R33 |
| Clock tree aims of releases 1.1 to 1.3.1 (insertion under 300 ps, skew under 50 ps, under 1,000 hold buffers) | open at 332 ps, 68 ps and 2,626 (R32b: 351 ps, 61 ps and 2,443), a project row in `signoff/pending` | R34b, R32b |
| Release 1.1 sign-off and `--release` | closed, every stage equal to R23 | R24 |
| Release 1.0.1 | closed | R14 |

The head of `main` builds release 1.3.1: first release 1.3's
database (release 1.2 with spare cells, `clk` at 909 ps in
`constraints/func.sdc`), then on it the change of release 1.3.1 in the
flow variant `eco`. It no longer builds release 1.1 or 1.2. A release
is built from a fresh clone checked out at its tag (`git checkout
v1.3.1`, `v1.3`, `v1.2`, `v1.1` or `v1.0.1`) with the build commands
below. In a clone without the tags the commit works the same (`git
checkout 13021b8`, `9f19c22`, `4c25f05`, `ef191fa` or `ae3f974`).

## Tools

The project needs the installed OpenROAD, Yosys (with `read_slang`),
Verilator, Icarus Verilog, KLayout and OpenROAD-flow-scripts (`$FLOW_HOME`),
the ASAP7 kit of that installation, Python 3, and the `signoff` command,
which is the project's sign-off. Only its verdict SIGNOFF PASS counts as
signed off.

## Test command

    signoff run signoff/wmp.toml --only lock,design,bench,mutants,coverage

`.ci/run` runs this command, the same command on release 1.3.1's
configuration `signoff/wmp_eco.toml` (its patched RTL and testbench), the
flow through global placement with its
checks, the early constraint run on the placed database, the floorplan
check, the spare report on the placed database with its bad-input run,
the bad-input run of the checks that leave the spares out, the bad-input
run of the build comparison, the unit benches with
their bad-input run, the self test of the gate-level benches, the
latency bench on the RTL and the bad-input run of the path class table.

## Building

| Command | Result |
|---|---|
| `make gds` | the whole flow to `build/flow/results/asap7/wmp/base/6_final.gds` |
| `make signoff` | the views, then the full sign-off run on that layout, then the project's checks on the same layout |
| `make bumps` | the supply feed points under the bumps, from the floorplan, into `signoff/wmp_bumps.toml` |
| `make views` | GDS, abstract LEF, SS and FF Liberty, netlist, SPEF and SDC in `build/views/` |
| `make latency`, `make metrics` | filter and setup latency on the routed netlist, and fanout, SLVT share and utilization |
| `make netsim-reset`, `make netsim-scan` | four-state reset simulation and scan shift through every chain |
| `make unit` | unit benches |
| `make clock-report` | clock arrivals and skew of each clock at both corners, and the bank read path's worst slacks, on the final database or on `CLOCK_ODB` |
| `make path-classes` | the setup endpoints under `PATHS_SLACK` ps at SS by path class, on the globally routed database or on `PATHS_ODB` |
| `make spares` | the spare cell report on the final database or on `SPARES_ODB`: groups and cells by type, distances, ties, open outputs, chains (`spares-bad`, and `rules-bad` for the checks that leave spares out) |
| `make check-pins` | the abstract's outline and every signal pin, with its direction, use and shapes, against release 1.1's LEF |
| `make power-report` | the sign-off run's power by class and by unit, against release 1.2's (`runs/r32b_power.json`) |
| `make compare-builds OTHER=<results folder>` | every stage database, the route guides and the views of this build against another build of the same commit (`-bad` twin: a changed stage must fail) |
| `make eco-src`, `make eco-synth` | release 1.3.1's patch (`eco/translate.patch`) applied to a copy under `build/eco/src`, and that copy synthesized with the flow's settings |
| `make eco`, `make eco-gds`, `make eco-views` | release 1.3.1's change on release 1.3's final database (`eco/translate.py`, then `eco/route_changed.tcl` on the changed nets only), its final database and GDS in the flow variant `eco`, and its views in `build/views_eco/` |
| `make eco-signoff` | the sign-off run of `signoff/wmp_eco.toml` and the project's checks on the change's netlist and layout, among them `eco-slacks` (every endpoint against release 1.3), `eco-gds-layers` (layers that differ from release 1.3's GDS) and `eco-rtl-standin`; `make signoff` runs it after release 1.3's |

Each check target has a `-bad` twin that passes only if the check fails
on a bad input. A stage is redone when the content of its inputs changes.
Build output goes to `build/`. Builds repeat at a fixed thread count.
Release 1.3.1, the head, builds at `NUM_CORES=12` (4 h 35 min in R38
from an empty build folder: release 1.3's build, sign-off and checks
2 h 51 min, then the change, its sign-off and checks 1 h 44 min, its
router pinned at 4 threads). Run the `--release` check of
`signoff/wmp_eco.toml` alone: two sign-off runs of the change at once
ran out of memory in R38.
Release 1.3 builds at `NUM_CORES=12` (2 h 0 min in R35
from an empty build folder through the sign-off run and the project's
checks, detailed routing 1 h 3 min at up to 33.4 GB). Release 1.2 builds at
`NUM_CORES=12` (2 h 1 min in R32 and 2 h 9 min in R33 from an empty
build folder through the sign-off run and the project's checks,
detailed routing about 1 h 5 min at up to 33.8 GB). Release 1.1 builds at `NUM_CORES=12` (2 h 15 min
in R23) and release 1.0.1 at `NUM_CORES=8` (2 h 28 min in R14). The
machine needs about 40 GB of memory free, so detailed routing runs alone.

## Repository and views

The RTL is in `rtl/`, the constraints in `constraints/`, the flow in
`flow/`, the sign-off configuration in `signoff/` and the run records in
`runs/`. The committed LEF and Liberty models are in `views/`, and the
[Minotaur-WMP integration datasheet](doc/integration.rst) gives their
pins, supplies and port timing. [Minotaur-WMP releases](doc/releases.rst),
sections 6 and 7, describes the hand-off views and every folder.
