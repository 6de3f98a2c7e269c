FPC_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD_DIR ?= $(FPC_ROOT)/build
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
OPENROAD ?= openroad
FPC_LEVELS ?= fpc_port

# Extra variables for every flow call, such as VERILOG_FILES=... for a trial design.
FLOW_OVERRIDES ?=

# STOCK FLOW ON THE ROUTER
# $(1) is the level. Synthesis is ours, so make is told that 1_2_yosys.v and .sdc are
# never out of date, and each stage is started by its do- target. Whether a stage runs
# at all is decided by the content of its inputs (below), not by file dates.
flow_results = $(BUILD_DIR)/$(1)/results/asap7/$(1)/base
flow_reports = $(BUILD_DIR)/$(1)/reports/asap7/$(1)/base
# One stage at a time, also under a parallel make of the project: the stock makefile's
# goals (do-finish do-gds) would otherwise run side by side.
flow_base = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FPC_ROOT)/flow/$(1)/config.mk WORK_HOME=$(BUILD_DIR)/$(1) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(NUM_CORES) $(FLOW_OVERRIDES)
flow_make = $(call flow_base,$(1)) \
  SYNTH_NETLIST_FILES=$(BUILD_DIR)/$(1)/synth/$(1).v \
  $(if $($(1)_FPC_DONT_USE_CELLS),DONT_USE_CELLS='$($(1)_FPC_DONT_USE_CELLS)') \
  -o $(call flow_results,$(1))/1_2_yosys.v -o $(call flow_results,$(1))/1_2_yosys.sdc

# A flow variable of a level, read once from its config.mk through the stock makefile.
flow_var = $(eval $(1)_$(2) := $(shell $(call flow_base,$(1)) print-$(2) | sed -n 's/^$(2): //p'))$($(1)_$(2))

# CONTENT-HASHED STAGES
# $(1) level, $(2) stage, $(3) input files, $(4) command. The stage runs when the hash of
# its inputs and its command differs from the one kept after its last good run.
define hashed_stage
	$(shell mkdir -p $(BUILD_DIR)/$(1)/hash)$(file >$(BUILD_DIR)/$(1)/hash/$(2).command,$(4))
	@set -e; \
	sha256sum $(3) $(BUILD_DIR)/$(1)/hash/$(2).command > $(BUILD_DIR)/$(1)/hash/$(2).inputs; \
	new=$$(sha256sum < $(BUILD_DIR)/$(1)/hash/$(2).inputs | cut -c1-64); \
	old=$$(cat $(BUILD_DIR)/$(1)/hash/$(2).sha256 2>/dev/null || true); \
	if [ "$$new" = "$$old" ]; then \
	  echo "$(1) $(2): inputs unchanged, stage kept"; \
	else \
	  rm -f $(BUILD_DIR)/$(1)/hash/$(2).sha256; \
	  echo "$(1) $(2): running"; \
	  $(4); \
	  echo $$new > $(BUILD_DIR)/$(1)/hash/$(2).sha256; \
	fi
endef

# The flow SDC and every SDC of the level that it may source
level_sdc = $(sort $(call flow_var,$(1),SDC_FILE) $(wildcard $(dir $(call flow_var,$(1),SDC_FILE))$(1)*.sdc))

