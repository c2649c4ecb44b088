# =====================================================================
# pins.mk  pins of the abstract against release 1.1
# =====================================================================

PINS         := build/pins
PINS_RELEASE ?= ef191fa
PINS_LEF     ?= build/views/wmp.lef
PINS_MOVED   ?= clk
CHECK_PINS   := $(PYTHON) scripts/check_pins.py

# Release 1.1 is commit ef191fa (tag v1.1), named by its hash so that
# a clone without tags finds it. Its abstract is taken out again on
# every call, so that a PINS_RELEASE given on the command line never
# meets an older copy.
.PHONY: check-pins check-pins-bad $(PINS)/wmp_release.lef

$(PINS)/wmp_release.lef:
	@mkdir -p $(@D)
	@git show $(PINS_RELEASE):views/wmp.lef > $@.new \
	  || { rm -f $@.new; echo "check-pins: FAIL no views/wmp.lef at $(PINS_RELEASE)"; exit 1; }
	@mv $@.new $@

check-pins: $(PINS)/wmp_release.lef
	$(CHECK_PINS) $< $(PINS_LEF)

# ---------------------------------------------------------------------
# Bad input
# ---------------------------------------------------------------------

# The first port rectangle of PINS_MOVED moves one M5 track (48 nm) to
# the right; the check must name that pin.
check-pins-bad: $(PINS)/wmp_release.lef
	@awk -v pin='$(PINS_MOVED)' '$$1 == "PIN" && $$2 == pin {inside = 1} \
	  inside && $$1 == "RECT" {$$2 += 0.048; $$4 += 0.048; $$0 = "        " $$0; inside = 0; moved = 1} \
	  {print} END {exit !moved}' $(PINS_LEF) > $(PINS)/moved.lef \
	  || { echo "check-pins-bad: no port rectangle of pin $(PINS_MOVED) in $(PINS_LEF)"; exit 1; }
	@if $(CHECK_PINS) $< $(PINS)/moved.lef > $(PINS)/moved.log 2>&1; then \
	  cat $(PINS)/moved.log; echo "check-pins-bad: a moved pin passed"; exit 1; \
	elif head -1 $(PINS)/moved.log | grep -F 'check-pins: FAIL' | grep -qF 'pin $(PINS_MOVED): '; then \
	  echo "check-pins-bad: failed as it should: $$(head -1 $(PINS)/moved.log)"; \
	else \
	  cat $(PINS)/moved.log; echo "check-pins-bad: failed for another reason"; exit 1; \
	fi
