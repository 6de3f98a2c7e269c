# FPC: fabric packet correlator

The FPC sits in a 100G HPC-fabric analyzer. It taps four full-duplex fabric
links on eight port partitions, checks link transfer packets and packets,
turns good packet headers into 160-bit events, and correlates messages with
their acknowledgments in four banks on a 1.35 GHz core clock. Each bank emits
128-bit latency records to a capture engine. The block is implemented in
ASAP7 as eight copies of one hardened partition (`fpc_port`) and a shared
top (`fpc_top`), with 32 SRAMs, a glitch-free receive clock mux in every
port, and three modes (`func100`, `func50`, `shift`) timed on one database.

![Routed top, release 1.2's layout, which releases 1.3 and 1.3.1 keep](doc/images/fpc_top_small.png)

## Targets and results

Release 1.3.1 is commit `6b3d1c1`. It is release 1.3, which counts an
outage of `sd_vld` at the tap (FPC specification, Release 1.3), with one
more rule in the same ECO: a bad LTP whose `sd_ltp_end` carries the
expected number starts the run of LTPs ahead again and ends a
resynchronisation wait (FPC interface, Link transfer packets). It is built
as a functional ECO on release 1.2's routed partition, so the top's layout
is release 1.2's. Its figures come from one `make release` of `55b4f00` in
a clean clone, with `build` linked to an empty folder: the frozen levels
rebuilt, the ECO stage, both `signoff run --release` runs of the ECO
configurations, the project's checks on the ECO design, the hand-off, its
timing and the reports. The run ended with exit 1 after 14,988 s. The partition's sign-off, the
project's checks and the reports passed, and the top's sign-off failed only
its mutants check, since the top bench drove no failed replay. `6b3d1c1`
adds a failed replay at every port to the top bench and changes nothing
else. `signoff run --release` of `fpc_top_eco` at `6b3d1c1`, on the layouts
of that run, then gave SIGNOFF PASS after 7,193 s. The run is in the run record
Release 1.3.1 (`runs/release_1.3.1.rst`); tables by mode and corner are in
Timing by mode and corner and Clock trees of that build
(`runs/timing_modes.rst`, `runs/clock_trees.rst`). Release 1.3 is commit
`2ae1c95` (run record Release 1.3).

| Target | Limit | Result |
|---|---|---|
| Outage of `L` LTPs at the tap, both rates | lose at most `L` for `L` modulo 256 up to 190, at most `L` + 65 otherwise, one gap | 49 cases at each rate within the bound, one gap each; `L` = 64, 190, 191 and 256 lose 64, 190, 256 and 256 |
| ECO cells added and moved | 400 or fewer, none moved | 156 added (86 removed, 0 resized), 0 moved, 391 nets routed again |
| Top layout under the ECO | 0 cells added, removed or moved | 0, 0 and 0 |
| Setup, SS, 5% OCV, 3 modes, partition and top | 0 ps or more | +34.0 ps and +9.3 ps |
| Hold, SS, TT and FF, 3 modes, partition and top | 0 ps or more | +8.9 ps and +13.9 ps |
| Flat setup and hold, SS and FF, 3 modes | 0 ps or more | 12 of 12 sessions pass: +17.5 ps setup at SS, +9.0 ps hold at FF |
| SRAM clock pins behind a gate | all 56 | all 56, open share 0.0 points over access share on every pin |
| Block power at TT, `test=workload`, without added macro power | 225 mW or less | 163.0 mW (`power_mw` 238.2 mW with the 75.2 mW that static drop adds) |
| Static IR drop, with the locked macro power | 0.5% partition, 2.5% top | 0.23% VDD and 0.24% VSS partition; 0.94% VDD and 1.07% VSS top |
| Least charged SRAM as static drop takes it | 3 mW register file, 4 mW RAM | 3.09 mW partition and 3.12 mW top register file, 4.12 mW RAM |
| Partition cells added by the flow | 2,986 or fewer | 2,541 (release 1.2's 2,471, with the ECO's 156 added and 86 removed) |
| Top own placed cells, without taps and endcaps | 87,000 or fewer | 83,026 |
| Top hold buffers after the last stage | 5,000 or fewer | 1,688 |
| Chains of a partition, and the top's own, within 5% | 1.05 | 3,154 and 3,160; 4,984 to 4,985 |
| Longest chain | 5,100 flops or fewer | 4,985 |
| Placed view of the top against routed setup | within 37 ps | release 1.2: -66.9 ps against +18.5 ps routed, not met; not measured again, since the top's layout did not change |
| Router violations | 0 | 0 at both levels |
| core_clk insertion | 650 ps | 406.1 ps at SS at the top, 72.6 ps in the partition |
| core_clk skew, in a partition and across levels | 60 ps, 120 ps | 3.6 ps in the partition, 49.2 ps across levels |
| Receive insertion from the top port through the mux | 380 ps | 331.5 ps (rx_hi) and 331.1 ps (rx_lo) at SS |
| Scan chains | every chain shifts | 2 chains in the partition, 20 at the top, all pass |
| Die area of the top | 147,700 um2 or less | 134,560 um2 |
| Top cells of its own | 110,000 or fewer | 69,304 synthesized, 83,026 placed |
| SLVT share | 32% or less | 0.66% partition, 7.77% of the top's own, 2.45% of the block |
| Throughput, `test=workload` | 4,167 M events/s, no drops | 4,172.2 M events/s, 0 drops |
| Mux switch, `test=muxswitch` | pulse 576 ps or more, 8 rx_lo cycles or fewer | 640 ps, 3.11 cycles |
| Line and branch coverage | 90% | 98.9% and 98.7% partition; 99.3% and 98.6% top |
| Mutants caught | 85%, control 70% | 27 of 30 and 19 of 20 partition; 26 of 30 and 17 of 20 top at `6b3d1c1` and in its CI (survivors 16, 17, 22 and 26, control 95, 99 and 109) |
| CI, `.ci/run` in a clean clone | about 30 minutes | release 1.3.1: 3,987 s, exit 0, `.ci/run` of `6b3d1c1` in a clean clone with an empty HOME, beside the release run's reports and the top's second sign-off; release 1.3: 1,877 s for `2ae1c95` |

## Releases

| Level | `signoff run --release`, release 1.3.1 | Checks |
|---|---|---|
| `fpc_port_eco` | **SIGNOFF PASS** | 31 passed, frozen, goals, rebuilt and record included; not applicable: antenna, levels, faults |
| `fpc_top_eco` | **SIGNOFF PASS** | 31 passed at `6b3d1c1` on the release run's layouts, frozen, goals, levels and record included; not applicable: antenna, rebuilt, faults |

Release 1.3.1 is commit `6b3d1c1`, release 1.3 is commit `2ae1c95`, release
1.2 is commit `5b2e25e`, release 1.1 is commit `ea23070` and release 1.0 is
commit `94b74d4`. Each builds from its own checkout with `make release`.
Releases 1.3 and 1.3.1 rebuild release 1.2's layouts from the committed
files and then the ECO, so the frozen configurations `fpc_port` and
`fpc_top` still describe release 1.2. Both change only the receive domain
of `fpc_port`. After 8 receive cycles with `sd_vld` at 0 the port counts one
gap, drops the cut LTP and recovers, where release 1.2 lost up to a whole
turn of 256 LTPs and counted nothing. The SerDes must now hold normal runs
of `sd_vld` at 0 to 4 cycles (FPC integration notes, Release 1.3: outage at
the tap). Release 1.3.1 also keeps the expected LTP when the link's replay
of it fails again, where release 1.3 could give it up and lose it with the
LTPs after it. The ECO's scripts are those of release 1.3, and none of them
became unused. Release 1.2 gates every SRAM clock on its access and signs
off with the raised macro power that static drop must assume for gated
SRAMs. Releases 1.0 and 1.1 were signed off under the limits committed with
them.

What changed in each release, releases 1.2 and 1.3 side by side, the size
and Vt mix and the known weaknesses are in FPC releases (`doc/releases.rst`).

## Closed and open

Closed: release 1.3.1 is the current release, signed off at both levels in
all three modes under the release bars, on release 1.2's routed top and the
ECO partition, with the project's own checks on the ECO design (scan shift,
clock trees, flat timing, equivalence of the ECO netlist with the patched
RTL, the project's proofs, the four-state runs of the gates), every target
of release 1.1 (`make area-targets`), the SRAM gate targets of release 1.2
(`make sram-gates`) and the outage outcomes (`make outage-table`). Nothing
stands in `signoff/pending`.

Open:

- The patched bench of releases 1.3 and 1.3.1 is a patch in `eco/`. `tb/`
  holds the locked bench of release 1.2, which the frozen configurations
  run.
- A whole `make release` of `6b3d1c1` was not run. Its top sign-off ran on
  the layouts of the release run of `55b4f00`, which differs from it only in
  the top bench's part of the bench patch (run record Release 1.3.1).
- The partition view carries `rst_n` through the receive reset
  synchroniser's scan bypass in every mode. It is the partition's worst
  setup (+34.0 ps, shift) and the top's worst setup (+9.3 ps, the reset
  bound into `u_port3`).
