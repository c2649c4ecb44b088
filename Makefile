# =====================================================================
# Makefile  physical flow of wmp on ORFS
# =====================================================================
# Each stage reruns when the content of its inputs changes: a hash of
# them is kept beside the outputs, and the stage's ORFS steps run again
# whenever the hash moves or an earlier stage was redone.

FLOW_HOME  ?= /opt/orfs/flow
NUM_CORES  ?= 8
PYTHON     ?= /usr/bin/python3
WORK       ?= build/flow
WORK_ABS   := $(abspath $(WORK))
RESULTS    := $(WORK_ABS)/results/asap7/wmp/base
LOGS       := $(WORK_ABS)/logs/asap7/wmp/base
REPORTS    := $(WORK_ABS)/reports/asap7/wmp/base
STAMPS     := $(WORK_ABS)/stamps

# DFFHQx4 has no scan twin. The platform sets DONT_USE_CELLS itself, so
# only the command line can extend it.
DONT_USE   := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7*

# A stand-in top (never committed) may replace the RTL: WMP_RTL_FILES=...
WMP_RTL_FILES ?=

# The routed ECO's settings reach ORFS from here, so that changing them
# redoes no earlier stage.
include flow/eco.mk

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK_ABS) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)' \
  $(if $(WMP_RTL_FILES),WMP_RTL_FILES='$(WMP_RTL_FILES)')

RTL := $(if $(WMP_RTL_FILES),$(WMP_RTL_FILES),$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

# ---------------------------------------------------------------------
# Stage inputs
# ---------------------------------------------------------------------

SYNTH_INPUTS     := $(RTL) flow/config.mk flow/synth.mk flow/synth_canonicalize.tcl constraints/func.sdc
FLOORPLAN_INPUTS := flow/floorplan.mk flow/wmp_util.tcl flow/floorplan.tcl flow/scan_swap.tcl \
                    flow/pins.tcl flow/macros.tcl flow/spares.tcl flow/spare_group.txt flow/spares_hold.tcl flow/pdn.tcl
PLACE_INPUTS     := flow/place.mk flow/global_connect.tcl
CTS_INPUTS       := flow/cts.mk flow/wmp_util.tcl flow/scan_stitch.tcl flow/pre_cts.tcl \
                    flow/post_cts.tcl constraints/func.sdc
ROUTE_INPUTS     := flow/route.mk flow/pre_grt.tcl flow/post_grt.tcl
DRT_INPUTS       := flow/pre_drt.tcl flow/eco_route.tcl
ECO_INPUTS       := flow/eco.mk flow/check_route.tcl flow/eco_corner.tcl flow/eco_corner_patch.txt flow/eco_hold.tcl flow/eco_apply.tcl constraints/func.sdc
FINAL_INPUTS     := flow/final.mk flow/layer_rc.tcl
SETTINGS         := $(DONT_USE) $(WMP_RTL_FILES)

# Synthesis reads only the source list of design.json, and the floorplan
# only the pin order section of the interface specification, so the
# benches and the rest of the document can change freely.
PIN_ORDER        = awk '/^7 South pin order$$/ {on = 1; print; next} on && /^[0-9]+ [A-Z]/ {exit} on' doc/interface.rst

.PHONY: FORCE corner-patched-bad synth floorplan place cts grt drt route final gds views bumps signoff ci-flow early check-floorplan report clean

# A stamp is rewritten only when its hash differs, so make sees a change
# of content and not of time.
$(STAMPS)/%.sha: FORCE
	@mkdir -p $(STAMPS)
	@{ echo '$(SETTINGS)'; cat $(INPUTS_$*); $(or $(EXTRA_$*),true); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stage $* inputs changed"; fi

INPUTS_synth     = $(SYNTH_INPUTS)
INPUTS_floorplan = $(FLOORPLAN_INPUTS)
EXTRA_floorplan  = $(PIN_ORDER)
EXTRA_synth      = echo '$(RTL)'
INPUTS_place     = $(PLACE_INPUTS)
INPUTS_cts       = $(CTS_INPUTS)
INPUTS_route     = $(ROUTE_INPUTS)
INPUTS_drt       = $(DRT_INPUTS)
INPUTS_eco       = $(ECO_INPUTS)
INPUTS_final     = $(FINAL_INPUTS)

# ---------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------

synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
grt: $(RESULTS)/5_1_grt.odb
drt: $(RESULTS)/5_2_drt.odb
route: $(RESULTS)/5_route.odb
final: $(RESULTS)/6_final.odb
gds: $(RESULTS)/6_final.gds

# A stage that is redone first removes its own outputs and all later ones.
$(RESULTS)/1_synth.odb: $(STAMPS)/synth.sha
	rm -f $(RESULTS)/[1-6]_* $(RESULTS)/clock_period.txt
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(STAMPS)/floorplan.sha
	rm -f $(RESULTS)/[2-6]_*
	$(ORFS) do-floorplan

$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/place.sha
	rm -f $(RESULTS)/[3-6]_*
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb
	rm -f $(RESULTS)/[4-6]_*
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(STAMPS)/cts.sha
	rm -f $(RESULTS)/[4-6]_*
	$(ORFS) do-cts

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(STAMPS)/route.sha
	rm -f $(RESULTS)/5_* $(RESULTS)/6_*
	$(ORFS) do-5_1_grt

# The routed database before the hold ECO is kept as 5_2_drt.odb, so
# that a change of the ECO alone does not route again.
$(RESULTS)/5_2_drt.odb: $(RESULTS)/5_1_grt.odb $(STAMPS)/drt.sha
	rm -f $(RESULTS)/5_[23]* $(RESULTS)/5_route* $(RESULTS)/6_*
	$(ORFS) do-5_2_route
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_2_eco
	@grep -q "^WMP eco: " $(LOGS)/5_2_eco.log && ! grep -Eq "^(\[ERROR|Error)" $(LOGS)/5_2_eco.log \
	  || { echo "route: the ECO of the router markers failed, see $(LOGS)/5_2_eco.log"; exit 1; }
	cp $(RESULTS)/5_2_route.odb $@

# $(call corner_patched,LIST,REPORT): fails if a marker that the corner
# patches mended (one line of LIST each) is still in the router check's
# REPORT, or if either file is missing.
corner_patched = test -f $(1) && test -f $(2) || { echo "route: no list of patched corners or no router check report"; exit 1; }; \
  if sed 's/^[[:space:]]*//' $(2) | grep -Fxq -f $(1); then \
    echo "route: a patched corner is still in the router check: $$(sed 's/^[[:space:]]*//' $(2) | grep -Fx -f $(1))"; exit 1; \
  else echo "route: the $$(wc -l < $(1)) patched corners are gone from the router check"; fi

# The same check on the report from before the patches must fail.
corner-patched-bad:
	@out=$$( ( $(call corner_patched,$(RESULTS)/5_2_eco_corner_patched.txt,$(REPORTS)/5_2_check_drc_routed.rpt) ) 2>&1 ) \
	  && { echo "$$out"; echo "corner-patched-bad: passed a report that holds the patched corners"; exit 1; }; \
	  case "$$out" in *"is still in the router check"*) echo "corner-patched-bad: failed as it should: $$out" ;; \
	    *) echo "$$out"; echo "corner-patched-bad: failed for another reason"; exit 1 ;; esac

