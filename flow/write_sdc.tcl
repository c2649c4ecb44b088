# =====================================================================
# write_sdc.tcl  standalone SDC of one mode for the views
# =====================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set mode   $::env(WMP_VIEW_MODE)
set output $::env(WMP_VIEW_SDC)

# ---------------------------------------------------------------------
# Final layout
# ---------------------------------------------------------------------

read_db $::env(RESULTS_DIR)/6_final.odb
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# ---------------------------------------------------------------------
# Mode constraints
# ---------------------------------------------------------------------

# The SDC is read as sign-off reads it. The flow's WMP_SCAN_FREE would
# drop the case analysis on scan_en, so it is removed first.
unset -nocomplain ::env(WMP_SCAN_FREE)
set ::clock_tree_built 1
read_sdc $::env(WMP_ROOT)/constraints/$mode.sdc

# Both corners are loaded, so each port delay names the register nearest
# the mean clock arrival at both. Sign-off, with one corner a session,
# may pick another register for a port.
write_sdc -no_timestamp $output

puts "WMP write_sdc: $mode written to $output"
