# =====================================================================
# pre_grt.tcl  supplies, slew margin and fill input hold margin of
#              global routing
# =====================================================================

global_connect

# Repair after global routing aims 20% under the slew limits. One lane's
# coefficient select, 106 loads behind a BUFx10, read 283 ps at SS with
# global-route parasitics and 331 ps against the limit of 320 ps once
# routed and extracted (R20). Set here, the margin reaches this stage's
# repair_design alone.
set ::env(SLEW_MARGIN) 20

# Hold of the fill_data inputs at FF fell from the global-route estimate
# to the extracted routing by 6.9 ps on average and by up to 14.6 ps
# (R34: fill_data[3] from +10.8 to -0.9 ps after the routed ECO, which
# has no cell left to swap on such a path; R32 ended at -0.5 ps on
# fill_data[83]). Their setup slack at SS is about 180 ps. For this
# stage's repair alone, their minimum input delay is 15 ps earlier, so
# that the hold repair leaves them 25 ps at this stage's estimate;
# post_grt.tcl puts the clock tree stage's value back before the stage
# writes its SDC. Sign-off reads constraints/func.sdc unchanged.
namespace eval ::wmp {}
proc ::wmp::fill_data_min_delay {offset} {
  set file [open $::env(RESULTS_DIR)/4_cts.sdc r]
  set count 0
  while {[gets $file line] >= 0} {
    if {![regexp {^set_input_delay (\S+) -clock (\[get_clocks \{clk\}\]) -min -add_delay (-reference_pin \[get_pins \{[^\}]+\}\]) (\[get_ports \{fill_data\[\d+\]\}\])$} \
            $line -> delay clock reference port]} continue
    eval set_input_delay [expr {$delay + $offset}] -clock $clock -min $reference $port
    incr count
  }
  close $file
  if {$count != 128} { error "fill_data minimum input delays: $count found in 4_cts.sdc, 128 expected" }
  puts "WMP grt: minimum input delay of the 128 fill_data inputs at [expr {$offset >= 0 ? "+" : ""}]$offset ps from the clock tree stage's"
}
::wmp::fill_data_min_delay -15