$(RESULTS)/5_route.odb: $(RESULTS)/5_2_drt.odb $(STAMPS)/eco.sha
	rm -f $(RESULTS)/5_2_route.odb $(RESULTS)/5_2_eco_* $(REPORTS)/5_2_check_drc*.rpt $(RESULTS)/5_3_* $(RESULTS)/5_route* $(RESULTS)/6_*
	cp $(RESULTS)/5_2_drt.odb $(RESULTS)/5_2_route.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_route.tcl RUN_LOG_NAME_STEM=5_2_check_route
	@grep -q "^WMP check route: " $(LOGS)/5_2_check_route.log \
	  || { echo "route: the router check failed, see $(LOGS)/5_2_check_route.log"; exit 1; }
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_corner.tcl RUN_LOG_NAME_STEM=5_2_eco_corner
	@grep -q "^WMP eco corner: .* corners patched" $(LOGS)/5_2_eco_corner.log && ! grep -Eq "^(\[ERROR|Error)" $(LOGS)/5_2_eco_corner.log \
	  || { echo "route: the corner patches failed, see $(LOGS)/5_2_eco_corner.log"; exit 1; }
	cp $(REPORTS)/5_2_check_drc.rpt $(REPORTS)/5_2_check_drc_routed.rpt
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_route.tcl RUN_LOG_NAME_STEM=5_2_check_route_patched
	@grep -q "^WMP check route: " $(LOGS)/5_2_check_route_patched.log \
	  || { echo "route: the router check after the corner patches failed, see $(LOGS)/5_2_check_route_patched.log"; exit 1; }
	@$(call corner_patched,$(RESULTS)/5_2_eco_corner_patched.txt,$(REPORTS)/5_2_check_drc.rpt)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_hold.tcl RUN_LOG_NAME_STEM=5_2_eco_hold
	@grep -q "^WMP eco hold: " $(LOGS)/5_2_eco_hold.log && ! grep -Eq "^(\[ERROR|Error)" $(LOGS)/5_2_eco_hold.log \
	  || { echo "route: the hold ECO failed, see $(LOGS)/5_2_eco_hold.log"; exit 1; }
	@grep -q "^WMP eco leakage: .* SLVT cells swapped to LVT" $(LOGS)/5_2_eco_hold.log \
	  || { echo "route: the leakage ECO did not finish, see $(LOGS)/5_2_eco_hold.log"; exit 1; }
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_apply.tcl RUN_LOG_NAME_STEM=5_2_eco_apply
	@grep -q "^WMP eco apply: " $(LOGS)/5_2_eco_apply.log && ! grep -Eq "^(\[ERROR|Error)" $(LOGS)/5_2_eco_apply.log \
	  || { echo "route: the threshold swaps failed, see $(LOGS)/5_2_eco_apply.log"; exit 1; }
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb $(STAMPS)/final.sha
	rm -f $(RESULTS)/6_*
	$(ORFS) do-finish

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	$(ORFS) do-gds

