# HAND-OFF VIEWS
# Everything that chip integration takes from the block, built from the committed files into
# one folder: the top's GDS with the partitions merged in (and the partition's own), the
# partition's abstract and its Liberty at three corners, each level's final netlist, SPEF at
# each corner, the SDC of each mode at each level and the scan chain order of each level. The folder is checked at the end, and the
# committed partition views are compared with the rebuilt ones by sign-off's rebuilt check.
HANDOFF_DIR ?= $(BUILD_DIR)/handoff
HANDOFF_LEVELS = fpc_port fpc_top
HANDOFF_MODES = func100 func50 shift
HANDOFF_CORNERS = SS TT FF
HANDOFF_THREADS ?= 4

HANDOFF_COPIES = gds/fpc_top.gds gds/fpc_port.gds lef/fpc_port.lef \
  lib/fpc_port_slow.lib lib/fpc_port_typical.lib lib/fpc_port_fast.lib \
  netlist/fpc_port.v netlist/fpc_top.v scan/fpc_port_chains.txt scan/fpc_top_chains.txt
HANDOFF_SPEF = $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),spef/$(level)_$(corner).spef))
HANDOFF_SDC = $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),sdc/$(level)_$(mode).sdc))
HANDOFF_FILES = $(HANDOFF_COPIES) $(HANDOFF_SPEF) $(HANDOFF_SDC)

.PHONY: handoff handoff-copies handoff-check handoff-rebuilt
handoff: handoff-check handoff-rebuilt

handoff-copies: fpc_port-final-def fpc_port-views fpc_top-final-def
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

handoff-rebuilt: fpc_port-views
	@mkdir -p $(BUILD_DIR)/signoff
	$(SIGNOFF) run signoff/fpc_port.toml --only rebuilt -v --out $(BUILD_DIR)/signoff/handoff_rebuilt

# LIBERTY FOR THE SDC SESSIONS
# The slow corner's cells and views, so that every pin that the mode files name resolves.
handoff_libs = $(call check_libs,$(1),SS,slow)

include $(FPC_ROOT)/tools/handoff_tools.mk
