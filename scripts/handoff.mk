# HAND-OFF VIEWS
# Everything that chip integration takes from the block, built from the committed files into
# one folder: the top's GDS with the partitions merged in (and the partition's own), the
# partition's abstract and its Liberty at three corners, each level's final netlist, SPEF at
# each corner, the SDC of each mode at each level and the scan chain order of each level. The
# folder is checked at the end, and the committed partition views are compared with the
# rebuilt ones by sign-off's rebuilt check.
HANDOFF_DIR ?= $(BUILD_DIR)/handoff
HANDOFF_LEVELS = fpc_port fpc_top
HANDOFF_MODES = func100 func50 shift
HANDOFF_CORNERS = SS TT FF
HANDOFF_THREADS ?= 4
HANDOFF_JOBS ?= 4

HANDOFF_COPIES = gds/fpc_top.gds gds/fpc_port.gds lef/fpc_port.lef \
  lib/fpc_port_slow.lib lib/fpc_port_typical.lib lib/fpc_port_fast.lib \
  netlist/fpc_port.v netlist/fpc_top.v scan/fpc_port_chains.txt scan/fpc_top_chains.txt
HANDOFF_SPEF = $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),spef/$(level)_$(corner).spef))
HANDOFF_SDC = $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  sdc/$(level)_$(mode)_$(corner).sdc)))
HANDOFF_FILES = $(HANDOFF_COPIES) $(HANDOFF_SPEF) $(HANDOFF_SDC)

.PHONY: handoff handoff-copies handoff-check handoff-rebuilt
handoff:
	rm -rf $(HANDOFF_DIR)
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) handoff-check handoff-rebuilt

# The layouts come from the flow's targets. A run on another build's layouts (the release 1.3
# ECO view) empties HANDOFF_LAYOUT and HANDOFF_VIEWS, so that no flow stage runs there.
HANDOFF_LAYOUT ?= fpc_port-final-def fpc_port-views fpc_top-final-def
HANDOFF_VIEWS ?= fpc_port-views

handoff-copies: $(HANDOFF_LAYOUT)
	@mkdir -p $(addprefix $(HANDOFF_DIR)/,gds lef lib netlist spef sdc scan)
	cp $(call flow_results,fpc_top)/6_final.gds $(HANDOFF_DIR)/gds/fpc_top.gds
	cp $(call flow_results,fpc_port)/6_final.gds $(HANDOFF_DIR)/gds/fpc_port.gds
	cp $(PORT_VIEWS)/fpc_port.lef $(HANDOFF_DIR)/lef/fpc_port.lef
	for corner in slow typical fast; do cp $(PORT_VIEWS)/fpc_port_$$corner.lib $(HANDOFF_DIR)/lib/ || exit 1; done
	for level in $(HANDOFF_LEVELS); do cp $(BUILD_DIR)/$$level/results/asap7/$$level/base/6_final.v $(HANDOFF_DIR)/netlist/$$level.v || exit 1; done
	cp $(fpc_port_CHAINS) $(HANDOFF_DIR)/scan/fpc_port_chains.txt
	cp $(fpc_top_CHAINS) $(HANDOFF_DIR)/scan/fpc_top_chains.txt

# Each file is removed before it is written, so that a failed session leaves nothing behind.
handoff-check: handoff-copies $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_SPEF) $(HANDOFF_SDC))
	$(PYTHON) $(FPC_ROOT)/scripts/check_handoff.py --self-test
	$(PYTHON) $(FPC_ROOT)/scripts/check_handoff.py $(HANDOFF_DIR) $(HANDOFF_FILES)

HANDOFF_CONFIG ?= signoff/fpc_port.toml

handoff-rebuilt: $(HANDOFF_VIEWS)
	@mkdir -p $(BUILD_DIR)/signoff
	$(SIGNOFF) run $(HANDOFF_CONFIG) --only rebuilt -v --out $(BUILD_DIR)/signoff/handoff_rebuilt

# SESSIONS IN OPENROAD
# The SPEF and SDC are written by OpenROAD, the timer and extractor that sign-off runs, from
# each level's final DEF. The layout tool's extraction gave the top 166.6 pF of wire against
# sign-off's 151.9 pF, and its copy of the budget helper picks other reference registers (Tools,
# Timing tables). Every file is written again on each call, whatever the dates of its inputs.
.PHONY: handoff-always
handoff-always:

handoff_lefs = $(if $(filter fpc_port,$(1)),$(CHECK_LEFS_fpc_port),$(CHECK_LEFS_fpc_top))


# SPEF: the kit has one set of extraction rules, so one extraction of a level is written under
# the name of each corner.
define handoff_spef_rule
$(HANDOFF_DIR)/spef/$(1)_SS.spef: $(filter $(1)-final-def $(if $(filter fpc_top,$(1)),fpc_port-views),$(HANDOFF_LAYOUT)) handoff-always
	@mkdir -p $$(@D)
	@rm -f $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/spef/$(1)_$(corner).spef)
	FPC_LIBS='$$(call check_libs,$(1),SS,slow)' FPC_LEFS='$$(call handoff_lefs,$(1))' FPC_DEF=$(BUILD_DIR)/$(1)/final.def FPC_SPEF=$$@ \
	  FPC_RC=$(FPC_ROOT)/flow/scripts/rc.tcl PLATFORM_DIR=$(KIT_DIR) FPC_RCX_RULES=$(KIT_DIR)/rcx_patterns.rules \
	  $(OPENROAD) -exit -no_init -threads $(HANDOFF_THREADS) $(FPC_ROOT)/scripts/handoff_spef.tcl \
	  > $(HANDOFF_DIR)/spef/$(1).log 2>&1 || { tail -20 $(HANDOFF_DIR)/spef/$(1).log; rm -f $$@; exit 1; }
	test -s $$@
	for corner in $(filter-out SS,$(HANDOFF_CORNERS)); do cp $$@ $(HANDOFF_DIR)/spef/$(1)_$$$$corner.spef || exit 1; done

