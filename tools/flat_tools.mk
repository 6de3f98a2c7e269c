# FLAT TIMING SESSIONS in the router's timer, which reads the flat netlist in seconds
# $(1) flat or view, $(2) mode, $(3) corner. A failing session leaves its log for flat-timing.
define flat_session
$(FLAT_DIR)/$(1)_$(2)_$(3).log: $(foreach vt,LVT RVT SLVT,$(call FLAT_SEQ,$(3),$(vt))) \
  $(if $(filter flat,$(1)),$(FLAT_DIR)/view_$(2)_$(3).log) flat-timing-always
	@mkdir -p $(FLAT_DIR)
	@rm -f $(FLAT_DIR)/$(1)_$(2)_$(3).csv
	@echo "flat timing: $(1) $(2) $(3)"
	@$(call flat_env,$(1),$(2),$(3)) \
	  $(LAYPNR) -exit -no_init -threads $(FLAT_THREADS) $(FPC_ROOT)/scripts/flat_timing.tcl > $$@ 2>&1 || true
endef

.PHONY: flat-timing-always
flat-timing-always:

$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(foreach run,view flat,\
  $(eval $(call flat_session,$(run),$(mode),$(corner))))))
