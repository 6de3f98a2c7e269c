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

## Release 1.1

Release 1.1 is the commit that carries this README. It recovers area that the
flow added at both levels, with the RTL, the testbench and every target of
release 1.0 unchanged (`runs/release_1.1.rst`). Its figures come from one
`make release` in a clean clone of commit `1174b9b`, which rebuilt both
levels from the committed files to GDS and ran `make signoff` with the release
bars (`signoff run --release`), the project's own checks, the 1.1 targets and
the hand-off. The main figures had been recorded in `runs/signoff.csv` by one
`make signoff` in a clean clone of `5659b18`. The commits after
`1174b9b` change only documents, the run table and the layout pictures.
Release 1.0 is commit `94b74d4` and builds from its own checkout with
`make release`, which was not run again for 1.1.

| Level | `signoff run --release` | Checks |
|---|---|---|
| `fpc_port` | **SIGNOFF PASS** | 29 passed, rebuilt and record included; not applicable: frozen, antenna, levels, goals, faults |
| `fpc_top` | **SIGNOFF PASS** | 30 passed, levels, goals and record included; not applicable: frozen, antenna, rebuilt, faults |

What changed:

- The scan chains are stitched again after the clock tree, by clock leaf, into
  chains of equal length. Where a chain crosses from one tree to the other it
  passes a lockup latch (`runs/release_1.1_trials.rst`).
- The partition's timing views keep scan_clk on its own pin. Before, their
  core-side arcs started at the scan_clk pin, which the top reaches about
  150 ps before the core_clk pin, and the top padded shift hold for it.
- Hold is repaired to margins derived from the spread between the flow's and
  sign-off's hold slack (`runs/hold_margin.rst`): 14 ps in the partition, 15 ps
  at the top on global routes and 17 ps in a hold ECO on the routed top. The
  repair stops at the margin and uses the kit's delay cells.
- The buffers of timed global placement at the top hold their room through
  placement, and after the tree those on paths with more than 50 ps of setup
  slack are taken out. The partition does not keep them.
- The routed top gets a setup repair after its hold ECO on the same extraction.

| Figure | Release 1.0 | Release 1.1 |
|---|---|---|
| Partition cells added by the flow (without taps, endcaps, fill) | 4,977 | 2,779 (target 2,986 or fewer) |
| of which hold, timing and slew buffers | 2,601, 1,774, 2 | 814, 335, 922 |
| of which port buffers, clock tree, ties, lockup latches | 370, 182, 131, 0 | 370, 205, 132, 1 |
| Top own placed cells (without taps and endcaps) | 98,135 | 83,012 (target 87,000 or fewer) |
| Top hold buffers | 17,112 | 2,334 (target 5,000 or fewer) |
| Top timing and slew buffers | 7,629, 72 | 3,108, 4,129 |
| Top port buffers, clock tree, ties, lockup latches | 1,850, 1,804, 923, 0 | 1,839, 1,820, 922, 1 |
| Cells of the whole block (partitions eight times) | 364,815 | 332,108 |
| Chains of each partition | 219 and 6,089 | 3,154 and 3,154 |
| Top's own chains | 6,608, 6,608, 6,609, 114 | 4,984, 4,985, 4,985, 4,985 |
| Longest chain (shift cycles) | 6,609 | 4,985 |
| Cell area, partition and top | 5,284 and 14,695 um2 | 5,124 and 13,434 um2 |
| Power at TT, `test=workload` | 289.4 mW (19.7 mW a partition) | 285.4 mW (19.4 mW a partition) |
| SLVT share, top's own and whole block | 6.6% and 1.9% | 6.4% and 2.0% |
| Setup, SS with OCV, partition and top | +79.5 ps and +15.0 ps | +83.6 ps and +13.0 ps |
| Hold, SS and FF, partition and top | +13.7 ps and +7.9 ps | +11.0 ps and +10.4 ps |
| Flat timing, setup and hold | +15.5 ps and +7.9 ps | +11.8 ps and +11.4 ps |
| Static IR drop, partition (worse rail) and top (VDD, VSS) | 0.29%; 1.74% and 1.60% | 0.33%; 1.75% and 1.62% |
| CI, `.ci/run` in a clean clone | 1,567 s on an idle machine | 2,230 s, exit 0, with the record run on the machine |

## Release 1.0

Release 1.0 is commit `94b74d4`. Its figures come from one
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

Figures come from the release 1.1 run (`make release` of commit `1174b9b`:
both `signoff run --release` runs, the project's checks and the 1.1 targets in
the same target) unless the last column names another run. The timing and
clock-tree tables by mode and corner are in `runs/timing_modes.rst` and
`runs/clock_trees.rst`, written from that run.