# Scripts that the stages source; the report, DEF and picture scripts change no stage.
flow_hooks = $(FPC_ROOT)/flow/$(1)/config.mk $(FPC_ROOT)/flow/serdes_pins.tcl \
  $(filter-out %/partition_views.tcl,$(wildcard $(FPC_ROOT)/flow/$(1)/*.tcl)) \
  $(if $(filter fpc_top,$(1)),$(wildcard $(BUILD_DIR)/fpc_port/views/fpc_port*.lef $(BUILD_DIR)/fpc_port/views/fpc_port*.lib)) \
  $(FPC_ROOT)/tools/route_settings.tcl $(FPC_ROOT)/tools/repair_settings.tcl $(FPC_ROOT)/tools/extract_timing.tcl \
  $(FPC_ROOT)/flow/scripts/macro_lef.py $(filter-out %/write_def.tcl %/save_image.tcl %/report_timing.tcl %/partition_views.tcl \
    $(wildcard $(FPC_ROOT)/flow/scripts/eco*.tcl),$(wildcard $(FPC_ROOT)/flow/scripts/*.tcl))

define level_rules
$(1)_FPC_DONT_USE_CELLS = $$(call flow_var,$(1),FPC_DONT_USE_CELLS)

# SYNTHESIS
$(1)_synth_command = cd $(BUILD_DIR)/$(1)/synth && \
  DESIGN_NAME=$(1) SYNTH_OUT_DIR=$(BUILD_DIR)/$(1)/synth NUM_CORES=$(NUM_CORES) \
  PLATFORM_DIR='$$(call flow_var,$(1),PLATFORM_DIR)' \
  VERILOG_FILES='$$(call flow_var,$(1),VERILOG_FILES)' \
  SDC_FILE='$$(call flow_var,$(1),SDC_FILE)' \
  ADDITIONAL_LIBS='$$(call flow_var,$(1),ADDITIONAL_LIBS)' \
  DONT_USE_CELLS='$$(call flow_var,$(1),FPC_SYNTH_DONT_USE_CELLS)' \
  $(GATESYN) $(FPC_ROOT)/tools/synth.tcl > $(BUILD_DIR)/$(1)/synth/synth.log 2>&1 && \
  grep -A4 'FLOW-040' $(BUILD_DIR)/$(1)/synth/synth.log

.PHONY: $(1)-synth
$(1)-synth:
	@mkdir -p $(BUILD_DIR)/$(1)/synth
	$$(call hashed_stage,$(1),synth,$$(call flow_var,$(1),VERILOG_FILES) \
	  $$(call level_sdc,$(1)) $(FPC_ROOT)/tools/synth.tcl $(FPC_ROOT)/flow/$(1)/config.mk,\
	  $$($(1)_synth_command))

# FLOORPLAN: netlist into the database, pins, SRAMs, taps, power grid and scan flops
.PHONY: $(1)-floorplan
$(1)-floorplan: $(1)-synth
	$$(call hashed_stage,$(1),floorplan,$(BUILD_DIR)/$(1)/synth/$(1).v \
	  $$(call level_sdc,$(1)) $$(call flow_hooks,$(1)),\
	  mkdir -p $(call flow_results,$(1)) $(BUILD_DIR)/$(1)/macros && \
	  $$(if $$(call flow_var,$(1),FPC_MACRO_LEF),python3 $(FPC_ROOT)/flow/scripts/macro_lef.py \
	    $$(call flow_var,$(1),FPC_MACRO_LEF_SOURCE) $$(call flow_var,$(1),FPC_MACRO_LEF) &&) \
	  cp $(BUILD_DIR)/$(1)/synth/$(1).v $(call flow_results,$(1))/1_2_yosys.v && \
	  echo 'source $$(call flow_var,$(1),SDC_FILE)' > $(call flow_results,$(1))/1_2_yosys.sdc && \
	  $$(call flow_make,$(1)) do-1_synth do-floorplan)

# PLACEMENT, with the scan chains stitched after global placement
.PHONY: $(1)-place
$(1)-place: $(1)-floorplan
	$$(call hashed_stage,$(1),place,$(call flow_results,$(1))/2_floorplan.odb \
	  $(call flow_results,$(1))/2_floorplan.sdc $$(call flow_hooks,$(1)),\
	  $$(call flow_make,$(1)) do-place)

.PHONY: $(1)-cts
$(1)-cts: $(1)-place
	$$(call hashed_stage,$(1),cts,$(call flow_results,$(1))/3_place.odb \
	  $(call flow_results,$(1))/3_place.sdc $$(call flow_hooks,$(1)),\
	  $$(call flow_make,$(1)) do-cts)

.PHONY: $(1)-route
$(1)-route: $(1)-cts
	$$(call hashed_stage,$(1),route,$(call flow_results,$(1))/4_cts.odb \
	  $(call flow_results,$(1))/4_cts.sdc $$(call flow_hooks,$(1)),\
	  $$(call flow_make,$(1)) do-route)

# GLOBAL ROUTE alone, to judge a change before detailed routing; the route stage redoes it.
.PHONY: $(1)-grt
$(1)-grt: $(1)-cts
	$$(call flow_make,$(1)) do-5_1_grt

.PHONY: $(1)-finish
$(1)-finish: $(1)-route
	$$(call hashed_stage,$(1),finish,$(call flow_results,$(1))/5_route.odb \
	  $(call flow_results,$(1))/5_route.sdc $$(call flow_hooks,$(1)),\
	  $$(call flow_make,$(1)) do-finish do-gds)

# PLACED DEF for the early checks; only the router reads its own database
.PHONY: $(1)-placed-def
$(1)-placed-def: $(1)-place
	$$(call hashed_stage,$(1),placed_def,$(call flow_results,$(1))/3_place.odb \
	  $(FPC_ROOT)/flow/scripts/write_def.tcl,\
	  FPC_DB=$(call flow_results,$(1))/3_place.odb FPC_DEF=$(BUILD_DIR)/$(1)/placed.def \
	  $(LAYPNR) -exit -no_init $(FPC_ROOT)/flow/scripts/write_def.tcl)

# PICTURE of the placed partition, drawn by OpenROAD from the DEF
.PHONY: $(1)-image
$(1)-image: $(1)-placed-def
	$$(call hashed_stage,$(1),image,$(BUILD_DIR)/$(1)/placed.def \
	  $(FPC_ROOT)/flow/scripts/save_image.tcl,\
	  FPC_DEF=$(BUILD_DIR)/$(1)/placed.def FPC_IMAGE=$(BUILD_DIR)/$(1)/placed.png \
	  FPC_LEFS='$$(call flow_var,$(1),TECH_LEF) $$(call flow_var,$(1),SC_LEF) $$(call flow_var,$(1),ADDITIONAL_LEFS)' \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init $(FPC_ROOT)/flow/scripts/save_image.tcl)

# FINAL DEF for sign-off, and its picture
.PHONY: $(1)-final-def
$(1)-final-def: $(1)-finish
	$$(call hashed_stage,$(1),final_def,$(call flow_results,$(1))/6_final.odb \
	  $(FPC_ROOT)/flow/scripts/write_def.tcl,\
	  FPC_DB=$(call flow_results,$(1))/6_final.odb FPC_DEF=$(BUILD_DIR)/$(1)/final.def \
	  $(LAYPNR) -exit -no_init $(FPC_ROOT)/flow/scripts/write_def.tcl)

.PHONY: $(1)-final-image
$(1)-final-image: $(1)-final-def
	$$(call hashed_stage,$(1),final_image,$(BUILD_DIR)/$(1)/final.def \
	  $(FPC_ROOT)/flow/scripts/save_image.tcl,\
	  FPC_DEF=$(BUILD_DIR)/$(1)/final.def FPC_IMAGE=$(BUILD_DIR)/$(1)/final.png \
	  FPC_LEFS='$$(call flow_var,$(1),TECH_LEF) $$(call flow_var,$(1),SC_LEF) $$(call flow_var,$(1),ADDITIONAL_LEFS)' \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init $(FPC_ROOT)/flow/scripts/save_image.tcl)

# TIMING of a saved stage at each corner: make fpc_port-timing STAGE=3_place
.PHONY: $(1)-timing
$(1)-timing:
	FPC_STAGE=$$(or $$(STAGE),3_place) $$(call flow_make,$(1)) run \
	  RUN_SCRIPT=$(FPC_ROOT)/flow/scripts/report_timing.tcl RUN_LOG_NAME_STEM=timing

# A SCRIPT of our own on a saved stage, with the flow's libraries, corners and hooks:
# make fpc_top-run SCRIPT=scripts/placed_timing_trial.tcl FPC_STAGE=3_place ...
.PHONY: $(1)-run
$(1)-run:
	@test -s "$$(SCRIPT)" || { echo "no SCRIPT=file given"; exit 1; }
	$$(call flow_make,$(1)) run RUN_SCRIPT=$$(abspath $$(SCRIPT)) RUN_LOG_NAME_STEM=$$(basename $$(notdir $$(SCRIPT)))

# CELL GROWTH by stage and cause: make fpc_top-cell-growth [LAYOUT_DIR=a copied flow folder]
# Only reads the layout folder, so a frozen copy serves. The lists go to build/LEVEL/cells.
.PHONY: $(1)-cell-growth
$(1)-cell-growth:
	@mkdir -p $(BUILD_DIR)/$(1)/cells
	@set -e; for stage in $(CELL_STAGES); do \
	  database=$$(or $$(LAYOUT_DIR),$(BUILD_DIR)/$(1))/results/asap7/$(1)/base/$$$$stage.odb; \
	  test -s $$$$database || { echo "CELL GROWTH FAIL: no $$$$database"; exit 1; }; \
	  FPC_DB=$$$$database FPC_CELLS=$(BUILD_DIR)/$(1)/cells/$$$$stage.tsv \
	    $(LAYPNR) -exit -no_init -threads $(NUM_CORES) $(FPC_ROOT)/scripts/cell_list.tcl \
	    > $(BUILD_DIR)/$(1)/cells/$$$$stage.log 2>&1; \
	  tail -1 $(BUILD_DIR)/$(1)/cells/$$$$stage.log; \
	done
	python3 $(FPC_ROOT)/scripts/cell_growth.py $(BUILD_DIR)/$(1)/cells > $(BUILD_DIR)/$(1)/cells/cell_growth.txt
	cat $(BUILD_DIR)/$(1)/cells/cell_growth.txt

endef

# CELL LIST of one saved database: $(1) database, $(2) list, $(3) threads. The log stands
# beside the list, and the list counts only if the script says that it was written.
tool_cell_list = FPC_DB=$(1) FPC_CELLS=$(2) $(LAYPNR) -exit -no_init -threads $(3) $(FPC_ROOT)/scripts/cell_list.tcl \
  > $(basename $(2)).log 2>&1 && grep -q 'instances written' $(basename $(2)).log

# Saved stages that the cell growth compares, in flow order
CELL_STAGES = 1_synth 2_1_floorplan 2_3_floorplan_tapcell 3_2_place_iop 3_3_place_gp \
  3_4_place_resized 3_place 4_cts 5_1_grt 6_final

$(foreach level,$(FPC_LEVELS),$(eval $(call level_rules,$(level))))

# PARTITION VIEWS
# Abstract LEF and one Liberty view a corner of the finished partition, each corner in a session
# of its own. The make call hides the session's exit status, so every view is removed first and
# must exist afterwards. The tool's version line at the head of each view is dropped, so that
# the committed copies in views/ name no tool and equal a rebuild.
PORT_VIEW_DIR = $(BUILD_DIR)/fpc_port/views
port_view_command = set -e; rm -f $(PORT_VIEW_DIR)/fpc_port.lef; \
  for corner in slow typical fast; do \
  rm -f $(PORT_VIEW_DIR)/fpc_port_$$corner.lib; \
  $(call flow_make,fpc_port) run RUN_SCRIPT=$(FPC_ROOT)/flow/scripts/partition_views.tcl \
    RUN_LOG_NAME_STEM=views_$$corner FPC_VIEW_CORNER=$$corner FPC_VIEW_DIR=$(PORT_VIEW_DIR) \
    FPC_VIEW_SDC=$(FPC_ROOT)/constraints/fpc_port_view.sdc; \
  test -s $(PORT_VIEW_DIR)/fpc_port_$$corner.lib; \
  sed -i '1{/generated-by: /d}' $(PORT_VIEW_DIR)/fpc_port_$$corner.lib; \
  done; \
  test -s $(PORT_VIEW_DIR)/fpc_port.lef; \
  sed -i '1{/generated-by: /d}' $(PORT_VIEW_DIR)/fpc_port.lef; \
  test -z "$$(grep -l 'generated-by: ' $(PORT_VIEW_DIR)/fpc_port.lef $(PORT_VIEW_DIR)/fpc_port_*.lib)"

.PHONY: fpc_port-views
fpc_port-views: fpc_port-finish
	@mkdir -p $(PORT_VIEW_DIR)
	$(call hashed_stage,fpc_port,views,$(call flow_results,fpc_port)/6_final.odb \
	  $(FPC_ROOT)/flow/scripts/partition_views.tcl $(call level_sdc,fpc_port) \
	  $(FPC_ROOT)/constraints/fpc_port_view.sdc $(FPC_ROOT)/tools/extract_timing.tcl,\
	  $(port_view_command))
