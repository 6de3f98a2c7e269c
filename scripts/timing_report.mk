# TIMING BY MODE AND CORNER
# The partition views for the top are taken from the build folder that holds the top's run.
TIMING_DIR ?= $(BUILD_DIR)/timing
TIMING_LEVELS ?= fpc_port fpc_top
TIMING_MODES ?= func100 func50 shift
TIMING_CORNERS ?= SS TT FF
TIMING_THREADS ?= 1
TIMING_fpc_port_RUN ?= $(BUILD_DIR)/signoff/fpc_port
TIMING_fpc_top_RUN ?= $(BUILD_DIR)/signoff/fpc_top
TIMING_PORT_VIEWS ?= $(abspath $(TIMING_fpc_top_RUN)/../../fpc_port/views)
TIMING_VIEWS_RECORDED_AS ?= build/fpc_port/views
TIMING_RST ?= $(FPC_ROOT)/runs/timing_modes.rst

timing_role = $(if $(filter SS,$(1)),slow,$(if $(filter FF,$(1)),fast,typical))

# The flat timing Liberty set, with the clock gate's fall arc freed, as sign-off loads it.
# The partition has no 256x64 SRAM, and the top adds the partition view of the corner.
timing_libs = $(if $(filter fpc_port,$(1)),$(filter-out %/fakeram_256x64.lib,$(call flat_libs,$(2))), \
  $(call flat_libs,$(2)) $(TIMING_PORT_VIEWS)/fpc_port_$(call timing_role,$(2)).lib)

timing_lefs = $(if $(filter fpc_port,$(1)),$(CHECK_LEFS_fpc_port),$(filter-out %/fpc_port.lef,$(CHECK_LEFS_fpc_top)) $(TIMING_PORT_VIEWS)/fpc_port.lef)

# $(1) level, $(2) mode, $(3) corner
timing_env = FPC_LEVEL=$(1) FPC_MODE=$(2) FPC_CORNER=$(3) FPC_LIBS='$(strip $(call timing_libs,$(1),$(3)))' \
  FPC_LEFS='$(strip $(call timing_lefs,$(1)))' \
  FPC_NETLIST=$(TIMING_$(1)_RUN)/layout/final.v FPC_SPEF=$(TIMING_$(1)_RUN)/parasitics/$(3).spef \
  FPC_SDC=$(FPC_ROOT)/constraints/$(1)_$(2).sdc \
  FPC_CSV=$(TIMING_DIR)/$(1)_$(2)_$(3).csv FPC_PATHS=$(TIMING_DIR)/$(1)_$(2)_$(3).paths

TIMING_SESSIONS = $(foreach level,$(TIMING_LEVELS),$(foreach mode,$(TIMING_MODES),\
  $(foreach corner,$(TIMING_CORNERS),$(level)_$(mode)_$(corner))))

# GROUPS EVERY SESSION MUST REPORT
# Named by capture clock. Paths under set_max_delay fall in OpenSTA's group "path delay",
# written here with an underscore for the space, and so do the recovery checks of the reset
# synchronisers, which every mode bounds that way. A group "asynchronous" is listed where the
# timer reports one, and is not required. In the
# partition the mux select synchronisers keep both receive clocks in every mode. At the top
# the idle receive clock pins are held, and in shift every register runs on scan_clk.
TIMING_GROUPS_fpc_port_func100_setup ?= core_clk path_delay rx_hi rx_lo
TIMING_GROUPS_fpc_port_func100_hold ?= core_clk rx_hi rx_lo
TIMING_GROUPS_fpc_port_func50_setup ?= core_clk path_delay rx_hi rx_lo
TIMING_GROUPS_fpc_port_func50_hold ?= core_clk rx_hi rx_lo
TIMING_GROUPS_fpc_port_shift_setup ?= core_clk path_delay rx_hi rx_lo scan_clk
TIMING_GROUPS_fpc_port_shift_hold ?= core_clk rx_hi rx_lo scan_clk
TIMING_GROUPS_fpc_top_func100_setup ?= core_clk path_delay pclk $(addprefix rx_hi_,0 1 2 3 4 5 6 7)
TIMING_GROUPS_fpc_top_func100_hold ?= core_clk pclk $(addprefix rx_hi_,0 1 2 3 4 5 6 7)
TIMING_GROUPS_fpc_top_func50_setup ?= core_clk path_delay pclk $(addprefix rx_lo_,0 1 2 3 4 5 6 7)
TIMING_GROUPS_fpc_top_func50_hold ?= core_clk pclk $(addprefix rx_lo_,0 1 2 3 4 5 6 7)
TIMING_GROUPS_fpc_top_shift_setup ?= path_delay scan_clk
TIMING_GROUPS_fpc_top_shift_hold ?= scan_clk

