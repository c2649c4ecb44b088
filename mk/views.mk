# =====================================================================
# views.mk  bad inputs of the standalone SDC check
# =====================================================================

VIEWS_BAD ?= build/views_bad
VIEWS_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

.PHONY: views-bad

# $(call views_must_fail,FOLDER,MESSAGE): the check of FOLDER must end
# non-zero and print MESSAGE, so that a crash does not count as the
# expected failure.
define views_must_fail
	@if ( $(call standalone_sdc,$(VIEWS_BAD)/$(1)) ) > $(VIEWS_BAD)/$(1).log 2>&1; then \
	  echo "views-bad: $(1) passed a bad input"; exit 1; \
	elif grep -q '$(2)' $(VIEWS_BAD)/$(1).log; then \
	  echo "views-bad: $(1) failed as it should: $$(grep -m1 '$(2)' $(VIEWS_BAD)/$(1).log)"; \
	  sed -n 1p $(VIEWS_BAD)/$(1).log | cut -c1-120; \
	else \
	  tail -5 $(VIEWS_BAD)/$(1).log; echo "views-bad: $(1) failed for another reason"; exit 1; \
	fi
endef

# ---------------------------------------------------------------------
# Bad inputs
# ---------------------------------------------------------------------

# The mode SDC as committed sources the sign-off helpers. The other two
# name a library by its file, once by an absolute path and once from the
# parent folder. An empty folder has nothing to check.
views-bad:
	@rm -rf $(VIEWS_BAD) && mkdir -p $(VIEWS_BAD)/sourced $(VIEWS_BAD)/absolute $(VIEWS_BAD)/parent $(VIEWS_BAD)/empty
	@cp constraints/func.sdc $(VIEWS_BAD)/sourced/wmp_func.sdc
	@{ echo 'create_clock -name clk -period 1000 [get_ports {clk}]'; \
	   echo 'set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -library $(VIEWS_LIB) [get_ports {cmd_valid}]'; } \
	  > $(VIEWS_BAD)/absolute/wmp_func.sdc
	@{ echo 'create_clock -name clk -period 1000 [get_ports {clk}]'; \
	   echo 'set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -library ../lib/$(notdir $(VIEWS_LIB)) [get_ports {cmd_valid}]'; } \
	  > $(VIEWS_BAD)/parent/wmp_func.sdc
	$(call views_must_fail,sourced,reads a file or names one outside)
	$(call views_must_fail,absolute,reads a file or names one outside)
	$(call views_must_fail,parent,reads a file or names one outside)
	$(call views_must_fail,empty,cannot be read)
	@echo "views-bad: PASS, the check failed on every bad input"
