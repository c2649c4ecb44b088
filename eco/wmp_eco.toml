# Minotaur-WMP sign-off configuration of release 1.3.1, the CONTROL bit 2 ECO
# Runs from a checkout of release 1.3.1 (commit 13021b8), in signoff/

include = ["signoff/wmp.limits.toml", "signoff/wmp_bumps.toml"]
name    = "wmp_eco"
design  = "build/eco/design.json"

[files]
synth = "build/eco/synth/results/asap7/wmp/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/wmp/eco/6_final.odb"
gds   = "build/flow/results/asap7/wmp/eco/6_final.gds"

# Metal-only change on release 1.3: only wires and vias may differ. The
# clock tree is left out, since the change adds three sinks to it.

[frozen]
start  = "build/flow/results/asap7/wmp/base/6_final.odb"
keep   = ["ports", "base_layers", "pins", "outline"]
reason = "release 1.3.1 rewires spare cells of release 1.3 and changes no cell"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# The planned edit list of eco/translate.py: new nets, tapped nets, the
# nets whose loads moved and the tie nets of the edited groups.
[[goal]]
figure = "nets_rerouted"
max    = 55

# Modes

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# Port budgets in the modes that the limits leave open: the functional
# streams keep theirs while shifting, and the scan ports get one in
# functional mode, where their chains end at the pins.

[[timing.port]]
name      = ["cmd_*", "pred_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name      = "fill_*"
modes     = ["shift"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = "ring_in_*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]

[[timing.port]]
name      = "ring_out_*"
modes     = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = ["scan_in[0]", "scan_out[0]"]
modes     = ["func"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]

# Power: the workload's steady state, between two filter slots that it
# prints

[power]
workload = "test=workload"
from_ns  = "steady_start_ns"
to_ns    = "steady_end_ns"

# Unread inputs

[[allow]]
what   = "unread_input"
names  = ["fill_data[122]", "fill_data[123]", "fill_data[124]", "fill_data[125]", "fill_data[126]", "fill_data[127]"]
reason = "bits 127:122 of a fill beat are reserved (interface, section 3.1)"

# SRAMs

[[macro]]
name = "fakeram_256x64"

# Scan

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in at the floorplan and stitched into chains after placement"

# Crossings

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "each reset is asserted asynchronously into its own reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring/ctrl_req$*", "u_ring/ctrl_ack$*", "u_ring/stat_req$*", "u_ring/stat_ack$*", "u_core_reset/rst_n$*"]
reason = "the four-phase handshake requests and acknowledges, and the core's reset state seen by the ring, each pass a two-stage wmp_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_ring/*_held*"]
reason = "CONTROL and the status words are held stable while their request is high, and are captured only once the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from   = ["spare_c19_r1_sdfh_1"]
reason = "the spare flip-flop that holds CONTROL bit 2 beside ctrl_accept_held, loaded and captured by the same handshake"

# Hand-off views

[[rebuilt]]
committed = "views/eco/wmp.lef"
built     = "build/views_eco/wmp.lef"

[[rebuilt]]
committed = "views/eco/wmp_slow.lib"
built     = "build/views_eco/wmp_slow.lib"

[[rebuilt]]
committed = "views/eco/wmp_fast.lib"
built     = "build/views_eco/wmp_fast.lib"
