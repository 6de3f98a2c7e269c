FPC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# DESIGN
export PLATFORM = asap7
export DESIGN_NAME = fpc_port
export DESIGN_NICKNAME = fpc_port
export VERILOG_FILES = $(FPC_ROOT)/rtl/fpc_pkg.sv \
  $(sort $(wildcard $(FPC_ROOT)/rtl/common/*.sv)) \
  $(sort $(wildcard $(FPC_ROOT)/rtl/port/*.sv))
export SDC_FILE = $(FPC_ROOT)/constraints/fpc_port_flow.sdc
export FPC_FLOW_SDC = $(SDC_FILE)

# LIBRARIES AND CORNERS
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# The register file's LEF is a run-time copy with its M4 supply bars cut back from the pins
# (flow/scripts/macro_lef.py), since the kit's bars stand too close for any route to a pin.
export FPC_MACRO_LEF_SOURCE = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export FPC_MACRO_LEF = $(WORK_HOME)/macros/fakeregfile_128x64.lef
export ADDITIONAL_LEFS = $(FPC_MACRO_LEF)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*
export LAYER_PARASITICS_FILE = $(FPC_ROOT)/flow/scripts/rc.tcl

# The platform sets DONT_USE_CELLS with '=', so these lists reach the flow on make's
# command line. Flops with Q and no reset (DFFHQx4, DFFLQx4) are barred so that every
# flop has a scan twin. Synthesis also bars the scan flops, which the floorplan puts in.
# The full adder (and the half adder, under *xp*) is barred because at SS it is slower
# than the gates it replaces, and synthesis also maps the CRC's three-input XORs onto it.
export FPC_DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* FAx1*
export FPC_SYNTH_DONT_USE_CELLS = $(FPC_DONT_USE_CELLS) SDF*

# FLOORPLAN
# Core height is the floorplan's cell, tap and SRAM area with scan flops (5,208 um2) over 0.62, on a 76.9 um wide core.
export DIE_AREA = 0 0 79.056 111.51
export CORE_AREA = 1.08 1.08 77.976 110.43
export MACRO_PLACEMENT_TCL = $(FPC_ROOT)/flow/scripts/macro_place.tcl
# The register files' 210 signal pins stand in one M4 column, 0.144 um apart. A halo of
# 4.32 um on that side leaves tracks for their escapes and room for hold buffers on the inputs.
export MACRO_ROWS_HALO_X = 4.32
export MACRO_ROWS_HALO_Y = 2.16
export IO_CONSTRAINTS = $(FPC_ROOT)/flow/scripts/port_pins.tcl
export FPC_SERDES_PINS = $(FPC_ROOT)/flow/serdes_pins.tcl
export FPC_PIN_LAYER = M5
export PDN_TCL = $(FPC_ROOT)/flow/scripts/port_pdn.tcl

# SCAN
# Flops of the reset and clock-mux synchronisers keep their plain cells: the reset ones
# need an asynchronous clear, which no scan flop has, and the mux ones run on the idle
# clock's falling edge while the mux switches.
export POST_FLOORPLAN_TCL = $(FPC_ROOT)/flow/scripts/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(FPC_ROOT)/flow/scripts/scan_stitch.tcl
# After the tree the chains are stitched again by clock leaf into two of equal length. The
# core_clk tree's flops head chain 0, which crosses to the receive tree through a lockup latch.
export FPC_SCAN_RESTITCH_TCL = $(FPC_ROOT)/flow/scripts/scan_restitch.tcl
export FPC_RESTITCH_CHAINS = 0 1
export FPC_RESTITCH_TREES = core_clk u_clkmux.u_or3
export FPC_RESTITCH_PORT_EDGE = north
export FPC_LOCKUP_CELL = DLLx1_ASAP7_75t_L
export FPC_SCAN_CHAIN_FILE = scan_chains.txt
export FPC_SCAN_EXCLUDE = u_clkmux.* *rstsync.*
export FPC_SCAN_ENABLE = scan_en
export FPC_SCAN_IN = scan_in
export FPC_SCAN_OUT = scan_out
export FPC_SCAN_CHAIN_ROOTS = core_clk u_clkmux.u_or3
export FPC_ASYNC_INPUTS = cfg_en cfg_rate cfg_port_reset
export FPC_SYNC_FIRST_STAGES = *.stage1* *_sync_stage1*

# PLACEMENT
export PLACE_DENSITY = 0.68
# Timed global placement weights nets only. Its buffers all served paths with 200 ps of
# slack or more after routing in release 1.0, so the repair after the tree adds what is needed.
export GPL_KEEP_OVERFLOW = 0
# Hold margin from the spread between the flow's and sign-off's hold slack in release 1.0
# (runs/hold_margin.rst): 7.9 ps at most on global routes, plus 6 ps for flat timing.
export HOLD_SLACK_MARGIN = 14
export TNS_END_PERCENT = 100

# CLOCK TREE
# LVT buffers on M5, with skew bounded below the 60 ps budget so that the builder does not
# spend it on data paths.
export CTS_ARGS = -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L} \
  -root_buf BUFx12f_ASAP7_75t_L -max_skew 40
export SKIP_CTS_REPAIR_TIMING = 1
# Clock pins of the two flit buffer register files, each behind its own gate.
export FPC_SRAM_MASTERS = ^fakeregfile_
export FPC_SRAM_CLOCK_PINS = 4
# The SRAM clock gates take about 35 ps, with 45 ps of slew, into a 25 fF pin at SS, as a BUFx12f leaf does.
export FPC_SRAM_GATE_CELL = ICGx8DC_ASAP7_75t_L
export PRE_CTS_TCL = $(FPC_ROOT)/flow/scripts/sram_clock_detach.tcl
export POST_CTS_TCL = $(FPC_ROOT)/flow/scripts/post_cts.tcl

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
# Hold repair after the tree and at global route takes the kit's delay cells and keeps
# nothing in hand beyond the margin.
export FPC_TOOL_REPAIR_TCL = $(FPC_ROOT)/tools/repair_settings.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FPC_TOOL_REPAIR_TCL)

# VIEWS
# The timing views extract the routed wires through the layout tool's own option.
export FPC_TOOL_EXTRACT_TCL = $(FPC_ROOT)/tools/extract_timing.tcl
