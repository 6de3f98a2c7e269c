FPC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
# The partition's views stand beside this level's work folder, in the same build folder.
PORT_VIEWS = $(abspath $(WORK_HOME)/../fpc_port/views)

# DESIGN
# The partitions are read as hardened blocks, so their RTL stays out of the top's netlist.
export PLATFORM = asap7
export DESIGN_NAME = fpc_top
export DESIGN_NICKNAME = fpc_top
export VERILOG_FILES = $(FPC_ROOT)/rtl/fpc_pkg.sv \
  $(sort $(wildcard $(FPC_ROOT)/rtl/common/*.sv)) \
  $(sort $(wildcard $(FPC_ROOT)/rtl/top/*.sv))
export SDC_FILE = $(FPC_ROOT)/constraints/fpc_top_flow.sdc
export FPC_FLOW_SDC = $(SDC_FILE)

# LIBRARIES AND CORNERS
# The bank SRAMs and the partition's abstract and timing views. The SRAMs have one view,
# which serves both corners. The register files are read from the run-time LEF copy that
# the partition uses, with the M4 supply bars cut back from the pins.
export FPC_MACRO_LEF_SOURCE = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export FPC_MACRO_LEF = $(WORK_HOME)/macros/fakeregfile_128x64.lef
SRAM_LEFS = $(FPC_MACRO_LEF) $(PLATFORM_DIR)/lef/fakeram_256x64.lef
SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(SRAM_LEFS) $(PORT_VIEWS)/fpc_port.lef
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(PORT_VIEWS)/fpc_port_slow.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(PORT_VIEWS)/fpc_port_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(PORT_VIEWS)/fpc_port_fast.lib
export GDS_ALLOW_EMPTY = fake.*
# The partition's routed layout is merged into the top's GDS.
export ADDITIONAL_GDS = $(abspath $(WORK_HOME)/../fpc_port/results/asap7/fpc_port/base/6_final.gds)
export LAYER_PARASITICS_FILE = $(FPC_ROOT)/flow/scripts/rc.tcl

# Same cell bars as the partition, so that every flop has a scan twin.
export FPC_DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4*
export FPC_SYNTH_DONT_USE_CELLS = $(FPC_DONT_USE_CELLS) SDF*

# FLOORPLAN
# The die is 464 x 290 um (1.6:1). Its height is set by the middle band between the two
# partition rows, which carries every horizontal top route past the partitions: about 2,600
# tracks at the crossbar by global routing, against 42 tracks an um of band on M2, M4 and M6,
# so 62.66 um. At 432 x 270 the 42.66 um band overflowed by up to 42% there. The width
# follows at 1.6:1 and holds the south row: u_port4 and the keep-out in the west quarter,
# then three partitions of 79.056 um with 4.32 um channels packed against the east edge.
# The top then has 64,000 um2 besides the partitions, for 14,000 um2 of placed cells and
# 7,900 um2 of SRAMs.
# The core is inset by two rows, so that six rows lie under each partition row's edge.
export DIE_AREA = 0 0 464 290
export CORE_AREA = 1.08 0.54 462.92 289.46
export FPC_KEEPOUT_SHARE = 0.2
export FPC_ROW_MARGIN = 2.16
export FPC_CHANNEL = 4.32
export FPC_PIN_LAYER = M5
export FPC_CLOCK_PIN_LAYER = M5
export FPC_SERDES_PINS = $(FPC_ROOT)/flow/serdes_pins.tcl
export POST_FLOORPLAN_TCL = $(FPC_ROOT)/flow/fpc_top/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FPC_ROOT)/flow/fpc_top/macros.tcl
export FPC_PINS_TCL = $(FPC_ROOT)/flow/fpc_top/pins.tcl
export FPC_REGIONS_TCL = $(FPC_ROOT)/flow/fpc_top/regions.tcl
# Each bank's record output register takes a strip this deep at the east edge, about 40% full.
export FPC_RECORD_REGION_DEPTH = 16
export FPC_STATUS_REGION_SIDE = 10
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 0.27
# The macro placer's default halo of 10 um would keep cells out of the row strips and the
# SRAM channels. The row halo above already keeps the SRAMs' pin edges clear.
export MACRO_PLACE_HALO = 0 0
# Cells packed against a partition corner on the band side crowd the routes that turn into the
# channel there (runs/release_1.2_step1.rst): global placement keeps out of 4 x 2.16 um (8 rows)
# at each such corner.
export FPC_CORNER_KEEPOUT = 4 2.16
export PDN_TCL = $(FPC_ROOT)/flow/fpc_top/pdn.tcl

# SCAN
# Flops are swapped for scan twins after the floorplan and stitched by location after
# global placement: chains 16 to 18 on the core_clk tree and 19 on the pclk tree, behind
# the partitions' chains 0 to 15.
export FPC_SCAN_SWAP_TCL = $(FPC_ROOT)/flow/scripts/scan_swap.tcl
export FPC_SCAN_STITCH_TCL = $(FPC_ROOT)/flow/fpc_top/scan_stitch_top.tcl
export FPC_SCAN_EXCLUDE = *rstsync.*
export FPC_SCAN_ENABLE = scan_en
export FPC_SCAN_IN = scan_in
export FPC_SCAN_OUT = scan_out
export FPC_TOP_FIRST_CHAIN = 16
export FPC_TOP_CHAIN_ROOTS = u_core_clk_mux.u_mux u_core_clk_mux.u_mux u_core_clk_mux.u_mux u_pclk_mux.u_mux
export FPC_SYNC_FIRST_STAGES = *.stage1*
# After the tree the chains are stitched again by clock leaf into four of equal length, each
# a band of the core_clk tree from the west edge and back. The pclk tree's flops head chain
# 16, which crosses to the core_clk tree through a lockup latch.
export FPC_SCAN_RESTITCH_TCL = $(FPC_ROOT)/flow/scripts/scan_restitch.tcl
export FPC_RESTITCH_CHAINS = 16 17 18 19
export FPC_RESTITCH_TREES = u_pclk_mux.u_mux u_core_clk_mux.u_mux
export FPC_RESTITCH_PORT_EDGE = west
export FPC_LOCKUP_CELL = DLLx1_ASAP7_75t_L
export FPC_SCAN_CHAIN_FILE = scan_chains_top.txt

# PLACEMENT
export POST_GLOBAL_PLACE_TCL = $(FPC_ROOT)/flow/fpc_top/global_place.tcl
export FPC_PORT_BUFFERS_TCL = $(FPC_ROOT)/flow/fpc_top/port_buffers.tcl
export FPC_CLOCK_ROOTS = core_clk:u_core_clk_mux pclk:u_pclk_mux
export FPC_PORT_CLOCK_BUFFER = BUFx4f_ASAP7_75t_L
export PLACE_DENSITY = 0.50
# 7,616 of the 7,629 buffers of timed global placement in release 1.0 served paths with
# 200 ps of setup slack or more after routing. They are kept through placement, where they
# hold room in the crossbar (without them global routing overflowed 958 tracks against 234),
# and after the tree those on paths with more than 50 ps of slack are taken out.
export FPC_TIMING_BUFFER_KEEP_PS = 50
# Hold margins from the spread between the flow's and sign-off's hold slack in release 1.0
# (runs/hold_margin.rst): 14.3 ps at most on global routes, and on the routed view 11.9 ps at
# most plus 4.5 ps that the partitions' boundary loses in flat timing.
export HOLD_SLACK_MARGIN = 15
export FPC_ECO_HOLD_MARGIN = 17
# The setup ECO on the routed top aims 5 ps above zero on the flow's extraction, which read
# 8.8 ps below sign-off on the one path that it missed in the first release 1.1 run.
export FPC_ECO_SETUP_MARGIN = 5
# r07 missed setup by 4.9 ps on a bank path and the slew limit by 46 ps on one long repair
# net, which the flow read as met: repair aims 15 ps and 15% inside the limits.
export SETUP_SLACK_MARGIN = 15
export SLEW_MARGIN = 15
export TNS_END_PERCENT = 100
# The placed view of the timing report (make fpc_top-timing) takes the clock arrivals that
# the tree will give the SRAMs and the partitions, and repairs a copy of the placement first.
export FPC_PRETREE_SDC = $(FPC_ROOT)/constraints/fpc_top_pretree.sdc

# CLOCK TREE
# core_clk enters at the keep-out's north edge, on the band's centre line. Its trunk runs
# west to column 0 and east to column 3 along that line, ahead of the crossbar buses, and
# taps each column's two partition pins (30 um up and down) and the banks. The partitions
# are sinks with the insertion delay of their timing views. The SRAM clock gates join the
# register tree after it is built.
export CTS_ARGS = -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L} \
  -root_buf BUFx12f_ASAP7_75t_L -max_skew 50
export FPC_SRAM_MASTERS = ^fake(ram|regfile)_
# Clock pins of the 16 bank SRAMs, each behind its own gate: the register files have a read
# and a write clock.
export FPC_SRAM_CLOCK_PINS = 24
export SKIP_CTS_REPAIR_TIMING = 1
# The SRAM clock gates take about 35 ps, with 45 ps of slew, into a 25 fF pin at SS, as a BUFx12f leaf does.
export FPC_SRAM_GATE_CELL = ICGx8DC_ASAP7_75t_L
export PRE_CTS_TCL = $(FPC_ROOT)/flow/scripts/sram_clock_detach.tcl
export POST_CTS_TCL = $(FPC_ROOT)/flow/scripts/post_cts.tcl

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(FPC_ROOT)/flow/fpc_top/global_route.tcl
# Slew misses that show only on routed wires are mended in the route stage (route_eco.tcl).
export POST_DETAIL_ROUTE_TCL = $(FPC_ROOT)/flow/fpc_top/route_eco.tcl
# Repair at global route buffered 14,204 nets against neighbour noise, which no limit asks
# for, and added 18,262 cells (runs/top_cell_growth.rst). The hook turns that off.
export FPC_TOOL_ROUTE_TCL = $(FPC_ROOT)/tools/route_settings.tcl
# Hold repair after the tree and at global route takes the kit's delay cells and keeps
# nothing in hand beyond the margin.
export FPC_TOOL_REPAIR_TCL = $(FPC_ROOT)/tools/repair_settings.tcl
# The slew ECO extracts the routed wires for timing through the layout tool's own option.
export FPC_TOOL_EXTRACT_TCL = $(FPC_ROOT)/tools/extract_timing.tcl
export FPC_ROUTE_LAYER_ADJUSTMENT = 0.10

# FINISH
export PRE_FINAL_REPORT_TCL = $(FPC_ROOT)/flow/fpc_top/final_report.tcl
