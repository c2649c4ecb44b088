# =====================================================================
# netsim.mk  gate-level reset and scan simulations of wmp
# =====================================================================
# Both simulations run in Icarus on NETLIST. The scan simulation takes
# its chains from CHAINS, the table that the stitch script writes.

NETSIM            := build/netsim
NETLIST           ?= $(RESULTS)/6_final.v
CHAINS            ?= $(RESULTS)/scan_chains.tsv
NETSIM_CHAINS     ?= 16
NETSIM_RUN        ?= $(NETSIM)/run
NETSIM_TIMEOUT    ?= 900
NETSIM_RESET_ARGS ?=

.PHONY: netsim-cells netsim-reset netsim-scan netsim-bad netsim-standin netsim-standin-large netsim-selftest

# ---------------------------------------------------------------------
# Cell models
# ---------------------------------------------------------------------

NETSIM_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
NETSIM_LIBS    := $(foreach vt,L R SL,$(addprefix $(NETSIM_LIB_DIR)/asap7sc7p5t_, \
                    AO_$(vt)VT_SS_nldm_211120.lib.gz INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
                    OA_$(vt)VT_SS_nldm_211120.lib.gz SEQ_$(vt)VT_SS_nldm_220123.lib \
                    SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz))
NETSIM_LEFS    := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
NETSIM_CELLS   := $(NETSIM)/cells/asap7_cells.v

# The kit's SRAM model ORs each write into the old word, so the
# project's own model is used.
NETSIM_MODELS  := $(NETSIM_CELLS) tb/cells/fakeram_256x64.v

netsim-cells: $(NETSIM_CELLS)

$(NETSIM_CELLS): tests/netlist/cell_models.py
	@mkdir -p $(@D)
	@$(PYTHON) tests/netlist/cell_models.py --out $@.new $(addprefix --lef ,$(NETSIM_LEFS)) $(NETSIM_LIBS)
	@mv $@.new $@

# ---------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------

# $(call netsim_verdict,name,dir,plusargs) runs dir/sim.vvp, prints the
# bench's verdict with the wall time, and fails unless it is PASS.
define netsim_verdict
timeout $(NETSIM_TIMEOUT) vvp -n $(2)/sim.vvp $(3) > $(2)/sim.log 2>&1; status=$$?; \
result=$$(grep -E '^$(1): (PASS|FAIL)' $(2)/sim.log | tail -n 1); \
echo "$${result:-$(1): FAIL no verdict, vvp exit $$status}, $$(( $$(date +%s) - start )) s, $(2)/sim.log"; \
[ $$status -eq 0 ] && [ "$${result#$(1): PASS}" != "$$result" ]
endef

netsim-reset: $(NETSIM_CELLS)
	@dir=$(NETSIM_RUN)/reset; rm -rf $$dir; mkdir -p $$dir; start=$$(date +%s); \
	[ -f "$(NETLIST)" ] || { echo "netsim-reset: FAIL netlist $(NETLIST) not found"; exit 1; }; \
	iverilog -g2012 -o $$dir/sim.vvp tests/netlist/reset_tb.sv $(NETSIM_MODELS) $(NETLIST) > $$dir/compile.log 2>&1 || \
	  { echo "netsim-reset: FAIL compile errors, $$dir/compile.log"; exit 1; }; \
	$(call netsim_verdict,netsim-reset,$$dir,$(NETSIM_RESET_ARGS))

netsim-scan: $(NETSIM_CELLS)
	@dir=$(NETSIM_RUN)/scan; rm -rf $$dir; mkdir -p $$dir; start=$$(date +%s); \
	$(PYTHON) tests/netlist/scan_chains.py --chains $(CHAINS) --count $(NETSIM_CHAINS) --out $$dir/chains.svh || exit 1; \
	[ -f "$(NETLIST)" ] || { echo "netsim-scan: FAIL netlist $(NETLIST) not found"; exit 1; }; \
	iverilog -g2012 -I $$dir -o $$dir/sim.vvp tests/netlist/scan_tb.sv $(NETSIM_MODELS) $(NETLIST) > $$dir/compile.log 2>&1 || \
	  { echo "netsim-scan: FAIL compile errors, $$dir/compile.log"; exit 1; }; \
	$(call netsim_verdict,netsim-scan,$$dir,)

# ---------------------------------------------------------------------
# Bad inputs
# ---------------------------------------------------------------------

# Each case must fail with its own verdict line. The bad inputs are made
# from NETLIST and CHAINS: resets never asserted, chain 1 one flip-flop
# longer in the table, line 3 of the table unparsable, no table, and the
# scan input of the middle scan flip-flop of the netlist left open (spare
# flip-flops, whose scan input is tied, are not counted).
NETSIM_SUBMAKE := $(MAKE) --no-print-directory

