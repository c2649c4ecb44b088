# =====================================================================
# shift.sdc  scan shift-mode constraints of wmp
# =====================================================================
# Times are in ps and capacitances in fF, the units of the ASAP7 Liberty.

# ---------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------

create_clock -name clk      -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 30 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold  8  [get_clocks {clk ring_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------

# Every flip-flop shifts, and every clock gate is open through its test
# enable.
set_case_analysis 1 [get_ports scan_en]

# ---------------------------------------------------------------------
# Derates
# ---------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM has a typical view only, so it takes twice the margin.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram_256x64]

# ---------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk ring_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]

set_load 4  [all_outputs]
set_load 10 [get_ports {fill_ready scan_out[*]}]

# ---------------------------------------------------------------------
# clk interfaces
# ---------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# The functional streams keep their budgets while the chains shift.

# command stream
set_input_delay  {*}$core -max 400 [get_ports {cmd_valid cmd_data[*]}]
set_input_delay  {*}$core -min 0   [get_ports {cmd_valid cmd_data[*]}]
set_output_delay {*}$core -max 400 [get_ports cmd_ready]
set_output_delay {*}$core -min 0   [get_ports cmd_ready]

# fill stream
set_input_delay  {*}$core -max 500 [get_ports {fill_valid fill_data[*]}]
set_input_delay  {*}$core -min 0   [get_ports {fill_valid fill_data[*]}]
set_output_delay {*}$core -max 500 [get_ports fill_ready]
set_output_delay {*}$core -min 0   [get_ports fill_ready]

# output stream
set_input_delay  {*}$core -max 400 [get_ports pred_ready]
set_input_delay  {*}$core -min 0   [get_ports pred_ready]
set_output_delay {*}$core -max 400 [get_ports {pred_valid pred_data[*] pred_last pred_invalid}]
set_output_delay {*}$core -min 0   [get_ports {pred_valid pred_data[*] pred_last pred_invalid}]

# scan chains 1 to 15
set core_scan_in  {}
set core_scan_out {}
for {set chain 1} {$chain < 16} {incr chain} {
  lappend core_scan_in  [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$core -max 2000 $core_scan_in
set_input_delay  {*}$core -min 0    $core_scan_in
set_output_delay {*}$core -max 2000 $core_scan_out
set_output_delay {*}$core -min 0    $core_scan_out

# ---------------------------------------------------------------------
# ring_clk interfaces
# ---------------------------------------------------------------------

set ring [at_mean_arrival ring_clk]

# register ring
set_input_delay  {*}$ring -max 5000 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay  {*}$ring -min 0    [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring -max 5000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -min 0    [get_ports {ring_out_valid ring_out_data[*]}]

# scan chain 0
set_input_delay  {*}$ring -max 2000 [get_ports {scan_in[0]}]
set_input_delay  {*}$ring -min 0    [get_ports {scan_in[0]}]
set_output_delay {*}$ring -max 2000 [get_ports {scan_out[0]}]
set_output_delay {*}$ring -min 0    [get_ports {scan_out[0]}]

# ---------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------

# Each reset is asserted asynchronously into the first two stages of its
# reset synchronizer. Bound its arrival there, and cut hold, which no
# edge of an asynchronous input can keep.
set_max_delay -ignore_clock_latency 500 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 5000 -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# ---------------------------------------------------------------------
# Crossings between clk and ring_clk
# ---------------------------------------------------------------------

# The CONTROL and status handshakes cross through two-stage synchronizers.
# CONTROL's data is held for a ring_clk period before its request rises.
# The status words are loaded at the clk edge that raises their request,
# and the ring side captures them no earlier than two ring_clk periods
# later. Each crossing path is bounded by a ring_clk period less 1000 ps
# of settling time, and has no hold check between the asynchronous
# clocks.
set_max_delay -ignore_clock_latency 9000 -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 9000 -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
