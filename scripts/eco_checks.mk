# RELEASE 1.3: THE PROJECT'S CHECKS ON THE ECO DESIGN
# The checks read a level's layout, views, chains and sign-off run from fixed places in the build
# folder. The ECO view is a build folder of links: release 1.2's partition with the ECO's results
# and views laid over it, release 1.2's top with the GDS merged again, and the ECO sign-off runs
# under the frozen runs' names. Each check then runs there as it does on the frozen design. The
# view holds no stage hashes and the hand-off's layout targets are emptied, so no flow stage can
# run inside it. Making the view again keeps the checks' results. The checks are given each
# level's final database by name, because the links of the view all carry the time they were
# made, and the newest of them need not be the final one.
ECO_VIEW = $(BUILD_DIR)/eco_view
ECO_VIEW_MAKE = $(MAKE) --no-print-directory -f $(FPC_ROOT)/Makefile BUILD_DIR=$(ECO_VIEW) \
  fpc_port_CHECK_DB=$(ECO_VIEW)/fpc_port/results/asap7/fpc_port/base/6_final.odb \
  fpc_top_CHECK_DB=$(ECO_VIEW)/fpc_top/results/asap7/fpc_top/base/6_final.odb \
  HANDOFF_LAYOUT= HANDOFF_VIEWS= HANDOFF_CONFIG=signoff/fpc_port_eco.toml \
  SRAM_GATES_CONFIGS="fpc_port_eco fpc_top_eco" TIMING_VIEWS_RECORDED_AS=build/fpc_port_eco/views \
  GATES_SRC=$(ECO_SRC) \
  GATES_TOP_DESIGN=designs/fpc_top_eco.json SWITCH_DESIGN=designs/fpc_top_eco.json

.PHONY: eco-view eco-checks eco-reports
eco-view:
	rm -rf $(ECO_VIEW)/fpc_port $(ECO_VIEW)/fpc_top $(ECO_VIEW)/signoff
	mkdir -p $(ECO_VIEW)/signoff
	cp -rs $(BUILD_DIR)/fpc_port $(ECO_VIEW)/fpc_port
	cp -rs $(BUILD_DIR)/fpc_top $(ECO_VIEW)/fpc_top
	rm -rf $(ECO_VIEW)/fpc_port/hash $(ECO_VIEW)/fpc_top/hash $(ECO_VIEW)/fpc_port/views
	test -s $(ECO_PORT_RESULTS)/6_final.odb && test -s $(BUILD_DIR)/fpc_port_eco/final.def
	for file in $(ECO_PORT_RESULTS)/*; do ln -sfn $$file $(ECO_VIEW)/fpc_port/results/asap7/fpc_port/base/ || exit 1; done
	ln -sfn $(BUILD_DIR)/fpc_port_eco/final.def $(ECO_VIEW)/fpc_port/final.def
	ln -sfn $(BUILD_DIR)/fpc_port_eco/views $(ECO_VIEW)/fpc_port/views
	ln -sfn $(ECO_TOP_RESULTS)/6_final.gds $(ECO_VIEW)/fpc_top/results/asap7/fpc_top/base/6_final.gds
	ln -sfn $(ECO_TOP_RESULTS)/6_1_merged.gds $(ECO_VIEW)/fpc_top/results/asap7/fpc_top/base/6_1_merged.gds
	ln -sfn $(BUILD_DIR)/signoff/fpc_port_eco $(ECO_VIEW)/signoff/fpc_port
	ln -sfn $(BUILD_DIR)/signoff/fpc_top_eco $(ECO_VIEW)/signoff/fpc_top

# Scan shift, clock trees and measures of both levels, flat timing with the ECO partition, the
# equivalence of the ECO netlist with the patched RTL, the flit buffer proof, the four-state
# runs of the SRAM gates on the patched RTL, and the targets of releases 1.1 and 1.2.
eco-checks: eco-view
	status=0; \
	$(ECO_VIEW_MAKE) checks-fpc_port || status=1; \
	$(ECO_VIEW_MAKE) checks-fpc_top || status=1; \
	$(ECO_VIEW_MAKE) flat-timing || status=1; \
	$(MAKE) --no-print-directory fpc_port_eco-equivalence || status=1; \
	$(MAKE) --no-print-directory proofs || status=1; \
	$(ECO_VIEW_MAKE) gates-fourstate || status=1; \
	$(ECO_VIEW_MAKE) area-targets-self-test || status=1; \
	$(ECO_VIEW_MAKE) area-targets || status=1; \
	$(ECO_VIEW_MAKE) sram-gates-self-test || status=1; \
	$(ECO_VIEW_MAKE) sram-gates || status=1; \
	$(MAKE) --no-print-directory outage-table || status=1; \
	echo "ECO checks: exit $$status"; \
	test $$status = 0

# The hand-off and the reports that integration reads, from the ECO view. The timing sessions of
# each report run side by side, and a failed report does not stop the next.
ECO_REPORT_JOBS ?= 4

eco-reports: eco-view
	status=0; \
	for report in $(RELEASE_REPORTS); do $(ECO_VIEW_MAKE) -j $(ECO_REPORT_JOBS) $$report || status=1; done; \
	echo "ECO reports: exit $$status"; \
	test $$status = 0

# OUTAGE OUTCOMES of the ECO partition's bench at both rates, from its sign-off run, into the
# committed table; an outcome outside the rule fails.
OUTAGE_RUN_NAME ?= the sign-off run fpc_port_eco of commit $(shell git -C $(FPC_ROOT) rev-parse --short HEAD)

.PHONY: outage-table
outage-table:
	$(PYTHON) $(FPC_ROOT)/scripts/outage_table.py --self-test
	$(PYTHON) $(FPC_ROOT)/scripts/outage_table.py --bench $(BUILD_DIR)/signoff/fpc_port_eco/bench \
	  --run '$(OUTAGE_RUN_NAME)' --output $(FPC_ROOT)/runs/outage_outcomes.rst
