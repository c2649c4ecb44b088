# =====================================================================
# cts.mk  ORFS settings of the clock tree and repair stage
# =====================================================================

# ---------------------------------------------------------------------
# Clock tree and repair
# ---------------------------------------------------------------------

# pre_cts.tcl takes the SRAM clock gates off the tree and clones large
# clock gates by region. post_cts.tcl joins the SRAM gates to the tree
# above the leaves, stitches the chains along the leaf nets and repairs
# against the SDC as read with the tree built.
export PRE_CTS_TCL            = $(WMP_ROOT)/flow/pre_cts.tcl
export POST_CTS_TCL           = $(WMP_ROOT)/flow/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# A clock gate drives at most this many flip-flops within this span,
# and pre_cts.tcl clones larger ones by region. With 200 the mean clk
# arrival at SS fell from 437 to 372 ps; 100 gave more hold buffers
# (runs R16 to R16b). The span splits gates whose flip-flops lie far
# apart, such as the bank write data under the SRAM row (run R17b).
export WMP_GATE_SINKS   = 200
export WMP_GATE_SPAN_UM = 60

# post_cts.tcl moves a gated group whose mean clock arrival lies more
# than WMP_GATE_BALANCE_PS from the ungated registers' mean, with delay
# buffers of about WMP_GATE_DELAY_PS each at SS. On R17's placement the
# clk skew at SS fell from 112 to 57 ps (runs R17, R17b).
export WMP_GATE_BALANCE_PS = 12
export WMP_GATE_DELAY_PS   = 22

# Leaf clusters of 32 flip-flops within 25 um gave 66 ps of skew and
# 2,044 hold buffers at the tree, against 71 ps and 2,192 with 24 within
# 20 um (runs R16a, R16d).
export CTS_BUF_LIST         = BUFx12_ASAP7_75t_L
export CTS_CLUSTER_DIAMETER = 25
export CTS_CLUSTER_SIZE     = 32

# With a 20 ps margin nearly every scan link took a hold buffer (11,105
# in all). At 10 ps a link between flip-flops of one leaf needs none.
export HOLD_SLACK_MARGIN = 10

# Routing took 1 to 2 ps from the global-route estimate in R17, which
# repaired to 0 and signed off at +2.1 ps. The repairs aim at 15 ps so
# that 10 ps of setup slack at SS remain after routing.
export SETUP_SLACK_MARGIN = 15
