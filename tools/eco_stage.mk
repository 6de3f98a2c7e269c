# RELEASE 1.3 ECO STAGE
# On release 1.2's routed partition (ECO_START_DIR): the routed netlist is written, the
# functional patch is found against the patched synthesis (scripts/eco_patch.py), and the
# router's session (flow/scripts/eco.tcl with eco_patch, eco_place, eco_route and eco_repair)
# applies it, places the new cells in fill, routes the touched nets and repairs their setup on
# new cells alone, each step saved. The stock flow's finish then fills, reports and writes
# the GDS in the ECO's own work folder, and the views follow as for the frozen partition.
ECO_START_DIR ?= $(BUILD_DIR)/fpc_port
ECO_START_RESULTS = $(ECO_START_DIR)/results/asap7/fpc_port/base
ECO_PORT_HOME = $(BUILD_DIR)/fpc_port_eco
ECO_PORT_RESULTS = $(ECO_PORT_HOME)/results/asap7/fpc_port/base
ECO_PORT_WORK = $(ECO_PORT_HOME)/eco
ECO_SETUP_MARGIN ?= 30
eco_flow = $(call flow_base,fpc_port) WORK_HOME=$(ECO_PORT_HOME)
ECO_SCRIPTS = $(addprefix $(FPC_ROOT)/flow/scripts/,eco.tcl eco_patch.tcl eco_place.tcl eco_route.tcl \
  eco_repair.tcl eco_netlist.tcl)

eco_stage_command = rm -rf $(ECO_PORT_HOME)/results $(ECO_PORT_HOME)/logs $(ECO_PORT_HOME)/reports \
    $(ECO_PORT_HOME)/objects $(ECO_PORT_WORK) $(ECO_PORT_HOME)/macros && \
  mkdir -p $(ECO_PORT_RESULTS) $(ECO_PORT_WORK) && \
  cp -r $(ECO_START_DIR)/macros $(ECO_PORT_HOME)/ && \
  cp $(ECO_START_RESULTS)/5_route.odb $(ECO_PORT_RESULTS)/eco_0_start.odb && \
  cp $(ECO_START_RESULTS)/5_route.sdc $(ECO_START_RESULTS)/scan_chains.txt $(ECO_PORT_RESULTS)/ && \
  FPC_DB=$(ECO_PORT_RESULTS)/eco_0_start.odb FPC_NETLIST=$(ECO_PORT_WORK)/routed.v \
    $(LAYPNR) -exit -no_init -threads $(NUM_CORES) $(FPC_ROOT)/flow/scripts/eco_netlist.tcl \
    > $(ECO_PORT_WORK)/routed_netlist.log 2>&1 && \
  $(PYTHON) $(FPC_ROOT)/scripts/eco_patch.py --new $(ECO_PORT_SYNTH)/fpc_port.v --old $(ECO_PORT_WORK)/routed.v \
    --lib $(call eqcheck_libs,fpc_port) --tcl $(ECO_PORT_WORK)/eco_edits.tcl --report $(ECO_PORT_WORK)/eco_patch.txt \
    > $(ECO_PORT_WORK)/eco_patch.log 2>&1 && \
  $(eco_flow) run RUN_SCRIPT=$(FPC_ROOT)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=eco_layout \
    FPC_ECO_EDITS=$(ECO_PORT_WORK)/eco_edits.tcl FPC_ECO_REPORT=$(ECO_PORT_WORK)/eco_layout.txt \
    FPC_ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) > $(ECO_PORT_WORK)/eco_layout.log 2>&1 && \
  grep -q 'setup repair' $(ECO_PORT_WORK)/eco_layout.txt && \
  $(eco_flow) do-finish do-gds > $(ECO_PORT_WORK)/finish.log 2>&1 && \
  test -s $(ECO_PORT_RESULTS)/6_final.odb && test -s $(ECO_PORT_RESULTS)/6_final.gds && \
  grep -v '^  removed' $(ECO_PORT_WORK)/eco_layout.txt

.PHONY: fpc_port_eco fpc_port_eco-final-def fpc_port_eco-views fpc_port_eco-equivalence
fpc_port_eco: fpc_port-route fpc_port_eco-synth
	@mkdir -p $(ECO_PORT_HOME)
	$(call hashed_stage,fpc_port_eco,stage,$(ECO_START_RESULTS)/5_route.odb $(ECO_START_RESULTS)/5_route.sdc \
	  $(ECO_START_RESULTS)/scan_chains.txt $(ECO_PORT_SYNTH)/fpc_port.v $(FPC_ROOT)/scripts/eco_patch.py \
	  $(ECO_SCRIPTS) $(call flow_hooks,fpc_port),\
	  $(eco_stage_command))

