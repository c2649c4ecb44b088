# wmp hand-off views

The `wmp` macro (ASAP7, 236.736 x 157.680 um) is placed in the top as a
hard block. This folder holds its abstract LEF and its timing models at
the slow and fast corners. They are written by `make views` from the
final database of the flow (`results/asap7/wmp/base/6_final.odb` with
its SPEF) and copied here unchanged. The files are generated and must
not be edited.

## 1 Views

The committed views are listed below.

| File           | Content                                         | Corner             |
|----------------|-------------------------------------------------|--------------------|
| `wmp.lef`      | abstract with size, pins and blockages          | none               |
| `wmp_slow.lib` | timing model, times in ps, loads in fF          | SS, 0.63 V, 100 C  |
| `wmp_fast.lib` | timing model, times in ps, loads in fF          | FF, 0.77 V, 0 C    |

The timing models are written with the clock tree propagated and no
source latency. Each corner is written in a session of its own, because
with both corners loaded the fast model takes the slow clock-to-output
delays. The block's own `set_driving_cell` is left out, since it would
be counted into every input arc and the top would then read hold about
25 ps too good. The drivers and loads at the ports are therefore the
top's to constrain.

## 2 Regeneration

After every new layout, the views are built and copied:

    make views
    cp build/views/wmp.lef build/views/wmp_slow.lib build/views/wmp_fast.lib views/

`make signoff` builds the views first, and its `rebuilt` check fails
when a committed file differs from the one just built. Liberty figures
may move by 1% or 0.5 ps. Neither model carries a date, a path or a
tool version, so two builds from the same database are equal.

## 3 Files that are not committed

`make views` also writes the files below to `build/views`. They follow
every layout change and are handed over from there, never committed.

| File            | Content                                         |
|-----------------|-------------------------------------------------|
| `wmp.gds`       | layout                                          |
| `wmp.v`         | flat gate netlist                               |
| `wmp.spef`      | extracted parasitics                            |
| `wmp_func.sdc`  | functional mode, `scan_en` held at 0            |
| `wmp_shift.sdc` | scan shift mode, `scan_en` held at 1            |

Each mode SDC is written out by a session that reads the final database,
the SPEF and the mode's constraints as sign-off reads them. The port
delays count from the register nearest the mean clock arrival at both
corners, which the SDC names as the reference pin. Each SDC therefore
reads no other file, and `make views` fails if any SDC in `build/views`
sources a file or names a path outside the folder. Because the reference
pins are internal, the mode SDCs apply to the netlist with its SPEF and
not to the Liberty models.
