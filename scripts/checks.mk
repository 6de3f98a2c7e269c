FPC_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD_DIR ?= $(FPC_ROOT)/build
FLOW_HOME ?= /opt/orfs/flow
KIT_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3
OPENROAD ?= openroad

CHECK_LEVELS ?= fpc_port fpc_top
CHECKS_DIR ?= $(BUILD_DIR)/checks
CHECK_THREADS ?= 3
CHECK_MODES ?= func100 func50 shift
CHECK_CORNERS ?= ss ff tt

.PHONY: checks
checks: $(addprefix checks-,$(CHECK_LEVELS))

# LAYOUT OF EACH LEVEL
# The newest of the placed, clock-tree, routed and final databases, unless one is named
# (fpc_port_CHECK_DB=...). The SPEF is read only with the final database it was extracted from.
check_results = $(BUILD_DIR)/$(1)/results/asap7/$(1)/base
newest_db = $(firstword $(shell ls -t $(addprefix $(call check_results,$(1))/,6_final.odb 5_route.odb 4_cts.odb 3_place.odb) 2>/dev/null))
$(foreach level,$(CHECK_LEVELS),$(eval $(level)_CHECK_DB ?= $(call newest_db,$(level))))
fpc_port_CHAINS ?= $(call check_results,fpc_port)/scan_chains.txt
fpc_top_CHAINS ?= $(call check_results,fpc_top)/scan_chains_top.txt
$(foreach level,$(CHECK_LEVELS),$(eval $(level)_CHECK_SPEF ?= \
  $(if $(filter %/6_final.odb,$($(level)_CHECK_DB)),$(wildcard $(call check_results,$(level))/6_final.spef))))

PORT_VIEWS = $(BUILD_DIR)/fpc_port/views
KIT_LEFS = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CHECK_LEFS_fpc_port = $(KIT_LEFS) $(KIT_DIR)/lef/fakeregfile_128x64.lef
CHECK_LEFS_fpc_top = $(CHECK_LEFS_fpc_port) $(KIT_DIR)/lef/fakeram_256x64.lef $(PORT_VIEWS)/fpc_port.lef

# LIBERTY BY CORNER
# $(1) level, $(2) kit corner (SS, FF, TT), $(3) partition view corner (slow, fast, typical).
# The SRAMs have one view for every corner.
kit_libs = $(foreach vt,LVT RVT SLVT,$(addprefix $(KIT_DIR)/lib/NLDM/asap7sc7p5t_,\
  AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
  SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib))
check_libs = $(call kit_libs,$(2)) $(KIT_DIR)/lib/NLDM/fakeregfile_128x64.lib \
  $(if $(filter fpc_top,$(1)),$(KIT_DIR)/lib/NLDM/fakeram_256x64.lib $(PORT_VIEWS)/fpc_port_$(3).lib)

# CELL MODELS FOR THE SHIFT BENCH
# The kit has behavioural models of its RVT cells only, so each is copied under its LVT and
# SLVT name. Every flop output gets 20 ps, so that a flop on a later leaf of a zero-delay
# clock tree cannot take its predecessor's new bit in the same time step.
KIT_MODELS = $(addprefix $(KIT_DIR)/verilog/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v \
  asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
  asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v)

$(CHECKS_DIR)/cells.v: $(KIT_MODELS)
	@mkdir -p $(@D)
	for vt in L R SL; do \
	  sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" -e 's/^\(\s*buf\) (\(QN\?\), /\1 #0.02 (\2, /' $(KIT_MODELS) || exit 1; \
	done > $@.part
	test "$$(grep -c 'buf #0.02' $@.part)" -gt 0
	mv $@.part $@

