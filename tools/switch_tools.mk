POPPY ?= poppy

# MUX SWITCH RUN
# The top bench on the RTL with +test=muxswitch. A second top, scripts/muxswitch_dump.sv,
# traces port 0's mux, because the bench itself may write no files.
SWITCH_THREADS ?= 2
# SWITCH_DESIGN may name the release 1.3 ECO top, whose files are the patched copies.
SWITCH_DESIGN ?= designs/fpc_top.json
switch_sources = $(shell $(PYTHON) -c "import json; design = json.load(open('$(FPC_ROOT)/$(SWITCH_DESIGN)')); \
  print(' '.join(design['files'] + design['bench']['files']))")
switch_bench = $(filter %/fpc_top_tb.sv tb/fpc_top_tb.sv,$(switch_sources))
SWITCH_KIT_MODELS = $(wildcard $(addprefix $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_,AO_RVT_TT_*.v INVBUF_RVT_TT_*.v SIMPLE_RVT_TT_*.v SEQ_RVT_TT_*.v))

# The kit has behavioural models of its RVT cells only, and the RTL instantiates LVT cells.
$(SWITCH_DIR)/cells.v: $(SWITCH_KIT_MODELS)
	@mkdir -p $(@D)
	test "$(words $(SWITCH_KIT_MODELS))" -eq 4
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(SWITCH_KIT_MODELS) > $@.part
	mv $@.part $@

# poppy refuses '{words, 10, 63} in the bench's errors run ("a value of type int$[$] cannot be
# assigned to type int"), since an assignment pattern may not hold a queue. The copy that it
# compiles has the concatenation {words, 10, 63} on that one line. The muxswitch run never
# reaches it.
$(SWITCH_DIR)/fpc_top_tb.sv: $(FPC_ROOT)/$(switch_bench)
	@mkdir -p $(@D)
	sed "s/= '{words, 10, 63};/= {words, 10, 63};/" $< > $@.part
	test "$$(diff $< $@.part | grep -c '^<')" -eq 1
	mv $@.part $@

.PHONY: muxswitch-run
muxswitch-run: $(SWITCH_DIR)/cells.v $(SWITCH_DIR)/fpc_top_tb.sv
	@rm -f $(SWITCH_DIR)/muxswitch.log $(SWITCH_DIR)/muxswitch.vcd
	cd $(FPC_ROOT) && $(POPPY) sim --timescale 1ns/1ps --threads $(SWITCH_THREADS) --build-threads $(SWITCH_THREADS) \
	  --cache $(SWITCH_DIR)/cache -v $(SWITCH_DIR)/cells.v \
	  $(filter-out $(switch_bench),$(switch_sources)) $(SWITCH_DIR)/fpc_top_tb.sv scripts/muxswitch_dump.sv \
	  --top fpc_top_tb --top fpc_muxswitch_dump --seed $(SWITCH_SEED) \
	  +test=muxswitch +vcd=$(SWITCH_DIR)/muxswitch.vcd > $(SWITCH_DIR)/muxswitch.log 2>&1; \
	  status=$$?; grep -E '^(FIGURE|BENCH)|rror' $(SWITCH_DIR)/muxswitch.log | head -20; \
	  if [ $$status -ne 0 ]; then echo "MUXSWITCH FAIL: simulator exit $$status (log $(SWITCH_DIR)/muxswitch.log)"; exit 1; fi
