# FPC: fabric packet correlator

The FPC sits in a 100G HPC-fabric analyzer. It taps four full-duplex fabric
links on eight port partitions, checks link transfer packets and packets,
turns good packet headers into 160-bit events, and correlates messages with
their acknowledgments in four banks on a 1.35 GHz core clock. Each bank emits
128-bit latency records to a capture engine. The block is implemented in
ASAP7 as eight copies of one hardened partition (`fpc_port`) and a shared
top (`fpc_top`), with 32 SRAMs, a glitch-free receive clock mux in every
port, and three modes (`func100`, `func50`, `shift`) timed on one database.

## Status

Both levels are laid out at full size, routed and streamed to GDS, and both
have a whole `signoff` run on one routed database in all three modes.

- `fpc_port` is signed off: **SIGNOFF PASS** on r10 (27 checks passed,
  `runs/fpc_port_signoff.rst`).
- `fpc_top` is **not signed off**. Its whole run of r06 passes 27 checks.
  The static IR drop is open in `signoff/pending`, 6.0% against the top's 2%
  (`runs/top_r06_signoff.rst`). The mutants, 25 of 30 in r06, now reach 26 of
  30 against 85% with the new ageing test (`runs/top_mutants.rst`).
- Flat timing across both levels passes 11 of 12 mode and corner sessions. A
  4.3 ps hold miss inside a partition in shift at FF is listed in the pending
  list (`runs/flat_timing.rst`).

