# =====================================================================
# synth_canonicalize.tcl  register arrays as flip-flops named per element
# =====================================================================

# Mapped here, each element of a register array keeps its RTL name. Left
# to the memory passes of synthesis, the rows of a carry-save level were
# first widened into one memory word and named as one vector, so that
# row[1][19] came out as row[0][43] and the register names no longer
# matched the RTL (rtl check of run R07). ROMs have no write port and are
# left to synthesis.
yosys proc
yosys memory_collect
yosys memory_map r:WR_PORTS>0
