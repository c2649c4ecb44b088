# =====================================================================
# config.mk  ORFS settings of the wmp macro
# =====================================================================

WMP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export WMP_ROOT

export PLATFORM        = asap7
export DESIGN_NAME     = wmp
export DESIGN_NICKNAME = wmp

# ---------------------------------------------------------------------
# Sources and constraints
# ---------------------------------------------------------------------

# The RTL list is design.json's, so the two cannot drift apart.
WMP_RTL_FILES  ?= $(shell $(PYTHON_EXE) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(WMP_ROOT)/design.json)
export VERILOG_FILES      = $(addprefix $(WMP_ROOT)/,$(WMP_RTL_FILES))
export SYNTH_HDL_FRONTEND = slang

export SDC_FILE               = $(WMP_ROOT)/constraints/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 909

# The flow keeps scan_en free, so that shift paths get hold repair.
export WMP_SCAN_FREE = 1

export SKIP_REPORT_METRICS = 1

# ---------------------------------------------------------------------
# Libraries and corners
# ---------------------------------------------------------------------

# The first threshold named gives the flip-flops and clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ---------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------

# Each stage's settings stand in a file of their own, so that the
# Makefile redoes only the stages whose settings changed.
include $(WMP_ROOT)/flow/synth.mk
include $(WMP_ROOT)/flow/floorplan.mk
include $(WMP_ROOT)/flow/place.mk
include $(WMP_ROOT)/flow/cts.mk
include $(WMP_ROOT)/flow/route.mk
include $(WMP_ROOT)/flow/final.mk
