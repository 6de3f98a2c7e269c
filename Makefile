FPC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD_DIR ?= $(FPC_ROOT)/build
FPC_LEVELS := fpc_port fpc_top
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 4
PYTHON ?= python3
PLATFORM_LEF := /opt/orfs/flow/platforms/asap7/lef

.PHONY: all ci test signoff release lock function layout-checks flow early floorplan-check route-check equivalence proofs power-sources clean

all: ci

include $(FPC_ROOT)/tools/tools.mk
include $(FPC_ROOT)/tools/equivalence.mk
include $(FPC_ROOT)/tools/eco.mk
include $(FPC_ROOT)/tools/eco_stage.mk
include $(FPC_ROOT)/tools/eco_top.mk
-include $(FPC_ROOT)/model/model.mk
-include $(FPC_ROOT)/flow/fpc_top/top.mk
include $(FPC_ROOT)/scripts/checks.mk
include $(FPC_ROOT)/scripts/handoff.mk
include $(FPC_ROOT)/scripts/targets.mk
include $(FPC_ROOT)/scripts/hold_spread.mk
include $(FPC_ROOT)/tests/cases/gates.mk
include $(FPC_ROOT)/scripts/sram_gates.mk
include $(FPC_ROOT)/scripts/eco_checks.mk

# CI
# The landing checks: lock, design and bench of the frozen release 1.2 configurations; lock,
# design, bench, coverage and mutants of the release 1.3 ECO configurations on the patched
# sources; the flow at full size through detailed routing, the early sign-off on each placed
# level, the floorplan and scan targets, the routed levels, the equivalence proofs, our own
# proofs and the four-state runs of the SRAM clock gates; then the ECO stage on the routed
# partition, the equivalence of its netlist with the patched RTL and its committed views. The
# function checks run beside the layout, since the top's mutants alone take about 40 minutes on
# four jobs. Coverage and mutants run on the ECO configurations only, whose RTL and bench differ
# from the frozen ones only in the outage rule.
CI_FROZEN_CHECKS ?= lock,design,bench
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
# The ECO top's mutants are the longest of all, so they start first. The frozen benches and then
# the ECO partition's checks share the other jobs.
CI_FUNCTION_JOBS_fpc_port ?= 3
CI_FUNCTION_JOBS_fpc_top ?= 3
CI_FUNCTION_JOBS_fpc_port_eco ?= 3
CI_FUNCTION_JOBS_fpc_top_eco ?= 7
# The early sign-off of a level starts as soon as it is placed, beside the rest of the flow.
CI_LAYOUT_JOBS ?= 3

ci: lock
	@mkdir -p $(BUILD_DIR)
	@rm -f $(BUILD_DIR)/ci_function.rc $(BUILD_DIR)/ci_eco_top.rc
	$(MAKE) --no-print-directory eco-sources
	( $(MAKE) --no-print-directory function-fpc_top_eco FUNCTION_CHECKS=$(CI_FUNCTION_CHECKS) \
	    FUNCTION_JOBS_fpc_top_eco=$(CI_FUNCTION_JOBS_fpc_top_eco) > $(BUILD_DIR)/ci_eco_top.log 2>&1; \
	  echo $$? > $(BUILD_DIR)/ci_eco_top.rc ) & \
	( status=0; \
	  $(MAKE) --no-print-directory function FUNCTION_CHECKS=$(CI_FROZEN_CHECKS) \
	    FUNCTION_JOBS_fpc_port=$(CI_FUNCTION_JOBS_fpc_port) FUNCTION_JOBS_fpc_top=$(CI_FUNCTION_JOBS_fpc_top) || status=1; \
	  $(MAKE) --no-print-directory function-fpc_port_eco FUNCTION_CHECKS=$(CI_FUNCTION_CHECKS) \
	    FUNCTION_JOBS_fpc_port_eco=$(CI_FUNCTION_JOBS_fpc_port_eco) || status=1; \
	  echo $$status > $(BUILD_DIR)/ci_function.rc ) > $(BUILD_DIR)/ci_function.log 2>&1 & \
	$(MAKE) --no-print-directory -j $(CI_LAYOUT_JOBS) layout-checks; status=$$?; wait; \
	cat $(BUILD_DIR)/ci_function.log $(BUILD_DIR)/ci_eco_top.log; \
	test $$status -eq 0 && test "$$(cat $(BUILD_DIR)/ci_function.rc)" = 0 && test "$$(cat $(BUILD_DIR)/ci_eco_top.rc)" = 0

