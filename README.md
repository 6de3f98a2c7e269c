# FPC: fabric packet correlator

The FPC sits in a 100G HPC-fabric analyzer. It taps four full-duplex fabric
links on eight port partitions, checks link transfer packets and packets,
turns good packet headers into 160-bit events, and correlates messages with
their acknowledgments in four banks on a 1.35 GHz core clock. Each bank emits
128-bit latency records to a capture engine. The block is implemented in
ASAP7 as eight copies of one hardened partition (`fpc_port`) and a shared
top (`fpc_top`), with 32 SRAMs, a glitch-free receive clock mux in every
port, and three modes (`func100`, `func50`, `shift`) timed on one database.

![Routed top, release run](doc/images/fpc_top_small.png)

## Release 1.0

Release 1.0 is the commit that carries this README. Its figures come from one
`make release` in a clean clone of commit `4f6b12c`, which rebuilt both
levels from the committed files to GDS and ran `make signoff` with the release bars
(`signoff run --release`), the project's own checks and the hand-off
(`runs/release_1.0.rst`). The commits after `4f6b12c` change no RTL, testbench,
constraint, layout script, sign-off configuration or committed view. They add
the timing tables, the clock-tree tables, the hand-off SPEF and SDC as OpenROAD
writes them and the documents, which ran on the same build.

| Level | `signoff run --release` | Checks |
|---|---|---|
| `fpc_port` | **SIGNOFF PASS** | 29 passed; not applicable: frozen, antenna, levels, goals, faults |
| `fpc_top` | **SIGNOFF PASS** | 30 passed, levels and goals included; not applicable: frozen, antenna, rebuilt, faults |

Both levels are signed off. `signoff/pending` is empty, and each release run
compared its main figures with `runs/signoff.csv` (record check passed). The
same target then ran the project's own checks, which all passed: scan shift
through 2 chains in the partition and 20 at the top, the clock-tree checks,
flat timing in 12 mode and corner sessions, the equivalence proofs of both
routed netlists and the flit buffer proof. It ended with exit 0 after 5,880 s.

The RTL is frozen at commit `72a9944`.

## Targets and results

Figures come from the release run (`make release` of commit `4f6b12c`: both
`signoff run --release` runs and the project's checks in the same target)
unless the last column names another run. The timing and clock-tree tables by
mode and corner are in `runs/timing_modes.rst` and `runs/clock_trees.rst`.

| Target | Limit | Result | Run |
|---|---|---|---|
| Partition setup, SS, 5% OCV, 3 modes | 0 ps or more | +79.5 ps | release run, partition |
| Partition hold, SS, TT and FF, 3 modes | 0 ps or more | +13.7 ps | same |
| Top setup, SS, 5% OCV, 3 modes | 0 ps or more | +15.0 ps | release run, top |
| Top hold, SS, TT and FF, 3 modes | 0 ps or more | +7.9 ps | same |
| Flat setup and hold, SS and FF, 3 modes | 0 ps or more | 12 of 12 sessions pass: +15.5 ps setup at SS, +7.9 ps hold at FF, +7.9 ps hold in shift at FF | release run, `make flat-timing` |
| Placed view of the top against routed setup | within 37 ps | -5.4 ps on core_clk against +41.2 ps routed (r08), not met | `runs/top_placement_timing.rst` |
| Router violations | 0 | 0 at both levels | release run |
| core_clk insertion | 650 ps | 370.8 ps at SS at the top, 71.0 ps in the partition | release build, `runs/clock_trees.rst` |
| core_clk skew, in a partition and across levels | 60 ps, 120 ps | 2.3 ps in the partition, 54.1 ps across levels | same |
| Receive clock insertion and skew behind the mux | 380 ps, 60 ps | 283.7 ps and 20.3 ps (rx_hi), 284.6 ps and 20.3 ps (rx_lo) at SS in the partition; 326.8 ps and 333.9 ps from the top's worst port, 0.1 ps apart across ports | same |
| Scan chains | every chain shifts | 2 chains in the partition, 20 at the top, all pass | release run, `make checks` |
| Static IR drop | 0.5% partition, 2.5% top | 0.29% partition; 1.74% VDD and 1.60% VSS top | release run |
| Die area of the top | 147,700 um2 or less | 134,560 um2 | release run, goals |
| Top cells of its own | 110,000 or fewer | 68,927 synthesized, 98,135 placed | release run |
| SLVT share | 32% or less | 0.2% partition, 6.6% of the top's own, 1.9% of the whole block | release run, `make checks` |
| Throughput, `test=workload` | 4,167 M events/s, no drops | 4,172.2 M events/s, 0 drops | release run, top bench |
| Mux switch, `test=muxswitch` | pulse 576 ps or more, 8 rx_lo cycles or fewer | 640 ps, 3.11 cycles | same, and `runs/muxswitch.rst` |
| Power, `test=workload` at TT | none set | 289.4 mW with the partitions (19.7 mW a partition) | release run |
| Line and branch coverage | 90% | 98.9% and 99.5% partition; 99.3% and 99.3% top | release run |
| Mutants caught | 85%, control 70% | 28 of 30 and 19 of 20 partition; 26 of 30 and 16 of 20 top | release run |
| CI, `.ci/run` in a clean clone | about 30 minutes | 1,567 s, exit 0, with no other run on the machine | `.ci/run` of `2a315d4`, `runs/release_1.0.rst` |

## Closed and open

Closed: both levels signed off in all three modes on one routed database each,
the project's own checks (scan shift, clock trees, flat timing, equivalence,
the flit buffer proof), and the hand-off below. Nothing stands in
`signoff/pending`.

