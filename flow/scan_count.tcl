# =====================================================================
# scan_count.tcl  the scan stitch's count on a database of its own
# =====================================================================
#
# openroad -threads 1 -no_init -exit flow/scan_count.tcl
#   with WMP_ROOT and WMP_CHECK_ODB in the environment.
#
# Counts the scan flip-flops reached from clk or ring_clk, as the count
# that stops the stitch (flow/scan_stitch.tcl) does, so that it can be
# seen to pass on a database and to fail on a bad one. A spare flip-flop
# that a metal-only change has used counts as any other and must be
# reached. A free one has its clock tied low and must not be.

source $::env(WMP_ROOT)/flow/wmp_util.tcl
source $::env(WMP_ROOT)/flow/spare_rules.tcl
read_db $::env(WMP_CHECK_ODB)
set block [ord::get_db_block]
set faults [::wmp::scan_reach $block [::wmp::scan_by_clock $block]]
if {[llength $faults]} {
  foreach fault $faults { puts "scan-count: FAIL $fault" }
  exit 1
}
puts "scan-count: PASS every scan flip-flop but the free spares is reached from a clock"
