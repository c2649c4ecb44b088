# =====================================================================
# paths.mk  failing setup endpoints of clk by path class
# =====================================================================
# PATHS_ODB (default: the globally routed database) and PATHS_SPEF come
# from the command line, and PATHS_SLACK (ps) widens the list from the
# failing endpoints to those under that slack. Without a SPEF the wires come from the route
# guides. The endpoint list and the class table go to build/paths/.

PATHS_ODB    ?= $(RESULTS)/5_1_grt.odb
PATHS_SPEF   ?=
PATHS_CORNER ?= slow
PATHS        := build/paths
PATHS_LIMIT  ?= 25
PATHS_SLACK  ?= 0

.PHONY: path-classes path-classes-bad

path-classes:
	@mkdir -p $(PATHS)
	@rm -f $(PATHS)/endpoints_$(PATHS_CORNER).tsv
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/path_classes.tcl RUN_LOG_NAME_STEM=paths_$(PATHS_CORNER) \
	  WMP_CHECK_ODB=$(abspath $(PATHS_ODB)) WMP_CORNER=$(PATHS_CORNER) WMP_SLACK_MAX=$(PATHS_SLACK) WMP_SPEF=$(if $(PATHS_SPEF),$(abspath $(PATHS_SPEF))) \
	  WMP_PATHS=$(abspath $(PATHS))/endpoints_$(PATHS_CORNER).tsv > /dev/null
	@grep -q "^WMP path classes: " $(LOGS)/paths_$(PATHS_CORNER).log && ! grep -Eq "^(\[ERROR|Error)" $(LOGS)/paths_$(PATHS_CORNER).log \
	  || { echo "path-classes: the endpoint list was not written, see $(LOGS)/paths_$(PATHS_CORNER).log"; exit 1; }
	@$(PYTHON) scripts/path_classes.py $(PATHS)/endpoints_$(PATHS_CORNER).tsv --limit $(PATHS_LIMIT) \
	  | tee $(PATHS)/classes_$(PATHS_CORNER).txt

# An endpoint list cut in the middle of a line must fail the table.
path-classes-bad:
	@mkdir -p $(PATHS)/bad
	@printf '# setup endpoints under 0 ps of slack at the slow corner, wires from global routing\n-12.0\t300.0\n' > $(PATHS)/bad/cut.tsv
	@if $(PYTHON) scripts/path_classes.py $(PATHS)/bad/cut.tsv > /dev/null 2>&1; then \
	  echo "path-classes-bad: a cut endpoint list passed"; exit 1; \
	else echo "path-classes-bad: a cut endpoint list fails, as it must"; fi
	@printf -- '-12.0\t300.0\t290.0\t12\ta/b/CLK\tc/d/D\tclk\n' > $(PATHS)/bad/headless.tsv
	@if $(PYTHON) scripts/path_classes.py $(PATHS)/bad/headless.tsv > /dev/null 2>&1; then \
	  echo "path-classes-bad: an endpoint list without its header passed"; exit 1; \
	else echo "path-classes-bad: an endpoint list without its header fails, as it must"; fi
