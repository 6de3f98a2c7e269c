include = "signoff/fpc_top.limits.toml"
design = "designs/fpc_top.json"
patience = 3

[files]
synth = "build/fpc_top/synth/fpc_top.v"
def = "build/fpc_top/final.def"
gds = "build/fpc_top/results/asap7/fpc_top/base/6_final.gds"

# MODES
[[mode]]
name = "func100"
sdc = ["constraints/fpc_top_func100.sdc"]

[[mode]]
name = "func50"
sdc = ["constraints/fpc_top_func50.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fpc_top_shift.sdc"]

# PORT BUDGETS
# In shift every tree runs on scan_clk, which takes the functional budgets.
[[timing.port]]
name = ["sd*"]
modes = ["shift"]
input_pct = [5, 45]

[[timing.port]]
name = ["rec*"]
modes = ["shift"]
output_ns = [0.0, 0.295]
input_ns = [0.0, 0.295]

[[timing.port]]
name = ["apb_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# The tester takes 10% of the chain's clock period on each side of the scan ports.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0, 10]
output_pct = [0, 10]

# Every input is driven by a four-times buffer, and every output sees 10 fF outside the block.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# MEMORIES AND PARTITIONS
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fpc_port"
lef = "build/fpc_port/views/fpc_port.lef"
gds = "build/fpc_port/results/asap7/fpc_port/base/6_final.gds"
lib = { slow = "build/fpc_port/views/fpc_port_slow.lib", typical = "build/fpc_port/views/fpc_port_typical.lib", fast = "build/fpc_port/views/fpc_port_fast.lib" }

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_presetn"]
modes = ["func100", "func50"]
reason = "block and APB resets, asserted at once and released through each domain's two-flop synchroniser"

[[crossing]]
scheme = "other"
from = ["rst_n", "apb_presetn"]
modes = ["shift"]
reason = "scan mode bypasses the reset synchronisers, so the tester drives every domain's reset from the pins"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.cmd_req", "u_apb.cmd_ack"]
reason = "four-phase command handshake between pclk and core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_apb.cmd_kind", "u_apb.cmd_addr", "u_apb.cmd_write", "u_apb.cmd_wdata", "u_apb.resp_data", "u_apb.resp_error"]
reason = "command fields and read data are held while the synchronised request or acknowledge is high"

[[crossing]]
scheme = "static"
from = ["u_apb.port_en", "u_apb.port_rate", "u_apb.port_reset"]
reason = "per-port configuration from pclk registers, synchronised inside each partition"

