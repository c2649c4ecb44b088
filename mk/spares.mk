# =====================================================================
# spares.mk  spare report, and checks that leave free spares out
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
#
# After a metal-only change, SPARES_USED names its list of used spares
# and the checks leave out only the free ones:
# make spares-used-bad  the list and database disagree, and the seven
#                  broken spares of spares-bad are judged with the list
# make rules-used-bad   used spare flip-flops left unclocked, off
#                  scan_en and out of every chain, and a free one on a
#                  clock: ci-flow, check-floorplan, the scan count and
#                  the chain rule must each fail and name them

SPARES        := build/spares
SPARES_ODB    ?= $(RESULTS)/6_final.odb
SPARES_REF    ?= $(RESULTS)/2_floorplan.odb
SPARES_USED   ?=
SPARE_GROUPS  := $(shell awk '$$2 == "WMP_SPARE_GROUPS" {print $$4}' flow/floorplan.mk)
# The chains exist from the clock tree on; before it, chain membership
# is judged from the spares' connections alone. The chain table is the
# one written beside the database.
SPARES_EARLY  := $(filter 2_% 3_%,$(notdir $(SPARES_ODB)))
SPARES_CHAINS ?= $(if $(SPARES_EARLY),,$(dir $(SPARES_ODB))scan_chains.txt)
SPARE_REPORT   = openroad -threads 1 -python -exit scripts/spare_report.py --reference $(SPARES_REF) \
                   --group flow/spare_group.txt --groups $(SPARE_GROUPS)

.PHONY: spares spares-bad rules-bad scan-count spares-used-bad rules-used-bad

spares:
	@mkdir -p $(SPARES)
	@[ -n "$(SPARE_GROUPS)" ] || { echo "spares: FAIL no WMP_SPARE_GROUPS in flow/floorplan.mk"; exit 1; }
	@[ -f "$(SPARES_ODB)" ] && [ -f "$(SPARES_REF)" ] || { echo "spares: FAIL needs $(SPARES_ODB) and $(SPARES_REF)"; exit 1; }
	@[ -z "$(SPARES_USED)" ] || [ -f "$(SPARES_USED)" ] || { echo "spares: FAIL no used-spare list $(SPARES_USED)"; exit 1; }
	@$(if $(SPARES_CHAINS),[ -f "$(SPARES_CHAINS)" ] || { echo "spares: FAIL no chain table $(SPARES_CHAINS)"; exit 1; },\
	  echo "spares: $(notdir $(SPARES_ODB)) is before the clock tree: no chain table, chains judged from the spares' connections")
	@$(SPARE_REPORT) --odb $(SPARES_ODB) $(if $(SPARES_CHAINS),--chains $(SPARES_CHAINS)) \
	  $(if $(SPARES_USED),--used $(SPARES_USED)) > $(SPARES)/report.log 2>&1; \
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

# Both need a database where a metal-only change has used spares, with
# its list and chain table. The list's failures are read from
# list_bad.txt, a rule and the text its line must hold.
USED_BAD := $(SPARES)/used_bad

spares-used-bad: spares
	@[ -n "$(SPARES_USED)" ] && [ -n "$(SPARES_CHAINS)" ] \
	  || { echo "spares-used-bad: FAIL needs SPARES_USED and a chain table after the clock tree"; exit 1; }
	@rm -rf $(USED_BAD) && mkdir -p $(USED_BAD)
	@openroad -threads 1 -python -exit scripts/spare_bad_inputs.py --odb $(SPARES_ODB) --chains $(SPARES_CHAINS) \
	  --out $(USED_BAD) > $(USED_BAD)/make.log 2>&1 \
	  && openroad -threads 1 -python -exit scripts/spare_used_bad_inputs.py --odb $(SPARES_ODB) \
	  --chains $(SPARES_CHAINS) --used $(SPARES_USED) --out $(USED_BAD) >> $(USED_BAD)/make.log 2>&1 \
	  || { echo "spares-used-bad: FAIL the bad inputs were not written, see $(USED_BAD)/make.log"; exit 1; }
	@if $(SPARE_REPORT) --odb $(USED_BAD)/spares_bad.odb --chains $(USED_BAD)/spares_bad_chains.txt \
	    --used $(SPARES_USED) > $(USED_BAD)/report.log 2>&1; then \
	  echo "spares-used-bad: FAIL the report passed seven broken spares with the list"; exit 1; fi
	@missing=""; for rule in present place fixed dont_touch ties "open outputs" chains; do \
	  grep -q "^spares: FAIL $$rule: " $(USED_BAD)/report.log || missing="$$missing, $$rule"; done; \
	  if [ -n "$$missing" ]; then echo "spares-used-bad: FAIL with the list, the report missed$${missing#,}, see $(USED_BAD)/report.log"; exit 1; fi
	@if $(SPARE_REPORT) --odb $(USED_BAD)/list_bad.odb --chains $(USED_BAD)/list_bad_chains.txt \
	    --used $(USED_BAD)/list_bad.tsv > $(USED_BAD)/list_report.log 2>&1; then \
	  echo "spares-used-bad: FAIL the report passed a list that does not match"; exit 1; fi
	@missing=""; while IFS="$$(printf '\t')" read -r rule text; do \
	  grep "^spares: FAIL $$rule: " $(USED_BAD)/list_report.log | grep -qF "$$text" || missing="$$missing; $$rule: $$text"; \
	  done < $(USED_BAD)/list_bad.txt; \
	  [ -s $(USED_BAD)/list_bad.txt ] || missing="; no failures expected in $(USED_BAD)/list_bad.txt"; \
	  if [ -n "$$missing" ]; then echo "spares-used-bad: FAIL the report missed$${missing#;}, see $(USED_BAD)/list_report.log"; exit 1; fi; \
	  grep "^spares: FAIL " $(USED_BAD)/list_report.log | sed 's/^/spares-used-bad: /'; \
	  echo "spares-used-bad: PASS the seven broken rules fail with the list, and each of" \
	    "$$(wc -l < $(USED_BAD)/list_bad.txt) faults in the list, tie nets and chain table is named"

