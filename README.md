# FPC: fabric packet correlator

The FPC sits in a 100G HPC-fabric analyzer. It taps four full-duplex fabric
links on eight port partitions, checks link transfer packets and packets,
turns good packet headers into 160-bit events, and correlates messages with
their acknowledgments in four banks on a 1.35 GHz core clock. Each bank emits
128-bit latency records to a capture engine. The block is implemented in
ASAP7 as eight copies of one hardened partition (`fpc_port`) and a shared
top (`fpc_top`), with 32 SRAMs, a glitch-free receive clock mux in every
port, and three modes (`func100`, `func50`, `shift`) timed on one database.

![Routed top, release 1.2 run](doc/images/fpc_top_small.png)

## Targets and results

Release 1.2 is commit `5b2e25e`. Its figures come from one `make release` of
that commit in a clean clone, with `build` linked to an empty folder: both
`signoff run --release` runs, the project's checks, the 1.1 and 1.2 targets,
the hand-off, its timing and the reports, exit 0 after 8,543 s. The run is in
the run record Release 1.2 (`runs/release_1.2.rst`); tables by mode and corner
are in Timing by mode and corner and Clock trees of the build of commit
5b2e25e (`runs/timing_modes.rst`, `runs/clock_trees.rst`).

| Target | Limit | Result |
|---|---|---|
| Setup, SS, 5% OCV, 3 modes, partition and top | 0 ps or more | +53.8 ps and +18.5 ps |
| Hold, SS, TT and FF, 3 modes, partition and top | 0 ps or more | +8.9 ps and +13.9 ps |
| Flat setup and hold, SS and FF, 3 modes | 0 ps or more | 12 of 12 sessions pass: +17.5 ps setup at SS, +9.0 ps hold at FF |
| SRAM clock pins behind a gate | all 56 | all 56, open share 0.0 points over access share on every pin |
| Block power at TT, `test=workload`, without added macro power | 225 mW or less | 162.9 mW (`power_mw` 238.1 mW with the 75.2 mW that static drop adds) |
| Static IR drop, with the locked macro power | 0.5% partition, 2.5% top | 0.23% VDD and 0.24% VSS partition; 0.94% VDD and 1.07% VSS top |
| Least charged SRAM as static drop takes it | 3 mW register file, 4 mW RAM | 3.09 mW partition and 3.12 mW top register file, 4.12 mW RAM |
| Partition cells added by the flow | 2,986 or fewer | 2,471 |
| Top own placed cells, without taps and endcaps | 87,000 or fewer | 83,026 |
| Top hold buffers after the last stage | 5,000 or fewer | 1,688 |
| Chains of a partition, and the top's own, within 5% | 1.05 | 3,154 and 3,154; 4,984 to 4,985 |
| Longest chain | 5,100 flops or fewer | 4,985 |
| Placed view of the top against routed setup | within 37 ps | -66.9 ps against +18.5 ps routed, not met |
| Router violations | 0 | 0 at both levels |
| core_clk insertion | 650 ps | 406.1 ps at SS at the top, 72.6 ps in the partition |
| core_clk skew, in a partition and across levels | 60 ps, 120 ps | 3.6 ps in the partition, 49.2 ps across levels |
| Receive insertion from the top port through the mux | 380 ps | 331.5 ps (rx_hi) and 331.1 ps (rx_lo) at SS |
| Scan chains | every chain shifts | 2 chains in the partition, 20 at the top, all pass |
| Die area of the top | 147,700 um2 or less | 134,560 um2 |
| Top cells of its own | 110,000 or fewer | 69,304 synthesized, 83,026 placed |
| SLVT share | 32% or less | 0.65% partition, 7.77% of the top's own, 2.45% of the block |
| Throughput, `test=workload` | 4,167 M events/s, no drops | 4,172.2 M events/s, 0 drops |
| Mux switch, `test=muxswitch` | pulse 576 ps or more, 8 rx_lo cycles or fewer | 640 ps, 3.11 cycles |
| Line and branch coverage | 90% | 98.9% and 98.6% partition; 99.3% and 98.6% top |
| Mutants caught | 85%, control 70% | 28 of 30 and 19 of 20 partition; 26 of 30 and 16 of 20 top |
| CI, `.ci/run` in a clean clone | about 30 minutes | release 1.2: 1,560 s, exit 0, `.ci/run` of `642cb3a` with an empty HOME, only text editing beside it; with the release 1.3 ECO: 2,218 s, exit 0, `.ci/run` of `c8d4c9f` with an empty HOME, beside an 8-job mutant run of the ECO top |