| Target | Limit | Result | Run |
|---|---|---|---|
| Partition setup, SS, 5% OCV, 3 modes | 0 ps or more | +83.6 ps | release 1.1 run, partition |
| Partition hold, SS, TT and FF, 3 modes | 0 ps or more | +11.0 ps | same |
| Top setup, SS, 5% OCV, 3 modes | 0 ps or more | +13.0 ps | release 1.1 run, top |
| Top hold, SS, TT and FF, 3 modes | 0 ps or more | +10.4 ps | same |
| Flat setup and hold, SS and FF, 3 modes | 0 ps or more | 12 of 12 sessions pass: +11.8 ps setup at SS, +11.4 ps hold at FF | release 1.1 run, `make flat-timing` |
| Partition cells added by the flow | 2,986 or fewer (40% under release 1.0) | 2,779 | release 1.1 run, `make area-targets` |
| Top own placed cells, without taps and endcaps | 87,000 or fewer | 83,012 | same |
| Top hold buffers after the last stage | 5,000 or fewer | 2,334 | same |
| Chains of a partition, and the top's own, within 5% | 1.05 | 3,154 and 3,154; 4,984 to 4,985 | same |
| Longest chain | 5,100 flops or fewer | 4,985 | same |
| Placed view of the top against routed setup | within 37 ps | not measured for 1.1; release 1.0: -5.4 ps against +41.2 ps routed (r08), not met | `runs/top_placement_timing.rst` |
| Router violations | 0 | 0 at both levels | release 1.1 run |
| core_clk insertion | 650 ps | 391.7 ps at SS at the top, 73.3 ps in the partition | release 1.1 build, `runs/clock_trees.rst` |
| core_clk skew, in a partition and across levels | 60 ps, 120 ps | 2.1 ps in the partition, 58.0 ps across levels | same |
| Scan chains | every chain shifts | 2 chains in the partition, 20 at the top, all pass | release 1.1 run, `make checks` |
| Static IR drop | 0.5% partition, 2.5% top | 0.28% VDD and 0.33% VSS partition; 1.75% VDD and 1.62% VSS top | release 1.1 run |
| Die area of the top | 147,700 um2 or less | 134,560 um2 | release 1.1 run, goals |
| Top cells of its own | 110,000 or fewer | 68,874 synthesized, 83,012 placed | release 1.1 run |
| SLVT share | 32% or less | 0.5% partition, 6.4% of the top's own, 2.0% of the whole block | release 1.1 run, `make area-targets` |
| Throughput, `test=workload` | 4,167 M events/s, no drops | 4,172.2 M events/s, 0 drops | release 1.1 run, top bench |
| Mux switch, `test=muxswitch` | pulse 576 ps or more, 8 rx_lo cycles or fewer | 640 ps, 3.11 cycles | same, and `runs/muxswitch.rst` |
| Power, `test=workload` at TT | none set | 285.4 mW with the partitions (19.4 mW a partition) | release 1.1 run |
| Line and branch coverage | 90% | 98.9% and 99.5% partition; 99.3% and 99.3% top | release 1.1 run |
| Mutants caught | 85%, control 70% | 28 of 30 and 19 of 20 partition; 26 of 30 and 16 of 20 top | release 1.1 run |
| CI, `.ci/run` in a clean clone | about 30 minutes | 2,230 s (37 min), exit 0, while the record run shared the machine; not measured idle | `.ci/run` of `5659b18` |

## Closed and open

Closed: both levels signed off in all three modes on one routed database
each, the project's own checks (scan shift, clock trees, flat timing,
equivalence, the flit buffer proof), the hand-off below, and every target of
release 1.1 (`make area-targets`). Nothing stands in `signoff/pending`.

Open, none of which a sign-off check judges:

- The placed view of the top misses its 5% aim (`runs/top_placement_timing.rst`),
  and was not measured again for 1.1.
- No capture mode is timed or simulated, and no test patterns exist.
- Top mutants 16, 17 and 22 survive (`runs/top_mutants.rst`).
- The SRAM clock gates (review rows R17 and R18) wait for a release of their own.
- The remaining items are under Known weaknesses and in FPC integration notes,
  Known weaknesses and open items.

## Hand-off

`make handoff` builds every view that chip integration takes into
`build/handoff/`, from a clean checkout: the top GDS with the eight partitions
merged in, the partition's LEF and its Liberty at SS, TT and FF, each level's
final netlist, SPEF at each corner, the SDC of each mode at each level and
corner, and the scan chain order of both levels. It fails on a missing, empty
or wrong view and writes a manifest. `make handoff-timing` times the hand-off's
own netlists, SPEF and SDC: on the release 1.1 build every worst setup and hold
of the 18 modes and corners equals sign-off's within 1 ps. The hand-off's scan
chain lists carry the lockup latches in their order. The partition's LEF and
Liberty are also committed in `views/`, and sign-off's rebuilt check holds them
to a rebuild. The FPC
integration notes (`doc/integration.rst`) cover clocks and modes, port budgets,
resets, test mode and scan, the abstract, the power grid and bumps, the register
files' LEF and every open item.

## Size and Vt mix

