# =====================================================================
# place.mk  ORFS settings of the placement stage
# =====================================================================

# ---------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------

export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY_LB_ADDON = 0.20
export ENABLE_DPO             = 1

# Buffers and repairs add cells after the grid: tie them to the supplies.
export POST_GLOBAL_PLACE_TCL = $(WMP_ROOT)/flow/global_connect.tcl
export POST_DETAIL_PLACE_TCL = $(WMP_ROOT)/flow/global_connect.tcl
