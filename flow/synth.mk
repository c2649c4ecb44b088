# =====================================================================
# synth.mk  ORFS settings of the synthesis stage
# =====================================================================

# ---------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------

# Every module stays a module: per-lane copies of equal registers are
# then never merged, and the synchronizers keep their hierarchical names
# for the scan swap.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Register arrays become flip-flops before synthesis renames them.
export SYNTH_CANONICALIZE_TCL = $(WMP_ROOT)/flow/synth_canonicalize.tcl

# The stock adder map (FAx1, HAxp5) is slower than ABC's own adders.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc

# The coefficient tables are 256 x 64 ROMs, mapped to logic on purpose.
export SYNTH_MEMORY_MAX_BITS = 16384