netsim-bad: $(NETSIM_CELLS)
	@bad=$(NETSIM_RUN)/bad; rm -rf $$bad; mkdir -p $$bad; \
	[ -f "$(NETLIST)" ] && [ -f "$(CHAINS)" ] || { echo "netsim-bad: FAIL needs $(NETLIST) and $(CHAINS)"; exit 1; }; \
	awk -F '\t' -v OFS='\t' 'NR > 1 && $$1 == 1 { $$3 += 1 } { print }' $(CHAINS) > $$bad/long_chain.tsv; \
	awk -F '\t' -v OFS='\t' 'NR == 3 { $$3 = "x" $$3 } { print }' $(CHAINS) > $$bad/unparsed.tsv; \
	cut=$$(( ($$(grep '\.SI(' $(NETLIST) | grep -vc '\.SI(spare_c') + 1) / 2 )); \
	awk -v cut=$$cut '/\.SI\(/ && !/\.SI\(spare_c/ && ++seen == cut { sub(/\.SI\([^)]*\)/, ".SI()") } { print }' $(NETLIST) > $$bad/cut_link.v; \
	expect() { \
	  label=$$1; verdict=$$2; shift 2; \
	  if "$$@" > $$bad/$$label.log 2>&1; then echo "netsim-bad: FAIL $$label was accepted, $$bad/$$label.log"; return 1; fi; \
	  grep -qE "$$verdict" $$bad/$$label.log || { echo "netsim-bad: FAIL $$label failed otherwise, $$bad/$$label.log"; return 1; }; \
	}; \
	expect no_reset '^netsim-reset: FAIL .* unknown' \
	  $(NETSIM_SUBMAKE) netsim-reset NETSIM_RUN=$$bad/no_reset NETSIM_RESET_ARGS=+no_reset && \
	expect long_chain '^netsim-scan: FAIL [0-9]+ mismatches' \
	  $(NETSIM_SUBMAKE) netsim-scan NETSIM_RUN=$$bad/long_chain CHAINS=$$bad/long_chain.tsv && \
	expect unparsed '^netsim-scan: FAIL .*cannot parse' \
	  $(NETSIM_SUBMAKE) netsim-scan NETSIM_RUN=$$bad/unparsed CHAINS=$$bad/unparsed.tsv && \
	expect no_table '^netsim-scan: FAIL cannot read' \
	  $(NETSIM_SUBMAKE) netsim-scan NETSIM_RUN=$$bad/no_table CHAINS=$$bad/missing.tsv && \
	expect cut_link '^netsim-scan: FAIL [0-9]+ mismatches' \
	  $(NETSIM_SUBMAKE) netsim-scan NETSIM_RUN=$$bad/cut_link NETLIST=$$bad/cut_link.v && \
	echo "netsim-bad: PASS all 5 bad inputs fail (no reset, long chain, unparsed line, no table, cut link), $$bad"

# ---------------------------------------------------------------------
# Stand-ins
# ---------------------------------------------------------------------

# Until the flow writes a stitched netlist, the scan bench runs on a
# small generated wmp and on the synthesis netlist stitched here. The
# synthesis netlist is copied, since a rerun of the flow removes it.
NETSIM_SMALL := $(NETSIM)/standin/small
NETSIM_LARGE := $(NETSIM)/standin/large
NETSIM_SYNTH := $(NETSIM)/1_2_yosys.v

netsim-standin:
	@mkdir -p $(NETSIM_SMALL)
	@$(PYTHON) tests/netlist/standin.py small --out $(NETSIM_SMALL)

$(NETSIM_SYNTH): $(wildcard $(RESULTS)/1_2_yosys.v)
	@[ -f "$<" ] || { echo "netsim: no synthesis netlist in $(RESULTS)"; exit 1; }
	cp $< $@

netsim-standin-large: $(NETSIM_SYNTH)
	@mkdir -p $(NETSIM_LARGE)
	@echo "netsim: flattening $(NETSIM_SYNTH)"
	@yosys -q -p "$(foreach lib,$(NETSIM_LIBS) $(NETSIM_LIB_DIR)/fakeram_256x64.lib,read_liberty -lib -ignore_miss_func $(lib);) \
	  read_verilog $(NETSIM_SYNTH); hierarchy -top wmp; setattr -mod -unset keep_hierarchy; flatten; opt_clean -purge; \
	  write_verilog -noattr $(NETSIM_LARGE)/flat.v"
	@$(PYTHON) tests/netlist/standin.py stitch --netlist $(NETSIM_LARGE)/flat.v --out $(NETSIM_LARGE)

netsim-selftest: netsim-standin
	@$(MAKE) --no-print-directory netsim-reset netsim-scan netsim-bad NETSIM_RUN=$(NETSIM)/selftest \
	  NETLIST=$(NETSIM_SMALL)/wmp.v CHAINS=$(NETSIM_SMALL)/scan_chains.tsv NETSIM_CHAINS=2
