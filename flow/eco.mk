# =====================================================================
# eco.mk  settings of the ECO on the routed database
# =====================================================================

# ---------------------------------------------------------------------
# Hold ECO
# ---------------------------------------------------------------------

# Margin over the extracted fast-corner hold, in ps. On R07's final
# database this stage's view read -0.9 ps where sign-off read -1.1 ps,
# and 10 endpoints lay under 5 ps.
export WMP_ECO_HOLD_MARGIN = 5

# ---------------------------------------------------------------------
# Setup ECO
# ---------------------------------------------------------------------

# Setup slack at SS, in ps, to which cells on short paths move to a
# faster threshold voltage. This stage's extraction read 1.0 ps under
# sign-off in R17, and sign-off must keep 10 ps.
export WMP_ECO_SETUP_MARGIN = 15

# ---------------------------------------------------------------------
# Leakage ECO
# ---------------------------------------------------------------------

# Setup slack at SS, in ps, that every path through a cell moved from
# SLVT to LVT keeps: 30 ps, plus the 11 ps by which flow and sign-off
# parasitics differed in R07. Sign-off itself must keep 10 ps.
export WMP_ECO_LEAKAGE_MARGIN = 41
