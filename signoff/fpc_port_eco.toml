# The frozen partition's locked limits, and the ECO's [frozen] table, which make eco-frozen writes
include = ["signoff/fpc_port.limits.toml", "signoff/fpc_port_eco_frozen.toml"]
design = "designs/fpc_port_eco.json"

# The ECO of release 1.3 on release 1.2's routed partition. synth is the patched RTL's netlist.
[files]
synth = "build/fpc_port_eco/synth/fpc_port.v"
def = "build/fpc_port_eco/final.def"
gds = "build/fpc_port_eco/results/asap7/fpc_port/base/6_final.gds"

# MODES
[[mode]]
name = "func100"
sdc = ["constraints/fpc_port_func100.sdc"]

[[mode]]
name = "func50"
sdc = ["constraints/fpc_port_func50.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fpc_port_shift.sdc"]

# PORT BUDGETS
# The top's SerDes window, widened by 20 ps on each side for its buffers on the flit and clock nets.
[[timing.port]]
name = ["sd_*"]
modes = ["func100"]
input_ns = [0.044, 0.596]
against = "pin"

[[timing.port]]
name = ["sd_*"]
modes = ["func50"]
input_ns = [0.108, 1.172]
against = "pin"

# In shift the receive tree runs on scan_clk, and the same window is taken of its period.
[[timing.port]]
name = ["sd_*"]
modes = ["shift"]
input_ns = [0.48, 4.52]
against = "pin"

# Events and status: the top takes 40% of the core_clk cycle on each side.
[[timing.port]]
name = ["ev_*", "st_*"]
input_ns = [0.0, 0.296]
output_ns = [0.0, 0.296]

# Scan nets cross the die at the top, which takes 60% of the chain's clock period.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0, 60]
output_pct = [0, 60]

# Every input is driven by a four-times buffer of the top, and every output sees about 4 fF.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# MEMORIES
[[macro]]
name = "fakeregfile_128x64"
# The layout's copy of the kit's LEF, with the M4 supply bars cut back from the pin edge.
lef = "build/fpc_port/macros/fakeregfile_128x64.lef"
model = ["build/eco/src/rtl/macros/fakeregfile_128x64.sv"]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["cfg_port_reset"]
to = ["u_evfifo.u_sync_soft_reset.stage1"]
reason = "the port's soft reset clears the FIFO's read side through its own synchroniser"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_port_reset"]
modes = ["func100", "func50"]
reason = "block reset and the port's soft reset, asserted at once and released through each domain's two-flop synchroniser"

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_port_reset"]
modes = ["shift"]
reason = "scan mode bypasses the reset synchronisers, so the tester drives every domain's reset from the pin"

[[crossing]]
scheme = "synchroniser"
from = ["u_evfifo.wr_gray", "u_evfifo.rd_gray"]
reason = "event FIFO pointers in Gray code, one bit changes per write or read"

[[crossing]]
scheme = "synchroniser"
from = ["u_evfifo.wr_open", "u_evfifo.rd_open"]
reason = "event FIFO open handshake after a reset of either side"

[[crossing]]
scheme = "qualified"
from = ["u_evfifo.entries"]
reason = "FIFO words are read only behind the synchronised write pointer"

[[crossing]]
scheme = "synchroniser"
from = ["st_req"]
to = ["u_pstat.u_sync_req.stage1"]
reason = "status request from the top's core_clk register into the receive domain, four-phase with st_ack"

[[crossing]]
scheme = "synchroniser"
from = ["u_pstat.rx_ack"]
reason = "status acknowledge from the receive domain into core_clk, four-phase with st_req"

[[crossing]]
scheme = "qualified"
from = ["st_addr", "st_write", "st_wdata", "u_pstat.rx_rdata"]
reason = "status address, write data and read data are held while the synchronised request or acknowledge is high"

[[crossing]]
scheme = "synchroniser"
from = ["cfg_en"]
reason = "port enable from a pclk register at the top"

[[crossing]]
scheme = "synchroniser"
from = ["cfg_rate"]
gated_by = ["u_clkmux.hi_sync_stage2", "u_clkmux.lo_sync_stage2"]
reason = "receive clock mux select, sampled on each receive clock's falling edge once the other gate has closed"

[[crossing]]
scheme = "synchroniser"
from = ["u_clkmux.hi_sync_stage2", "u_clkmux.lo_sync_stage2"]
gated_by = ["cfg_rate"]
reason = "each mux leg waits for the other leg's synchroniser to show its gate closed"

# STRUCTURE
[[allow]]
what = "unread_input"
names = [
  "st_wdata[5]", "st_wdata[6]", "st_wdata[7]",
  "st_wdata[10]", "st_wdata[11]", "st_wdata[12]", "st_wdata[13]", "st_wdata[14]", "st_wdata[15]",
  "st_wdata[16]", "st_wdata[17]", "st_wdata[18]", "st_wdata[19]", "st_wdata[20]", "st_wdata[21]",
  "st_wdata[22]", "st_wdata[23]", "st_wdata[24]", "st_wdata[25]", "st_wdata[26]", "st_wdata[27]",
  "st_wdata[28]", "st_wdata[29]", "st_wdata[30]", "st_wdata[31]"
]
reason = "writes reach only CAP_CTRL and CAP_INDEX, so the status port reads st_wdata bits 9:8 and 4:0 alone"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, and the chains are stitched after global placement and again by clock leaf after the tree"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain crosses from one clock tree to another; they pass a shift bit on the low phase of the tree before them"

# POWER
# The partition is fed over its M6 supply pins.
[power]
mode = "func100"
workload = "test=b2b"

# HAND-OFF VIEWS
# The committed abstract and timing views equal the ones that the flow writes now.
[[rebuilt]]
committed = "views/eco/fpc_port*"
built = "build/fpc_port_eco/views/fpc_port*"

# ECO TARGETS
[[goal]]
figure = "cells_added"
max = 400

[[goal]]
figure = "cells_moved"
max = 0
