FPC_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD_DIR ?= $(FPC_ROOT)/build
PYTHON ?= python3

# SRAM CLOCK GATES OF RELEASE 1.2
# Reads the sign-off runs of both levels and this checkout's limits. SRAM_GATES_BEFORE names the
# partition and top runs of an earlier release, for a before-and-after table.
SRAM_GATES_DIR ?= $(BUILD_DIR)/sram_gates
SRAM_GATES_PORT_RUN ?= $(BUILD_DIR)/signoff/fpc_port
SRAM_GATES_TOP_RUN ?= $(BUILD_DIR)/signoff/fpc_top
SRAM_GATES_CONFIGS ?= fpc_port fpc_top
SRAM_GATES_LABEL ?= this build
SRAM_GATES_BEFORE ?=
SRAM_GATES_BEFORE_LABEL ?= before

.PHONY: sram-gates sram-gates-self-test

# The tables are kept beside the copies of the self-test.
sram-gates:
	@mkdir -p $(SRAM_GATES_DIR)
	@$(PYTHON) $(FPC_ROOT)/scripts/sram_gates.py --port $(SRAM_GATES_PORT_RUN) --top $(SRAM_GATES_TOP_RUN) \
	  --config $(FPC_ROOT) --configs $(SRAM_GATES_CONFIGS) --label '$(SRAM_GATES_LABEL)' \
	  $(if $(strip $(SRAM_GATES_BEFORE)),--before $(SRAM_GATES_BEFORE) --before-label '$(SRAM_GATES_BEFORE_LABEL)') \
	  > $(SRAM_GATES_DIR)/sram_gates.rst; \
	status=$$?; cat $(SRAM_GATES_DIR)/sram_gates.rst; exit $$status

# Made-up runs, each broken in one way, then the runs above with every gate opened in every cycle
# (or, if they have no gate, the runs as they are)
sram-gates-self-test:
	@mkdir -p $(SRAM_GATES_DIR)
	$(PYTHON) $(FPC_ROOT)/scripts/sram_gates.py --self-test --port $(SRAM_GATES_PORT_RUN) --top $(SRAM_GATES_TOP_RUN) \
	  --config $(FPC_ROOT) --configs $(SRAM_GATES_CONFIGS) --work $(SRAM_GATES_DIR)
