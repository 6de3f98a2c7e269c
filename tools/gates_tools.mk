# FOUR-STATE RUNS OF THE SRAM CLOCK GATES
# The partition's reset testbench and one short run of the top testbench, each inside a
# bench of tests/cases that watches every SRAM wrapper's gated clocks after reset.
GATES_DIR ?= $(BUILD_DIR)/gates
GATES_THREADS ?= 2
GATES_SEED ?= 1
GATES_TOP_TEST ?= muxswitch
# GATES_SRC names a folder with copies of rtl/ and tb/ to run instead (the release 1.3 patched
# sources), and GATES_TOP_DESIGN the top's design file that lists them.
GATES_SRC ?=
GATES_TOP_DESIGN ?= designs/fpc_top.json
gates_src = $(if $(GATES_SRC),$(GATES_SRC)/)
GATES_RF_WRAPPER ?= $(gates_src)rtl/common/fpc_rf128x64.sv
GATES_RAM_WRAPPER ?= $(gates_src)rtl/common/fpc_ram256x64.sv
GATES_PINS_fpc_port ?= 4
GATES_PINS_fpc_top ?= 56
GATES_KIT_MODELS = $(wildcard $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_,\
  AO_RVT_TT_*.v INVBUF_RVT_TT_*.v SIMPLE_RVT_TT_*.v SEQ_RVT_TT_*.v))

# RTL with the wrappers that the run is given
gates_rtl = $(filter-out %common/fpc_rf128x64.sv %common/fpc_ram256x64.sv,$(1)) $(GATES_RF_WRAPPER) $(GATES_RAM_WRAPPER)
gates_watch = tests/cases/sram_clock_totals_pkg.sv tests/cases/sram_clock_watch.sv
gates_port_rtl = $(patsubst $(FPC_ROOT)/%,%,$(wildcard $(addprefix $(or $(GATES_SRC),$(FPC_ROOT))/,rtl/fpc_pkg.sv rtl/macros/*.sv rtl/common/*.sv rtl/port/*.sv)))
gates_top_rtl = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(FPC_ROOT)/$(GATES_TOP_DESIGN)'))['files']))")

# The kit has behavioural models of its RVT cells only, and the RTL instantiates LVT cells.
$(GATES_DIR)/cells.v: $(GATES_KIT_MODELS)
	@mkdir -p $(@D)
	test "$(words $(GATES_KIT_MODELS))" -eq 4
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(GATES_KIT_MODELS) > $@.part
	mv $@.part $@

# The simulator refuses '{words, 10, 63} in the bench's errors run, which this run never
# reaches. The copy has the concatenation {words, 10, 63} on that one line.
$(GATES_DIR)/fpc_top_tb.sv: $(or $(GATES_SRC),$(FPC_ROOT))/tb/fpc_top_tb.sv
	@mkdir -p $(@D)
	sed "s/= '{words, 10, 63};/= {words, 10, 63};/" $< > $@.part
	test "$$(diff $< $@.part | grep -c '^<')" -eq 1
	mv $@.part $@

.PHONY: gates-fourstate gates-fourstate-fpc_port gates-fourstate-fpc_top
gates-fourstate: gates-fourstate-fpc_port gates-fourstate-fpc_top

gates-fourstate-fpc_port: $(GATES_DIR)/cells.v
	cd $(FPC_ROOT) && GATES_THREADS=$(GATES_THREADS) GATES_SEED=$(GATES_SEED) \
	  tools/gates_fourstate.sh fpc_port $(GATES_DIR) $(GATES_PINS_fpc_port) gates_fourstate_port_tb \
	  -v $(GATES_DIR)/cells.v $(call gates_rtl,$(gates_port_rtl)) $(gates_src)tb/fpc_ref_port_pkg.sv $(gates_src)tb/fpc_port_reset_tb.sv \
	  $(gates_watch) tests/cases/gates_fourstate_port_tb.sv

gates-fourstate-fpc_top: $(GATES_DIR)/cells.v $(GATES_DIR)/fpc_top_tb.sv
	cd $(FPC_ROOT) && GATES_THREADS=$(GATES_THREADS) GATES_SEED=$(GATES_SEED) \
	  tools/gates_fourstate.sh fpc_top $(GATES_DIR) $(GATES_PINS_fpc_top) gates_fourstate_top_tb \
	  -v $(GATES_DIR)/cells.v $(call gates_rtl,$(gates_top_rtl)) $(gates_src)tb/fpc_ref_port_pkg.sv $(gates_src)tb/fpc_ref_bank_pkg.sv \
	  $(GATES_DIR)/fpc_top_tb.sv $(gates_watch) tests/cases/gates_fourstate_top_tb.sv +test=$(GATES_TOP_TEST)
