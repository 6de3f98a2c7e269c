FPC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
PORT_VIEWS = $(FPC_ROOT)/build/fpc_port/views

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
# which serves both corners.
SRAM_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(SRAM_LEFS) $(PORT_VIEWS)/fpc_port.lef
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(PORT_VIEWS)/fpc_port_slow.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(PORT_VIEWS)/fpc_port_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(PORT_VIEWS)/fpc_port_fast.lib
export GDS_ALLOW_EMPTY = fake.*
export LAYER_PARASITICS_FILE = $(FPC_ROOT)/flow/scripts/rc.tcl

# Same cell bars as the partition, so that every flop has a scan twin.
export FPC_DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4*
export FPC_SYNTH_DONT_USE_CELLS = $(FPC_DONT_USE_CELLS) SDF*

# FLOORPLAN
# The die is 432 x 270 um (1.6:1). Its width is set by the south row: u_port4 and the
# keep-out in the west quarter, then three partitions of 79.056 um with 4.32 um channels,
# which need 0.59 of the width once the keep-out (0.158 of the width at 1.6:1) is taken off.
# That leaves 47,400 um2 for the top, and the first synthesis (9,900 um2 of cells, 12,200
# placed with scan flops and port buffers, and 7,900 um2 of SRAMs) fills 43% of it.
# The core is inset by two rows, so that six rows lie under each partition row's edge.
export DIE_AREA = 0 0 432 270
export CORE_AREA = 1.08 0.54 430.92 269.46
export FPC_KEEPOUT_SHARE = 0.2
export FPC_ROW_MARGIN = 2.16
export FPC_CHANNEL = 4.32
export FPC_PIN_LAYER = M5
export FPC_CLOCK_PIN_LAYER = M5
export FPC_SERDES_PINS = $(FPC_ROOT)/flow/serdes_pins.tcl
export POST_FLOORPLAN_TCL = $(FPC_ROOT)/flow/fpc_top/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FPC_ROOT)/flow/fpc_top/macros.tcl
export FPC_PINS_TCL = $(FPC_ROOT)/flow/fpc_top/pins.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 0.27
# The macro placer's default halo of 10 um would keep cells out of the row strips and the
# SRAM channels. The row halo above already keeps the SRAMs' pin edges clear.
export MACRO_PLACE_HALO = 0 0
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

# PLACEMENT
export POST_GLOBAL_PLACE_TCL = $(FPC_ROOT)/flow/fpc_top/port_buffers.tcl
export FPC_PORT_CLOCK_BUFFER = BUFx4f_ASAP7_75t_L
export PLACE_DENSITY = 0.60
export HOLD_SLACK_MARGIN = 15
export TNS_END_PERCENT = 100

# CLOCK TREE
# core_clk enters at the keep-out's north edge, on the band's centre line. Its trunk runs
# west to column 0 and east to column 3 along that line, ahead of the crossbar buses, and
# taps each column's two partition pins (30 um up and down) and the banks. The partitions
# are sinks with the insertion delay of their timing views. The SRAM clock pins join the
# register tree after it is built.
export CTS_ARGS = -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L} \
  -root_buf BUFx12f_ASAP7_75t_L -max_skew 50
export FPC_SRAM_MASTERS = ^fake(ram|regfile)_
export FPC_SRAM_COUNT = 16
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FPC_ROOT)/flow/fpc_top/sram_clocks.tcl
export POST_CTS_TCL = $(FPC_ROOT)/flow/scripts/post_cts.tcl

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
