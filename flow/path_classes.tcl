# =====================================================================
# path_classes.tcl  failing setup endpoints of clk, one line each
# =====================================================================
# Runs under 'make run' of ORFS with WMP_CHECK_ODB, WMP_CORNER (slow or
# fast) and WMP_PATHS (the output file); WMP_SPEF once the block is
# routed. Only one corner's Liberty is loaded, as sign-off loads them.
# Without a SPEF the wires come from global routing, or from placement
# where the database has no route guides; the output says which.
#
# Each line of WMP_PATHS is tab-separated:
#   slack launch_arrival capture_arrival depth startpoint endpoint capture_clock
# in ps, with the clock arrivals at the launching and capturing clock
# pins and the depth as the number of cells between the two registers.
# scripts/path_classes.py sorts the lines into path classes.

set corner $::env(WMP_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(WMP_CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

if {[info exists ::env(WMP_SPEF)] && $::env(WMP_SPEF) ne ""} {
  read_spef $::env(WMP_SPEF)
  set parasitics "extracted"
} else {
  set guides 0
  foreach net [[ord::get_db_block] getNets] {
    if {[llength [$net getGuides]] > 0} { set guides 1; break }
  }
  if {$guides} {
    estimate_parasitics -global_routing
    set parasitics "global routing"
  } else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
  }
}

# The SDC comes after the parasitics, so that its port budgets count from
# the mean clock arrival with these wires, as sign-off's do.
set ::clock_tree_built 1
unset -nocomplain ::env(WMP_SCAN_FREE)
read_sdc $::env(WMP_ROOT)/constraints/func.sdc
set mean [format "%.1f" [mean_clock_arrival clk]]

# Arrival of the rising clock edge at a register's clock pin, in ps,
# latest (max) or earliest (min); empty for a port.
proc clock_arrival {data_pin min_max} {
  if {[$data_pin is_top_level_port]} { return "" }
  set clock_pins [get_pins -of_objects [get_cells -of_objects $data_pin] -filter "is_clock==1"]
  set best ""
  foreach pin $clock_pins {
    foreach vertex [$pin vertices] {
      set path [sta::vertex_worst_arrival_path_rf $vertex rise $min_max]
      if {$path eq "NULL"} continue
      set value [expr {[$path arrival] * 1e12}]
      if {$best eq "" || ($min_max eq "max" ? $value > $best : $value < $best)} {
        set best $value
      }
    }
  }
  return $best
}

proc arrival_text {value} {
  return [expr {$value eq "" ? "-" : [format "%.1f" $value]}]
}

# The command takes the Liberty's time unit (ps), and reports slack in seconds.
set slack_max [expr {[info exists ::env(WMP_SLACK_MAX)] ? $::env(WMP_SLACK_MAX) : 0}]
set ends [find_timing_paths -path_delay max -group_path_count 1000000 \
            -endpoint_path_count 1 -slack_max $slack_max -sort_by_slack]

set out [open $::env(WMP_PATHS) w]
puts $out "# setup endpoints under $slack_max ps of slack at the $corner corner, wires from $parasitics, mean clk arrival $mean ps"
puts $out "# slack\tlaunch\tcapture\tdepth\tstartpoint\tendpoint\tcapture_clock"
set count 0
foreach end $ends {
  set path [$end path]
  # The path's pins run from its endpoint back through the data to its
  # startpoint, and on through the launching clock's network.
  set pins [$path pins]
  set start [get_property $end startpoint]
  set endpin [lindex $pins 0]
  set start_index [lsearch -exact $pins $start]
  if {$start_index < 0} {
    error "the startpoint [get_full_name $start] is not on its path to [get_full_name $endpin]"
  }
  # Depth: the cells that the data passes, between the launching and the
  # capturing register or port.
  set cells {}
  foreach pin [lrange $pins 0 $start_index] {
    if {[$pin is_top_level_port]} continue
    lappend cells [get_full_name [get_cells -of_objects $pin]]
  }
  set depth [llength [lsort -unique $cells]]
  if {![$start is_top_level_port]} { incr depth -1 }
  if {![$endpin is_top_level_port]} { incr depth -1 }
  set slack [expr {[$end slack] * 1e12}]
  set launch [arrival_text [clock_arrival $start max]]
  set capture [arrival_text [clock_arrival $endpin min]]
  puts $out [format "%.1f\t%s\t%s\t%d\t%s\t%s\t%s" $slack $launch $capture $depth \
               [get_full_name $start] [get_full_name $endpin] [get_name [$end target_clk]]]
  incr count
}
close $out
puts "WMP path classes: $count setup endpoints under $slack_max ps at the $corner corner, wires from $parasitics"