$(foreach corner,$(filter-out SS,$(HANDOFF_CORNERS)),$(HANDOFF_DIR)/spef/$(1)_$(corner).spef): $(HANDOFF_DIR)/spef/$(1)_SS.spef
endef

# SDC: $(1) level, $(2) mode, $(3) corner. Sign-off takes each budget's reference register at
# every corner, so each mode has a file for each corner. The sessions read the Liberty set of the
# timing tables, whose clock gates pass the scan clock with the test enable held at 1; with the
# kit's own, shift found no register behind a gate and wrote its budgets without a reference.
define handoff_sdc_rule
$(HANDOFF_DIR)/sdc/$(1)_$(2)_$(3).sdc: $(HANDOFF_DIR)/spef/$(1)_$(3).spef $(FPC_ROOT)/constraints/$(1)_$(2).sdc \
  $(foreach vt,LVT RVT SLVT,$(call FLAT_SEQ,$(3),$(vt))) handoff-always
	@mkdir -p $$(@D)
	@rm -f $$@
	FPC_LIBS='$$(strip $$(call timing_libs,$(1),$(3)))' FPC_LEFS='$$(call handoff_lefs,$(1))' FPC_DEF=$(BUILD_DIR)/$(1)/final.def \
	  FPC_SPEF=$(HANDOFF_DIR)/spef/$(1)_$(3).spef FPC_SDC=$(FPC_ROOT)/constraints/$(1)_$(2).sdc FPC_OUT_SDC=$$@ \
	  $(OPENROAD) -exit -no_init -threads 1 $(FPC_ROOT)/scripts/handoff_sdc.tcl \
	  > $(HANDOFF_DIR)/sdc/$(1)_$(2)_$(3).log 2>&1 || { tail -20 $(HANDOFF_DIR)/sdc/$(1)_$(2)_$(3).log; rm -f $$@; exit 1; }
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_spef_rule,$(level))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_sdc_rule,$(level),$(mode),$(corner))))))

# HAND-OFF TIMING
# The hand-off's own netlists, SPEF and SDC, timed as the timing tables are, must give sign-off's
# worst setup and hold in every mode and corner within 1 ps. This shows that the expanded SDC and
# the SPEF stand in for the committed mode files and sign-off's extraction.
HANDOFF_TIMING_DIR ?= $(BUILD_DIR)/handoff_timing
HANDOFF_TIMING_SESSIONS = $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
  $(foreach corner,$(HANDOFF_CORNERS),$(level)_$(mode)_$(corner))))

define handoff_timing_session
$(HANDOFF_TIMING_DIR)/$(1)_$(2)_$(3).log: $(foreach vt,LVT RVT SLVT,$(call FLAT_SEQ,$(3),$(vt))) handoff-always
	@mkdir -p $(HANDOFF_TIMING_DIR)
	@rm -f $(HANDOFF_TIMING_DIR)/$(1)_$(2)_$(3).csv $(HANDOFF_TIMING_DIR)/$(1)_$(2)_$(3).paths
	@echo "hand-off timing: $(1) $(2) $(3)"
	@FPC_LEVEL=$(1) FPC_MODE=$(2) FPC_CORNER=$(3) FPC_LIBS='$(strip $(call timing_libs,$(1),$(3)))' \
	  FPC_LEFS='$(strip $(call timing_lefs,$(1)))' \
	  FPC_NETLIST=$(HANDOFF_DIR)/netlist/$(1).v FPC_SPEF=$(HANDOFF_DIR)/spef/$(1)_$(3).spef \
	  FPC_SDC=$(HANDOFF_DIR)/sdc/$(1)_$(2)_$(3).sdc \
	  FPC_CSV=$(HANDOFF_TIMING_DIR)/$(1)_$(2)_$(3).csv FPC_PATHS=$(HANDOFF_TIMING_DIR)/$(1)_$(2)_$(3).paths \
	  $(OPENROAD) -exit -no_init -threads 1 $(FPC_ROOT)/scripts/mode_timing.tcl > $$@ 2>&1; \
	  echo "TIMING EXIT $$$$?" >> $$@
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_timing_session,$(level),$(mode),$(corner))))))

.PHONY: handoff-timing
handoff-timing: $(addprefix $(HANDOFF_TIMING_DIR)/,$(addsuffix .log,$(HANDOFF_TIMING_SESSIONS)))
	$(PYTHON) $(FPC_ROOT)/scripts/handoff_timing.py --run fpc_port=$(TIMING_fpc_port_RUN) \
	  --run fpc_top=$(TIMING_fpc_top_RUN) $(HANDOFF_TIMING_DIR)
