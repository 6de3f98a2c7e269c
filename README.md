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

## Targets and results

Figures come from the release 1.1 run (`make release` of commit `1174b9b`:
both `signoff run --release` runs, the project's checks and the 1.1 targets in
one target) unless the row names another run. Tables by mode and corner are in
Timing by mode and corner and Clock trees of the build of commit 1174b9b
(`runs/timing_modes.rst`, `runs/clock_trees.rst`).

| Target | Limit | Result |
|---|---|---|
| Setup, SS, 5% OCV, 3 modes, partition and top | 0 ps or more | +83.6 ps and +13.0 ps |
| Hold, SS, TT and FF, 3 modes, partition and top | 0 ps or more | +11.0 ps and +10.4 ps |
| Flat setup and hold, SS and FF, 3 modes | 0 ps or more | 12 of 12 sessions pass: +11.8 ps setup at SS, +11.4 ps hold at FF |
| Partition cells added by the flow | 2,986 or fewer (40% under release 1.0) | 2,779 |
| Top own placed cells, without taps and endcaps | 87,000 or fewer | 83,012 |
| Top hold buffers after the last stage | 5,000 or fewer | 2,334 |
| Chains of a partition, and the top's own, within 5% | 1.05 | 3,154 and 3,154; 4,984 to 4,985 |
| Longest chain | 5,100 flops or fewer | 4,985 |
| Placed view of the top against routed setup | within 37 ps | not measured for 1.1; release 1.0: -5.4 ps against +41.2 ps routed (r08), not met |
| Router violations | 0 | 0 at both levels |
| core_clk insertion | 650 ps | 391.7 ps at SS at the top, 73.3 ps in the partition |
| core_clk skew, in a partition and across levels | 60 ps, 120 ps | 2.1 ps in the partition, 58.0 ps across levels |
| Scan chains | every chain shifts | 2 chains in the partition, 20 at the top, all pass |
| Static IR drop | 0.5% partition, 2.5% top | 0.28% VDD and 0.33% VSS partition; 1.75% VDD and 1.62% VSS top |
| Die area of the top | 147,700 um2 or less | 134,560 um2 |
| Top cells of its own | 110,000 or fewer | 68,874 synthesized, 83,012 placed |
| SLVT share | 32% or less | 0.5% partition, 6.4% of the top's own, 2.0% of the whole block |
| Throughput, `test=workload` | 4,167 M events/s, no drops | 4,172.2 M events/s, 0 drops |
| Mux switch, `test=muxswitch` | pulse 576 ps or more, 8 rx_lo cycles or fewer | 640 ps, 3.11 cycles |
| Power, `test=workload` at TT | none set | 285.4 mW with the partitions (19.4 mW a partition) |
| Line and branch coverage | 90% | 98.9% and 99.5% partition; 99.3% and 99.3% top |
| Mutants caught | 85%, control 70% | 28 of 30 and 19 of 20 partition; 26 of 30 and 16 of 20 top |
| CI, `.ci/run` in a clean clone | about 30 minutes | 1,580 s (26 min), exit 0, on an idle machine, `.ci/run` of `ea23070` |

## Release 1.2, step 1

Main carries the first step of release 1.2, which gates every SRAM clock on
its access (FPC specification, Release 1.2). It is not a release: release 1.1
stays declared below. The figures of this section come from one `make signoff`
in a clean clone of `00f074c` (sign-off runs with `--record`, the project's
checks, the 1.1 targets and the SRAM gate measurement; exit 0 on its second
invocation, which kept the layouts of the first), described in the run record Release 1.2, step 1 (`runs/release_1.2_step1.rst`). The least
charged SRAMs at TT are 1.19 mW (partition register file), 0.82 mW (top
register file) and 0.82 mW (top RAM).

| Target of release 1.2 | Limit | Release 1.1 | Step 1 |
|---|---|---|---|
| SRAM clock pins behind a gate | all 56 | none | all 56 |
| Gate open share over access share | 5 points or less | not gated | 0.0 points on every pin |
| Block power at TT, `test=workload`, without added macro power | 225 mW or less | 282.2 mW | 162.9 mW |
| Static IR drop, with the lock's macro power of this step | 0.5% partition, 2.5% top | 0.33% and 1.75% | 0.24% partition, 0.84% top, charged below the assumption |
| Every target of release 1.1 | met | met | met (`make area-targets`) |

