LAYPNR ?= /usr/local/bin/laypnr
POPPY ?= poppy

define check_tool_rules
# LAYOUT VIEWS: DEF and netlist of the level's newest database
$(CHECKS_DIR)/$(1)/layout.def: $$($(1)_CHECK_DB)
	@mkdir -p $(CHECKS_DIR)/$(1)
	@test -s '$$($(1)_CHECK_DB)' || { echo "CHECK FAIL $(1): no placed, clock-tree or routed database"; exit 1; }
	cp $$($(1)_CHECK_DB) $(CHECKS_DIR)/$(1)/layout.odb
	FPC_DB=$(CHECKS_DIR)/$(1)/layout.odb FPC_DEF=$(CHECKS_DIR)/$(1)/layout.def \
	  FPC_NETLIST=$(CHECKS_DIR)/$(1)/layout.v \
	  $(LAYPNR) -exit -no_init -threads $(CHECK_THREADS) $(FPC_ROOT)/scripts/layout_views.tcl \
	  > $(CHECKS_DIR)/$(1)/layout_views.log 2>&1
	test -s $(CHECKS_DIR)/$(1)/layout.v

$(CHECKS_DIR)/$(1)/layout.v: $(CHECKS_DIR)/$(1)/layout.def

# SCAN SHIFT in the simulator, four-state, without timing
.PHONY: scan-$(1)
scan-$(1): $$(SCAN_NETLIST_$(1)) $(CHECKS_DIR)/cells.v $$(SCAN_LENGTHS_$(1))
	@status=0; \
	$(POPPY) sim --timescale 1ns/1ps -nospecify --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) \
	  --cache $(CHECKS_DIR)/$(1)/scan_cache $$(SCAN_DEFINES_$(1)) \
	  -v $(CHECKS_DIR)/cells.v $$(SCAN_MACRO_MODELS_$(1)) $$(SCAN_NETLIST_$(1)) $(FPC_ROOT)/scripts/scan_shift_tb.sv \
	  --top scan_shift_tb --seed 1 $$$$(cat $$(SCAN_LENGTHS_$(1))) \
	  > $(CHECKS_DIR)/$(1)/scan_shift.log 2>&1 || status=$$$$?; \
	grep -E '^(SCAN|FIGURE)|rror' $(CHECKS_DIR)/$(1)/scan_shift.log | head -40; \
	if [ $$$$status -ne 0 ] || [ "$$$$(grep -c '^SCAN PASS' $(CHECKS_DIR)/$(1)/scan_shift.log)" -ne 1 ]; then \
	  echo "SCAN FAIL $(1) (exit $$$$status, log $(CHECKS_DIR)/$(1)/scan_shift.log)"; exit 1; \
	fi
endef

$(foreach level,$(CHECK_LEVELS),$(eval $(call check_tool_rules,$(level))))