- The placed view of the top misses its 5% aim (release 1.2: -66.9 ps on
  core_clk against +18.5 ps routed).
- No capture mode is timed or simulated, and no test patterns exist.
- Top mutants 16, 17 and 22 survive (fpc_top: tests for the surviving
  mutants). In release 1.3.1's draw, mutant 26 (the write queue's lone flit
  0, proved by `make proofs`) and control mutants 95 (proved) and 109 (no
  proof, reason in the run record Release 1.3.1) change no output but count
  as survivors in sign-off.
- Control mutant 99 (port 5 never stages a header's second flit from pair
  position 0) was caught by `test=errors` in the release run of `55b4f00` and
  survives at `6b3d1c1`. The failed replays at the start of that test change
  the traffic after them, and no other test catches it. It needs a better
  test.
- The failed replay rule takes the number on a bad LTP's sideband as sent,
  and no bench case drives a failed replay that ends early.
- The rest is in FPC releases, Known weaknesses, and in FPC integration
  notes, Known weaknesses and open items.

## Use

Every target writes under `build/` (`BUILD_DIR`), which git ignores. A full
build needs room, so link `build` to an empty folder on a large disk before
the first run (`ln -s /path/to/empty/folder build`), as the release runs did.

The test command, which CI runs through `.ci/run`, is

    make ci

It applies the release 1.3.1 patches in `eco/` to a copy of `rtl/` and `tb/`,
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
| `make signoff-eco` | Releases 1.3 and 1.3.1: the frozen levels, the ECO stage and both ECO `signoff` runs (`fpc_port_eco`, `fpc_top_eco`) with `--record` |
| `make release` | Releases 1.3 and 1.3.1: the frozen levels and their locked benches, the models, `make signoff-eco` with `signoff run --release`, the project's checks on the ECO design, then the hand-off views, their timing, the timing and clock-tree tables and the mux switch run from it (129 minutes in the release run of 1.3, 250 minutes in that of `55b4f00` on a busier machine). Each earlier release's `make release` runs from its own commit |

The other targets and the folders of the repository are listed in FPC
repository and make targets (`doc/targets.rst`). The hand-off views are
described in FPC integration notes, Hand-off views.

The project needs the machine's `signoff` command, OpenROAD-flow-scripts with
its asap7 platform, OpenROAD, Verilator, Yosys with sby for the flit buffer
proof, KLayout's Python module and Python 3, and the team's synthesis,
layout, simulation and equivalence tools. Tools (`tools/README.rst`) names
them with their versions and the step that each one runs.