layout-checks: flow early floorplan-check route-check equivalence proofs gates-fourstate handoff-rebuilt \
  eco eco-frozen fpc_port_eco-equivalence eco-handoff-rebuilt

# PROOFS of the project's own: the flit buffer's write queue (top mutant 25), the idle counter
# of the ECO partition's outage logic (survivor 4), gap_pending at the first LTP ahead (top
# control mutant 108), port_issued cleared in the done state (top control mutant 95) and the
# SRAM gate enables (tests/cases/gates.mk)
proofs: eco-sources
	sby -f --prefix $(BUILD_DIR)/proof/flitbuf_queue tests/cases/flitbuf_queue.sby
	ECO_SRC=$(ECO_SRC) sby -f -j 2 --prefix $(BUILD_DIR)/proof/ltp_idle_mutant tests/cases/ltp_idle_mutant.sby saturate12 saturate6
	ECO_SRC=$(ECO_SRC) sby -f -j 2 --prefix $(BUILD_DIR)/proof/ltp_ahead_mutant tests/cases/ltp_ahead_mutant.sby pending_at_first give_up_at_first
	ECO_SRC=$(ECO_SRC) sby -f -j 2 --prefix $(BUILD_DIR)/proof/apb_issued_mutant tests/cases/apb_issued_mutant.sby cleared_in_done never_cleared

test: ci

lock:
	$(SIGNOFF) lock

# FUNCTION
FUNCTION_CHECKS ?= lock,design,bench

function: function-fpc_port function-fpc_top

function-%:
	@mkdir -p $(BUILD_DIR)/signoff
	$(SIGNOFF) run signoff/$*.toml --only $(FUNCTION_CHECKS) -j $(or $(FUNCTION_JOBS_$*),$(SIGNOFF_JOBS)) \
	  --out $(BUILD_DIR)/signoff/ci_function_$* > $(BUILD_DIR)/signoff/ci_function_$*.log 2>&1; \
	  status=$$?; cat $(BUILD_DIR)/signoff/ci_function_$*.log; exit $$status

# FLOW
flow: fpc_port-placed-def fpc_top-placed-def fpc_port-finish fpc_top-finish

# EARLY SIGN-OFF on each placed level
early: early-fpc_port early-fpc_top

early-%: %-placed-def
	$(SIGNOFF) run signoff/$*.toml --early $(BUILD_DIR)/$*/placed.def -j $(SIGNOFF_JOBS) --out $(BUILD_DIR)/signoff/ci_early_$*

