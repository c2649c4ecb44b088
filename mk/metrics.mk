# =====================================================================
# metrics.mk  latency, fanout, SLVT share and utilization checks
# =====================================================================
# NETLIST (a gate netlist, or rtl) and ODB are taken from the command
# line only, so that no other fragment can move their defaults.

METRICS          := build/metrics
METRICS_NETLIST  := $(if $(filter command line environment,$(origin NETLIST)),$(NETLIST),$(RESULTS)/6_final.v)
METRICS_ODB      := $(if $(filter command line environment,$(origin ODB)),$(ODB),$(RESULTS)/6_final.odb)
METRICS_TAG      := $(notdir $(basename $(METRICS_NETLIST)))
LATENCY_CASE     ?= ring_jobs

RUN_LATENCY      := $(PYTHON) tests/latency/run_latency.py --case $(LATENCY_CASE)
CHECK_METRICS    := openroad -threads 1 -no_init -python -exit scripts/check_metrics.py

.PHONY: latency metrics metrics-bad

# ---------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------

latency:
	$(RUN_LATENCY) --netlist $(METRICS_NETLIST) --work $(METRICS)/latency/$(METRICS_TAG)

# Every check runs, and the target fails after the last if any failed.
metrics:
	@status=0; \
	for check in fanout slvt utilization; do \
	  $(CHECK_METRICS) --check $$check $(METRICS_ODB) || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "metrics: FAIL"; else echo "metrics: PASS"; fi; \
	exit $$status

# ---------------------------------------------------------------------
# Bad inputs
# ---------------------------------------------------------------------

# $(call must_fail,NAME,COMMAND,MESSAGE): COMMAND must end non-zero and
# print MESSAGE, so that a crash does not count as the expected failure.
define must_fail
	@mkdir -p $(METRICS)/bad
	@if $(2) > $(METRICS)/bad/$(1).log 2>&1; then \
	  echo "metrics-bad: $(1) passed a bad input"; exit 1; \
	elif grep -q '$(3)' $(METRICS)/bad/$(1).log; then \
	  echo "metrics-bad: $(1) failed as it should: $$(grep -m1 '$(3)' $(METRICS)/bad/$(1).log)"; \
	else \
	  tail -5 $(METRICS)/bad/$(1).log; echo "metrics-bad: $(1) failed for another reason"; exit 1; \
	fi
endef

# One latency run with both limits below the design's figures must
# report both misses.
metrics-bad:
	$(call must_fail,latency,$(RUN_LATENCY) --netlist $(METRICS_NETLIST) --work $(METRICS)/bad/latency_$(METRICS_TAG) \
	  --filter-limit 40 --setup-limit 50,ERROR filter latency [0-9]* over the limit 40)
	@grep -q 'ERROR setup latency [0-9]* over the limit 50' $(METRICS)/bad/latency.log || \
	  { echo "metrics-bad: latency passed the setup limit 50"; exit 1; }
	@echo "metrics-bad: latency failed as it should: $$(grep -m1 'ERROR setup latency' $(METRICS)/bad/latency.log)"
	$(call must_fail,fanout,$(CHECK_METRICS) --check fanout --limit 4 $(METRICS_ODB),FAIL.*drive more than 4 loads)
	$(call must_fail,slvt,$(CHECK_METRICS) --check slvt --limit 0.05 $(METRICS_ODB),FAIL.*SLVT share .* over 5.0%)
	$(call must_fail,utilization,$(CHECK_METRICS) --check utilization --limit 0.20 $(METRICS_ODB),FAIL.*utilization .* over 0.200)
	$(call must_fail,missing_database,$(CHECK_METRICS) --check slvt $(METRICS)/bad/none.odb,FAIL.*no database)
	@echo "metrics-bad: PASS, every check failed on its bad input"
