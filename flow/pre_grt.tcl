# =====================================================================
# pre_grt.tcl  supplies and slew margin of global routing
# =====================================================================

global_connect

# Repair after global routing aims 20% under the slew limits. One lane's
# coefficient select, 106 loads behind a BUFx10, read 283 ps at SS with
# global-route parasitics and 331 ps against the limit of 320 ps once
# routed and extracted (R20). Set here, the margin reaches this stage's
# repair_design alone.
set ::env(SLEW_MARGIN) 20
