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

# The fill samples registers (u_filter/u_refwin/write_samples) clock
# behind their own gates, about 34 ps after the flip-flops that launch
# their scan links and 23 ps after the port budgets' reference, and
# their hold at FF fell from this stage's estimate to the extracted
# routing: by up to 14.6 ps on the fill_data inputs in R34 (fill_data[3]
# from +10.8 to -0.8 ps at sign-off), which also missed on a scan link
# into them (column_offset[2] to write_samples[10]/SI, -1.1 ps), and R32
# missed on fill_data[83] (-0.5 ps). The routed ECO has no cell left to
# swap on such paths. Their D paths have about 180 ps of setup slack at
# SS. For this stage's repair alone, their clock pins take 15 ps more
# hold uncertainty (23 ps against the SDC's 8), so that the repair
# leaves their hold paths 25 ps at this stage's estimate. post_grt.tcl
# takes it off before the stage writes its SDC; sign-off reads
# constraints/func.sdc unchanged.
namespace eval ::wmp {}
# A pin that the clock tree stage's SDC already gives a hold uncertainty
# of its own (a scan chain head) keeps it.
proc ::wmp::samples_clock_pins {} {
  set own {}
  set file [open $::env(RESULTS_DIR)/4_cts.sdc r]
  while {[gets $file line] >= 0} {
    if {[regexp {^set_clock_uncertainty -hold \S+ \[get_pins \{([^\}]+)\}\]$} $line -> pin]} { lappend own $pin }
  }
  close $file
  set pins {}
  foreach pin [get_pins -quiet {u_filter/u_refwin/write_samples*/CLK}] {
    if {[get_full_name $pin] ni $own} { lappend pins $pin }
  }
  if {[llength $pins] == 0} { error "no clock pins of u_filter/u_refwin/write_samples*" }
  return $pins
}
set_clock_uncertainty -hold 23 [::wmp::samples_clock_pins]
puts "WMP grt: hold uncertainty 23 ps at [llength [::wmp::samples_clock_pins]] samples register clock pins for this stage's repair"
