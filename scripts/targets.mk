FPC_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD_DIR ?= $(FPC_ROOT)/build
PYTHON ?= python3

# AREA AND SCAN TARGETS OF RELEASE 1.1
# Cell lists of each level's synthesized and final databases, then the hold buffer, cell and
# chain targets. make area-targets-fpc_top LAYOUT_DIR=a copied flow folder reads that folder
# for the level named, and LEVEL_LAYOUT_DIR and LEVEL_TARGET_CHAINS set each level's inputs.
# The top also reads the partition's final database and chain list, for the block's SLVT share
# and the longest chain on its 20 scan ports.
TARGETS_DIR ?= $(BUILD_DIR)/targets
TARGETS_THREADS ?= 2
fpc_port_LAYOUT_DIR ?= $(BUILD_DIR)/fpc_port
fpc_top_LAYOUT_DIR ?= $(BUILD_DIR)/fpc_top

target_layout = $(or $(LAYOUT_DIR),$($(1)_LAYOUT_DIR))
target_results = $(2)/results/asap7/$(1)/base
fpc_port_TARGET_CHAINS ?= $(call target_results,fpc_port,$(call target_layout,fpc_port))/scan_chains.txt
fpc_top_TARGET_CHAINS ?= $(call target_results,fpc_top,$(call target_layout,fpc_top))/scan_chains_top.txt
PORT_TARGET_CHAINS ?= $(call target_results,fpc_port,$(fpc_port_LAYOUT_DIR))/scan_chains.txt

# $(1) database, $(2) cell list
cell_list = test -s $(1) || { echo "FAIL area targets: no database $(1)"; exit 1; }; \
  $(call tool_cell_list,$(1),$(2),$(TARGETS_THREADS)) \
    || { echo "FAIL area targets: no cell list from $(1) (log $(basename $(2)).log)"; exit 1; }

# $(1) level, $(2) extra arguments. The report is kept beside the lists.
area_report = $(PYTHON) $(FPC_ROOT)/scripts/area_targets.py $(1) \
  --synth $(TARGETS_DIR)/$(1)/1_synth.tsv --final $(TARGETS_DIR)/$(1)/6_final.tsv \
  --chains $($(1)_TARGET_CHAINS) $(2) > $(TARGETS_DIR)/$(1)/area_targets.txt; \
  status=$$?; cat $(TARGETS_DIR)/$(1)/area_targets.txt; exit $$status

.PHONY: area-targets area-targets-fpc_port area-targets-fpc_top area-targets-self-test

# Both levels run, and the target fails afterwards if either missed.
area-targets:
	@test -z "$(LAYOUT_DIR)" || { echo "FAIL area targets: LAYOUT_DIR names one level; give fpc_port_LAYOUT_DIR and fpc_top_LAYOUT_DIR"; exit 1; }
	@status=0; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) area-targets-fpc_port || status=1; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) area-targets-fpc_top || status=1; \
	exit $$status

area-targets-fpc_port:
	@rm -rf $(TARGETS_DIR)/fpc_port && mkdir -p $(TARGETS_DIR)/fpc_port
	@$(call cell_list,$(call target_results,fpc_port,$(call target_layout,fpc_port))/1_synth.odb,$(TARGETS_DIR)/fpc_port/1_synth.tsv)
	@$(call cell_list,$(call target_results,fpc_port,$(call target_layout,fpc_port))/6_final.odb,$(TARGETS_DIR)/fpc_port/6_final.tsv)
	@$(call area_report,fpc_port,)

area-targets-fpc_top:
	@rm -rf $(TARGETS_DIR)/fpc_top && mkdir -p $(TARGETS_DIR)/fpc_top
	@$(call cell_list,$(call target_results,fpc_top,$(call target_layout,fpc_top))/1_synth.odb,$(TARGETS_DIR)/fpc_top/1_synth.tsv)
	@$(call cell_list,$(call target_results,fpc_top,$(call target_layout,fpc_top))/6_final.odb,$(TARGETS_DIR)/fpc_top/6_final.tsv)
	@$(call cell_list,$(call target_results,fpc_port,$(fpc_port_LAYOUT_DIR))/6_final.odb,$(TARGETS_DIR)/fpc_top/partition_6_final.tsv)
	@$(call area_report,fpc_top,--partition-final $(TARGETS_DIR)/fpc_top/partition_6_final.tsv --partition-chains $(PORT_TARGET_CHAINS))

# Both target scripts on made-up inputs, each of which must pass or fail as it expects
area-targets-self-test:
	$(PYTHON) $(FPC_ROOT)/scripts/area_targets.py --self-test
	$(PYTHON) $(FPC_ROOT)/scripts/check_floorplan.py --self-test
