# =====================================================================
# check_route.tcl  router check of the routed database
# =====================================================================
# The router left one M3 corner spacing unpatched in R07 and did not
# report it (the iterations' tables never list the rule). This check,
# in a session of its own, finds such markers for the hold ECO, which
# routes their nets again. The die is checked in strips, because the
# whole die at once took more than 23 GB.

read_db $::env(RESULTS_DIR)/5_2_route.odb
set block [ord::get_db_block]
set die   [$block getDieArea]
set strip [expr {40 * [$block getDbUnitsPerMicron]}]
set total $::env(REPORTS_DIR)/5_2_check_drc.rpt
set part  $::env(REPORTS_DIR)/5_2_check_drc_part.rpt

set output [open $total w]
set markers 0
set index 0
for {set y [$die yMin]} {$y < [$die yMax]} {incr y $strip} {
  set top [expr {min($y + $strip, [$die yMax])}]
  drt::check_drc -box [list [$die xMin] $y [$die xMax] $top] -output_file $part \
    -marker_name check_$index
  set count [[$block findMarkerCategory check_$index] getMarkerCount]
  incr markers $count
  set input [open $part r]
  puts -nonewline $output [read $input]
  close $input
  puts "WMP check route: strip $index, $count markers"
  incr index
}
close $output
file delete $part
puts "WMP check route: $markers markers"
