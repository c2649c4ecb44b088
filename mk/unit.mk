# =====================================================================
# unit.mk  unit testbenches of tests/unit on Verilator
# =====================================================================
# Icarus Verilog cannot build seq_tb (automatic variables declared in an
# always block), so every bench is built with Verilator, as the sign-off
# bench is.

PYTHON        ?= /usr/bin/python3
VERILATOR     ?= verilator
UNIT_DIR      ?= build/unit
UNIT_THREADS  ?= 4

UNIT_RTL      := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
UNIT_CELLS    := tb/cells/ICGx1_ASAP7_75t_L.v tb/cells/fakeram_256x64.v
UNIT_BENCHES  := $(sort $(patsubst tests/unit/%_tb.sv,%,$(wildcard tests/unit/*_tb.sv)))
UNIT_FLAGS    := --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(UNIT_THREADS)

# ---------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------

# A run is named bench or bench-variant. Variants rebuild with other
# parameters or pass other plusargs.
UNIT_RUNS := $(UNIT_BENCHES) filter-lanes4 out-lanes4 seq-delay setup-gaps \
  filter-back_to_back filter-job_boundary filter-credit_delay filter-lane_gate

UNIT_PARAMS_filter-lanes4 := -GH_LANES=4
UNIT_PARAMS_out-lanes4    := -GH_LANES=4
UNIT_ARGS_seq-delay       := +delay=1
UNIT_ARGS_setup-gaps      := +gaps=1

# Filter start schedules. Job boundaries need windows that fill within a
# slot, and the lane_gate run puts the phase registers on the lane gates.
UNIT_ARGS_filter-back_to_back        := +schedule=back_to_back
UNIT_ARGS_filter-job_boundary        := +schedule=job_boundary
UNIT_ARGS_filter-credit_delay        := +schedule=credit_delay
UNIT_ARGS_filter-lane_gate           := +phase_gate=lane
UNIT_VECTOR_ARGS_filter-job_boundary := --style small

unit_bench  = $(firstword $(subst -, ,$1))
unit_build  = $(if $(UNIT_PARAMS_$1),$1,$(call unit_bench,$1))
unit_binary = $(UNIT_DIR)/obj/$(call unit_build,$1)/V$(call unit_bench,$1)_tb
unit_script = $(wildcard tests/unit/$(call unit_bench,$1)_vectors.py)

# Text inside $(if) must hold no comma.
unit_vectors = $(if $(call unit_script,$1),$(PYTHON) $(call unit_script,$1) $2 $(UNIT_VECTOR_ARGS_$1) > $3 2>&1 \
  || { echo "FAIL unit $1: vector script failed (see $3)"; exit 1; };)

# A run passes only with a PASS line, a clean exit and no line of failure.
unit_passed = grep -q '^PASS' $1 && ! grep -Eq '^(FAIL|ERROR|MISMATCH)|%(Error|Fatal)' $1

# ---------------------------------------------------------------------
# Builds
# ---------------------------------------------------------------------

define unit_build_rule
$(UNIT_DIR)/obj/$1/V$2_tb: $(UNIT_RTL) $(UNIT_CELLS) tests/unit/$2_tb.sv
	@mkdir -p $$(@D)
	@$(VERILATOR) $(UNIT_FLAGS) --top-module $2_tb $(UNIT_PARAMS_$1) --Mdir $$(@D) \
	  $(UNIT_RTL) $(UNIT_CELLS) tests/unit/$2_tb.sv > $(UNIT_DIR)/$1.build.log 2>&1 \
	  || { echo "FAIL unit $1: build, see $(UNIT_DIR)/$1.build.log"; exit 1; }
endef

$(foreach build,$(sort $(foreach run,$(UNIT_RUNS),$(call unit_build,$(run)))), \
  $(eval $(call unit_build_rule,$(build),$(call unit_bench,$(build)))))

# ---------------------------------------------------------------------
# Run and judge
# ---------------------------------------------------------------------

# $1 run, $2 shell command that corrupts the vectors at $$vectors (empty
# for a normal run), $3 folder of the run, $4 plusargs of a bad run
define unit_run_commands
	@rm -rf $3 && mkdir -p $3
	@vectors=$3/vectors; \
	$(call unit_vectors,$1,$$$$vectors,$3/vectors.log) \
	$2 \
	$(call unit_binary,$1) $(if $(call unit_script,$1),+vectors=$$$$vectors) $(UNIT_ARGS_$1) $4 > $3/sim.log 2>&1 \
	  && $(call unit_passed,$3/sim.log) && echo PASS > $3/result || echo FAIL > $3/result
endef

define unit_run_rule
unit-run-$1: $(call unit_binary,$1) FORCE
	$(call unit_run_commands,$1,,$(UNIT_DIR)/$1)
	@echo "$$$$(cat $(UNIT_DIR)/$1/result) unit $1 ($(UNIT_DIR)/$1/sim.log)"
	@grep -qx PASS $(UNIT_DIR)/$1/result
endef

$(foreach run,$(UNIT_RUNS),$(eval $(call unit_run_rule,$(run))))

.PHONY: unit unit-runs unit-bad FORCE
.NOTPARALLEL: unit-runs unit-bad

unit-runs: $(UNIT_RUNS:%=unit-run-%)

# Every run goes ahead after a failure, and the summary then fails.
unit:
	@rm -f $(UNIT_RUNS:%=$(UNIT_DIR)/%/result)
	@$(MAKE) --no-print-directory -k unit-runs; \
	status=$$?; failed=""; \
	for run in $(UNIT_RUNS); do \
	  grep -qx PASS $(UNIT_DIR)/$$run/result 2>/dev/null || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ] || [ $$status -ne 0 ]; then echo "unit: FAIL in$$failed"; exit 1; fi; \
	echo "unit: PASS, $(words $(UNIT_RUNS)) runs"

# ---------------------------------------------------------------------
# Bad input
# ---------------------------------------------------------------------

# One expected value of each vector set is changed after the script has
# written it, and the bench must then fail.
UNIT_CORRUPT_filter := sed -i '1s/.*/0000/' $$$$vectors/expect.hex;
UNIT_CORRUPT_setup  := awk 'NR == 2 { $$$$NF = $$$$NF + 1 } 1' $$$$vectors > $$$$vectors.bad && mv $$$$vectors.bad $$$$vectors;
UNIT_CORRUPT_seq    := awk '!done && NF == 7 && $$$$1 == 0 { $$$$5 = $$$$5 + 1; done = 1 } 1' $$$$vectors > $$$$vectors.bad && mv $$$$vectors.bad $$$$vectors;

# The ring bench has no vector set. It changes one expected value of a
# test itself when given +corrupt.
UNIT_BAD_ARGS_ring-transfer := +corrupt=transfer
UNIT_BAD_ARGS_ring-stray    := +corrupt=stray

# The filter bench breaks the schedule itself when given +corrupt: one
# slot starts an edge early, one row of the transpose buffer is written
# before its last read, or the gate of the samples or of the bank data in
# the reference window stays open.
UNIT_BAD_ARGS_filter-slots     := +corrupt=slots
UNIT_BAD_ARGS_filter-write     := +corrupt=write
UNIT_BAD_ARGS_filter-samples   := +corrupt=samples
UNIT_BAD_ARGS_filter-bank_data := +corrupt=bank_data

# Phase gates held open must fail, and each start schedule must also fail
# with the phase gates opening a cycle late, after the run that the
# lookahead registers must take.
UNIT_BAD_ARGS_filter-phase_open := +corrupt=phase_open
UNIT_BAD_ARGS_filter-lookahead-back_to_back   := +schedule=back_to_back +corrupt=lookahead
UNIT_BAD_ARGS_filter-lookahead-job_boundary   := +schedule=job_boundary +corrupt=lookahead
UNIT_BAD_ARGS_filter-lookahead-credit_delay   := +schedule=credit_delay +corrupt=lookahead
UNIT_VECTOR_ARGS_filter-lookahead-job_boundary := --style small

UNIT_BAD := $(foreach bench,$(UNIT_BENCHES),$(if $(UNIT_CORRUPT_$(bench)),$(bench))) \
  ring-transfer ring-stray filter-slots filter-write filter-samples filter-bank_data \
  filter-phase_open \
  filter-lookahead-back_to_back filter-lookahead-job_boundary filter-lookahead-credit_delay

define unit_bad_rule
unit-bad-$1: $(call unit_binary,$1) FORCE
	$(call unit_run_commands,$1,$(UNIT_CORRUPT_$1),$(UNIT_DIR)/bad/$1,$(UNIT_BAD_ARGS_$1))
	@if grep -qx FAIL $(UNIT_DIR)/bad/$1/result; then \
	  echo "unit-bad $1: corrupted expectation rejected, as it must be"; \
	  grep -m 3 -E '^(FAIL|ERROR|MISMATCH)|%(Error|Fatal)|mismatch' $(UNIT_DIR)/bad/$1/sim.log | sed 's/^/  /'; \
	else \
	  echo "unit-bad $1: FAIL, the bench passed a corrupted expectation"; exit 1; \
	fi
endef

$(foreach bench,$(UNIT_BAD),$(eval $(call unit_bad_rule,$(bench))))

unit-bad: $(UNIT_BAD:%=unit-bad-%)