rules-used-bad: scan-count
	@[ -f $(USED_BAD)/rules_used_bad.odb ] || { echo "rules-used-bad: FAIL run make spares-used-bad first"; exit 1; }
	@role() { awk -v role=$$1 '$$1 == role {print $$2}' $(USED_BAD)/rules_used_bad.txt; }; \
	unclocked=$$(role unclocked); off=$$(role off_scan_en); outside=$$(role outside_chain); clocked=$$(role free_clocked); \
	failed=""; [ -n "$$unclocked" ] && [ -n "$$off" ] && [ -n "$$outside" ] && [ -n "$$clocked" ] || failed="; roles missing"; \
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ci_check.tcl RUN_LOG_NAME_STEM=ci_check_used_bad \
	  WMP_CHECK_ODB=$(abspath $(USED_BAD)/rules_used_bad.odb) > $(USED_BAD)/ci_check.log 2>&1 \
	  && failed="$$failed; ci-flow passed it"; \
	sed 's/\\//g' $(LOGS)/ci_check_used_bad.log | grep -qF "CI check FAIL: register without clock: $$unclocked/CLK" \
	  || failed="$$failed; ci-flow did not name $$unclocked/CLK unclocked"; \
	openroad -threads 1 -python -exit scripts/check_floorplan.py --results $(RESULTS) --def $(USED_BAD)/rules_used_bad.def \
	  > $(USED_BAD)/check_floorplan.log 2>&1 && failed="$$failed; check-floorplan passed it"; \
	grep -F "FAIL  every flip-flop but the synchronizers' is an SDFH on scan_en" $(USED_BAD)/check_floorplan.log \
	  | grep -qF "$$off SE not driven from scan_en" || failed="$$failed; check-floorplan did not name $$off"; \
	WMP_ROOT=$(CURDIR) WMP_CHECK_ODB=$(abspath $(USED_BAD)/rules_used_bad.odb) openroad -threads 1 -no_init -exit flow/scan_count.tcl \
	  > $(USED_BAD)/scan_count.log 2>&1 && failed="$$failed; the scan count passed it"; \
	grep '^scan-count: FAIL .* scan flip-flops, but only' $(USED_BAD)/scan_count.log | grep -qF "$$unclocked" \
	  || failed="$$failed; the scan count did not name $$unclocked"; \
	grep -qF "scan-count: FAIL free spare flip-flop $$clocked is reached" $(USED_BAD)/scan_count.log \
	  || failed="$$failed; the scan count did not name $$clocked"; \
	$(SPARE_REPORT) --odb $(USED_BAD)/rules_used_bad.odb --chains $(USED_BAD)/rules_used_bad_chains.txt \
	  --used $(USED_BAD)/rules_used_bad.tsv > $(USED_BAD)/rules_report.log 2>&1 && failed="$$failed; the spare report passed it"; \
	grep '^spares: FAIL chains: ' $(USED_BAD)/rules_report.log | grep -qF "$$outside is used but in no chain" \
	  || failed="$$failed; the chain rule did not name $$outside"; \
	if [ -n "$$failed" ]; then echo "rules-used-bad: FAIL$${failed#;}; logs in $(USED_BAD)"; exit 1; fi; \
	echo "rules-used-bad: PASS ci-flow and the scan count name $$unclocked unclocked, check-floorplan names $$off" \
	  "off scan_en, the scan count names $$clocked free but clocked, the chain rule names $$outside in no chain"

# The inventory table of the specification, from the final database of
# the run named: make spare-inventory SPARES_RUN=R34
.PHONY: spare-inventory
spare-inventory:
	@[ -n "$(SPARES_RUN)" ] || { echo "spare-inventory: name the run, SPARES_RUN=..."; exit 1; }
	@openroad -threads 1 -python -exit scripts/spare_inventory.py --odb $(SPARES_ODB) \
	  --group flow/spare_group.txt --run $(SPARES_RUN) --out doc/spare_inventory.rst 2>&1 | grep '^spare_inventory: '
