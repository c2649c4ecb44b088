# =====================================================================
# pre_drt.tcl  supplies of new cells, router iteration limit
# =====================================================================

global_connect

# The last markers sit beside the M2 to M9 supply stacks and stay at
# about 20 from the seventh iteration on, at 4 to 6 minutes each. The
# router stops after ten, and the ECO stage reroutes what is left.
set ::env(DETAILED_ROUTE_END_ITERATION) 10
