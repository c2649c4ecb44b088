# =====================================================================
# cts.mk  ORFS settings of the clock tree and repair stage
# =====================================================================

# ---------------------------------------------------------------------
# Clock tree and repair
# ---------------------------------------------------------------------

# pre_cts.tcl takes the SRAM clock pins off the tree. post_cts.tcl gives
# them buffers at leaf depth, stitches the chains along the leaf nets and
# repairs against the SDC as read with the tree built.
export PRE_CTS_TCL            = $(WMP_ROOT)/flow/pre_cts.tcl
export POST_CTS_TCL           = $(WMP_ROOT)/flow/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Leaf clusters of at most 20 um keep the clock-pin slew near 20 ps where
# a sparse tree (ring_clk) would otherwise run long leaf wires.
export CTS_BUF_LIST         = BUFx12_ASAP7_75t_L
export CTS_CLUSTER_DIAMETER = 20
export CTS_CLUSTER_SIZE     = 24

# With a 20 ps margin nearly every scan link took a hold buffer (11,105
# in all). At 10 ps a link between flip-flops of one leaf needs none.
export HOLD_SLACK_MARGIN = 10