# ---------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------

# Each Liberty view is written in a session with its corner alone, since
# with both loaded the fast view takes the slow clock-to-output delays.
VIEWS := build/views

# Each mode's SDC is read as sign-off reads it and written out again,
# so that the port delays name their reference pins and need no helper.
# $(call write_view_sdc,MODE,ORFS,LOGS,VIEWS)
define write_view_sdc
$(2) run RUN_SCRIPT=$(CURDIR)/flow/write_sdc.tcl RUN_LOG_NAME_STEM=6_views_$(1) \
  WMP_VIEW_MODE=$(1) WMP_VIEW_SDC=$(abspath $(4))/wmp_$(1).sdc
@grep -q "^WMP write_sdc: " $(3)/6_views_$(1).log && ! grep -Eq "^(\[ERROR|Error)" $(3)/6_views_$(1).log \
  || { echo "views: the $(1) SDC was not written, see $(3)/6_views_$(1).log"; exit 1; }
endef

# $(call standalone_sdc,FOLDER): fails if an SDC in FOLDER reads another
# file or names a path outside the folder, or if none can be read.
SDC_OUTSIDE := (^|[[;[:space:]])(source|read_sdc|include)([[:space:]]|$$)|(^|[[:space:]{"])(/|~|\.\./)|/\.\./

standalone_sdc = status=0; grep -EnH '$(SDC_OUTSIDE)' $(1)/*.sdc || status=$$?; \
  case $$status in \
    1) echo "views: every SDC in $(1) stands alone" ;; \
    0) echo "views: an SDC in $(1) reads a file or names one outside the folder"; exit 1 ;; \
    *) echo "views: the SDCs in $(1) cannot be read"; exit 1 ;; \
  esac

# The timing models come from a copy of the final database whose SDC has
# no set_driving_cell: write_timing_model would count the input driver
# into every arc, and the top would then read hold 25 ps too good.
# $(call write_views,ORFS,RESULTS,LOGS,VIEWS)
define write_views
rm -rf $(4) && mkdir -p $(4)
cp $(2)/6_final.odb $(2)/6_views.odb
cp $(2)/6_final.spef $(2)/6_views.spef
grep -v '^set_driving_cell' $(2)/6_final.sdc > $(2)/6_views.sdc
$(1) do-generate_abstract CORNERS=slow ABSTRACT_SOURCE=6_views
$(1) do-generate_abstract CORNERS=fast ABSTRACT_SOURCE=6_views
cp $(2)/wmp_slow.lib $(2)/wmp_fast.lib $(2)/wmp.lef $(4)/
cp $(2)/6_final.gds $(4)/wmp.gds
cp $(2)/6_final.v $(4)/wmp.v
cp $(2)/6_final.spef $(4)/wmp.spef
$(call write_view_sdc,func,$(1),$(3),$(4))
$(call write_view_sdc,shift,$(1),$(3),$(4))
@$(call standalone_sdc,$(4))
endef

views: $(RESULTS)/6_final.gds
	$(call write_views,$(ORFS),$(RESULTS),$(LOGS),$(VIEWS))

# ---------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------

# The supply feed points follow the M9 straps, so they are written
# again from each floorplan.
bumps: $(RESULTS)/2_floorplan.odb
	openroad -threads 1 -no_init -python -exit scripts/bump_sources.py $< signoff/wmp_bumps.toml

# The sign-off command first, then the project's own checks on the same
# layout. Every step runs, and the target fails at the end if any did.
OWN_CHECKS := latency metrics netsim-reset netsim-scan check-pins power-report spares scan-count bench-lanes4

signoff: views bumps bench-src
	@failed=""; \
	signoff run signoff/wmp.toml || failed="$$failed signoff"; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: FAIL in$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

# ---------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------

# CI stops at global placement, then holds the database to the SDC and
# the supply grid.
ci-flow: $(RESULTS)/3_3_place_gp.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ci_check.tcl RUN_LOG_NAME_STEM=ci_check \
	  WMP_CHECK_ODB=$(RESULTS)/3_3_place_gp.odb
	@if grep -E "^\[WARNING STA-[0-9]+\] [a-z_ ]+ '[^']*' not found" $(LOGS)/ci_check.log; then \
	  echo "ci-flow: the SDC names objects that do not exist"; exit 1; fi

EARLY_ODB ?= $(if $(wildcard $(RESULTS)/3_place.odb),$(RESULTS)/3_place.odb,$(RESULTS)/3_3_place_gp.odb)

early:
	signoff run signoff/wmp.toml --early $(EARLY_ODB)

check-floorplan:
	openroad -python -exit scripts/check_floorplan.py --results $(RESULTS)

report: $(RESULTS)/3_place.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report.tcl RUN_LOG_NAME_STEM=report \
	  WMP_CHECK_ODB=$(RESULTS)/3_place.odb

clean:
	rm -rf $(WORK_ABS)

# ---------------------------------------------------------------------
# Own checks
# ---------------------------------------------------------------------

-include mk/*.mk
