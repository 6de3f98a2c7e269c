EQCHECK ?= eqcheck
EQCHECK_THREADS ?= 4
EQCHECK_WALL_S ?= 1200

# CLOCKS
# Every clock input is named, because the proof counts edges on these alone.
fpc_port_EQCHECK_CLOCKS = core_clk rx_hi rx_lo scan_clk
fpc_top_EQCHECK_CLOCKS = core_clk pclk scan_clk $(foreach port,0 1 2 3 4 5 6 7,rx_hi_$(port) rx_lo_$(port))

# LIBRARIES as synthesis reads them, the SRAMs and partitions last
eqcheck_libs = $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
  $(sort $(wildcard $(call flow_var,$(1),PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))) \
  $(call flow_var,$(1),ADDITIONAL_LIBS)

# EQUIVALENCE of the level's last netlist (routed, clock tree, placed or synthesized) with its RTL
define equivalence_rules
.PHONY: $(1)-equivalence
$(1)-equivalence:
	@FPC_LEVEL=$(1) FPC_LEVEL_BUILD=$(BUILD_DIR)/$(1) FPC_RESULTS=$(call flow_results,$(1)) \
	  FPC_CLOCKS='$$($(1)_EQCHECK_CLOCKS)' FPC_LIBS='$$(call eqcheck_libs,$(1))' \
	  FPC_SOURCES='$$(call flow_var,$(1),VERILOG_FILES)' \
	  FPC_THREADS=$(EQCHECK_THREADS) FPC_WALL_S=$(EQCHECK_WALL_S) \
	  GATESYN=$(GATESYN) LAYPNR=$(LAYPNR) EQCHECK=$(EQCHECK) \
	  bash $(FPC_ROOT)/tools/eqcheck/prove.sh
endef

$(foreach level,$(FPC_LEVELS),$(eval $(call equivalence_rules,$(level))))
