# =====================================================================
# floorplan.mk  ORFS settings of the floorplan stage
# =====================================================================

# ---------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------

export PRE_FLOORPLAN_TCL   = $(WMP_ROOT)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(WMP_ROOT)/flow/scan_swap.tcl
export IO_CONSTRAINTS      = $(WMP_ROOT)/flow/pins.tcl
export MACRO_PLACEMENT_TCL = $(WMP_ROOT)/flow/macros.tcl
export PDN_TCL             = $(WMP_ROOT)/flow/pdn.tcl

# Spare cell groups for metal-only changes, placed after the tap cells
# and before the power grid and global placement (flow/spares.tcl).
# 12 columns of 19.2 um and 7 rows of 15.6 um over the standard-cell
# area, alternate rows offset by half a column, kept 5 um inside the
# pin edges: 88 groups, and 6 in the gaps between SRAM pairs.
export POST_TAPCELL_TCL    = $(WMP_ROOT)/flow/spares.tcl
export POST_PDN_TCL        = $(WMP_ROOT)/flow/spares_hold.tcl
export WMP_SPARE_GROUP     = $(WMP_ROOT)/flow/spare_group.txt
export WMP_SPARE_COLUMNS   = 12
export WMP_SPARE_ROWS      = 7
export WMP_SPARE_EDGE_UM   = 5
export WMP_SPARE_GROUPS    = 94

export WMP_UTILIZATION  = 0.54

# The outline is release 1.0's, frozen so that later releases drop into
# its place. One transpose buffer in place of two, the further clock
# gates and the register copies leave 48.7% of it in cells and SRAMs at
# the start (runs R20, R21), and the floorplan check expects that figure.
export WMP_UTILIZATION_FROZEN = 0.487
export WMP_CORE_SIZE    = 230.256 153.360
export WMP_ASPECT       = 1.5
export WMP_CHANNEL_UM   = 8.0
export WMP_INTERFACE    = $(WMP_ROOT)/doc/interface.rst
export WMP_PIN_LAYER_H  = M4
export WMP_PIN_LAYER_V  = M5

export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