# SCAN CHAIN LENGTHS from the layout's chain lists, as the bench's plusargs
# The top's scan ports 0 to 15 carry the partitions' chains (two a partition, in instance
# order) and ports 16 to 19 its own four, which its list numbers by port.
chain_lengths = awk -v offset=$(2) '/^\#/ { next } NF == 5 && $$1 ~ /^[0-9]+$$/ && $$2 ~ /^[0-9]+$$/ && ($$5 == "rise" || $$5 == "fall") { count[$$1]++; next } NF == 5 && $$1 ~ /^[0-9]+$$/ && $$2 == "-" && $$5 == "lockup" { next } { printf "%s line %d: not a chain list line: %s\n", FILENAME, FNR, $$0 > "/dev/stderr"; failed = 1; exit 1 } END { if (failed) exit 1; for (chain in count) printf "+length%d=%d\n", chain + offset, count[chain] }' $(1)

$(CHECKS_DIR)/fpc_port/scan_lengths.txt: $(fpc_port_CHAINS)
	@mkdir -p $(@D)
	$(call chain_lengths,$<,0) > $@
	test "$$(wc -l < $@)" -eq 2

$(CHECKS_DIR)/fpc_top/scan_lengths.txt: $(fpc_top_CHAINS) $(fpc_port_CHAINS)
	@mkdir -p $(@D)
	for port in 0 1 2 3 4 5 6 7; do offset=$$((2 * port)); $(call chain_lengths,$(fpc_port_CHAINS),$$offset) || exit 1; done > $@
	$(call chain_lengths,$(fpc_top_CHAINS),0) >> $@
	test "$$(wc -l < $@)" -eq 20

SCAN_NETLIST_fpc_port ?= $(CHECKS_DIR)/fpc_port/layout.v
SCAN_NETLIST_fpc_top ?= $(CHECKS_DIR)/fpc_top/layout.v $(CHECKS_DIR)/fpc_port/layout.v
SCAN_LENGTHS_fpc_port = $(CHECKS_DIR)/fpc_port/scan_lengths.txt
SCAN_LENGTHS_fpc_top = $(CHECKS_DIR)/fpc_top/scan_lengths.txt
SCAN_MACRO_MODELS_fpc_port = $(FPC_ROOT)/rtl/macros/fakeregfile_128x64.sv
SCAN_MACRO_MODELS_fpc_top = $(FPC_ROOT)/rtl/macros/fakeregfile_128x64.sv $(FPC_ROOT)/rtl/macros/fakeram_256x64.sv
SCAN_DEFINES_fpc_top = -D FPC_TOP

# CLOCK TREES
# Each mode and corner in a session of its own, at most CLOCK_JOBS at once. The top adds each
# partition's own spread of core_clk and receive arrivals behind its pins, read from the logs
# of clock-fpc_port, which must have run first. A sign-off run's layout and parasitics are read
# where that run exists, else the flow's.
CORE_INSERTION_PS = 650
CORE_SKEW_PS_fpc_port = 60
CORE_SKEW_PS_fpc_top = 120
RX_INSERTION_PS = 380
RX_SKEW_PS = 60
CLOCK_JOBS ?= 4
CLOCK_THREADS ?= 1
CLOCK_fpc_port_RUN ?= $(BUILD_DIR)/signoff/fpc_port
CLOCK_fpc_top_RUN ?= $(BUILD_DIR)/signoff/fpc_top

clock_from_run = $(wildcard $(CLOCK_$(1)_RUN)/layout/final.def)
clock_def = $(if $(call clock_from_run,$(1)),$(CLOCK_$(1)_RUN)/layout/final.def,$(CHECKS_DIR)/$(1)/layout.def)
clock_spef = $(if $(call clock_from_run,$(1)),$(CLOCK_$(1)_RUN)/parasitics/$(2).spef,$($(1)_CHECK_SPEF))

partition_figures = $$$$(sed -n -e "s/^FIGURE $(1)_$(2)_$(3)_min_ps //p" -e "s/^FIGURE $(1)_$(2)_$(3)_max_ps //p" \
  $(CHECKS_DIR)/fpc_port/clock_$(1)_$(2).log 2>/dev/null)
receive_clock = $(if $(filter func50,$(1)),rx_lo,rx_hi)

corner_names = ss:SS:slow ff:FF:fast tt:TT:typical
corner_word = $(word $(2),$(subst :, ,$(filter $(1):%,$(corner_names))))
clock_sessions = $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(mode)_$(corner)))

