# =====================================================================
# clock_report.tcl  insertion delay and skew at the clock sinks
# =====================================================================
# Runs under 'make run' of ORFS with WMP_CHECK_ODB and WMP_CORNER (slow
# or fast), and WMP_SPEF once the block is routed. Only one corner's
# Liberty is loaded, because with both loaded the arrivals mix them.

set corner $::env(WMP_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(WMP_CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

set ::clock_tree_built 1
unset -nocomplain ::env(WMP_SCAN_FREE)
read_sdc $::env(WMP_ROOT)/constraints/func.sdc

if {[info exists ::env(WMP_SPEF)] && $::env(WMP_SPEF) ne ""} {
  read_spef $::env(WMP_SPEF)
  set parasitics "extracted"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate, clock wires on M5"
}
sta::find_timing_cmd 1

# ---------------------------------------------------------------------
# Sinks
# ---------------------------------------------------------------------

# Arrival of the rising clock edge at a sink, in ps, latest or earliest.
proc sink_arrival {pin min_max} {
  set best ""
  foreach vertex [$pin vertices] {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $min_max]
    if {$path eq "NULL"} continue
    set value [expr {[$path arrival] * 1e12}]
    if {$best eq "" || ($min_max eq "max" ? $value > $best : $value < $best)} {
      set best $value
    }
  }
  return $best
}

proc summary {label values} {
  set values [lsort -real $values]
  set total 0.0
  foreach value $values { set total [expr {$total + $value}] }
  set count [llength $values]
  return [format "%-22s %6d %8.1f %8.1f %8.1f %8.1f" $label $count \
    [lindex $values 0] [expr {$total / $count}] [lindex $values end] \
    [expr {[lindex $values end] - [lindex $values 0]}]]
}

# Late and early arrivals of one sink, filed under its group.
proc file_sink {pin group} {
  upvar groups groups
  foreach min_max {max min} {
    set value [sink_arrival $pin $min_max]
    if {$value eq ""} {
      incr ::missing
      puts "no $min_max arrival at [get_full_name $pin]"
      continue
    }
    dict lappend groups "$group $min_max" $value
    if {$min_max eq "max" && $group eq "flip-flops"} { lappend ::late_sinks [list $value [get_full_name $pin]] }
  }
}

set missing 0
set late_sinks {}
puts "Clock sinks at the $corner corner, $parasitics; times in ps"
puts [format "%-22s %6s %8s %8s %8s %8s" "sinks" "count" "min" "mean" "max" "skew"]
foreach clock {clk ring_clk} {
  set groups [dict create]
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set name [get_full_name [get_cells -of_objects $pin]]
    file_sink $pin [expr {[string match *u_ram* $name] ? "SRAM" : "flip-flops"}]
    # The bank read path ends at the segment registers.
    if {[string match *u_align*segment* $name]} {
      file_sink $pin segment
    }
  }
  # The SRAMs count as registers only if their Liberty says so.
  if {$clock eq "clk" && ![dict exists $groups "SRAM max"]} {
    foreach pin [get_pins -hierarchical */u_ram/clk] {
      file_sink $pin SRAM
    }
  }
  foreach key [lsort [dict keys $groups]] {
    lassign $key group min_max
    set label "$clock $group [expr {$min_max eq {max} ? {late} : {early}}]"
    puts [summary $label [dict get $groups $key]]
  }
  set sorted [lsort -real -index 0 $::late_sinks]
  foreach entry [concat [lrange $sorted 0 2] [lrange $sorted end-2 end]] {
    puts [format "  %s late arrival %8.1f  %s" $clock {*}$entry]
  }
  set ::late_sinks {}
}

if {$missing} {
  error "$missing clock sinks have no arrival"
}

# ---------------------------------------------------------------------
# Bank read path
# ---------------------------------------------------------------------

# An earlier SRAM clock gives the read path time that the SRAM's input
# paths lose, and a later segment clock costs the segment register hold.
proc worst_slack {min_max args} {
  set ends [find_timing_paths -path_delay $min_max -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {[llength $ends] == 0} {
    error "no $min_max path for $args"
  }
  return [format "%.1f" [expr {[[lindex $ends 0] slack] * 1e12}]]
}

set sram_outputs [get_pins -hierarchical */u_ram/rd_out*]
set sram_inputs  [get_pins -hierarchical {*/u_ram/addr_in* */u_ram/ce_in */u_ram/we_in */u_ram/wd_in*}]
set segment_data [get_pins -hierarchical {*u_align/segment*/D}]
if {[llength $sram_outputs] == 0 || [llength $sram_inputs] == 0 || [llength $segment_data] == 0} {
  error "bank read path: no SRAM outputs, SRAM inputs or segment registers found"
}
puts "Bank read path at the $corner corner, worst slack in ps"
puts [format "  %-40s %8s" "SRAM data to segment, setup" [worst_slack max -through $sram_outputs -to $segment_data]]
puts [format "  %-40s %8s" "SRAM inputs, setup" [worst_slack max -to $sram_inputs]]
puts [format "  %-40s %8s" "segment registers, hold" [worst_slack min -to $segment_data]]
puts [format "  %-40s %8s" "SRAM inputs, hold" [worst_slack min -to $sram_inputs]]
