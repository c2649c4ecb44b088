# =====================================================================
# clock.mk  insertion delay and skew of a database, both corners
# =====================================================================
# CLOCK_ODB and CLOCK_SPEF come from the command line. Without a SPEF
# the clock wires are estimated from placement.

CLOCK_ODB  ?= $(RESULTS)/6_final.odb
CLOCK_SPEF ?= $(if $(filter %6_final.odb,$(CLOCK_ODB)),$(RESULTS)/6_final.spef)

.PHONY: clock-report

clock-report:
	@for corner in slow fast; do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/clock_report.tcl RUN_LOG_NAME_STEM=clock_$$corner \
	    WMP_CHECK_ODB=$(abspath $(CLOCK_ODB)) WMP_CORNER=$$corner WMP_SPEF=$(abspath $(CLOCK_SPEF)) \
	    > /dev/null || exit 1; \
	  sed -n '/^Clock sinks/,$$p' $(LOGS)/clock_$$corner.log | grep -v '^\[WARNING STA-1010\]'; \
	done
