# Minotaur-WMP release 1.3.1: the locked testbench on the change
# Runs from a checkout of release 1.3.1 (commit 13021b8), in signoff/

# The locked top-level testbench and its twelve runs, unpatched, at gate
# level on the change's resynthesized and final netlists: with CONTROL
# bit 2 never written, the change behaves as release 1.3.

include = ["signoff/wmp.limits.toml", "signoff/wmp_bumps.toml"]
name    = "wmp_eco_locked"
design  = "design.json"

[files]
synth = "build/eco/synth/results/asap7/wmp/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/wmp/eco/6_final.odb"

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in at the floorplan and stitched into chains after placement"
