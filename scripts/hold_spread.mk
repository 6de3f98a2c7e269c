# HOLD SLACK SPREAD BETWEEN THE FLOW AND SIGN-OFF
# The build folder is only read. Output goes under HOLD_SPREAD_DIR, besides one log a flow
# session in the level's flow logs.
HOLD_SPREAD_DIR ?= $(BUILD_DIR)/hold_spread
HOLD_SPREAD_JOBS ?= 4
HOLD_SPREAD_THREADS ?= 1
HOLD_SPREAD_LEVELS ?= fpc_port fpc_top
HOLD_SPREAD_MODES ?= func100 func50 shift
HOLD_SPREAD_CORNERS ?= SS FF TT
HOLD_SPREAD_STAGES ?= 5_1_grt 6_final
# The mode constraints that the sign-off run read, which are this checkout's unless named
HOLD_SPREAD_SDC_DIR ?= $(FPC_ROOT)/constraints
HOLD_SPREAD_WINDOW_PS ?= 40
# Hold inside a block reads up to 6 ps worse in flat timing than alone, and the top's boundary
# inputs lost up to 4.5 ps at FF between its view and flat timing in release 1.0.
HOLD_SPREAD_GUARD ?= fpc_port=6 fpc_top=6
HOLD_SPREAD_RUN_NAME ?= $(BUILD_DIR)

HOLD_SPREAD_SIGNOFF = $(foreach level,$(HOLD_SPREAD_LEVELS),$(foreach mode,$(HOLD_SPREAD_MODES),\
  $(foreach corner,$(HOLD_SPREAD_CORNERS),signoff_$(level)_$(mode)_$(corner))))
HOLD_SPREAD_FLOW = $(foreach level,$(HOLD_SPREAD_LEVELS),$(foreach stage,$(HOLD_SPREAD_STAGES),flow_$(level)_$(stage)))
HOLD_SPREAD_SESSIONS = $(HOLD_SPREAD_FLOW) $(HOLD_SPREAD_SIGNOFF)

# SIGN-OFF SESSIONS in OpenROAD, one per level, mode and corner
# The netlist, parasitics and Liberty are those of the timing tables (timing_report.mk).
# $(1) level, $(2) mode, $(3) corner
define hold_spread_signoff
$(HOLD_SPREAD_DIR)/signoff_$(1)_$(2)_$(3).log: $(foreach vt,LVT RVT SLVT,$(call FLAT_SEQ,$(3),$(vt))) hold-spread-always
	@mkdir -p $(HOLD_SPREAD_DIR)
	@echo "hold spread: sign-off $(1) $(2) $(3)"
	@FPC_LEVEL=$(1) FPC_MODE=$(2) FPC_CORNER=$(3) FPC_LIBS='$(strip $(call timing_libs,$(1),$(3)))' \
	  FPC_LEFS='$(strip $(call timing_lefs,$(1)))' \
	  FPC_NETLIST=$(TIMING_$(1)_RUN)/layout/final.v FPC_SPEF=$(TIMING_$(1)_RUN)/parasitics/$(3).spef \
	  FPC_SDC=$(HOLD_SPREAD_SDC_DIR)/$(1)_$(2).sdc FPC_HOLD_OUT=$(HOLD_SPREAD_DIR)/signoff_$(1)_$(2)_$(3).tsv \
	  $(OPENROAD) -exit -no_init -threads $(HOLD_SPREAD_THREADS) $(FPC_ROOT)/scripts/hold_spread_signoff.tcl > $$@ 2>&1; \
	  echo "HOLD SPREAD EXIT $$$$?" >> $$@
endef

# FLOW SESSIONS on a saved stage, with the flow's libraries, both corners and hooks
# The stock run target hides the session's exit status behind its log, so the log and the
# table's closing line are judged afterwards.
# $(1) level, $(2) stage
define hold_spread_flow
$(HOLD_SPREAD_DIR)/flow_$(1)_$(2).log: hold-spread-always
	@mkdir -p $(HOLD_SPREAD_DIR)
	@echo "hold spread: flow $(1) $(2)"
	@FPC_HOLD_STAGE=$(2) FPC_HOLD_OUT=$(HOLD_SPREAD_DIR)/flow_$(1)_$(2).tsv \
	  $(call flow_make,$(1)) NUM_CORES=$(HOLD_SPREAD_THREADS) run \
	  RUN_SCRIPT=$(FPC_ROOT)/scripts/hold_spread_flow.tcl RUN_LOG_NAME_STEM=hold_spread_$(2) > $$@ 2>&1; \
	  echo "HOLD SPREAD EXIT $$$$?" >> $$@
endef

.PHONY: hold-spread-always
hold-spread-always:

$(foreach level,$(HOLD_SPREAD_LEVELS),$(foreach mode,$(HOLD_SPREAD_MODES),$(foreach corner,$(HOLD_SPREAD_CORNERS),\
  $(eval $(call hold_spread_signoff,$(level),$(mode),$(corner))))))
$(foreach level,$(HOLD_SPREAD_LEVELS),$(foreach stage,$(HOLD_SPREAD_STAGES),\
  $(eval $(call hold_spread_flow,$(level),$(stage)))))

# TABLES
# Every session runs first, at most HOLD_SPREAD_JOBS at once. The target fails on a session
# without its closing line, and the join fails on a missing or unparsed table.
.PHONY: hold-spread hold-spread-sessions
hold-spread-sessions: $(addprefix $(HOLD_SPREAD_DIR)/,$(addsuffix .log,$(HOLD_SPREAD_SESSIONS)))

hold-spread:
	@rm -f $(HOLD_SPREAD_DIR)/*.tsv $(HOLD_SPREAD_DIR)/*.log $(HOLD_SPREAD_DIR)/tables.txt
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(HOLD_SPREAD_JOBS) hold-spread-sessions
	@failed=0; \
	for session in $(HOLD_SPREAD_SESSIONS); do \
	  log=$(HOLD_SPREAD_DIR)/$$session.log; \
	  if ! grep -q '^HOLD SPREAD DONE' $$log || ! grep -qx 'HOLD SPREAD EXIT 0' $$log; then \
	    echo "HOLD SPREAD FAIL $$session: the session failed (log $$log)"; grep '^HOLD SPREAD FAIL' $$log; failed=1; \
	  fi; \
	done; \
	if [ $$failed -ne 0 ]; then exit 1; fi
	$(PYTHON) $(FPC_ROOT)/scripts/hold_spread.py --dir $(HOLD_SPREAD_DIR) --levels '$(HOLD_SPREAD_LEVELS)' \
	  --modes '$(HOLD_SPREAD_MODES)' --corners '$(HOLD_SPREAD_CORNERS)' --stages '$(HOLD_SPREAD_STAGES)' \
	  --window $(HOLD_SPREAD_WINDOW_PS) $(addprefix --guard ,$(HOLD_SPREAD_GUARD)) --run '$(HOLD_SPREAD_RUN_NAME)' \
	  > $(HOLD_SPREAD_DIR)/tables.txt; status=$$?; cat $(HOLD_SPREAD_DIR)/tables.txt; exit $$status

# The join's own check on good and damaged tables
.PHONY: hold-spread-self-test
hold-spread-self-test:
	$(PYTHON) $(FPC_ROOT)/scripts/hold_spread.py --self-test
