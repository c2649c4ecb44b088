# =====================================================================
# post_grt.tcl  constraints of global routing restored
# =====================================================================
# pre_grt.tcl lowers the minimum input delay of the fill_data inputs for
# this stage's hold repair; here, after the repair and before the stage
# writes its database and SDC, each takes its value from the clock tree
# stage's SDC again, so that later stages and the views see the
# constraints unchanged.

::wmp::fill_data_min_delay 0
