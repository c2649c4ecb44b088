# Minotaur-WMP release 1.3.1: RTL check of the resynthesized patched netlist
# Runs from a checkout of release 1.3.1 (commit 13021b8), in signoff/

# Stands in for the rtl check of wmp_eco (signoff/pending): the same
# patched RTL against the netlist that equiv compares the change with.

include = ["signoff/wmp.limits.toml", "signoff/wmp_bumps.toml"]
name    = "wmp_eco_synth"
design  = "build/eco/design.json"

[files]
synth = "build/eco/synth/results/asap7/wmp/base/1_2_yosys.v"
odb   = "build/eco/synth/results/asap7/wmp/base/1_synth.odb"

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
