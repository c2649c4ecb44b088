# =====================================================================
# power.mk  sign-off power by class and by unit
# =====================================================================

POWER_INSTANCES ?= build/signoff/wmp/power/instances.tsv
POWER_BEFORE    ?= runs/r32b_power.json
POWER_REPORT    := build/power_report.txt
POWER_BAD       := build/power_bad
POWER_RUN        = $(PYTHON) scripts/power_report.py

.PHONY: power-report power-report-bad

power-report:
	@mkdir -p $(dir $(POWER_REPORT))
	@$(POWER_RUN) $(POWER_INSTANCES) --before $(POWER_BEFORE) > $(POWER_REPORT).new \
	  || { rm -f $(POWER_REPORT).new; exit 1; }
	@mv $(POWER_REPORT).new $(POWER_REPORT)
	@sed -n '/^Power by unit/q;p' $(POWER_REPORT)
	@echo "power-report: written to $(POWER_REPORT)"

# ---------------------------------------------------------------------
# Bad input
# ---------------------------------------------------------------------

# The table cut in the middle of a row, as a sign-off run stopped while
# writing it would leave it. The copy keeps its place beside report.json
# so that only the cut can fail it.
power-report-bad:
	@rm -rf $(POWER_BAD) && mkdir -p $(POWER_BAD)/power
	@test -f $(POWER_INSTANCES) || { echo "power-report-bad: no $(POWER_INSTANCES)"; exit 1; }
	@cp $(dir $(POWER_INSTANCES))../report.json $(POWER_BAD)/report.json
	@head -n $$(( $$(wc -l < $(POWER_INSTANCES)) / 2 )) $(POWER_INSTANCES) | head -c -20 > $(POWER_BAD)/power/instances.tsv
	@if $(POWER_RUN) $(POWER_BAD)/power/instances.tsv > $(POWER_BAD)/report.log 2>&1; then \
	  echo "power-report-bad: a cut table passed"; exit 1; \
	elif grep -q '^power_report: FAIL .* line [0-9]*: [0-9] fields, the header has 6' $(POWER_BAD)/report.log; then \
	  echo "power-report-bad: failed as it should: $$(grep -m1 FAIL $(POWER_BAD)/report.log)"; \
	else \
	  cat $(POWER_BAD)/report.log; echo "power-report-bad: failed for another reason"; exit 1; \
	fi