fpc_port_eco-final-def: fpc_port_eco
	$(call hashed_stage,fpc_port_eco,final_def,$(ECO_PORT_RESULTS)/6_final.odb $(FPC_ROOT)/flow/scripts/write_def.tcl,\
	  FPC_DB=$(ECO_PORT_RESULTS)/6_final.odb FPC_DEF=$(ECO_PORT_HOME)/final.def \
	  $(LAYPNR) -exit -no_init $(FPC_ROOT)/flow/scripts/write_def.tcl)

# Each corner in a session of its own, as for the frozen partition
ECO_VIEW_DIR = $(ECO_PORT_HOME)/views
eco_view_command = set -e; rm -f $(ECO_VIEW_DIR)/fpc_port.lef; \
  for corner in slow typical fast; do \
  rm -f $(ECO_VIEW_DIR)/fpc_port_$$corner.lib; \
  $(eco_flow) run RUN_SCRIPT=$(FPC_ROOT)/flow/scripts/partition_views.tcl \
    RUN_LOG_NAME_STEM=views_$$corner FPC_VIEW_CORNER=$$corner FPC_VIEW_DIR=$(ECO_VIEW_DIR) \
    FPC_VIEW_SDC=$(FPC_ROOT)/constraints/fpc_port_view.sdc > /dev/null; \
  test -s $(ECO_VIEW_DIR)/fpc_port_$$corner.lib; \
  sed -i '1{/generated-by: /d}' $(ECO_VIEW_DIR)/fpc_port_$$corner.lib; \
  done; \
  test -s $(ECO_VIEW_DIR)/fpc_port.lef; \
  sed -i '1{/generated-by: /d}' $(ECO_VIEW_DIR)/fpc_port.lef; \
  test -z "$$(grep -l 'generated-by: ' $(ECO_VIEW_DIR)/fpc_port.lef $(ECO_VIEW_DIR)/fpc_port_*.lib)"

fpc_port_eco-views: fpc_port_eco
	@mkdir -p $(ECO_VIEW_DIR)
	$(call hashed_stage,fpc_port_eco,views,$(ECO_PORT_RESULTS)/6_final.odb \
	  $(FPC_ROOT)/flow/scripts/partition_views.tcl $(call level_sdc,fpc_port) \
	  $(FPC_ROOT)/constraints/fpc_port_view.sdc $(FPC_ROOT)/tools/extract_timing.tcl,\
	  $(eco_view_command))

# The ECO's final netlist against the patched RTL
fpc_port_eco-equivalence: fpc_port_eco
	@FPC_LEVEL=fpc_port FPC_LEVEL_BUILD=$(ECO_PORT_HOME) FPC_RESULTS=$(ECO_PORT_RESULTS) \
	  FPC_LAYOUT_DB=$(ECO_PORT_RESULTS)/6_final.odb \
	  FPC_CLOCKS='$(fpc_port_EQCHECK_CLOCKS)' FPC_LIBS='$(call eqcheck_libs,fpc_port)' \
	  FPC_SOURCES='$(ECO_PORT_VERILOG)' \
	  FPC_THREADS=$(EQCHECK_THREADS) FPC_WALL_S=$(EQCHECK_WALL_S) \
	  GATESYN=$(GATESYN) LAYPNR=$(LAYPNR) EQCHECK=$(EQCHECK) \
	  bash $(FPC_ROOT)/tools/eqcheck/prove.sh

# The committed [frozen] table of the ECO sign-off equals the one that this ECO's report gives.
.PHONY: eco-frozen
eco-frozen: fpc_port_eco
	$(PYTHON) $(FPC_ROOT)/scripts/eco_frozen.py --self-test
	$(PYTHON) $(FPC_ROOT)/scripts/eco_frozen.py $(ECO_PORT_WORK)/eco_layout.txt $(ECO_PORT_WORK)/frozen.toml
	diff $(FPC_ROOT)/signoff/fpc_port_eco_frozen.toml $(ECO_PORT_WORK)/frozen.toml

# PICTURE of the routed ECO partition, drawn by OpenROAD from its DEF
.PHONY: fpc_port_eco-image
fpc_port_eco-image: fpc_port_eco-final-def
	$(call hashed_stage,fpc_port_eco,final_image,$(ECO_PORT_HOME)/final.def $(FPC_ROOT)/flow/scripts/save_image.tcl,\
	  FPC_DEF=$(ECO_PORT_HOME)/final.def FPC_IMAGE=$(ECO_PORT_HOME)/final.png \
	  FPC_LEFS='$(call flow_var,fpc_port,TECH_LEF) $(call flow_var,fpc_port,SC_LEF) $(call flow_var,fpc_port,ADDITIONAL_LEFS)' \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init $(FPC_ROOT)/flow/scripts/save_image.tcl)
