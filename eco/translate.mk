# =====================================================================
# translate.mk  release 1.3.1: CONTROL bit 2 on spare cells
# =====================================================================
# The patch applies to a copy of the sources under build/eco, never to
# the checkout, so release 1.3's database is built as before and the
# change is a script on its final database.
#
# These rules run from a checkout of release 1.3.1 (commit 13021b8),
# where this file is mk/translate.mk and the configurations wmp_eco*.toml
# lie in signoff/. From release 1.4 the RTL holds the change, and no
# build or CI step uses the files of eco/.

ECO            := build/eco
ECO_SRC        := $(ECO)/src
ECO_PATCH      := eco/translate.patch
ECO_COPY       := design.json rtl tb flow constraints
ECO_SYNTH      := $(abspath $(ECO))/synth
ECO_NETLIST    := $(ECO_SYNTH)/results/asap7/wmp/base/1_2_yosys.v
ECO_WORK       := $(abspath $(ECO))/work
ECO_RESULTS    := $(WORK_ABS)/results/asap7/wmp/eco
ECO_LOGS       := $(WORK_ABS)/logs/asap7/wmp/eco
ECO_VIEWS      := build/views_eco
ECO_SCRIPTS    := eco/translate.py eco/route_changed.tcl eco/avoid_markers.py $(wildcard eco/route_*.py)
ORFS_ECO        = $(ORFS) FLOW_VARIANT=eco

# The scratch router misses corner spacing to the held wires, so each
# round after the first blocks the places where the checker found it.
# Its thread count is pinned, so that every build routes alike.
ECO_ROUNDS     := 1 2 3 4
ECO_THREADS    := 4

INPUTS_ecosynth = $(addprefix $(ECO_SRC)/,$(RTL) flow/config.mk flow/synth.mk flow/synth_canonicalize.tcl \
                    constraints/func.sdc)
INPUTS_ecoedit  = $(ECO_SCRIPTS)

.PHONY: eco-src eco-synth eco eco-gds eco-views eco-signoff

# ---------------------------------------------------------------------
# Patched copy and its synthesis
# ---------------------------------------------------------------------

eco-src: $(ECO)/design.json

$(ECO_SRC)/design.json: $(ECO_PATCH) $(shell find $(ECO_COPY) -type f)
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPY) $(ECO_SRC)/
	cd $(ECO_SRC) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/$(ECO_PATCH)

# The sign-off command reads the copy's sources from the project's root.
$(ECO)/design.json: $(ECO_SRC)/design.json
	$(PYTHON) -c 'import json, sys; \
	  design = json.load(open(sys.argv[1])); prefix = sys.argv[2]; \
	  design["files"] = [prefix + name for name in design["files"]]; \
	  design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]; \
	  json.dump(design, open(sys.argv[3], "w"), indent=2)' $< $(ECO_SRC)/ $@

eco-synth: $(ECO_NETLIST)

# The copy is made afresh each time, so synthesis follows the hash of
# its content, not its date.
$(STAMPS)/ecosynth.sha: | $(ECO_SRC)/design.json

$(ECO_NETLIST): $(STAMPS)/ecosynth.sha
	rm -rf $(ECO_SYNTH)
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(ECO_SRC))/flow/config.mk \
	  WORK_HOME=$(ECO_SYNTH) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)' \
	  do-yosys-canonicalize do-yosys do-1_synth

# ---------------------------------------------------------------------
# The change on release 1.3's final database
# ---------------------------------------------------------------------

# The connections are edited first, then only the changed nets are
# routed, with every other wire held. The result stands as the fill
# database of the flow variant eco, so the usual report and GDS steps
# write its final database.
eco: $(ECO_RESULTS)/6_final.odb

