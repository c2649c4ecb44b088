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

.PHONY: latency latency-lanes4 metrics metrics-bad metrics-bad-database

# ---------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------

latency:
	$(RUN_LATENCY) --netlist $(METRICS_NETLIST) --work $(METRICS)/latency/$(METRICS_TAG)

# The RTL with four horizontal lanes, which no layout is built from
latency-lanes4:
	$(RUN_LATENCY) --netlist rtl --lanes 4 --work $(METRICS)/latency/rtl_lanes4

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

# A register whose QN reaches 30 flip-flops through an inverter and a
# buffer has one direct load, so only the count through them fails it.
BUFFERED         := $(METRICS)/bad/buffered
ASAP7_LEF        := $(FLOW_HOME)/platforms/asap7/lef

$(BUFFERED).odb: mk/metrics.mk
	@mkdir -p $(@D)
	@{ echo 'module buffered (clk, d, q);'; \
	   echo '  input clk, d;'; \
	   echo '  output [29:0] q;'; \
	   echo '  wire qn, inverted, buffered;'; \
	   echo '  SDFHx1_ASAP7_75t_L source (.CLK(clk), .D(d), .QN(qn));'; \
	   echo '  INVx1_ASAP7_75t_R inverter (.A(qn), .Y(inverted));'; \
	   echo '  BUFx2_ASAP7_75t_L buffer (.A(inverted), .Y(buffered));'; \
	   for i in $$(seq 0 29); do \
	     net=buffered; [ $$i -lt 10 ] && net=inverted; \
	     echo "  DFFHQNx1_ASAP7_75t_L sink_$$i (.CLK(clk), .D($$net), .QN(q[$$i]));"; \
	   done; \
	   echo 'endmodule'; } > $(BUFFERED).v
	@{ echo 'read_lef $(ASAP7_LEF)/asap7_tech_1x_201209.lef'; \
	   echo 'read_lef $(ASAP7_LEF)/asap7sc7p5t_28_L_1x_220121a.lef'; \
	   echo 'read_lef $(ASAP7_LEF)/asap7sc7p5t_28_R_1x_220121a.lef'; \
	   echo 'read_verilog $(BUFFERED).v'; \
	   echo 'link_design buffered'; \
	   echo 'write_db $@.new'; } > $(BUFFERED).tcl
	@openroad -threads 1 -no_init -exit $(BUFFERED).tcl > $(BUFFERED).log 2>&1 && [ -f $@.new ] || \
	  { tail -5 $(BUFFERED).log; echo "metrics-bad: cannot build $@"; exit 1; }
	@mv $@.new $@

metrics-bad-database: $(BUFFERED).odb
	$(call must_fail,fanout,$(CHECK_METRICS) --check fanout --limit 4 $(METRICS_ODB),FAIL.*drive more than 4 logical loads)
	$(call must_fail,fanout_buffered,$(CHECK_METRICS) --check fanout $(BUFFERED).odb,FAIL, 1 of .* more than 24 logical loads)
	@grep -q 'fanout  *30  *1  .* source/QN$$' $(METRICS)/bad/fanout_buffered.log || \
	  { echo "metrics-bad: fanout_buffered did not list source with 30 logical and 1 direct load"; exit 1; }
	$(call must_fail,slvt,$(CHECK_METRICS) --check slvt --limit 0.05 $(METRICS_ODB),FAIL.*SLVT share .* over 5.0%)
	$(call must_fail,utilization,$(CHECK_METRICS) --check utilization --limit 0.20 $(METRICS_ODB),FAIL.*utilization .* over 0.200)
	$(call must_fail,missing_database_fanout,$(CHECK_METRICS) --check fanout $(METRICS)/bad/none.odb,FAIL.*no database)
	$(call must_fail,missing_database_slvt,$(CHECK_METRICS) --check slvt $(METRICS)/bad/none.odb,FAIL.*no database)

# One latency run with both limits below the design's figures must
# report both misses.
metrics-bad: metrics-bad-database
	$(call must_fail,latency,$(RUN_LATENCY) --netlist $(METRICS_NETLIST) --work $(METRICS)/bad/latency_$(METRICS_TAG) \
	  --filter-limit 40 --setup-limit 50,ERROR filter latency [0-9]* over the limit 40)
	@grep -q 'ERROR setup latency [0-9]* over the limit 50' $(METRICS)/bad/latency.log || \
	  { echo "metrics-bad: latency passed the setup limit 50"; exit 1; }
	@echo "metrics-bad: latency failed as it should: $$(grep -m1 'ERROR setup latency' $(METRICS)/bad/latency.log)"
	@echo "metrics-bad: PASS, every check failed on its bad input"