Open, none of which a sign-off check judges:

- The placed view of the top misses its 5% aim (`runs/top_placement_timing.rst`).
- The top's 17,112 hold buffers, most of them on scan inputs, were not reduced.
- No capture mode is timed or simulated, and no test patterns exist.
- Top mutants 16, 17 and 22 survive (`runs/top_mutants.rst`).
- The remaining items are under Known weaknesses and in FPC integration notes,
  Known weaknesses and open items.

## Hand-off

`make handoff` builds every view that chip integration takes into
`build/handoff/`, from a clean checkout: the top GDS with the eight partitions
merged in, the partition's LEF and its Liberty at SS, TT and FF, each level's
final netlist, SPEF at each corner, the SDC of each mode at each level and
corner, and the scan chain order of both levels. It fails on a missing, empty
or wrong view and writes a manifest. `make handoff-timing` times the hand-off's
own netlists, SPEF and SDC: on the release build every worst setup and hold of
the 18 modes and corners equals sign-off's within 1 ps. The partition's LEF and
Liberty are also committed in `views/`, and sign-off's rebuilt check holds them
to a rebuild. The FPC
integration notes (`doc/integration.rst`) cover clocks and modes, port budgets,
resets, test mode and scan, the abstract, the power grid and bumps, the register
files' LEF and every open item.

## Size and Vt mix

| Figure | Partition | Top |
|---|---|---|
| Cells at the first recorded synthesis | 27,419 with `NUM_VL` = 14, the top of its range, short of 36,000 (`runs/fpc_port_r01_adders.rst`) | 66,857 of its own (README of commit `99af433`) |
| Cells at synthesis now | 28,358 | 68,927 of its own |
| Cells placed and routed | 33,335 | 98,135 of its own, 295,602 at both levels |
| Die | 79.056 x 111.510 um (8,815.5 um2) | 464 x 290 um (134,560 um2) |
| LVT, RVT, SLVT cells | 567, 32,709, 59 | 8,975, 82,708, 6,452 of its own |

Fourteen lanes are the most that `NUM_VL` allows, so the partition stays
below the 36,000 cells that the plan asked for. Nothing was padded. The top's
own cells are about twice the plan's estimate of 35,000, within the ceiling of
110,000, because the banks' outstanding tables, age flags and context valid
flags are flops. Hold buffers are now the largest share that the flow adds
(`runs/top_cell_growth.rst`).

| Placed partition | Placed top |
|---|---|
| ![Placed partition](doc/images/fpc_port_placed.png) | ![Placed top](doc/images/fpc_top_placed.png) |

![Routed partition](doc/images/fpc_port_routed.png)

## Known weaknesses

- The placed view of the top reads setup about 47 ps under the routed slack on
  core_clk paths and 106 ps under it on the reset bounds into the partitions
  (r08), so it misses the 5% aim (`runs/top_placement_timing.rst`).
- The top's hold buffers grew to 17,112, most of them on scan inputs. Stitching
  chains by clock leaf after the tree was not tried.
- Top mutants 16, 17 and 22 survive: bit 28 of a sequence word that holds
  16-bit sequences, the receive reset bypass inverter while the same reset
  clears stage 2, and bit 19 of the core time, which the bench cannot reach
  within its 40 s (`runs/top_mutants.rst`). The top bench took 26.9 s in the
  release run and 37.2 s in the run of `bd4f259`, which shared the cores.
