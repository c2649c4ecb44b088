# =====================================================================
# post_grt.tcl  constraints of global routing restored
# =====================================================================
# pre_grt.tcl gives the fill samples registers' clock pins more hold
# uncertainty for this stage's repair; here, after the repair and before
# the stage writes its database and SDC, it is taken off again, so that
# later stages and the views see the constraints of the SDC.

unset_clock_uncertainty -hold [::wmp::samples_clock_pins]
puts "WMP grt: samples register hold uncertainty back to the SDC's"
