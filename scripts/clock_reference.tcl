# =====================================================================
# clock_reference.tcl  mean register clock arrival of the views
# =====================================================================
# Runs under 'make run' of ORFS with WMP_VIEWS (the views folder) and
# WMP_CORNER (slow or fast):
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/config.mk NUM_CORES=2 \
#     WORK_HOME=<scratch> run RUN_SCRIPT=$PWD/scripts/clock_reference.tcl \
#     RUN_LOG_NAME_STEM=reference_slow WMP_VIEWS=$PWD/build/views WMP_CORNER=slow
# The timing models are written without input drivers and without
# derates, so both are left out here too, and the arrivals are those
# that the models' arcs are measured against.

set corner $::env(WMP_CORNER)
set views  $::env(WMP_VIEWS)
set label  [dict get {slow SS fast FF} $corner]

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_verilog $views/wmp.v
link_design wmp
read_spef $views/wmp.spef

# ---------------------------------------------------------------------
# Constraints of the functional mode, as the models saw them
# ---------------------------------------------------------------------

set sdc [lindex [concat [glob -nocomplain $views/wmp_func.sdc] [glob -nocomplain $views/func.sdc]] 0]
if {$sdc eq ""} {
  error "no functional-mode SDC in $views"
}
rename set_driving_cell {}
proc set_driving_cell {args} {}
rename set_timing_derate {}
proc set_timing_derate {args} {}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
sta::find_timing_cmd 1

# ---------------------------------------------------------------------
# Arrivals
# ---------------------------------------------------------------------

# Midpoint of the earliest and latest rising arrival at a clock pin.
proc midpoint {pin} {
  set times {}
  foreach vertex [$pin vertices] {
    foreach min_max {min max} {
      set path [sta::vertex_worst_arrival_path_rf $vertex rise $min_max]
      if {$path ne "NULL"} { lappend times [expr {[$path arrival] * 1e12}] }
    }
  }
  if {![llength $times]} { return "" }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

# The SRAMs are no registers of the port budgets.
set macros {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} { lappend macros [$master getName] }
  }
}

foreach clock {clk ring_clk} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $macros} continue
    set time [midpoint $pin]
    if {$time eq ""} {
      error "no arrival at [get_full_name $pin]"
    }
    set total [expr {$total + $time}]
    incr count
  }
  if {!$count} {
    error "no register is clocked by $clock"
  }
  set mean [expr {$total / $count}]
  puts [format "WMP clock reference: %s %s %.1f ps over %d registers" $clock $label $mean $count]
}

# The standalone SDCs name the register that their budgets refer to.
foreach file [glob -nocomplain $views/wmp_*.sdc] {
  set stream [open $file]
  set text [read $stream]
  close $stream
  set pins {}
  foreach {- clock pin} [regexp -all -inline {\-clock \[get_clocks \{(\w+)\}\][^\n]*?-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
    dict set pins $pin $clock
  }
  dict for {pin clock} $pins {
    puts [format "WMP clock reference: %s %s %.1f ps at %s in %s" $clock $label \
      [midpoint [get_pins $pin]] $pin [file tail $file]]
  }
}
