# =====================================================================
# eco_apply.tcl  threshold swaps of the ECO on the routed database
# =====================================================================
# A session of its own, so that the routed wires keep the router's
# patches, which extraction would drop.

read_db $::env(RESULTS_DIR)/5_2_route.odb
set block [ord::get_db_block]
set db    [ord::get_db]

set file [open $::env(RESULTS_DIR)/5_2_eco_swaps.txt r]
set swaps 0
while {[gets $file line] >= 0} {
  lassign [split $line " "] name master
  set inst   [$block findInst $name]
  set target [$db findMaster $master]
  if {$inst eq "NULL" || $target eq "NULL"} {
    error "swap $name to $master: no such instance or master"
  }
  # Spare cells are kept as placed (flow/spares.tcl).
  if {[$inst isDoNotTouch] || [regexp {^spare_c\d+_r\d+_} $name]} {
    error "swap $name to $master: a spare or dont_touch cell"
  }
  $inst swapMaster $target
  incr swaps
}
close $file

write_db $::env(RESULTS_DIR)/5_2_route.odb
puts "WMP eco apply: $swaps cells swapped"
