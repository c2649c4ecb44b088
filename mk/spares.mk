# =====================================================================
# spares.mk  spare cell report, and the checks that leave spares out
# =====================================================================
# make spares      the spare report on SPARES_ODB (default: the final
#                  database; CI gives the placed one), against the
#                  floorplan database where flow/spares.tcl placed them
# make spares-bad  seven spares each break one rule: the report must
#                  name all seven rules
# make rules-bad   an ordinary scan flip-flop tied as a spare is: the
#                  unclocked-register check of ci-flow, the scan rule
#                  of check-floorplan and the scan stitch's count must
#                  each fail on it, and the count passes on SPARES_ODB

SPARES        := build/spares
SPARES_ODB    ?= $(RESULTS)/6_final.odb
SPARES_REF    ?= $(RESULTS)/2_floorplan.odb
SPARE_GROUPS  := $(shell awk '$$2 == "WMP_SPARE_GROUPS" {print $$4}' flow/floorplan.mk)
# The chains exist from the clock tree on; before it, chain membership
# is judged from the spares' connections alone.
SPARES_EARLY  := $(filter 2_% 3_%,$(notdir $(SPARES_ODB)))
SPARES_CHAINS ?= $(if $(SPARES_EARLY),,$(RESULTS)/scan_chains.txt)
SPARE_REPORT   = openroad -threads 1 -python -exit scripts/spare_report.py --reference $(SPARES_REF) \
                   --group flow/spare_group.txt --groups $(SPARE_GROUPS)

.PHONY: spares spares-bad rules-bad scan-count

spares:
	@mkdir -p $(SPARES)
	@[ -n "$(SPARE_GROUPS)" ] || { echo "spares: FAIL no WMP_SPARE_GROUPS in flow/floorplan.mk"; exit 1; }
	@[ -f "$(SPARES_ODB)" ] && [ -f "$(SPARES_REF)" ] || { echo "spares: FAIL needs $(SPARES_ODB) and $(SPARES_REF)"; exit 1; }
	@$(if $(SPARES_CHAINS),[ -f "$(SPARES_CHAINS)" ] || { echo "spares: FAIL no chain table $(SPARES_CHAINS)"; exit 1; },\
	  echo "spares: $(notdir $(SPARES_ODB)) is before the clock tree: no chain table, chains judged from the spares' connections")
	@$(SPARE_REPORT) --odb $(SPARES_ODB) $(if $(SPARES_CHAINS),--chains $(SPARES_CHAINS)) > $(SPARES)/report.log 2>&1; \
	  status=$$?; grep '^spares: ' $(SPARES)/report.log | tee $(SPARES)/report.txt; \
	  grep -q '^spares: PASS' $(SPARES)/report.log && [ $$status -eq 0 ] \
	  || { echo "spares: FAIL, see $(SPARES)/report.log"; exit 1; }

spares-bad:
	@rm -rf $(SPARES)/bad && mkdir -p $(SPARES)/bad
	@openroad -threads 1 -python -exit scripts/spare_bad_inputs.py --odb $(SPARES_ODB) \
	  $(if $(SPARES_CHAINS),--chains $(SPARES_CHAINS)) --out $(SPARES)/bad > $(SPARES)/bad/make.log 2>&1 \
	  || { echo "spares-bad: FAIL the bad inputs were not written, see $(SPARES)/bad/make.log"; exit 1; }
	@if $(SPARE_REPORT) --odb $(SPARES)/bad/spares_bad.odb --chains $(SPARES)/bad/spares_bad_chains.txt \
	    > $(SPARES)/bad/report.log 2>&1; then \
	  echo "spares-bad: FAIL the report passed seven broken spares"; exit 1; fi
	@missing=""; for rule in present place fixed dont_touch ties "open outputs" chains; do \
	  grep -q "^spares: FAIL $$rule: " $(SPARES)/bad/report.log || missing="$$missing, $$rule"; done; \
	  if [ -n "$$missing" ]; then echo "spares-bad: FAIL the report missed$${missing#,}, see $(SPARES)/bad/report.log"; exit 1; fi; \
	  echo "spares-bad: PASS the report fails on each of seven broken rules (present, place, fixed, dont_touch, ties, open outputs, chains)"

scan-count:
	@mkdir -p $(SPARES)
	@WMP_ROOT=$(CURDIR) WMP_CHECK_ODB=$(abspath $(SPARES_ODB)) openroad -threads 1 -no_init -exit flow/scan_count.tcl \
	  > $(SPARES)/scan_count.log 2>&1; status=$$?; grep -E '^(WMP scan|scan-count):' $(SPARES)/scan_count.log; \
	  [ $$status -eq 0 ] && grep -q '^scan-count: PASS' $(SPARES)/scan_count.log \
	  || { echo "scan-count: FAIL, see $(SPARES)/scan_count.log"; exit 1; }

rules-bad: scan-count
	@[ -f $(SPARES)/bad/rules_bad.odb ] || { echo "rules-bad: FAIL run make spares-bad first"; exit 1; }
	@name=$$(cat $(SPARES)/bad/rules_bad.txt); failed=""; \
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ci_check.tcl RUN_LOG_NAME_STEM=ci_check_bad \
	  WMP_CHECK_ODB=$(abspath $(SPARES)/bad/rules_bad.odb) > $(SPARES)/bad/ci_check.log 2>&1 \
	  && failed="$$failed; ci-flow passed it"; \
	sed 's/\\//g' $(LOGS)/ci_check_bad.log | grep -qF "CI check FAIL: register without clock: $$name/CLK" \
	  || failed="$$failed; ci-flow did not name $$name/CLK unclocked"; \
	openroad -threads 1 -python -exit scripts/check_floorplan.py --results $(RESULTS) --def $(SPARES)/bad/rules_bad.def \
	  > $(SPARES)/bad/check_floorplan.log 2>&1 && failed="$$failed; check-floorplan passed it"; \
	grep -F "FAIL  every flip-flop but the synchronizers' is an SDFH on scan_en" $(SPARES)/bad/check_floorplan.log \
	  | grep -qF "$$name SE not driven from scan_en" || failed="$$failed; check-floorplan did not name $$name"; \
	WMP_ROOT=$(CURDIR) WMP_CHECK_ODB=$(abspath $(SPARES)/bad/rules_bad.odb) openroad -threads 1 -no_init -exit flow/scan_count.tcl \
	  > $(SPARES)/bad/scan_count.log 2>&1 && failed="$$failed; the scan count passed it"; \
	grep -q '^scan-count: FAIL .* scan flip-flops, but only' $(SPARES)/bad/scan_count.log \
	  || failed="$$failed; the scan count did not fail"; \
	if [ -n "$$failed" ]; then echo "rules-bad: FAIL$${failed#;}; logs in $(SPARES)/bad"; exit 1; fi; \
	echo "rules-bad: PASS ci-flow, check-floorplan and the scan count each fail on $$name, tied as a spare"

# The inventory table of the specification, from the final database of
# the run named: make spare-inventory SPARES_RUN=R34
.PHONY: spare-inventory
spare-inventory:
	@[ -n "$(SPARES_RUN)" ] || { echo "spare-inventory: name the run, SPARES_RUN=..."; exit 1; }
	@openroad -threads 1 -python -exit scripts/spare_inventory.py --odb $(SPARES_ODB) \
	  --group flow/spare_group.txt --run $(SPARES_RUN) --out doc/spare_inventory.rst 2>&1 | grep '^spare_inventory: '
