# =====================================================================
# cts.mk  ORFS settings of the clock tree and repair stage
# =====================================================================

# ---------------------------------------------------------------------
# Clock tree and repair
# ---------------------------------------------------------------------

# pre_cts.tcl stitches the chains and takes the SRAM clock pins off the
# tree; post_cts.tcl hangs them on it again and repairs against the SDC
# as read with the tree built.
export PRE_CTS_TCL            = $(WMP_ROOT)/flow/pre_cts.tcl
export POST_CTS_TCL           = $(WMP_ROOT)/flow/post_cts.tcl
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 20
