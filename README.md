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

![routed layout](runs/img/routed.png)

## Status

The block is signed off: run R08 took the RTL of commit 97e728e through
the flow of commit 378a4fb to GDS, and `signoff run signoff/wmp.toml`
on that layout ended SIGNOFF PASS (29 checks passed, none open, none
pending). The project's own checks (latency, fanout, SLVT share,
four-state reset and scan shift) pass on the same routed database.
`runs/r08_signoff_excerpt.txt` holds the run's check lines and
`runs/r08_closure.rst` the run record. Run R09 repeated it as one
`make signoff` from a clean checkout of commit fbeaa11, on R08's layout
stages from the build cache: the views were rebuilt equal to the
committed ones, the sign-off command ended SIGNOFF PASS with 30 checks
passed, and every own check passed (`runs/r09_clean_checkout.rst`). The outline is the frozen one, a
core of 230.256 x 153.360 um in a die of 236.736 x 157.680 um.

Figures below come from run R08 (RTL of commit 97e728e, flow of commit
378a4fb), unless the source column says otherwise. Later commits change
only the sign-off configuration, the records and the documents, so
`make gds` at the head builds the same layout. `runs/runs.rst` lists
the runs.

The closure after R07 made these changes, each at the stage that
caused its miss:

- RTL: the reference window computes its column word as (x * 43) >> 8
  from two copies of the slot column, and the sequencer has a sign copy
  for each two bits of the cross-span sign extension (fanout).
- Synthesis maps register arrays to flip-flops before its memory
  passes, so that the carry-save rows keep their RTL names (`rtl`).
  The 14 RTL registers that synthesis removes are listed under
  [[retimed]].
- The clock tree script gives registers hung on trunk nets, and
  registers far from their leaf buffer, a buffer of their own
  (`clocks`, and the low end of the skew).
- A routing ECO stage between detailed routing and fill runs the
  router check, patches the M3 corner spacings that the router leaves
  unreported (`routing`), and repairs hold on the extracted parasitics
  by moving path cells to a slower threshold voltage, which changes no
  wire (`slack`).
- The floorplan holds the frozen outline, CI runs its two groups of
  steps side by side (15 minutes at 6 cores), and `make views` writes
  standalone SDCs and is compared with the committed views.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, `func`, SS | setup slack >= 0 at 1.0 GHz | +24.4 ps | R08 sign-off |
| Hold, every mode and corner | >= 0 | +3.7 ps at FF | R08 sign-off |
| Throughput | <= 64 cycles a sub-block | 64 (`bench_subblock_cycles`) | R08 bench |
| Filter latency | <= 48 cycles, the same for every sub-block | 46 on every sub-block of the routed netlist | R08, `make latency` |
| Setup latency | <= 96 cycles | at most 66 on the routed netlist | R08, `make latency` |
| Register fanout | <= 24 loads | none over 24, counted through inverters and buffers, scan links included (one control register waived) | R08, `make metrics` |
| Static IR drop | <= 2% a rail, SRAMs at 2 mW | 0.68% (4.8 mV) VSS, 0.65% VDD at 65.9 mW | R08 sign-off |
| DRC | no class beyond a stock block's | none | R08 sign-off |
| Routing | no marker, open or short | none | R08 sign-off |
| LVS | no open or short | clean | R08 sign-off |
| Clock-pin slew at TT | <= 60 ps | 37.3 ps at most | R08 sign-off |
| Clock skew, port skew | (figures) | 94 ps, 83 ps | R08 sign-off |
| Routing layers | signals M1 to M7, power M8 and M9 | 351 um of signal wire on M7, none above | R08 sign-off |
| SLVT share | <= 35% of cells | 24.5% | R08, `make metrics` |
| Standard cells | about 50,000 (ceiling 100,000) | 91,843 after synthesis, 93,371 in the final database | R08 |
| Outline | 3:2, long edge south, 54% start | core 230.256 x 153.360 um, 54.7% of it in cells and SRAMs | R08 (frozen outline) |
| Power | (figure) | 65.9 mW at TT over the workload's steady state | R08 sign-off |
| Coverage | 90% of lines and branches | 98.9% lines, 98.0% branches | R08 sign-off |
| Mutants | 85% of 30, 70% of 20 in control | 100%, 100% in control | R08 sign-off |
| Scan | every chain shifts | 16 chains, 15,545 flip-flops, zeros, ones and alternating bits | R08, `make netsim-scan` |
| Reset | no control output unknown after reset | 1,430 checks pass in a four-state simulation | R08, `make netsim-reset` |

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
| `doc/` | specification, interface, design review |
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
check, the unit benches with their bad-input run, the self test of the
gate-level benches and the latency bench on the RTL.

## Building

| Command | Result |
|---|---|
| `make gds` | the whole flow to `build/flow/results/asap7/wmp/base/6_final.gds` |
| `make signoff` | the full sign-off run on that layout, then the own checks below on the same layout |
| `make bumps` | the supply feed points under the bumps, from the floorplan, into `signoff/wmp_bumps.toml` |
| `make views` | GDS, abstract LEF, SS and FF Liberty, netlist, SPEF and SDC in `build/views/` |
| `make latency`, `make metrics` | filter and setup latency on the routed netlist; fanout, SLVT share and utilization |
| `make netsim-reset`, `make netsim-scan` | four-state reset simulation and scan shift through every chain |
| `make unit` | unit benches |

Each check target has a `-bad` twin that feeds it a bad input and passes
only if the check fails. A stage is redone when the content of its
inputs changes. Build output goes to `build/`.

## Open items

No sign-off item is open, and `signoff/pending` is empty. The items
below are known limits of the checks that passed.

- The `rtl` check rests on its random cycles for what 14 removed RTL
  registers feed (listed under [[retimed]] in `signoff/wmp.toml`), and
  notes that five sign-extension bits of the vertical lane behind them
  never changed in those cycles.
- Hold at FF is +3.7 ps, on `scan_in[9]`. The hold ECO could not reach
  its 5 ps margin there, since the path has no cell left to swap.
- Power, IR drop and the paths through the SRAMs rest on the typical-only
  SRAM model and are estimates.
- The release run and release 1.0 have not been made yet.