The RTL is frozen at commit `72a9944` ("Build each reset synchroniser's scan
bypass from kit cells"). A later RTL change must name its reason: a report,
a review finding or a failing test.

Open items stand in `signoff/pending`, each with its figure and reason. The
run records in `runs/` say what was run, on which commit, and what was left
out.

![Routed top](doc/images/fpc_top_routed.png)

## Targets and results

Figures come from the runs named in the last column. The layouts are r10
(partition) and r06 (top), built from commit `72a9944`; no later commit changes
a layout input. The partition's whole run started on `72a9944`, the top's on
`826809d`, and the top bench's last change is in `826809d` too.

| Target | Limit | Result | Run |
|---|---|---|---|
| Partition setup, SS, 5% OCV, 3 modes | 0 ps or more | +30.6 ps | sign-off of r10, `runs/fpc_port_signoff.rst` |
| Partition hold, SS, TT and FF, 3 modes | 0 ps or more | +14.2 ps at FF | same |
| Top setup, SS, 5% OCV, 3 modes | 0 ps or more | +13.2 ps | whole run of r06, `runs/top_r06_signoff.rst` |
| Top hold, SS, TT and FF, 3 modes | 0 ps or more | +5.6 ps at FF | same |
| Flat setup and hold, SS and FF, 3 modes | 0 ps or more | +12.4 ps setup; hold -4.3 ps in shift at FF (pending) | `runs/flat_timing.rst` |
| Placed slack, flow report before the tree | about -37 ps | partition +17.2 ps; top -368.4 ps on bank paths, which the repair after the tree closes | flow reports of r10 and r06 |
| Router violations | 0 | 0 at both levels | flow of r10 and r06 |
| core_clk insertion | 650 ps | 391.5 ps at SS | clock script on r06 (`make checks`) |
| core_clk skew, in a partition and across levels | 60 ps, 120 ps | 3.8 ps, 71.9 ps | same |
| Receive insertion and skew | 380 ps, 60 ps | 282.9 ps (rx_hi), 286.2 ps (rx_lo), 18.9 ps | clock script on r10 |
| Scan chains | every chain shifts | 2 chains in the partition, 20 at the top, all pass | scan shift bench on r10 and r06 |
| Static IR drop | 1% partition, 2% top | 0.33% partition; 6.0% top (pending) | sign-off of r10 and r06 |
| SLVT share | 32% or less | 1.8% partition, 5.0% of the whole block | `scripts/measure.py` on r10 and r06 |
| Throughput, `test=workload` | 4,167 M events/s, no drops | 4,172.2 M events/s, 0 drops | top bench in the whole run of r06 |
| Mux switch, `test=muxswitch` | pulse 576 ps or more, 8 rx_lo cycles or fewer | 640 ps, 3.11 cycles | same |
| Power, `test=workload` at TT | none set | 389.8 mW with the partitions | whole run of r06 |
| Line and branch coverage | 90% | 98.9% and 99.5% partition; 99.3% and 99.3% top | sign-off runs |
| Mutants caught | 85%, control 70% | 28 of 30 and 19 of 20 partition; 26 of 30 and 16 of 20 top | `build/signoff/fpc_port_bench`, `build/signoff/mutants_top` |

## Size and Vt mix

| Figure | Partition | Top |
|---|---|---|
| Cells at the first recorded synthesis | 27,419 with `NUM_VL` = 14, the top of its range, short of 36,000 (`runs/fpc_port_r01_adders.rst`) | 66,857 of its own (README of commit `99af433`) |
| Cells at synthesis now | 28,328 | 69,148 of its own |
| Cells placed and routed | 32,969 | 111,578 of its own, 375,330 with the eight partitions |
| Die | 79.056 x 111.510 um (8,815.5 um2) | 464 x 290 um (134,560 um2) |
| Utilization | 66.3% of the core less the register files | 28.8% of the core less partitions and SRAMs |
| LVT, RVT, SLVT cells | 1,053, 31,324, 592 | 11,069, 86,648, 13,861 of its own |
| SLVT share (limit 32%) | 1.8% | 12.4% of its own, 5.0% of the whole block |

Fourteen lanes are the most that `NUM_VL` allows, so the partition stays
below the 36,000 cells that the plan asked for. Nothing was padded. The top's
own cells are about twice the plan's estimate of 35,000, within its ceiling,
because the banks' outstanding tables, age flags and context valid flags are
flops. The figures come from `scripts/measure.py` on the routed layouts
(`make checks`).

| Placed partition | Placed top |
|---|---|
| ![Placed partition](doc/images/fpc_port_placed.png) | ![Placed top](doc/images/fpc_top_placed.png) |

![Routed partition](doc/images/fpc_port_routed.png)

## Known weaknesses

- The register files' LEF is a run-time copy with its M4 supply bars cut back
  0.3 um from the signal pins, because no route can reach a pin of the kit's
  LEF without breaking M4 spacing. Both levels' flows and sign-off read the
  copy.
- Timing, power and drop at the SRAMs rest on their typical views and LEF
  pins. The register files draw 7.4 mW each at the top by the kit's Liberty,
  more than twice the 3 mW that the requirements assume.
- The partition's shift constraints time its core_clk pin and its receive
  tree as two clocks, so their hold in shift is seen only by flat timing.
- The top's cells are about twice the plan's estimate, and global routing adds
  about 18,000 buffers on nets into and over the partitions.
- DRC runs on a sample of windows (36 of 96 in the partition, 273 of 1,363 at
  the top).
- A loss of 64 or more LTPs at one port alone, with the link's own receiver
  unaffected, costs a whole turn of 256 LTPs and counts no gap (FPC
  interface, Loss at the tap).
- The bank model follows the RTL pipeline, with one set of two ways and
  ticks at least 2 cycles apart. Its case of a tick 3 cycles after a message
  is taken has no directed test yet.
- Shift mode's false hold on the resets assumes that the tester changes them
  only while scan_clk is stopped.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff` with its lock, design, bench, coverage and mutants checks
at both levels, in the background, while the flow takes both levels at full
size through detailed routing and GDS. It then runs the early sign-off on
each placed level, the floorplan and scan target check, the routed-level
check (router violations and flow slack against `signoff/pending`) and the
equivalence proof of each level's last netlist. It takes a little over an
hour on this machine, most of it the top's mutants.

| Target | Purpose |
|---|---|
| `make signoff` | Every level from a clean checkout to GDS, both whole `signoff` runs, and the project's own checks |
| `make checks` | Scan shift, clock trees and measurements on both routed levels |
| `make flat-timing` | Both levels' final netlists and parasitics timed flat, in every mode at SS and FF |
| `make power-sources` | Rewrites the top's bump feed points from its routed DEF and fails if they changed |
| `make model` | Murphi models of the link replay rule and the bank pipeline (needs rumur; outside CI) |
| `make fpc_port-finish`, `make fpc_top-route` | The layout flow of a level up to a stage |

The project needs the machine's `signoff` command, OpenROAD-flow-scripts with
its asap7 platform, OpenROAD, Verilator, KLayout's Python module and Python 3,
and the team's synthesis, layout, simulation and equivalence tools, which
`tools/README.rst` names with their versions.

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