# $(1) level, $(2) mode, $(3) corner (ss, ff, tt). The session's exit is ignored, because
# clock-LEVEL judges its log.
define clock_session
.PHONY: clock-$(1)-$(2)-$(3)
clock-$(1)-$(2)-$(3):
	@mkdir -p $(CHECKS_DIR)/$(1)
	@echo "clock trees: $(1) $(2) $(3)"
	@FPC_LEVEL=$(1) FPC_MODE=$(2) FPC_CORNER=$(3) FPC_DEF=$(call clock_def,$(1)) \
	  FPC_SPEF='$(call clock_spef,$(1),$(call corner_word,$(3),2))' FPC_SDC=$(FPC_ROOT)/constraints/$(1)_$(2).sdc \
	  FPC_LIBS='$(call check_libs,$(1),$(call corner_word,$(3),2),$(call corner_word,$(3),3))' FPC_LEFS='$(CHECK_LEFS_$(1))' \
	  FPC_RC=$(FPC_ROOT)/flow/scripts/rc.tcl PLATFORM_DIR=$(KIT_DIR) \
	  FPC_PARTITION_CORE="$(call partition_figures,$(2),$(3),core_clk)" \
	  FPC_PARTITION_RX="$(call partition_figures,$(2),$(3),$(call receive_clock,$(2)))" \
	  FPC_CORE_INSERTION_PS=$(CORE_INSERTION_PS) FPC_CORE_SKEW_PS=$(CORE_SKEW_PS_$(1)) \
	  FPC_RX_INSERTION_PS=$(RX_INSERTION_PS) FPC_RX_SKEW_PS=$(RX_SKEW_PS) \
	  FPC_SLEW_CSV=$(CHECKS_DIR)/$(1)/clock_slew_$(2)_$(3).csv \
	  $(OPENROAD) -exit -no_init -threads $(CLOCK_THREADS) $(FPC_ROOT)/scripts/clock_report.tcl \
	  > $(CHECKS_DIR)/$(1)/clock_$(2)_$(3).log 2>&1 || true
endef

# Every session runs, and the target fails afterwards if any log lacks its PASS line. The
# sessions' slew files are joined into clock_slew.csv.
define clock_rules
.PHONY: clock-$(1)
clock-$(1): $(if $(call clock_from_run,$(1)),,$(CHECKS_DIR)/$(1)/layout.def)
	@rm -f $(addprefix $(CHECKS_DIR)/$(1)/,$(foreach session,$(clock_sessions),clock_$(session).log clock_slew_$(session).csv) clock_slew.csv)
	@$(MAKE) --no-print-directory -j $(CLOCK_JOBS) $(foreach session,$(clock_sessions),clock-$(1)-$(subst _,-,$(session)))
	@status=0; cd $(CHECKS_DIR)/$(1) && \
	echo "level,mode,corner,tree,pin,slew_ps" > clock_slew.csv && \
	for session in $(clock_sessions); do \
	  grep -E '^(CLOCK|FIGURE)|^Error' clock_$$$$session.log; \
	  grep -q '^CLOCK PASS' clock_$$$$session.log || { echo "CLOCK FAIL $$$$session (log $(CHECKS_DIR)/$(1)/clock_$$$$session.log)"; status=1; }; \
	  if [ -s clock_slew_$$$$session.csv ]; then tail -n +2 clock_slew_$$$$session.csv >> clock_slew.csv; fi; \
	done; \
	if [ $$$$status -ne 0 ]; then echo "CLOCK FAIL $(1)"; exit 1; fi; echo "CLOCK PASS $(1)"

# MEASUREMENT: area, utilization, cells and Vt mix
.PHONY: measure-$(1)
measure-$(1): $(CHECKS_DIR)/$(1)/layout.def $(if $(filter fpc_top,$(1)),measure-fpc_port)
	$(PYTHON) $(FPC_ROOT)/scripts/measure.py $(1) $(CHECKS_DIR)/$(1)/layout.def $(CHECK_LEFS_$(1)) \
	  --csv $(CHECKS_DIR)/$(1)/measure.csv \
	  $(if $(filter fpc_top,$(1)),--partition fpc_port=$(CHECKS_DIR)/fpc_port/measure.csv)

