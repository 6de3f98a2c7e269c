# HAND-OFF SESSIONS in the layout tool
# Every file is written again on each call, whatever the dates of its inputs.
.PHONY: handoff-always
handoff-always:

# $(1) level, $(2) corner. The final database of the flow, extracted with the flow's rules.
define handoff_spef_rule
$(HANDOFF_DIR)/spef/$(1)_$(2).spef: $(1)-finish handoff-always
	@mkdir -p $$(@D)
	@rm -f $$@
	FPC_CORNER=$(2) FPC_DB=$(call flow_results,$(1))/6_final.odb FPC_SPEF=$$@ \
	  FPC_RC=$(FPC_ROOT)/flow/scripts/rc.tcl PLATFORM_DIR=$(KIT_DIR) FPC_RCX_RULES=$(KIT_DIR)/rcx_patterns.rules \
	  $(LAYPNR) -exit -no_init -threads $(HANDOFF_THREADS) $(FPC_ROOT)/scripts/handoff_spef.tcl \
	  > $(HANDOFF_DIR)/spef/$(1)_$(2).log 2>&1 || { tail -20 $(HANDOFF_DIR)/spef/$(1)_$(2).log; rm -f $$@; exit 1; }
endef

# $(1) level, $(2) mode
define handoff_sdc_rule
$(HANDOFF_DIR)/sdc/$(1)_$(2).sdc: $(1)-finish handoff-always $(if $(filter fpc_top,$(1)),fpc_port-views) $(FPC_ROOT)/constraints/$(1)_$(2).sdc \
  $(HANDOFF_DIR)/spef/$(1)_SS.spef
	@mkdir -p $$(@D)
	@rm -f $$@
	FPC_LIBS='$$(call handoff_libs,$(1))' FPC_DB=$(call flow_results,$(1))/6_final.odb \
	  FPC_SPEF=$(HANDOFF_DIR)/spef/$(1)_SS.spef \
	  FPC_SDC=$(FPC_ROOT)/constraints/$(1)_$(2).sdc FPC_OUT_SDC=$$@ \
	  $(LAYPNR) -exit -no_init -threads 1 $(FPC_ROOT)/scripts/handoff_sdc.tcl \
	  > $(HANDOFF_DIR)/sdc/$(1)_$(2).log 2>&1 || { tail -20 $(HANDOFF_DIR)/sdc/$(1)_$(2).log; rm -f $$@; exit 1; }
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_spef_rule,$(level),$(corner)))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc_rule,$(level),$(mode)))))