$(ECO_RESULTS)/6_1_fill.odb: $(RESULTS)/6_final.odb $(STAMPS)/ecoedit.sha
	rm -rf $(ECO_RESULTS) $(ECO_LOGS) $(ECO_WORK)
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_WORK)
	openroad -threads 1 -python -exit eco/translate.py --odb $(RESULTS)/6_final.odb --out $(ECO_WORK)/patched.odb \
	  --work $(ECO_WORK) --chains $(RESULTS)/scan_chains.txt --table $(RESULTS)/scan_chains.tsv \
	  > $(ECO_LOGS)/6_0_translate.log 2>&1; status=$$?; grep '^WMP translate: ' $(ECO_LOGS)/6_0_translate.log; \
	  [ $$status -eq 0 ] && grep -q '^WMP translate: [0-9]* spares used' $(ECO_LOGS)/6_0_translate.log \
	  || { echo "eco: the connection edit failed, see $(ECO_LOGS)/6_0_translate.log"; exit 1; }
	@touch $(ECO_WORK)/avoid.txt; for round in $(ECO_ROUNDS); do \
	  log=$(ECO_LOGS)/6_0_route_$$round.log; \
	  WMP_ECO_IN=$(ECO_WORK)/patched.odb WMP_ECO_NETS=$(ECO_WORK)/nets.txt WMP_ECO_WORK=$(ECO_WORK)/route \
	    WMP_ECO_OUT=$(ECO_WORK)/routed.odb WMP_ECO_AVOID=$(ECO_WORK)/avoid.txt NUM_CORES=$(ECO_THREADS) \
	    openroad -threads $(ECO_THREADS) -no_init -exit eco/route_changed.tcl > $$log 2>&1; \
	  status=$$?; grep -E '^WMP eco route: ([0-9]+ nets routed|new marker|FAIL)' $$log; \
	  if [ $$status -eq 0 ] && grep -q '^WMP eco route: [0-9]* nets routed' $$log; then \
	    cp $$log $(ECO_LOGS)/6_0_route.log; break; fi; \
	  grep -q '^WMP eco route: new marker' $$log && [ $$round != $(lastword $(ECO_ROUNDS)) ] \
	    && $(PYTHON) eco/avoid_markers.py $$log $(ECO_WORK)/avoid.txt $(ECO_WORK)/nets.txt \
	    || { echo "eco: routing the changed nets failed in round $$round, see $$log"; exit 1; }; \
	done
	cp $(ECO_WORK)/scan_chains.txt $(ECO_WORK)/scan_chains.tsv $(ECO_WORK)/used_spares.tsv $(ECO_WORK)/nets.txt $(ECO_RESULTS)/
	cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	cp $(ECO_WORK)/routed.odb $@

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS_ECO) do-6_1_fill.sdc do-6_final.sdc do-6_report

eco-gds: $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb
	$(ORFS_ECO) do-gds

# ---------------------------------------------------------------------
# Views of release 1.3.1
# ---------------------------------------------------------------------

eco-views: $(ECO_RESULTS)/6_final.gds
	$(call write_views,$(ORFS_ECO),$(ECO_RESULTS),$(ECO_LOGS),$(ECO_VIEWS))

# ---------------------------------------------------------------------
# Sign-off of release 1.3.1
# ---------------------------------------------------------------------

# The project's own checks on the change's netlist and layout, each
# with its own output folder beside release 1.3's.
ECO_CHECKS := \
  "latency NETLIST=$(ECO_RESULTS)/6_final.v ODB=$(ECO_RESULTS)/6_final.odb METRICS=build/metrics_eco" \
  "metrics NETLIST=$(ECO_RESULTS)/6_final.v ODB=$(ECO_RESULTS)/6_final.odb METRICS=build/metrics_eco" \
  "netsim-reset NETLIST=$(ECO_RESULTS)/6_final.v NETSIM=build/netsim_eco" \
  "netsim-scan NETLIST=$(ECO_RESULTS)/6_final.v CHAINS=$(ECO_RESULTS)/scan_chains.tsv NETSIM=build/netsim_eco" \
  "check-pins PINS_LEF=$(ECO_VIEWS)/wmp.lef PINS=build/pins_eco" \
  "power-report POWER_INSTANCES=build/signoff/wmp_eco/power/instances.tsv POWER_BEFORE=runs/r34b_power.json POWER_REPORT=build/power_report_eco.txt" \
  "spares SPARES_ODB=$(ECO_RESULTS)/6_final.odb SPARES_CHAINS=$(ECO_RESULTS)/scan_chains.txt SPARES_USED=$(ECO_RESULTS)/used_spares.tsv SPARES=build/spares_eco" \
  "scan-count SPARES_ODB=$(ECO_RESULTS)/6_final.odb SPARES=build/spares_eco" \
  "spares-used-bad SPARES_ODB=$(ECO_RESULTS)/6_final.odb SPARES_CHAINS=$(ECO_RESULTS)/scan_chains.txt SPARES_USED=$(ECO_RESULTS)/used_spares.tsv SPARES=build/spares_eco" \
  "rules-used-bad SPARES_ODB=$(ECO_RESULTS)/6_final.odb SPARES_CHAINS=$(ECO_RESULTS)/scan_chains.txt SPARES_USED=$(ECO_RESULTS)/used_spares.tsv SPARES=build/spares_eco" \
  eco-ci-check eco-slacks eco-rtl-standin eco-locked-bench eco-gds-layers gds-layers-bad

