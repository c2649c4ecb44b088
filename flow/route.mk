# =====================================================================
# route.mk  ORFS settings of the routing stage
# =====================================================================

# ---------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------

export MIN_CLK_ROUTING_LAYER = M4
export PRE_GLOBAL_ROUTE_TCL  = $(WMP_ROOT)/flow/pre_grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(WMP_ROOT)/flow/post_grt.tcl
export PRE_DETAIL_ROUTE_TCL  = $(WMP_ROOT)/flow/pre_drt.tcl
