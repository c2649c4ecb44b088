# =====================================================================
# scan_count.tcl  the scan stitch's count on a database of its own
# =====================================================================
#
# openroad -threads 1 -no_init -exit flow/scan_count.tcl
#   with WMP_ROOT and WMP_CHECK_ODB in the environment.
#
# Runs the count that stops the stitch (flow/scan_stitch.tcl) when a scan
# flip-flop is not reached from clk or ring_clk, spares left out, so that
# it can be seen to pass on a placed database and to fail on a bad one.

source $::env(WMP_ROOT)/flow/wmp_util.tcl
read_db $::env(WMP_CHECK_ODB)
set block [ord::get_db_block]
set unreached [::wmp::scan_unreached $block [::wmp::scan_by_clock $block]]
if {$unreached ne ""} {
  puts "scan-count: FAIL $unreached"
  exit 1
}
puts "scan-count: PASS every scan flip-flop but the spares is reached from a clock"
