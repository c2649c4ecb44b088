# =====================================================================
# eco_route.tcl  reroute the nets left with router markers
# =====================================================================
# Runs under 'make run' of ORFS between detailed routing and filler
# insertion, and rewrites 5_2_route.odb. The nets come from the router's
# last marker report. Supply nets keep their wires, so only the signal
# nets of each marker move.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc

set block [ord::get_db_block]

# ---------------------------------------------------------------------
# Nets with markers
# ---------------------------------------------------------------------

set report $::env(REPORTS_DIR)/5_route_drc.rpt
if {![file exists $report]} {
  error "no marker report $report"
}
set file [open $report r]
set names {}
set markers 0
while {[gets $file line] >= 0} {
  if {[string match "violation type:*" $line]} { incr markers }
  if {![regexp {^\s*srcs:} $line]} continue
  foreach {-> name} [regexp -all -inline {net:(\S+)} $line] {
    if {$name in {VDD VSS}} continue
    lappend names $name
  }
}
close $file
set names [lsort -unique $names]
puts "WMP eco: $markers markers on [llength $names] signal nets"

# ---------------------------------------------------------------------
# Reroute
# ---------------------------------------------------------------------

if {[llength $names]} {
  global_route -start_incremental
  set destroyed 0
  foreach name $names {
    # The report escapes brackets as the database names them, and
    # plain names have nothing to escape.
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [$block findNet [string map {\\ ""} $name]] }
    if {$net eq "NULL"} {
      error "marker net $name not found"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  global_route -end_incremental
  puts "WMP eco: $destroyed nets rerouted"

  set_propagated_clock [all_clocks]
  detailed_route -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt \
    -droute_end_iter 10 -verbose 1
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
}