# FLOORPLAN AND SCAN TARGETS
# The floorplan items read the placed database. The chains are stitched again after the tree,
# so the scan items read the routed database and the chain lists that the hand-off delivers.
floorplan-check: fpc_port-placed-def fpc_top-placed-def fpc_port-final-def fpc_top-final-def
	$(PYTHON) scripts/check_floorplan.py --self-test
	$(PYTHON) scripts/check_floorplan.py fpc_port $(BUILD_DIR)/fpc_port/placed.def flow/fpc_port/config.mk \
	  $(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(wildcard $(PLATFORM_LEF)/asap7sc7p5t_28_*_1x_220121a.lef) \
	  $(PLATFORM_LEF)/fakeregfile_128x64.lef \
	  --routed $(BUILD_DIR)/fpc_port/final.def --chains $(fpc_port_CHAINS)
	$(PYTHON) scripts/check_floorplan.py fpc_top $(BUILD_DIR)/fpc_top/placed.def flow/fpc_top/config.mk \
	  $(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(wildcard $(PLATFORM_LEF)/asap7sc7p5t_28_*_1x_220121a.lef) \
	  $(PLATFORM_LEF)/fakeregfile_128x64.lef $(PLATFORM_LEF)/fakeram_256x64.lef $(BUILD_DIR)/fpc_port/views/fpc_port.lef \
	  --routed $(BUILD_DIR)/fpc_top/final.def --chains $(fpc_top_CHAINS) --partition-chains $(fpc_port_CHAINS)

# EQUIVALENCE of each level's last netlist with its RTL
equivalence: flow
	$(MAKE) --no-print-directory fpc_port-equivalence fpc_top-equivalence

# ROUTED LEVELS
# Router violations and the flow's last slack; a miss passes only where signoff/pending lists it.
ROUTED_LEVELS ?= fpc_port fpc_top

route-check: $(addsuffix -finish,$(ROUTED_LEVELS))
	for level in $(ROUTED_LEVELS); do \
	  $(PYTHON) scripts/check_route.py $$level $(BUILD_DIR)/$$level/logs/asap7/$$level/base || exit 1; \
	done

# SIGN-OFF
# Every level from its committed files to GDS, the whole sign-off run of each
# level, then the project's own checks. The partition's run goes beside the top's
# layout; the top's run comes after it, since its levels check reads the
# partition's report. Both runs record their main figures in runs/signoff.csv,
# which is then committed, so that later runs are held to them. A failed run
# does not stop the next one; the target fails at the end. Outside CI: it takes
# about two hours.
SIGNOFF_PORT_JOBS ?= 8
SIGNOFF_TOP_JOBS ?= 12
SIGNOFF_FLAGS ?= --record

.PHONY: signoff-fpc_port signoff-fpc_top signoff-top-layout
signoff-fpc_port: fpc_port-final-def fpc_port-views
	@mkdir -p $(BUILD_DIR)/signoff
	$(SIGNOFF) run signoff/fpc_port.toml -j $(SIGNOFF_PORT_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD_DIR)/signoff/fpc_port; \
	  echo $$? > $(BUILD_DIR)/signoff/fpc_port.rc

signoff-top-layout: flow fpc_top-final-def power-sources

signoff-fpc_top:
	$(SIGNOFF) run signoff/fpc_top.toml -j $(SIGNOFF_TOP_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD_DIR)/signoff/fpc_top; \
	  echo $$? > $(BUILD_DIR)/signoff/fpc_top.rc

signoff:
	@mkdir -p $(BUILD_DIR)/signoff
	@rm -f $(BUILD_DIR)/signoff/fpc_port.rc $(BUILD_DIR)/signoff/fpc_top.rc
	$(MAKE) --no-print-directory -j 2 signoff-fpc_port signoff-top-layout
	$(MAKE) --no-print-directory signoff-fpc_top
	status=0; \
	$(MAKE) --no-print-directory checks-fpc_port || status=1; \
	$(MAKE) --no-print-directory checks-fpc_top || status=1; \
	$(MAKE) --no-print-directory flat-timing || status=1; \
	$(MAKE) --no-print-directory equivalence || status=1; \
	$(MAKE) --no-print-directory proofs || status=1; \
	$(MAKE) --no-print-directory gates-fourstate || status=1; \
	$(MAKE) --no-print-directory area-targets-self-test || status=1; \
	$(MAKE) --no-print-directory area-targets || status=1; \
	$(MAKE) --no-print-directory sram-gates-self-test || status=1; \
	$(MAKE) --no-print-directory sram-gates || status=1; \
	echo "sign-off runs: fpc_port exit $$(cat $(BUILD_DIR)/signoff/fpc_port.rc), fpc_top exit $$(cat $(BUILD_DIR)/signoff/fpc_top.rc); project checks exit $$status"; \
	test "$$(cat $(BUILD_DIR)/signoff/fpc_port.rc)" = 0 && test "$$(cat $(BUILD_DIR)/signoff/fpc_top.rc)" = 0 && test $$status = 0

# RELEASE 1.3 ECO
# The ECO stage on release 1.2's routed partition, the top's GDS merged again with it, and both
# ECO sign-off runs. The top's run comes after the partition's, since its levels check reads it.
.PHONY: eco signoff-eco signoff-fpc_port_eco signoff-fpc_top_eco eco-handoff-rebuilt
eco: fpc_port_eco-final-def fpc_port_eco-views fpc_top_eco

signoff-fpc_port_eco: fpc_port_eco-final-def fpc_port_eco-views
	@mkdir -p $(BUILD_DIR)/signoff
	$(SIGNOFF) run signoff/fpc_port_eco.toml -j $(SIGNOFF_PORT_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD_DIR)/signoff/fpc_port_eco; \
	  echo $$? > $(BUILD_DIR)/signoff/fpc_port_eco.rc

signoff-fpc_top_eco: fpc_top_eco
	$(SIGNOFF) run signoff/fpc_top_eco.toml -j $(SIGNOFF_TOP_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD_DIR)/signoff/fpc_top_eco; \
	  echo $$? > $(BUILD_DIR)/signoff/fpc_top_eco.rc

signoff-eco:
	@mkdir -p $(BUILD_DIR)/signoff
	@rm -f $(BUILD_DIR)/signoff/fpc_port_eco.rc $(BUILD_DIR)/signoff/fpc_top_eco.rc
	$(MAKE) --no-print-directory eco-sources
	$(MAKE) --no-print-directory -j 2 eco eco-frozen power-sources
	$(MAKE) --no-print-directory signoff-fpc_port_eco
	$(MAKE) --no-print-directory signoff-fpc_top_eco
	@echo "ECO sign-off runs: fpc_port_eco exit $$(cat $(BUILD_DIR)/signoff/fpc_port_eco.rc), fpc_top_eco exit $$(cat $(BUILD_DIR)/signoff/fpc_top_eco.rc)"
	test "$$(cat $(BUILD_DIR)/signoff/fpc_port_eco.rc)" = 0 && test "$$(cat $(BUILD_DIR)/signoff/fpc_top_eco.rc)" = 0

# The committed ECO partition views equal the ones that the ECO stage writes now.
eco-handoff-rebuilt: fpc_port_eco-views
	@mkdir -p $(BUILD_DIR)/signoff
	$(SIGNOFF) run signoff/fpc_port_eco.toml --only rebuilt -v --out $(BUILD_DIR)/signoff/eco_handoff_rebuilt

# RELEASE
# Release 1.3: the frozen levels rebuilt and their locked benches run, the protocol models, the
# ECO stage and both ECO sign-off runs with the release bars, under which nothing may stand
# open, the project's checks on the ECO design, then the hand-off views and the reports that
# integration reads, all from the same build. A release run compares its figures with
# runs/signoff.csv and may not write it. Release 1.2 builds from its own commit.
RELEASE_REPORTS ?= handoff handoff-timing timing-report clock-reports muxswitch

.PHONY: release
release:
	for tool in signoff rumur; do command -v $$tool > /dev/null || { echo "release: $$tool is missing"; exit 1; }; done
	status=0; \
	$(MAKE) --no-print-directory -j 2 flow fpc_port-views fpc_top-final-def || status=1; \
	$(MAKE) --no-print-directory eco-sources || status=1; \
	$(MAKE) --no-print-directory -j 2 function FUNCTION_CHECKS=lock,design,bench || status=1; \
	$(MAKE) --no-print-directory model MODEL_BUILD=$(BUILD_DIR)/model || status=1; \
	$(MAKE) --no-print-directory signoff-eco SIGNOFF_FLAGS=--release || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	$(MAKE) --no-print-directory eco-reports || status=1; \
	echo "release: exit $$status"; \
	test $$status = 0

# README PICTURE: the routed top at 560 px wide, from the flow's picture of the final DEF
.PHONY: readme-picture
readme-picture: fpc_top-final-image
	convert $(BUILD_DIR)/fpc_top/final.png -resize 560x $(FPC_ROOT)/doc/images/fpc_top_small.png

# The top's bump feed points, written from its routed DEF; the committed copy must match.
power-sources: fpc_top-final-def
	$(PYTHON) scripts/power_sources.py $(BUILD_DIR)/fpc_top/results/asap7/fpc_top/base/6_final.def signoff/fpc_top.toml
	git diff --exit-code signoff/fpc_top.toml

clean:
	rm -rf $(BUILD_DIR)/fpc_port $(BUILD_DIR)/fpc_top $(BUILD_DIR)/signoff
