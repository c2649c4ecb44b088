# =====================================================================
# bench.mk  patched top-level testbench and its four-lane run
# =====================================================================
# The top-level testbench is locked, so its newer tests live in a patch
# that is applied to a copy under build/bench.

PYTHON         ?= /usr/bin/python3
VERILATOR      ?= verilator
BENCH_DIR      ?= build/bench
BENCH_THREADS  ?= 4
BENCH_PATCH    := tests/wmp_tb.patch
BENCH_SRC      := $(BENCH_DIR)/wmp_tb.sv

BENCH_RTL      := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_PERIOD   := $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
BENCH_CELLS    := $(wildcard tb/cells/*.v)
BENCH_FLAGS    := --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(BENCH_THREADS)

BENCH_LANES4   := $(BENCH_DIR)/lanes4
BENCH_TESTS4   := rate basic

.PHONY: bench-src bench-lanes4

# ---------------------------------------------------------------------
# Patched copy
# ---------------------------------------------------------------------

# No fuzz and no rejects, so a patch that no longer fits the locked
# bench stops here. The copy goes through standard output, because patch
# refuses to create a file under a symbolic link, which build may be.
bench-src: $(BENCH_SRC)

$(BENCH_SRC): tb/wmp_tb.sv $(BENCH_PATCH)
	@mkdir -p $(@D)
	@rm -f $@ $@.new
	patch --fuzz=0 --reject-file=- --no-backup-if-mismatch --output=- tb/wmp_tb.sv < $(BENCH_PATCH) > $@.new
	@mv $@.new $@

# ---------------------------------------------------------------------
# Four lanes
# ---------------------------------------------------------------------

$(BENCH_LANES4)/Vwmp_tb: $(BENCH_SRC) $(BENCH_RTL) $(BENCH_CELLS)
	@mkdir -p $(@D)
	@$(VERILATOR) $(BENCH_FLAGS) --top-module wmp_tb +define+WMP_H_LANES=4 --Mdir $(@D) \
	  $(BENCH_RTL) $(BENCH_CELLS) $(BENCH_SRC) > $(BENCH_LANES4)/build.log 2>&1 \
	  || { echo "FAIL bench-lanes4: build, see $(BENCH_LANES4)/build.log"; exit 1; }

# A run passes only with the bench's own pass line, a clean exit and no
# line of failure.
bench-lanes4: $(BENCH_LANES4)/Vwmp_tb
	@failed=""; \
	for test in $(BENCH_TESTS4); do \
	  log=$(BENCH_LANES4)/$$test.log; \
	  $< +test=$$test +period_ns=$(BENCH_PERIOD) > $$log 2>&1 \
	    && grep -q '^BENCH PASS' $$log && ! grep -Eq '^BENCH FAIL|%(Error|Fatal)' $$log \
	    && echo "PASS bench-lanes4 test=$$test" \
	    || { echo "FAIL bench-lanes4 test=$$test, see $$log"; grep -m 1 '^BENCH FAIL' $$log; failed="$$failed $$test"; }; \
	done; \
	[ -z "$$failed" ]
