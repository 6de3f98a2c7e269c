# RELEASE 1.3 ECO: patched sources, and synthesis of the patched RTL as the frozen flow does it
# The patches in eco/ are applied to a copy of rtl/ and tb/ under the build folder, so that
# rtl/ and tb/ stay release 1.2's and the lock holds for the frozen configurations.
ECO_SRC = $(BUILD_DIR)/eco/src
ECO_PATCHES = $(sort $(wildcard $(FPC_ROOT)/eco/*.patch))

.PHONY: eco-sources
eco-sources:
	@mkdir -p $(BUILD_DIR)/eco
	$(call hashed_stage,eco,sources,$(ECO_PATCHES) $(sort $(wildcard $(FPC_ROOT)/rtl/*.sv $(FPC_ROOT)/rtl/*/*.sv $(FPC_ROOT)/tb/*)),\
	  rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp -r $(FPC_ROOT)/rtl $(FPC_ROOT)/tb $(ECO_SRC)/ && \
	  for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; done && \
	  test -z "$$(find $(ECO_SRC) -name '*.rej' -o -name '*.orig')")

ECO_PORT_VERILOG = $(ECO_SRC)/rtl/fpc_pkg.sv $(sort $(wildcard $(FPC_ROOT)/rtl/common/*.sv)) \
  $(sort $(wildcard $(FPC_ROOT)/rtl/port/*.sv))
ECO_PORT_VERILOG := $(patsubst $(FPC_ROOT)/rtl/%,$(ECO_SRC)/rtl/%,$(ECO_PORT_VERILOG))
ECO_PORT_SYNTH = $(BUILD_DIR)/fpc_port_eco/synth

.PHONY: fpc_port_eco-synth
fpc_port_eco-synth: eco-sources
	@mkdir -p $(ECO_PORT_SYNTH)
	$(call hashed_stage,fpc_port_eco,synth,$(ECO_PORT_VERILOG) $(call level_sdc,fpc_port) \
	  $(FPC_ROOT)/tools/synth.tcl $(FPC_ROOT)/flow/fpc_port/config.mk,\
	  cd $(ECO_PORT_SYNTH) && \
	  DESIGN_NAME=fpc_port SYNTH_OUT_DIR=$(ECO_PORT_SYNTH) NUM_CORES=$(NUM_CORES) \
	  PLATFORM_DIR='$(call flow_var,fpc_port,PLATFORM_DIR)' \
	  VERILOG_FILES='$(ECO_PORT_VERILOG)' \
	  SDC_FILE='$(call flow_var,fpc_port,SDC_FILE)' \
	  ADDITIONAL_LIBS='$(call flow_var,fpc_port,ADDITIONAL_LIBS)' \
	  DONT_USE_CELLS='$(call flow_var,fpc_port,FPC_SYNTH_DONT_USE_CELLS)' \
	  $(GATESYN) $(FPC_ROOT)/tools/synth.tcl > $(ECO_PORT_SYNTH)/synth.log 2>&1 && \
	  grep -A4 'FLOW-040' $(ECO_PORT_SYNTH)/synth.log)
