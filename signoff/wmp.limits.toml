# Minotaur-WMP sign-off limits, from the specification's targets

kind = "block"
kit = "asap7"
cells = 100000                  # ceiling: twice the planned 50,000 standard cells

[limits]
ir_drop_pct = 2.0               # static drop on each rail

[routing]
top_layer = "M7"                # signals on M1 to M7
top_supply_layer = "M9"         # power mesh on M8 and M9

[power]
macro_mw.fakeram_256x64 = 2.0   # each SRAM counted at 2 mW

# Clocks by mode

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Port budgets by interface, functional mode

[[timing.port]]
name = "cmd_*"                  # the control unit abuts the block
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "fill_*"                 # the fetch unit sits across the core
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = "pred_*"                 # reconstruction abuts the block
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# Scan ports, shift mode

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# Drivers and loads of every other port, every mode

[[timing.port]]
name = ["clk", "ring_clk"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# Throughput

[[goal]]
figure = "bench_subblock_cycles"  # steady-state cycles per 8x8 sub-block, workload run
max = 64

# Outline, frozen at RTL freeze: die 236.736 x 157.680 um (core 230.256 x
# 153.360 um at 54% of the scan-inserted cell and SRAM area)

[[goal]]
figure = "die_area_um2"
min = 37328
max = 37329

# Release 1.1, power and area recovery: power over the workload's steady
# state, SRAMs at 2 mW each, and standard cells after synthesis

[[goal]]
figure = "power_mw"
max = 52.0

[[goal]]
figure = "synth_cells"
max = 85000

# Release 1.2, the 1.1 GHz grade: the functional clock's period

[[goal]]
figure = "period_ns"
max = 0.909
