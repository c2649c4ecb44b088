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

The RTL is frozen at commit f3d65ad (block specification, section 8),
with a core of 230.256 x 153.360 um in a die of 236.736 x 157.680 um,
sized at 54% from 13,430 um^2 of scan-inserted cells and the SRAMs.
The frozen RTL has been taken through the whole flow to GDS (run R07)
and the full sign-off run has been made on it. It is not signed off:
the recorded run ends SIGNOFF OPEN, with `slack`, `clocks`, `routing`
and `rtl` open on the rows of `signoff/pending`, and 24 checks passed, among them
the supply grid (`ir`, `grid`), `drc`, `lvs`, `electrical`, `equiv`,
`gatesim`, `mutants` and `coverage`. The project's own fanout check
fails on one register. `runs/r07_signoff_excerpt.txt` holds the run's
check lines.

Figures below come from the RTL and flow of commit f3d65ad (run R07,
`signoff run signoff/wmp.toml`, and the own checks on its routed
database), unless the source column says otherwise. The head no longer
builds that layout: it adds the closure changes below, whose full pass
(run R08) had not been signed off when this was written.
`runs/runs.rst` lists the runs.

Closure changes after R07, each aimed at one open item:

- RTL: the reference window computes its column word as (x * 43) >> 8
  from two copies of the slot column, and the sequencer has a sign copy
  for each two bits of the cross-span sign extension (fanout).
- Synthesis maps register arrays to flip-flops before its memory
  passes, so that the carry-save rows keep their RTL names (`rtl`).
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
| Core clock, `func`, SS | setup slack >= 0 at 1.0 GHz | +18.6 ps | R07 sign-off |
| Hold, every mode and corner | >= 0 | -1.1 ps at FF on one input path (`fill_data[11]`) | R07, open |
| Throughput | <= 64 cycles a sub-block | 64 (`bench_subblock_cycles`) | R07 bench |
| Filter latency | <= 48 cycles, the same for every sub-block | 46 on every sub-block of the routed netlist | R07, `make latency` |
| Setup latency | <= 96 cycles | at most 66 on the routed netlist | R07, `make latency` |
| Register fanout | <= 24 loads | 1 register with 25 loads counted through inverters and buffers (one control register waived) | R07, `make metrics`, open |
| Static IR drop | <= 2% a rail, SRAMs at 2 mW | 0.74% (5.1 mV) at 65.9 mW | R07 |
| DRC | no class beyond a stock block's | none | R07 |
| Routing | no marker, open or short | one Corner_Spacing marker on M3 | R07, open |
| LVS | no open or short | clean | R07 |
| Clock-pin slew at TT | <= 60 ps | 84.1 ps on 3 `clk` pins | R07, open |
| Clock skew, port skew | (figures) | 89 ps, 45 ps | R07 |
| Routing layers | signals M1 to M7, power M8 and M9 | 316 um of signal wire on M7, none above | R07 |
| SLVT share | <= 35% of cells | 22.8% | R07, `make metrics` |
| Standard cells | about 50,000 (ceiling 100,000) | 91,524 after synthesis, 93,203 placed | R07 |
| Outline | 3:2, long edge south, 54% start | core 230.256 x 153.360 um, 55.0% of it in cells and SRAMs | R07 (frozen) |
| Power | (figure) | 65.9 mW at TT over the workload's steady state | R07 |
| Coverage | 90% of lines and branches | 98.1% lines, 96.5% branches | R07 |
| Mutants | 85% of 30, 70% of 20 in control | 100%, 100% in control | R07 |
| Scan | every chain shifts | 16 chains, 15,533 flip-flops, zeros, ones and alternating bits | R07, `make netsim-scan` |
| Reset | no control output unknown after reset | 1,430 checks pass in a four-state simulation | R07, `make netsim-reset` |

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

Each item below also stands in `signoff/pending`.

- Hold: one input path, `fill_data[11]` to `write_samples[11]`, misses
  by 1.1 ps at FF. The flow repairs hold on global-route parasitics
  with a 10 ps margin. It needs a hold buffer by an ECO on the routed
  database.
- Clock-pin slew: three `clk` pins of alignment registers see 84.1 ps
  at TT against 60 ps, behind one long leaf net. It needs a buffer by
  ECO, or a smaller cluster diameter in the tree.
- Routing: the sign-off router check finds one Corner_Spacing marker on
  M3 that the flow's router did not report. The two nets need
  rerouting by ECO.
- Fanout: `u_filter/u_refwin/slot_x[4]` drives 25 loads, one more than
  on the placed database, because timing repair cloned one of its
  loads. It needs a copy in the RTL (a change with this report as its
  reason) or repair without gate cloning. The ring-domain synchronizer
  of the core reset drives 69 loads and is waived as a control
  register, with its reason in the fanout check.
- The `rtl` check finds 220 registers whose next states differ from
  the RTL and 19 without a partner, all carry-save bits of the lane
  adders, while `equiv` proves the final netlist equal to the
  synthesized one. Synthesis renames and merges those bits; keeping
  flip-flop names through synthesis (split nets, then rename before the
  flip-flop mapping) is the next step.
- The three control mutants of earlier draws that change no output are
  explained in the verification section of the block specification;
  the current draw has no survivor.
