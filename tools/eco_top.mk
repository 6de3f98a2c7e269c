# RELEASE 1.3 ECO TOP
# Release 1.2's routed top is kept as it is. Only its GDS is merged again, with the ECO
# partition's layout and views in place of release 1.2's.
ECO_TOP_HOME = $(BUILD_DIR)/fpc_top_eco
ECO_TOP_RESULTS = $(ECO_TOP_HOME)/results/asap7/fpc_top/base
ECO_PORT_GDS = $(ECO_PORT_RESULTS)/6_final.gds

eco_top_gds_command = rm -rf $(ECO_TOP_HOME)/results $(ECO_TOP_HOME)/objects $(ECO_TOP_HOME)/logs $(ECO_TOP_HOME)/macros && \
  mkdir -p $(ECO_TOP_RESULTS) $(ECO_TOP_HOME)/logs/asap7/fpc_top/base && \
  cp -r $(BUILD_DIR)/fpc_top/macros $(ECO_TOP_HOME)/ && \
  for suffix in def odb v sdc; do cp $(call flow_results,fpc_top)/6_final.$$suffix $(ECO_TOP_RESULTS)/ || exit 1; done && \
  $(call flow_base,fpc_top) WORK_HOME=$(ECO_TOP_HOME) PORT_VIEWS=$(ECO_PORT_HOME)/views \
    ADDITIONAL_GDS=$(ECO_PORT_GDS) do-gds > $(ECO_TOP_HOME)/gds.log 2>&1 && \
  test -s $(ECO_TOP_RESULTS)/6_final.gds && grep -q 'No orphan cells' $(ECO_TOP_HOME)/gds.log && \
  FPC_DB=$(ECO_TOP_RESULTS)/6_final.odb FPC_DEF=$(ECO_TOP_HOME)/final.def \
    $(LAYPNR) -exit -no_init $(FPC_ROOT)/flow/scripts/write_def.tcl > $(ECO_TOP_HOME)/final_def.log 2>&1 && \
  test -s $(ECO_TOP_HOME)/final.def

.PHONY: fpc_top_eco
fpc_top_eco: fpc_top-final-def fpc_port_eco-views
	@mkdir -p $(ECO_TOP_HOME)
	$(call hashed_stage,fpc_top_eco,gds,$(call flow_results,fpc_top)/6_final.def $(call flow_results,fpc_top)/6_final.odb \
	  $(ECO_PORT_GDS) $(ECO_PORT_HOME)/views/fpc_port.lef $(FPC_ROOT)/flow/fpc_top/config.mk $(FPC_ROOT)/flow/scripts/write_def.tcl,\
	  $(eco_top_gds_command))
