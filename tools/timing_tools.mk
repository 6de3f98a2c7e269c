# TIMING SESSIONS in the router's timer, one per level, mode and corner
# A failing session leaves its log, which ends with the exit status, for timing-report.
define timing_session
$(TIMING_DIR)/$(1)_$(2)_$(3).log: $(foreach vt,LVT RVT SLVT,$(call FLAT_SEQ,$(3),$(vt))) timing-report-always
	@mkdir -p $(TIMING_DIR)
	@rm -f $(TIMING_DIR)/$(1)_$(2)_$(3).csv $(TIMING_DIR)/$(1)_$(2)_$(3).paths
	@echo "timing report: $(1) $(2) $(3)"
	@$(call timing_env,$(1),$(2),$(3)) \
	  $(LAYPNR) -exit -no_init -threads $(TIMING_THREADS) $(FPC_ROOT)/scripts/mode_timing.tcl > $$@ 2>&1; \
	  echo "TIMING EXIT $$$$?" >> $$@
endef

.PHONY: timing-report-always
timing-report-always:

$(foreach level,$(TIMING_LEVELS),$(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),\
  $(eval $(call timing_session,$(level),$(mode),$(corner))))))