.PHONY: checks-$(1)
checks-$(1): scan-$(1) clock-$(1) measure-$(1)
endef

$(foreach level,$(CHECK_LEVELS),$(eval $(call clock_rules,$(level))))
$(foreach level,$(CHECK_LEVELS),$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),\
  $(eval $(call clock_session,$(level),$(mode),$(corner))))))

# CLOCK-TREE REPORTS
# Both levels' clock runs, then runs/clock_trees.rst from their logs and slew files. The tables
# are written even when a run fails, and the target fails afterwards.
CLOCK_RUN_NAME ?= the build of commit $(shell git -C $(FPC_ROOT) rev-parse --short HEAD)

.PHONY: clock-reports
clock-reports:
	@status=0; \
	$(MAKE) --no-print-directory clock-fpc_port || status=1; \
	$(MAKE) --no-print-directory clock-fpc_top || status=1; \
	$(PYTHON) $(FPC_ROOT)/scripts/clock_tables.py --checks $(CHECKS_DIR) --modes '$(CHECK_MODES)' \
	  --corners '$(CHECK_CORNERS)' --run '$(CLOCK_RUN_NAME)' --output $(FPC_ROOT)/runs/clock_trees.rst || status=1; \
	exit $$status

# FLAT TIMING
# Both levels' final netlists, with the partition's SPEF read under each of its instances, in
# every mode at SS and FF. A second session in each mode and corner times the same top with the
# partition's Liberty view, as the top's own sign-off does, and the flat run is compared with it
# pin by pin. A sign-off run's netlist and parasitics are read where that run exists, else the
# flow's final ones.
FLAT_DIR ?= $(BUILD_DIR)/flat
FLAT_MODES ?= func100 func50 shift
FLAT_CORNERS ?= SS FF
FLAT_THREADS ?= 4
FLAT_UNANNOTATED_MAX ?= 10
FLAT_fpc_port_RUN ?= $(BUILD_DIR)/signoff/fpc_port
FLAT_fpc_top_RUN ?= $(BUILD_DIR)/signoff/fpc_top

flat_from_run = $(wildcard $(FLAT_$(1)_RUN)/layout/final.v)
flat_netlist = $(if $(call flat_from_run,$(1)),$(FLAT_$(1)_RUN)/layout/final.v,$(call check_results,$(1))/6_final.v)
flat_spef = $(if $(call flat_from_run,$(1)),$(FLAT_$(1)_RUN)/parasitics/$(2).spef,$(call check_results,$(1))/6_final.spef)
flat_role = $(if $(filter SS,$(1)),slow,fast)

# The kit's clock gates pass no rising edge in the timer while their enable or test enable is
# held at 1, which would leave the shift mode's registers untimed. Each corner's sequential
# Liberty is copied without that condition on the CLK to GCLK fall arc.
FLAT_SEQ = $(FLAT_DIR)/lib/asap7sc7p5t_SEQ_$(2)_$(1)_nldm_220123.lib
flat_libs = $(filter-out %_SEQ_LVT_$(1)_nldm_220123.lib %_SEQ_RVT_$(1)_nldm_220123.lib %_SEQ_SLVT_$(1)_nldm_220123.lib,$(call kit_libs,$(1))) \
  $(foreach vt,LVT RVT SLVT,$(call FLAT_SEQ,$(1),$(vt))) \
  $(KIT_DIR)/lib/NLDM/fakeregfile_128x64.lib $(KIT_DIR)/lib/NLDM/fakeram_256x64.lib

