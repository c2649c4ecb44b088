# =====================================================================
# eco.mk  settings of the hold ECO on the routed database
# =====================================================================

# ---------------------------------------------------------------------
# Hold ECO
# ---------------------------------------------------------------------

# Margin over the extracted fast-corner hold, in ps. On R07's final
# database this stage's view read -0.9 ps where sign-off read -1.1 ps,
# and 10 endpoints lay under 5 ps.
export WMP_ECO_HOLD_MARGIN = 5
