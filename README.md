# FPC: fabric packet correlator

The FPC sits in a 100G HPC-fabric analyzer. It taps four full-duplex fabric
links on eight port partitions, checks link transfer packets and packets,
turns good packet headers into 160-bit events, and correlates messages with
their acknowledgments in four banks on a 1.35 GHz core clock. Each bank emits
128-bit latency records to a capture engine. The block is implemented in
ASAP7 as eight copies of one hardened partition (`fpc_port`) and a shared
top (`fpc_top`), with 32 SRAMs, a glitch-free receive clock mux in every
port, and three modes (`func100`, `func50`, `shift`) timed on one database.

**The design is not signed off.** The table below says what is met and what
is open.

![Routed partition](doc/images/fpc_port_routed.png)

## Targets and results

Figures are from the runs named in the last column, on the commit given
under "Status". Figures on the top rest on the partition's abstract views.

| Target | Limit | Result | Run |
|---|---|---|---|
| Partition setup, SS, 5% OCV, 3 modes | 0 ps or more | +39.1 ps | sign-off timing, runs/fpc_port_r05 |
| Partition hold, SS and FF, 3 modes | 0 ps or more | +13.8 ps at FF | same |
| Partition router violations | 0 | 0 | runs/fpc_port_r05 |
| Receive clock insertion and skew | 380 ps, 60 ps | 269 to 306 ps, 35 ps | routed partition, runs/fpc_port_r02 |
| core_clk skew in a partition | 60 ps | 3.5 ps | same |
| Partition cells at first synthesis | about 36,000 | 27,419 (`NUM_VL` = 14, the range's top) | synthesis of the partition |
| Top cells of its own | about 35,000 (ceiling 70,000) | 66,857 | synthesis of the top |
| Top setup at placement, SS | within 5% (-37 ps) | -276 ps | runs/top_* |
| Throughput, workload run | 4,150 M events/s, no drops | 4,169.3 M events/s, 0 drops | top bench, `test=workload` |
| Mux switch | pulse 576 ps or more, 8 rx_lo cycles or fewer | 640 ps, 3.11 cycles | top bench, `test=muxswitch` |
| SLVT share | 32% or less | 1.9% partition, 15.1% top | routed partition; placed top |

## Status

Work in progress. The RTL, both testbenches, constraints and both flows are
in place. The partition is routed with no router violations and meets setup
and hold at sign-off's SS and FF corners. The top is placed and does not meet
core_clk timing yet. The open items are listed in `signoff/pending`, and the
run records in `runs/` say what was run and what was not.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the lock, design and bench checks of `signoff` at both levels, the
flow at full size as far as it goes, the early sign-off on each placed level,
and the floorplan and scan target check.

Other targets:

| Target | Purpose |
|---|---|
| `make model` | Murphi models of the link replay rule and the bank pipeline (needs rumur; outside CI) |
| `make fpc_port-finish`, `make fpc_top-place` | The layout flow of a level up to a stage |
| `make signoff` | Every level from a clean checkout to GDS, then `signoff` and the project's own checks |

The project needs the machine's `signoff` command, OpenROAD-flow-scripts with
its asap7 platform, OpenROAD, Verilator and Python 3, and the team's
synthesis, layout, simulation and equivalence tools, which `tools/` names with
their versions.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL: `fpc_pkg.sv`, `common/` (wrappers, synchronisers, clock gates), `macros/` (SRAM models), `port/`, `top/` |
| `tb/` | Testbenches and reference models of both levels, and the queue model |
| `constraints/` | SDC by level and mode |
| `flow/` | Flow settings and layout hook scripts by level |
| `tools/` | Everything that names the team's tools |
| `signoff/` | Sign-off configurations, locked limits and the pending list |
| `designs/` | Design descriptions read by `signoff` |
| `scripts/` | The project's own checks and measurements |
| `model/` | Protocol models |
| `doc/` | Specification, interface, design review, constraints and notes |
| `runs/` | Run table and run records |
| `tests/cases/` | Directed cases written by the project |