$(FLAT_DIR)/lib/%.lib: $(KIT_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	awk '/when : "\(ENA\) \+ \(!ENA \* SE\)";/ && previous ~ /timing_type : combinational_fall;/ { previous = $$0; next } { print; previous = $$0 }' $< > $@.part
	test "$$(diff $< $@.part | grep -c '^<')" -gt 0
	mv $@.part $@

# $(1) flat or view, $(2) mode, $(3) corner
flat_env = FPC_MODE=$(2) FPC_CORNER=$(3) FPC_LIBS='$(call flat_libs,$(3))' \
  FPC_TOP_NETLIST=$(call flat_netlist,fpc_top) FPC_TOP_SPEF=$(call flat_spef,fpc_top,$(3)) \
  $(if $(filter view,$(1)),FPC_PORT_VIEW=$(PORT_VIEWS)/fpc_port_$(call flat_role,$(3)).lib, \
    FPC_PORT_NETLIST=$(call flat_netlist,fpc_port) FPC_PORT_SPEF=$(call flat_spef,fpc_port,$(3)) \
    FPC_VIEW_CSV=$(FLAT_DIR)/view_$(2)_$(3).csv) \
  FPC_SDC=$(FPC_ROOT)/constraints/fpc_top_$(2).sdc FPC_PORT_SDC=$(FPC_ROOT)/constraints/fpc_port_$(2).sdc \
  FPC_UNANNOTATED_MAX=$(FLAT_UNANNOTATED_MAX) FPC_CSV=$(FLAT_DIR)/$(1)_$(2)_$(3).csv

FLAT_SESSIONS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),view_$(mode)_$(corner) flat_$(mode)_$(corner)))

# Every session runs, and the target fails afterwards if any log lacks its PASS line.
.PHONY: flat-timing
flat-timing: $(addprefix $(FLAT_DIR)/,$(addsuffix .log,$(FLAT_SESSIONS)))
	@cd $(FLAT_DIR) && { \
	  grep -h -E '^(FLAT|FIGURE)' $(addsuffix .log,$(FLAT_SESSIONS)); \
	} > summary.txt
	@cd $(FLAT_DIR) && { \
	  echo "run,mode,corner,section,check,direction,pin,clock,slack_ps,view_slack_ps,difference_ps,startpoint,endpoint"; \
	  for session in $(FLAT_SESSIONS); do if [ -s $$session.csv ]; then tail -n +2 $$session.csv; fi; done; \
	} > flat_timing.csv
	@grep -E '^(FLAT (FAIL|PASS)|FLAT (setup|hold) |FLAT difference)' $(FLAT_DIR)/summary.txt | head -120
	@failed=0; for session in $(FLAT_SESSIONS); do \
	  grep -q '^FLAT PASS' $(FLAT_DIR)/$$session.log || { echo "FLAT FAIL $$session (log $(FLAT_DIR)/$$session.log)"; failed=$$((failed + 1)); }; \
	done; \
	if [ $$failed -ne 0 ]; then echo "FLAT FAIL $$failed of $(words $(FLAT_SESSIONS)) sessions" | tee -a $(FLAT_DIR)/summary.txt; exit 1; fi; \
	echo "FLAT PASS $(words $(FLAT_SESSIONS)) sessions" | tee -a $(FLAT_DIR)/summary.txt

# MUX SWITCH
# The bench's muxswitch run on the RTL, then the pictures of port 0's first switch each way.
# matplotlib is installed in a venv of the build folder. The target fails where the log
# lacks BENCH PASS or a figure, a figure breaks its limit, or the trace lacks a signal.
SWITCH_DIR ?= $(BUILD_DIR)/muxswitch
SWITCH_SEED ?= 1
SWITCH_VENV = $(SWITCH_DIR)/venv
MATPLOTLIB_VERSION ?= 3.11.2
SWITCH_IMAGES ?= $(FPC_ROOT)/doc/images

$(SWITCH_VENV)/installed:
	rm -rf $(SWITCH_VENV)
	$(PYTHON) -m venv $(SWITCH_VENV)
	$(SWITCH_VENV)/bin/pip install --quiet matplotlib==$(MATPLOTLIB_VERSION)
	touch $@