- No capture mode is timed or simulated, and no test patterns exist. Shift
  mode's false hold on the resets assumes that the tester changes them only
  while scan_clk is stopped, which no proof or assertion covers.
- The register files' LEF is a run-time copy with its M4 supply bars cut back
  0.3 um from the signal pins, because no route can reach a pin of the kit's
  LEF without breaking M4 spacing. Both levels' flows and sign-off read the
  copy.
- Timing, power and drop at the SRAMs rest on their typical views and LEF
  pins. The register files draw 7.4 mW each by the kit's Liberty. The SRAM
  cells of the hand-off GDS are empty.
- DRC runs on a sample of windows in both levels (36 of 96 and 273 of 1,363).
- ASAP7 has one set of extraction rules, so the three SPEF files of a level are
  one extraction, and the corners differ only in their Liberty.
- The flow reads the mode files in the layout tool, whose copy of sign-off's
  budget helper may take another reference register than sign-off does (about
  2 ps of clock arrival at the top's ports). The hand-off SDC names sign-off's
  registers, in one file for each mode and corner.
- The simulator refuses one line of the top bench's `errors` run (an
  assignment pattern that holds a queue), so `make muxswitch` compiles a copy
  with that line rewritten. Sign-off's Verilator accepts the line.
- At TT, 40 buffer pins of the top's core_clk tree exceed 60 ps of slew (no
  register clock pin does, which is where sign-off judges it); at SS, 14 sinks
  exceed 60 ps, where no limit is set (`runs/clock_trees.rst`).
- A loss of 64 or more LTPs at one port alone, with the link's own receiver
  unaffected, costs a whole turn of 256 LTPs and counts no gap (FPC
  interface, Loss at the tap).
- The bank model follows the RTL pipeline with one set of two ways and ticks
  at least 2 cycles apart. Its case of a tick 3 cycles after a message is
  taken has no directed test.
- Two comments disagree with the settings they stand beside: the bump comment in
  `signoff/fpc_top.toml` (every fourth strap, not every second) and the
  register file pin count in `flow/fpc_port/config.mk` (210, not 211). They
  were left because both files are inputs of the signed-off run.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff` with its lock, design, bench, coverage and mutants checks
at both levels, in the background, while the flow takes both levels at full
size through detailed routing and GDS. Each level's early sign-off starts once
it is placed. The floorplan and scan target check, the routed-level check
(router violations and flow slack against `signoff/pending`), the equivalence
proof of each level's last netlist, the flit buffer proof and sign-off's
rebuilt check of the committed partition views follow. It took 26 minutes in a
clean clone of `2a315d4` with no other run on the machine; the top's mutants are
its longest part.

| Target | Purpose |
|---|---|
| `make signoff` | Every level from a clean checkout to GDS, both whole `signoff` runs with `--record`, and the project's own checks (about two hours) |
| `make release` | The same with `signoff run --release` (which compares with `runs/signoff.csv` and writes nothing to it), then `make handoff`, `make handoff-timing`, the timing and clock-tree tables and the mux switch run (98 minutes for the part up to the hand-off) |
| `make handoff` | The hand-off views in `build/handoff/`, checked, and the committed partition views held to the rebuilt ones |
| `make handoff-timing` | The hand-off's netlists, SPEF and SDC timed in every mode and corner against the sign-off runs' worst slacks |
| `make muxswitch` | The top bench's `muxswitch` run on the RTL, its checks and the two waveform pictures (`runs/muxswitch.rst`) |
| `make proofs` | The flit buffer write-queue proof (top mutant 25) |
| `make fpc_top-timing STAGE=3_place` | The top's placed view, with a setup repair on a copy |
| `make checks` | Scan shift, clock trees and measurements on both routed levels |
| `make clock-reports` | Both levels' clock trees in every mode and corner, then the tables of `runs/clock_trees.rst` |
| `make flat-timing` | Both levels' final netlists and parasitics timed flat, in every mode at SS and FF |
| `make timing-report` | Setup and hold by path group at both levels, in every mode at SS, TT and FF, from the sign-off runs that `TIMING_fpc_port_RUN` and `TIMING_fpc_top_RUN` name (`build/signoff/LEVEL` by default), written to `runs/timing_modes.rst` |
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
| `views/` | The partition's LEF and Liberty at three corners, generated and held to a rebuild |
| `doc/` | Specification, interface, design review, constraints, integration notes and other notes |
| `runs/` | Run table and run records |
| `tests/cases/` | Directed cases written by the project |
