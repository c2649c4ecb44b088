# =====================================================================
# endpoint_slacks.tcl  worst slack of every endpoint, by mode and corner
# =====================================================================
# Runs under 'make run' of ORFS with WMP_CHECK_ODB, WMP_CHECK_SPEF,
# WMP_SLACK_MODE and WMP_SLACKS (the table to write). The extracted
# parasitics are read for both corners, and the mode's SDC as sign-off
# reads it. A session holds one mode, since SDCs read in turn add up.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(WMP_CHECK_ODB)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(WMP_CHECK_SPEF)
}
unset -nocomplain ::env(WMP_SCAN_FREE)
set ::clock_tree_built 1

set table [open $::env(WMP_SLACKS) w]
set mode  $::env(WMP_SLACK_MODE)
puts $table "mode\tcorner\tcheck\tendpoint\tslack_ps"
set rows  0
read_sdc $::env(WMP_ROOT)/constraints/$mode.sdc
foreach {corner check} {slow max slow min fast min} {
  sta::redirect_string_begin
  report_checks -path_delay $check -corner $corner -format end -group_path_count 1000000 -endpoint_path_count 1
  set report [sta::redirect_string_end]
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+) \(\S+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> endpoint required actual slack]} {
      puts $table "$mode\t$corner\t$check\t$endpoint\t$slack"
      incr rows
    }
  }
}
close $table
puts "WMP endpoint slacks: $rows rows"