.PHONY: muxswitch
muxswitch: muxswitch-run $(SWITCH_VENV)/installed
	$(SWITCH_VENV)/bin/python $(FPC_ROOT)/scripts/switch_waveform.py \
	  $(SWITCH_DIR)/muxswitch.log $(SWITCH_DIR)/muxswitch.vcd --images $(SWITCH_IMAGES) \
	  --run "make muxswitch, seed $(SWITCH_SEED), commit $$(git -C $(FPC_ROOT) describe --always --dirty)"

# Bad copies of the run's log and trace, each of which the check must refuse. The short pulse
# moves the falling edge at 468.53 ns of the seed 1 run to 467.99 ns, which leaves 100 ps high.
# The last copy gives hi_enable the code of rx_hi, so that it rises while lo_enable is high.
SWITCH_BAD = $(SWITCH_DIR)/bad

.PHONY: muxswitch-bad
muxswitch-bad: muxswitch
	@rm -rf $(SWITCH_BAD) && mkdir -p $(SWITCH_BAD)
	cd $(SWITCH_DIR) && grep -v '^BENCH PASS' muxswitch.log > bad/no_pass.log
	cd $(SWITCH_DIR) && grep -v '^FIGURE mux_pulse_ps' muxswitch.log > bad/no_pulse_figure.log
	cd $(SWITCH_DIR) && sed 's/^FIGURE mux_pulse_ps .*/FIGURE mux_pulse_ps 575/' muxswitch.log > bad/pulse_575.log
	cd $(SWITCH_DIR) && sed 's/^FIGURE mux_switch_cycles .*/FIGURE mux_switch_cycles 8.01/' muxswitch.log > bad/switch_8_01.log
	cd $(SWITCH_DIR) && sed 's/ lo_enable / lo_gate /' muxswitch.vcd > bad/no_lo_enable.vcd
	cd $(SWITCH_DIR) && test "$$(grep -cx '#468530' muxswitch.vcd)" -eq 1 && sed 's/^#468530$$/#467990/' muxswitch.vcd > bad/short_pulse.vcd
	cd $(SWITCH_DIR) && test "$$(grep -c ' - hi_enable ' muxswitch.vcd)" -eq 1 && sed 's/ - hi_enable / ! hi_enable /' muxswitch.vcd > bad/gates_together.vcd
	@failed=0; \
	for case in "bad/no_pass.log muxswitch.vcd" "bad/no_pulse_figure.log muxswitch.vcd" \
	  "bad/pulse_575.log muxswitch.vcd" "bad/switch_8_01.log muxswitch.vcd" \
	  "muxswitch.log bad/no_lo_enable.vcd" "muxswitch.log bad/short_pulse.vcd" \
	  "muxswitch.log bad/gates_together.vcd"; do \
	  set -- $$case; name=$$(basename $$1 .log)_$$(basename $$2 .vcd); \
	  $(SWITCH_VENV)/bin/python $(FPC_ROOT)/scripts/switch_waveform.py $(SWITCH_DIR)/$$1 $(SWITCH_DIR)/$$2 \
	    --images $(SWITCH_BAD)/images --run bad > $(SWITCH_BAD)/$$name.out 2>&1; status=$$?; \
	  echo "$$name: exit $$status, $$(grep MUXSWITCH $(SWITCH_BAD)/$$name.out)"; \
	  [ $$status -eq 1 ] && grep -q '^MUXSWITCH FAIL' $(SWITCH_BAD)/$$name.out || failed=1; \
	done; \
	if [ -e $(SWITCH_BAD)/images ]; then echo "MUXSWITCH BAD FAIL: a bad input drew pictures"; exit 1; fi; \
	if [ $$failed -ne 0 ]; then echo "MUXSWITCH BAD FAIL: a bad input was passed"; exit 1; fi; \
	echo "MUXSWITCH BAD PASS: every bad input was refused"

include $(FPC_ROOT)/tools/checks_tools.mk
include $(FPC_ROOT)/tools/flat_tools.mk
include $(FPC_ROOT)/tools/switch_tools.mk
include $(FPC_ROOT)/scripts/timing_report.mk