# $(1) level, $(2) mode, $(3) corner, $(4) check
timing_rows = $(if $(TIMING_GROUPS_$(1)_$(2)_$(4)),,echo "TIMING FAIL $(1) $(2): no $(4) groups are listed"; failed=1;) \
  found=$$(awk -F, -v check=$(4) 'NR > 1 && $$4 == check { gsub(/ /, "_", $$5); print $$5 }' \
    $(TIMING_DIR)/$(1)_$(2)_$(3).csv 2>/dev/null); \
  for group in $(TIMING_GROUPS_$(1)_$(2)_$(4)); do \
    echo "$$found" | grep -qx "$$group" || { echo "TIMING FAIL $(1) $(2) $(3): no $(4) row for $$group"; failed=1; }; \
  done;

# SUMMARY
# Every session runs first. The target then fails on a session without its closing line, an
# empty or missing CSV or path file, or a required group missing from a mode and corner.
.PHONY: timing-report
timing-report: $(addprefix $(TIMING_DIR)/,$(addsuffix .log,$(TIMING_SESSIONS)))
	@failed=0; \
	for session in $(TIMING_SESSIONS); do \
	  log=$(TIMING_DIR)/$$session.log; \
	  if ! grep -q '^TIMING DONE' $$log || ! grep -qx 'TIMING EXIT 0' $$log; then \
	    echo "TIMING FAIL $$session: the session failed (log $$log)"; grep '^TIMING FAIL' $$log; failed=1; \
	  fi; \
	  for file in csv paths; do \
	    test -s $(TIMING_DIR)/$$session.$$file || { echo "TIMING FAIL $$session: no $$file file"; failed=1; }; \
	  done; \
	done; \
	$(foreach level,$(TIMING_LEVELS),$(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),\
	  $(foreach check,setup hold,$(call timing_rows,$(level),$(mode),$(corner),$(check)))))) \
	if [ $$failed -ne 0 ]; then exit 1; fi
	@{ echo "level,mode,corner,check,group,worst_ps,tns_ps,violations,endpoints"; \
	  for session in $(TIMING_SESSIONS); do tail -n +2 $(TIMING_DIR)/$$session.csv; done; } > $(TIMING_DIR)/timing_modes.csv
	$(PYTHON) $(FPC_ROOT)/scripts/timing_tables.py --out $(TIMING_RST) \
	  --run fpc_port=$(TIMING_fpc_port_RUN) --run fpc_top=$(TIMING_fpc_top_RUN) --views $(TIMING_PORT_VIEWS) \
	  --views-recorded-as $(TIMING_VIEWS_RECORDED_AS) $(TIMING_DIR)/timing_modes.csv $(addprefix $(TIMING_DIR)/,$(addsuffix .paths,$(TIMING_SESSIONS)))

# TIMING SESSIONS in OpenROAD, one per level, mode and corner
# OpenROAD is the timer that sign-off runs. The budget helper that the SDC sources picks the
# reference register of the port budgets in its own way under the layout tool, which moved the
# top's port-referenced setup by up to 2 ps against sign-off's figures (bd4f259 run). A failing
# session leaves its log, which ends with the exit status, for timing-report.
define timing_session
$(TIMING_DIR)/$(1)_$(2)_$(3).log: $(foreach vt,LVT RVT SLVT,$(call FLAT_SEQ,$(3),$(vt))) timing-report-always
	@mkdir -p $(TIMING_DIR)
	@rm -f $(TIMING_DIR)/$(1)_$(2)_$(3).csv $(TIMING_DIR)/$(1)_$(2)_$(3).paths
	@echo "timing report: $(1) $(2) $(3)"
	@$(call timing_env,$(1),$(2),$(3)) \
	  $(OPENROAD) -exit -no_init -threads $(TIMING_THREADS) $(FPC_ROOT)/scripts/mode_timing.tcl > $$@ 2>&1; \
	  echo "TIMING EXIT $$$$?" >> $$@
endef

.PHONY: timing-report-always
timing-report-always:

$(foreach level,$(TIMING_LEVELS),$(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),\
  $(eval $(call timing_session,$(level),$(mode),$(corner))))))