ECO_SIGNOFF_ARGS ?=

eco-signoff: eco-views $(ECO)/design.json $(ECO_NETLIST)
	@failed=""; \
	signoff run signoff/wmp_eco.toml $(ECO_SIGNOFF_ARGS) || failed="$$failed signoff"; \
	for check in $(ECO_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $${check%% *}"; \
	done; \
	if [ -n "$$failed" ]; then echo "make eco-signoff: FAIL in$$failed"; exit 1; fi; \
	echo "make eco-signoff: every step passed"

# ---------------------------------------------------------------------
# Endpoint slacks against release 1.3
# ---------------------------------------------------------------------

# Every endpoint's worst slack on both final layouts, with the flow's
# extracted parasitics: the change must leave none negative, and the
# endpoints that moved by more than 2 ps are listed.
ECO_SLACKS := build/eco/slacks

define endpoint_slacks
$(ORFS) run RUN_SCRIPT=$(CURDIR)/eco/endpoint_slacks.tcl RUN_LOG_NAME_STEM=slacks_$(1)_$(3) \
  WMP_CHECK_ODB=$(2)/6_final.odb WMP_CHECK_SPEF=$(2)/6_final.spef WMP_SLACK_MODE=$(3) \
  WMP_SLACKS=$(abspath $(ECO_SLACKS))/$(1)_$(3).tsv > $(ECO_SLACKS)/$(1)_$(3).log 2>&1 \
  && grep -q '^WMP endpoint slacks: [1-9]' $(ECO_SLACKS)/$(1)_$(3).log \
  || { echo "eco-slacks: the $(1) $(3) table was not written, see $(ECO_SLACKS)/$(1)_$(3).log"; exit 1; }
endef

.PHONY: eco-slacks
eco-slacks: $(ECO_RESULTS)/6_final.odb
	rm -rf $(ECO_SLACKS) && mkdir -p $(ECO_SLACKS)
	$(call endpoint_slacks,base,$(RESULTS),func)
	$(call endpoint_slacks,base,$(RESULTS),shift)
	$(call endpoint_slacks,eco,$(ECO_RESULTS),func)
	$(call endpoint_slacks,eco,$(ECO_RESULTS),shift)
	$(PYTHON) scripts/compare_slacks.py --before $(ECO_SLACKS)/base_func.tsv $(ECO_SLACKS)/base_shift.tsv \
	  --after $(ECO_SLACKS)/eco_func.tsv $(ECO_SLACKS)/eco_shift.tsv --out $(ECO_SLACKS)/compare.txt \
	  > $(ECO_SLACKS)/compare.log 2>&1; status=$$?; \
	  grep -E '^(compare_slacks|func|shift|New|Endpoints)' $(ECO_SLACKS)/compare.log; exit $$status

# The comparison must fail on an endpoint that went negative and on one
# that was lost.
.PHONY: slacks-bad
slacks-bad:
	@rm -rf $(ECO_SLACKS)/bad && mkdir -p $(ECO_SLACKS)/bad
	@printf 'mode\tcorner\tcheck\tendpoint\tslack_ps\nfunc\tfast\tmin\ta/D\t3.2\nfunc\tfast\tmin\tb/D\t8.0\n' \
	  > $(ECO_SLACKS)/bad/before.tsv
	@printf 'mode\tcorner\tcheck\tendpoint\tslack_ps\nfunc\tfast\tmin\ta/D\t-0.4\n' > $(ECO_SLACKS)/bad/after.tsv
	@if $(PYTHON) scripts/compare_slacks.py --before $(ECO_SLACKS)/bad/before.tsv --after $(ECO_SLACKS)/bad/after.tsv \
	    > $(ECO_SLACKS)/bad/compare.log 2>&1; then echo "slacks-bad: FAIL the comparison passed"; exit 1; fi
	@grep -q 'compare_slacks: FAIL func fast min worst slack -0.4 ps' $(ECO_SLACKS)/bad/compare.log \
	  && grep -q 'compare_slacks: FAIL endpoint func fast min b/D is gone' $(ECO_SLACKS)/bad/compare.log \
	  || { echo "slacks-bad: FAIL the comparison missed a negative or a lost endpoint, see $(ECO_SLACKS)/bad/compare.log"; exit 1; }
	@echo "slacks-bad: PASS the comparison fails on a negative slack and on a lost endpoint"

# The rtl check of the change's netlist is open (signoff/pending), and
# the same check on the resynthesized patched netlist stands in for it.
.PHONY: eco-rtl-standin
eco-rtl-standin: $(ECO)/design.json $(ECO_NETLIST)
	signoff run signoff/wmp_eco_synth.toml --only rtl --out build/signoff/wmp_eco_synth

# ---------------------------------------------------------------------
# Layers changed against release 1.3, and the picture
# ---------------------------------------------------------------------

.PHONY: eco-gds-layers gds-layers-bad eco-picture
eco-gds-layers: $(ECO_RESULTS)/6_final.gds
	@mkdir -p $(ECO)
	@klayout -zz -r scripts/gds_layers.py -rd before=$(RESULTS)/6_final.gds -rd after=$(ECO_RESULTS)/6_final.gds \
	  -rd out=$(ECO)/gds_layers.txt > $(ECO)/gds_layers.log 2>&1; status=$$?; \
	  grep -E '^(layers that differ|instances|gds-layers)' $(ECO)/gds_layers.txt; \
	  [ $$status -eq 0 ] && grep -q '^gds-layers: PASS' $(ECO)/gds_layers.txt \
	  || { echo "eco-gds-layers: FAIL, see $(ECO)/gds_layers.log"; exit 1; }

gds-layers-bad: $(RESULTS)/6_final.gds
	@mkdir -p $(ECO)
	@klayout -zz -r scripts/gds_layers.py -rd before=$(RESULTS)/6_final.gds -rd after=$(RESULTS)/6_final.gds \
	  -rd out=$(ECO)/gds_layers_bad.txt -rd tamper=1 > $(ECO)/gds_layers_bad.log 2>&1; \
	  grep -q '^gds-layers: FAIL base layers differ: 7/0' $(ECO)/gds_layers_bad.txt \
	  && echo "gds-layers-bad: PASS a gate shape added to release 1.3's GDS is named" \
	  || { echo "gds-layers-bad: FAIL the comparison missed a gate shape, see $(ECO)/gds_layers_bad.log"; exit 1; }

eco-picture: $(ECO_RESULTS)/6_final.odb
	klayout -zz -r scripts/eco_picture.py -rd def_file=$(ECO_RESULTS)/6_final.def \
	  -rd used_file=$(ECO_RESULTS)/used_spares.tsv -rd nets_file=$(ECO_RESULTS)/nets.txt -rd png_file=$(abspath $(ECO))/routed_eco.png

# The locked testbench, unpatched, at gate level on the change.
.PHONY: eco-locked-bench
eco-locked-bench: $(ECO_NETLIST) $(ECO_RESULTS)/6_final.odb
	signoff run signoff/wmp_eco_locked.toml --only gatesim --out build/signoff/wmp_eco_locked

# The CI check of constraints, macros and supplies on the change's final
# database, where the used spare flip-flops must be clocked and timed.
.PHONY: eco-ci-check
eco-ci-check: $(ECO_RESULTS)/6_final.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ci_check.tcl RUN_LOG_NAME_STEM=ci_check_eco \
	  WMP_CHECK_ODB=$(ECO_RESULTS)/6_final.odb
	@if grep -E "^\[WARNING STA-[0-9]+\] [a-z_ ]+ '[^']*' not found" $(LOGS)/ci_check_eco.log; then \
	  echo "eco-ci-check: the SDC names objects that do not exist"; exit 1; fi

# The change of this build against the change of another build of the
# same commit (OTHER_ECO: that build's results folder of the variant
# eco): the edited, routed and final databases byte for byte, and the
# change's lists, DEF, netlist, SPEF and GDS as files.
ECO_COMPARE_FILES := nets.txt used_spares.tsv scan_chains.txt scan_chains.tsv 6_final.def 6_final.v 6_final.spef 6_final.gds

.PHONY: compare-eco
compare-eco:
	@test -n "$(OTHER_ECO)" && test -d "$(OTHER_ECO)" \
	  || { echo "compare-eco: OTHER_ECO must name the eco results folder of another build"; exit 1; }
	$(PYTHON) scripts/compare_builds.py --work $(COMPARE)/eco_dumps $(ECO_RESULTS) $(OTHER_ECO) \
	  --stages 6_1_fill 6_final --files $(ECO_COMPARE_FILES)