| Figure | Partition | Top |
|---|---|---|
| Cells at the first recorded synthesis | 27,419 with `NUM_VL` = 14, the top of its range, short of 36,000 (`runs/fpc_port_r01_adders.rst`) | 66,857 of its own (README of commit `99af433`) |
| Cells at synthesis now | 28,358 | 68,874 of its own |
| Cells placed and routed | 31,137 | 83,012 of its own, 332,108 at both levels |
| Die | 79.056 x 111.510 um (8,815.5 um2) | 464 x 290 um (134,560 um2) |
| LVT, RVT, SLVT cells | 514, 30,459, 164 | 9,603, 68,135, 5,274 of its own |

Fourteen lanes are the most that `NUM_VL` allows, so the partition stays
below the 36,000 cells that the plan asked for. Nothing was padded. The top's
own cells are more than twice the plan's estimate of 35,000, within the
ceiling of 110,000, because the banks' outstanding tables, age flags and
context valid flags are flops. The top is synthesized against the partition's
slow view, whose arcs changed in release 1.1 (scan_clk on its own pin), and
synthesis then gave 68,874 cells in place of 68,927. The cells that the flow
adds are counted by cause in `runs/release_1.1_breakdown.rst` (release 1.0)
and in the release 1.1 record.

| Placed partition | Placed top |
|---|---|
| ![Placed partition](doc/images/fpc_port_placed.png) | ![Placed top](doc/images/fpc_top_placed.png) |

![Routed partition](doc/images/fpc_port_routed.png)

## Known weaknesses

- The placed view of the top read setup about 47 ps under the routed slack on
  core_clk paths and 106 ps under it on the reset bounds into the partitions
  (r08, release 1.0), so it missed the 5% aim (`runs/top_placement_timing.rst`).
  Release 1.1 takes most of the placement's timing buffers out after the tree,
  and the placed view was not measured again.
- 637 of the partition's 814 hold buffers sit on the SerDes inputs, whose
  window starts 5% of the receive period less 20 ps after the clock pin while
  their capture flops sit about 150 ps down the receive tree at FF. A shallower
  branch of the tree for those flops was not tried.
- Hold repair uses the kit's delay cells, which are slow at SS (an
  `HB4xp67` takes 110 ps there against 35 ps at FF). Where such a cell sits on
  a pin that also ends a long path, the route stage's setup ECO has to win the
  slack back, as it did once in the first clean-clone run of 1.1
  (`runs/release_1.1_trials.rst`). The top's worst setup is +13.0 ps, on such
  a path.
- The lockup latches are timed by sign-off and shifted by the scan check
  without timing. No check looks at the latch's phase beyond that.
- Top mutants 16, 17 and 22 survive: bit 28 of a sequence word that holds
  16-bit sequences, the receive reset bypass inverter while the same reset
  clears stage 2, and bit 19 of the core time, which the bench cannot reach
  within its 40 s (`runs/top_mutants.rst`). The top bench took 46.1 s of
  simulation in the record run of 1.1 and 26.9 s in release 1.0's release run.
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
- In release 1.0, at TT, 40 buffer pins of the top's core_clk tree exceeded 60 ps of slew (no
  register clock pin did, which is where sign-off judges it); at SS, 14 sinks
  exceeded 60 ps, where no limit is set.
- A loss of 64 or more LTPs at one port alone, with the link's own receiver
  unaffected, costs a whole turn of 256 LTPs and counts no gap (FPC
  interface, Loss at the tap).
- The bank model follows the RTL pipeline with one set of two ways and ticks
  at least 2 cycles apart. Its case of a tick 3 cycles after a message is
  taken has no directed test.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff` with its lock, design, bench, coverage and mutants checks
at both levels, in the background, while the flow takes both levels at full
size through detailed routing and GDS. Each level's early sign-off starts once
it is placed. The floorplan and scan target check, the routed-level check
(router violations and flow slack against `signoff/pending`), the equivalence
proof of each level's last netlist, the flit buffer proof and sign-off's
rebuilt check of the committed partition views follow. The scan part of the
floorplan check reads the routed database, since the chains are stitched again
after the tree. It took 37 minutes in a clean clone of `5659b18`, at low priority beside the record run of 1.1; release 1.0's took 26 minutes on an idle machine. The top's mutants are its longest part.

| Target | Purpose |
|---|---|
| `make signoff` | Every level from a clean checkout to GDS, both whole `signoff` runs with `--record`, the project's own checks and the 1.1 targets (102 minutes in the record run of 1.1) |
| `make area-targets` | Cells added by the flow, own placed cells, hold buffers, chain balance and length, and the SLVT share, against release 1.1's targets |
| `make hold-spread` | The hold slack of the flow's global-route and final views against sign-off's, endpoint by endpoint (`runs/hold_margin.rst`) |
| `make LEVEL-cell-growth` | The cells of every saved stage of a level by cause (`LAYOUT_DIR=` reads a copied flow folder) |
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