| Level | `signoff run --record` | Setup, hold | Power at TT |
|---|---|---|---|
| `fpc_port` | **SIGNOFF PASS**, 28 checks | +53.8 ps, +8.9 ps | 13.52 mW (`test=b2b`; 19.35 mW in 1.1) |
| `fpc_top` | **SIGNOFF PASS**, 29 checks | +18.5 ps, +13.9 ps | 166.1 mW (`test=workload`; 285.4 mW in 1.1) |

The IR figures of this step are charged below the assumption of 3 mW a
register file and 4 mW a 256x64 RAM, because gated SRAMs draw less and the
lock's macro power was set against ungated charges. The next step raises the
locked macro power from the charges measured here and signs off the release.

## Release 1.1

Release 1.1 is commit `ea23070`, and release 1.0 is commit `94b74d4`. Each
builds from its own checkout with `make release`. Release 1.1 recovers area
that the flow added at both levels, with the RTL, the testbench and every
target of release 1.0 unchanged. Its figures are those above, from one
`make release` in a clean clone of `1174b9b` that ended with exit 0 after
9,304 s. The block went from 364,815 to 332,108 cells and the top's hold
buffers from 17,112 to 2,334.

| Level | `signoff run --release` | Checks |
|---|---|---|
| `fpc_port` | **SIGNOFF PASS** | 29 passed, rebuilt and record included; not applicable: frozen, antenna, levels, goals, faults |
| `fpc_top` | **SIGNOFF PASS** | 30 passed, levels, goals and record included; not applicable: frozen, antenna, rebuilt, faults |

What changed, the figures of both releases side by side, release 1.0's run,
the size and Vt mix and the known weaknesses are in FPC releases
(`doc/releases.rst`), sections Release 1.1, Release 1.0, Size and Vt mix and
Known weaknesses. The run itself is in the run record Release 1.1
(`runs/release_1.1.rst`).

## Closed and open

Closed: both levels signed off in all three modes on one routed database
each, for release 1.1 and again for the first step of release 1.2, with the
project's own checks (scan shift, clock trees, flat timing, equivalence, the
flit buffer and SRAM gate proofs, the four-state runs of the gates), every
target of release 1.1 (`make area-targets`) and the SRAM gate targets of the
step (`make sram-gates`). Nothing stands in `signoff/pending`.

Open:

- Release 1.2 is not declared. Its next step raises the locked macro power
  from the charges measured in step 1 and signs off with that lock (review
  rows R17 and R26 in FPC design review). Until then the IR figures of the
  gated design are charged below the assumption.
- The placed view of the top misses its 5% aim and was not measured again
  (fpc_top r06: placement timing against routed).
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

It runs sign-off's lock, design, bench, coverage and mutants checks at both
levels while the flow takes both levels at full size through detailed routing
and GDS. Each level's early sign-off starts once it is placed. The floorplan
and scan check, the routed-level check, the equivalence proofs, the flit
buffer proof and the rebuilt check of the committed partition views follow.

| Target | Purpose |
|---|---|
| `make signoff` | Every level from a clean checkout to GDS, both whole `signoff` runs with `--record`, the project's own checks and the 1.1 targets (102 minutes in the record run of 1.1) |
| `make release` | The same with `signoff run --release`, then the hand-off views, their timing, the timing and clock-tree tables and the mux switch run (98 minutes for the part up to the hand-off) |

The other targets and the folders of the repository are listed in FPC
repository and make targets (`doc/targets.rst`). The hand-off views are
described in FPC integration notes, Hand-off views.

The project needs the machine's `signoff` command, OpenROAD-flow-scripts with
its asap7 platform, OpenROAD, Verilator, Yosys with sby for the flit buffer
proof, KLayout's Python module and Python 3, and the team's synthesis,
layout, simulation and equivalence tools. Tools (`tools/README.rst`) names
them with their versions and the step that each one runs.
