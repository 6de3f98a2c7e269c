PORT_VIEW_DIR = $(BUILD_DIR)/fpc_port/views
PORT_VIEW_CORNERS = slow typical fast
port_results = $(call flow_results,fpc_port)

# PARTITION VIEWS
# Abstract LEF and one Liberty view a corner, from the partition's latest placed or
# routed database. The make call hides the session's exit status, so every view is
# removed first and must exist afterwards.
port_view_command = set -e; for corner in $(PORT_VIEW_CORNERS); do \
  rm -f $(PORT_VIEW_DIR)/fpc_port_$$corner.lib; \
  $(call flow_make,fpc_port) run RUN_SCRIPT=$(FPC_ROOT)/flow/fpc_top/partition_views.tcl \
    RUN_LOG_NAME_STEM=views_$$corner FPC_VIEW_CORNER=$$corner FPC_VIEW_DIR=$(PORT_VIEW_DIR) \
    FPC_VIEW_SDC=$(FPC_ROOT)/constraints/fpc_port_view.sdc; \
  test -s $(PORT_VIEW_DIR)/fpc_port_$$corner.lib; \
  done; \
  test -s $(PORT_VIEW_DIR)/fpc_port.lef

.PHONY: fpc_port-views
fpc_port-views: fpc_port-place
	@mkdir -p $(PORT_VIEW_DIR)
	$(call hashed_stage,fpc_port,views,\
	  $$(ls -d $(port_results)/3_place.odb $(port_results)/4_cts.odb $(port_results)/5_route.odb \
	    $(port_results)/6_final.odb 2>/dev/null) \
	  $(FPC_ROOT)/flow/fpc_top/partition_views.tcl $(FPC_ROOT)/constraints/fpc_port_view.sdc \
	  $(FPC_ROOT)/constraints/fpc_port_flow.sdc $(FPC_ROOT)/constraints/fpc_port.sdc,\
	  $(port_view_command))

# The top is synthesized and laid out against the partition's views.
fpc_top-synth: fpc_port-views