[[crossing]]
scheme = "other"
from = ["u_apb.st_req", "u_apb.st_addr", "u_apb.st_write", "u_apb.st_wdata"]
reason = "status request and its held fields enter each partition's receive domain through the partition's own synchroniser, proved at the partition's level"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "APB addresses are byte addresses of 32-bit words, so bits 1:0 are ignored"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# POWER
# Bumps sit on every second M9 strap of each rail (43.2 um apart) in rows 45 um apart, VDD
# and VSS on alternate straps. Each bump feeds its strap at three points under its 16 um pad.
# The strap positions follow flow/fpc_top/pdn.tcl on the 432 x 270 um die.
[power]
mode = "func100"
workload = "test=workload"
sources.VDD = [
  ["M9", 7.08, 15.5], ["M9", 7.08, 22.5], ["M9", 7.08, 29.5], ["M9", 50.28, 15.5], ["M9", 50.28, 22.5], ["M9", 50.28, 29.5], ["M9", 93.48, 15.5], ["M9", 93.48, 22.5], ["M9", 93.48, 29.5], ["M9", 136.68, 15.5], ["M9", 136.68, 22.5], ["M9", 136.68, 29.5], ["M9", 179.88, 15.5], ["M9", 179.88, 22.5], ["M9", 179.88, 29.5], ["M9", 223.08, 15.5], ["M9", 223.08, 22.5], ["M9", 223.08, 29.5], ["M9", 266.28, 15.5], ["M9", 266.28, 22.5], ["M9", 266.28, 29.5], ["M9", 309.48, 15.5], ["M9", 309.48, 22.5], ["M9", 309.48, 29.5], ["M9", 352.68, 15.5], ["M9", 352.68, 22.5], ["M9", 352.68, 29.5], ["M9", 395.88, 15.5], ["M9", 395.88, 22.5], ["M9", 395.88, 29.5],
  ["M9", 7.08, 60.5], ["M9", 7.08, 67.5], ["M9", 7.08, 74.5], ["M9", 50.28, 60.5], ["M9", 50.28, 67.5], ["M9", 50.28, 74.5], ["M9", 93.48, 60.5], ["M9", 93.48, 67.5], ["M9", 93.48, 74.5], ["M9", 136.68, 60.5], ["M9", 136.68, 67.5], ["M9", 136.68, 74.5], ["M9", 179.88, 60.5], ["M9", 179.88, 67.5], ["M9", 179.88, 74.5], ["M9", 223.08, 60.5], ["M9", 223.08, 67.5], ["M9", 223.08, 74.5], ["M9", 266.28, 60.5], ["M9", 266.28, 67.5], ["M9", 266.28, 74.5], ["M9", 309.48, 60.5], ["M9", 309.48, 67.5], ["M9", 309.48, 74.5], ["M9", 352.68, 60.5], ["M9", 352.68, 67.5], ["M9", 352.68, 74.5], ["M9", 395.88, 60.5], ["M9", 395.88, 67.5], ["M9", 395.88, 74.5],
  ["M9", 7.08, 105.5], ["M9", 7.08, 112.5], ["M9", 7.08, 119.5], ["M9", 50.28, 105.5], ["M9", 50.28, 112.5], ["M9", 50.28, 119.5], ["M9", 93.48, 105.5], ["M9", 93.48, 112.5], ["M9", 93.48, 119.5], ["M9", 136.68, 105.5], ["M9", 136.68, 112.5], ["M9", 136.68, 119.5], ["M9", 179.88, 105.5], ["M9", 179.88, 112.5], ["M9", 179.88, 119.5], ["M9", 223.08, 105.5], ["M9", 223.08, 112.5], ["M9", 223.08, 119.5], ["M9", 266.28, 105.5], ["M9", 266.28, 112.5], ["M9", 266.28, 119.5], ["M9", 309.48, 105.5], ["M9", 309.48, 112.5], ["M9", 309.48, 119.5], ["M9", 352.68, 105.5], ["M9", 352.68, 112.5], ["M9", 352.68, 119.5], ["M9", 395.88, 105.5], ["M9", 395.88, 112.5], ["M9", 395.88, 119.5],
  ["M9", 7.08, 150.5], ["M9", 7.08, 157.5], ["M9", 7.08, 164.5], ["M9", 50.28, 150.5], ["M9", 50.28, 157.5], ["M9", 50.28, 164.5], ["M9", 93.48, 150.5], ["M9", 93.48, 157.5], ["M9", 93.48, 164.5], ["M9", 136.68, 150.5], ["M9", 136.68, 157.5], ["M9", 136.68, 164.5], ["M9", 179.88, 150.5], ["M9", 179.88, 157.5], ["M9", 179.88, 164.5], ["M9", 223.08, 150.5], ["M9", 223.08, 157.5], ["M9", 223.08, 164.5], ["M9", 266.28, 150.5], ["M9", 266.28, 157.5], ["M9", 266.28, 164.5], ["M9", 309.48, 150.5], ["M9", 309.48, 157.5], ["M9", 309.48, 164.5], ["M9", 352.68, 150.5], ["M9", 352.68, 157.5], ["M9", 352.68, 164.5], ["M9", 395.88, 150.5], ["M9", 395.88, 157.5], ["M9", 395.88, 164.5],
  ["M9", 7.08, 195.5], ["M9", 7.08, 202.5], ["M9", 7.08, 209.5], ["M9", 50.28, 195.5], ["M9", 50.28, 202.5], ["M9", 50.28, 209.5], ["M9", 93.48, 195.5], ["M9", 93.48, 202.5], ["M9", 93.48, 209.5], ["M9", 136.68, 195.5], ["M9", 136.68, 202.5], ["M9", 136.68, 209.5], ["M9", 179.88, 195.5], ["M9", 179.88, 202.5], ["M9", 179.88, 209.5], ["M9", 223.08, 195.5], ["M9", 223.08, 202.5], ["M9", 223.08, 209.5], ["M9", 266.28, 195.5], ["M9", 266.28, 202.5], ["M9", 266.28, 209.5], ["M9", 309.48, 195.5], ["M9", 309.48, 202.5], ["M9", 309.48, 209.5], ["M9", 352.68, 195.5], ["M9", 352.68, 202.5], ["M9", 352.68, 209.5], ["M9", 395.88, 195.5], ["M9", 395.88, 202.5], ["M9", 395.88, 209.5],
  ["M9", 7.08, 240.5], ["M9", 7.08, 247.5], ["M9", 7.08, 254.5], ["M9", 50.28, 240.5], ["M9", 50.28, 247.5], ["M9", 50.28, 254.5], ["M9", 93.48, 240.5], ["M9", 93.48, 247.5], ["M9", 93.48, 254.5], ["M9", 136.68, 240.5], ["M9", 136.68, 247.5], ["M9", 136.68, 254.5], ["M9", 179.88, 240.5], ["M9", 179.88, 247.5], ["M9", 179.88, 254.5], ["M9", 223.08, 240.5], ["M9", 223.08, 247.5], ["M9", 223.08, 254.5], ["M9", 266.28, 240.5], ["M9", 266.28, 247.5], ["M9", 266.28, 254.5], ["M9", 309.48, 240.5], ["M9", 309.48, 247.5], ["M9", 309.48, 254.5], ["M9", 352.68, 240.5], ["M9", 352.68, 247.5], ["M9", 352.68, 254.5], ["M9", 395.88, 240.5], ["M9", 395.88, 247.5], ["M9", 395.88, 254.5],
]
sources.VSS = [
  ["M9", 26.68, 15.5], ["M9", 26.68, 22.5], ["M9", 26.68, 29.5], ["M9", 69.88, 15.5], ["M9", 69.88, 22.5], ["M9", 69.88, 29.5], ["M9", 113.08, 15.5], ["M9", 113.08, 22.5], ["M9", 113.08, 29.5], ["M9", 156.28, 15.5], ["M9", 156.28, 22.5], ["M9", 156.28, 29.5], ["M9", 199.48, 15.5], ["M9", 199.48, 22.5], ["M9", 199.48, 29.5], ["M9", 242.68, 15.5], ["M9", 242.68, 22.5], ["M9", 242.68, 29.5], ["M9", 285.88, 15.5], ["M9", 285.88, 22.5], ["M9", 285.88, 29.5], ["M9", 329.08, 15.5], ["M9", 329.08, 22.5], ["M9", 329.08, 29.5], ["M9", 372.28, 15.5], ["M9", 372.28, 22.5], ["M9", 372.28, 29.5], ["M9", 415.48, 15.5], ["M9", 415.48, 22.5], ["M9", 415.48, 29.5],
  ["M9", 26.68, 60.5], ["M9", 26.68, 67.5], ["M9", 26.68, 74.5], ["M9", 69.88, 60.5], ["M9", 69.88, 67.5], ["M9", 69.88, 74.5], ["M9", 113.08, 60.5], ["M9", 113.08, 67.5], ["M9", 113.08, 74.5], ["M9", 156.28, 60.5], ["M9", 156.28, 67.5], ["M9", 156.28, 74.5], ["M9", 199.48, 60.5], ["M9", 199.48, 67.5], ["M9", 199.48, 74.5], ["M9", 242.68, 60.5], ["M9", 242.68, 67.5], ["M9", 242.68, 74.5], ["M9", 285.88, 60.5], ["M9", 285.88, 67.5], ["M9", 285.88, 74.5], ["M9", 329.08, 60.5], ["M9", 329.08, 67.5], ["M9", 329.08, 74.5], ["M9", 372.28, 60.5], ["M9", 372.28, 67.5], ["M9", 372.28, 74.5], ["M9", 415.48, 60.5], ["M9", 415.48, 67.5], ["M9", 415.48, 74.5],
  ["M9", 26.68, 105.5], ["M9", 26.68, 112.5], ["M9", 26.68, 119.5], ["M9", 69.88, 105.5], ["M9", 69.88, 112.5], ["M9", 69.88, 119.5], ["M9", 113.08, 105.5], ["M9", 113.08, 112.5], ["M9", 113.08, 119.5], ["M9", 156.28, 105.5], ["M9", 156.28, 112.5], ["M9", 156.28, 119.5], ["M9", 199.48, 105.5], ["M9", 199.48, 112.5], ["M9", 199.48, 119.5], ["M9", 242.68, 105.5], ["M9", 242.68, 112.5], ["M9", 242.68, 119.5], ["M9", 285.88, 105.5], ["M9", 285.88, 112.5], ["M9", 285.88, 119.5], ["M9", 329.08, 105.5], ["M9", 329.08, 112.5], ["M9", 329.08, 119.5], ["M9", 372.28, 105.5], ["M9", 372.28, 112.5], ["M9", 372.28, 119.5], ["M9", 415.48, 105.5], ["M9", 415.48, 112.5], ["M9", 415.48, 119.5],
  ["M9", 26.68, 150.5], ["M9", 26.68, 157.5], ["M9", 26.68, 164.5], ["M9", 69.88, 150.5], ["M9", 69.88, 157.5], ["M9", 69.88, 164.5], ["M9", 113.08, 150.5], ["M9", 113.08, 157.5], ["M9", 113.08, 164.5], ["M9", 156.28, 150.5], ["M9", 156.28, 157.5], ["M9", 156.28, 164.5], ["M9", 199.48, 150.5], ["M9", 199.48, 157.5], ["M9", 199.48, 164.5], ["M9", 242.68, 150.5], ["M9", 242.68, 157.5], ["M9", 242.68, 164.5], ["M9", 285.88, 150.5], ["M9", 285.88, 157.5], ["M9", 285.88, 164.5], ["M9", 329.08, 150.5], ["M9", 329.08, 157.5], ["M9", 329.08, 164.5], ["M9", 372.28, 150.5], ["M9", 372.28, 157.5], ["M9", 372.28, 164.5], ["M9", 415.48, 150.5], ["M9", 415.48, 157.5], ["M9", 415.48, 164.5],
  ["M9", 26.68, 195.5], ["M9", 26.68, 202.5], ["M9", 26.68, 209.5], ["M9", 69.88, 195.5], ["M9", 69.88, 202.5], ["M9", 69.88, 209.5], ["M9", 113.08, 195.5], ["M9", 113.08, 202.5], ["M9", 113.08, 209.5], ["M9", 156.28, 195.5], ["M9", 156.28, 202.5], ["M9", 156.28, 209.5], ["M9", 199.48, 195.5], ["M9", 199.48, 202.5], ["M9", 199.48, 209.5], ["M9", 242.68, 195.5], ["M9", 242.68, 202.5], ["M9", 242.68, 209.5], ["M9", 285.88, 195.5], ["M9", 285.88, 202.5], ["M9", 285.88, 209.5], ["M9", 329.08, 195.5], ["M9", 329.08, 202.5], ["M9", 329.08, 209.5], ["M9", 372.28, 195.5], ["M9", 372.28, 202.5], ["M9", 372.28, 209.5], ["M9", 415.48, 195.5], ["M9", 415.48, 202.5], ["M9", 415.48, 209.5],
  ["M9", 26.68, 240.5], ["M9", 26.68, 247.5], ["M9", 26.68, 254.5], ["M9", 69.88, 240.5], ["M9", 69.88, 247.5], ["M9", 69.88, 254.5], ["M9", 113.08, 240.5], ["M9", 113.08, 247.5], ["M9", 113.08, 254.5], ["M9", 156.28, 240.5], ["M9", 156.28, 247.5], ["M9", 156.28, 254.5], ["M9", 199.48, 240.5], ["M9", 199.48, 247.5], ["M9", 199.48, 254.5], ["M9", 242.68, 240.5], ["M9", 242.68, 247.5], ["M9", 242.68, 254.5], ["M9", 285.88, 240.5], ["M9", 285.88, 247.5], ["M9", 285.88, 254.5], ["M9", 329.08, 240.5], ["M9", 329.08, 247.5], ["M9", 329.08, 254.5], ["M9", 372.28, 240.5], ["M9", 372.28, 247.5], ["M9", 372.28, 254.5], ["M9", 415.48, 240.5], ["M9", 415.48, 247.5], ["M9", 415.48, 254.5],
]