## Releases

| Level | `signoff run --release`, release 1.2 | Checks |
|---|---|---|
| `fpc_port` | **SIGNOFF PASS** | 29 passed, rebuilt and record included; not applicable: frozen, antenna, levels, goals, faults |
| `fpc_top` | **SIGNOFF PASS** | 30 passed, levels, goals and record included; not applicable: frozen, antenna, rebuilt, faults |

Release 1.2 is commit `5b2e25e`, release 1.1 is commit `ea23070` and release
1.0 is commit `94b74d4`. Each builds from its own checkout with
`make release`. Release 1.2 gates every SRAM clock on its access (FPC
specification, Release 1.2), which takes the block from 282.2 mW to
162.9 mW of Liberty power at TT, and signs off with the raised macro power
that static drop must assume for gated SRAMs: 1.9 mW added to each
partition register file, 2.3 mW to each top register file and 3.3 mW to each
top RAM (FPC integration notes, Release 1.2: SRAM clock gates). Its layouts
are those of its first step (run record Release 1.2, step 1). Releases 1.0
and 1.1 were signed off under the limits committed with them.

What changed in each release, releases 1.1 and 1.2 side by side, the size
and Vt mix and the known weaknesses are in FPC releases (`doc/releases.rst`).

### Release 1.3, in progress

Release 1.3 counts an outage of `sd_vld` at the tap (FPC specification,
Release 1.3): after 8 receive cycles at 0 the port counts one gap, drops the
cut LTP and recovers, so an outage of `L` LTPs costs `L` for `L` modulo 256
up to 190 and at most `L` + 65 otherwise, where release 1.2 lost up to a
whole turn of 256 with no gap. It is a functional ECO on release 1.2's routed
partition: the RTL and bench changes are patches in `eco/`, and the top's
layout is release 1.2's. It is not declared yet, because its release run
(`make release` in a clean clone) is still to come.

| Level | Whole ECO sign-off with `--record`, commit `86ca3a2` | Figures |
|---|---|---|
| `fpc_port_eco` | **SIGNOFF PASS**, 30 checks | 152 cells added, 84 removed, 0 resized, 0 moved (at most 400 added, none moved); setup +36.3 ps, hold +8.9 ps; coverage 98.9% and 98.7%; mutants 27 of 30 and 19 of 20 |
| `fpc_top_eco` | **SIGNOFF FAIL**, 29 of 30 checks pass; mutants 25 of 30 under the bar of 85%; then **SIGNOFF PASS**, 30 checks, on `c8d4c9f` (below) | layout unchanged (0 cells added, removed or moved); setup +12.3 ps, hold +13.9 ps; static drop 0.94% and 1.07% |

The top's one failing check came from a mutant in port 6's outage logic,
which the top bench's one outage, at port 2, could not reach. The bench now
adds an outage of a whole turn at every port (`c8d4c9f`). A second whole
run of `fpc_top_eco` with `--record` on `c8d4c9f`, in the same clone, gave
**SIGNOFF PASS** with 30 checks (3,086 s on 14 jobs), mutants 26 of 30 and 17
of 20.

The runs are in the run record Release 1.3 ECO sign-off
(`runs/release_1.3_eco.rst`), and the outage outcomes at both rates in
`runs/outage_outcomes.rst`.

## Closed and open

Closed: release 1.2 is the current release, signed off at both levels in all three modes on one
routed database each under the release bars and the raised macro power,
with the project's own checks (scan shift, clock trees, flat timing,
equivalence, the flit buffer and SRAM gate proofs, the four-state runs of
the gates), every target of release 1.1 (`make area-targets`) and the SRAM
gate targets of release 1.2 (`make sram-gates`). Nothing stands in
`signoff/pending`.

Release 1.3 (outage at the tap, as a functional ECO) is in progress. Done: the specification and review rows R27 to R31, the protocol model of the
outage (`make model`), the RTL and bench patches in `eco/`, the ECO stage on
release 1.2's routed partition, both ECO sign-off configurations, CI with the
ECO, and the ECO sign-off runs above, both now SIGNOFF PASS. Open: the
release run, with `--release` at both levels, the project's checks on the
ECO design (`make eco-checks`) and the hand-off from it.

Open for release 1.2:

- The placed view of the top misses its 5% aim: -66.9 ps on core_clk
  against +18.5 ps routed on the release build (run record Release 1.2,
  Placed view of the top).
- The partition view carries `rst_n` through the receive reset
  synchroniser's scan bypass in every mode; behind a chain of hold cells it
  is the partition's worst setup (+53.8 ps, shift) and the top's worst reset
  bound (+28.2 ps). It needs no change for release 1.2.
- No capture mode is timed or simulated, and no test patterns exist.
- Top mutants 16, 17 and 22 survive (fpc_top: tests for the surviving mutants).
- The rest is in FPC releases, Known weaknesses, and in FPC integration
  notes, Known weaknesses and open items.

## Use

Every target writes under `build/` (`BUILD_DIR`), which git ignores. A full
build needs room, so link `build` to an empty folder on a large disk before
the first run (`ln -s /path/to/empty/folder build`), as the release runs did.

The test command, which CI runs through `.ci/run`, is

    make ci

It applies the release 1.3 patches in `eco/` to a copy of `rtl/` and `tb/`,
then runs sign-off's lock, design and bench checks of the frozen release 1.2
configurations and its lock, design, bench, coverage and mutants checks of the
ECO configurations, while the flow takes both levels at full size through
detailed routing and GDS. Each level's early sign-off starts once it is placed.
The floorplan and scan check, the routed-level check, the equivalence proofs,
the project's proofs and the rebuilt check of the committed partition views
follow, and then the ECO stage on the routed partition, its frozen table, its
views and the proof of its netlist against the patched RTL.

| Target | Purpose |
|---|---|
| `make signoff` | Release 1.2: every level from a clean checkout to GDS, both whole `signoff` runs with `--record`, the project's own checks, the 1.1 targets and the 1.2 SRAM gate targets (102 minutes in the record run of 1.1) |
| `make signoff-eco` | Release 1.3: the frozen levels, the ECO stage and both ECO `signoff` runs (`fpc_port_eco`, `fpc_top_eco`) with `--record` |
| `make release` | Release 1.3: the frozen levels and their locked benches, the models, `make signoff-eco` with `signoff run --release`, the project's checks on the ECO design, then the hand-off views, their timing, the timing and clock-tree tables and the mux switch run from it. Release 1.2's `make release` runs from its own commit (142 minutes in the release run of 1.2) |

The other targets and the folders of the repository are listed in FPC
repository and make targets (`doc/targets.rst`). The hand-off views are
described in FPC integration notes, Hand-off views.

The project needs the machine's `signoff` command, OpenROAD-flow-scripts with
its asap7 platform, OpenROAD, Verilator, Yosys with sby for the flit buffer
proof, KLayout's Python module and Python 3, and the team's synthesis,
layout, simulation and equivalence tools. Tools (`tools/README.rst`) names
them with their versions and the step that each one runs.
