#!/usr/bin/env python3
import argparse
import collections
import math
import os
import sys
import tempfile

from cell_growth import PHYSICAL, cause
from check_floorplan import PORT_CHAINS, TOP_CHAINS, chain_targets, flop_count, read_chain_list

# TARGETS OF RELEASE 1.1
# Release 1.0's partition had 33,335 placed logic cells against 28,358 synthesized.
PORT_ADDED_RELEASE_1_0 = 33335 - 28358
PORT_ADDED_MAX = math.floor(0.6 * PORT_ADDED_RELEASE_1_0)
TOP_HOLD_MAX = 5000
TOP_CELLS_MAX = 87000

COLUMNS = ["name", "master", "class", "x0", "y0", "x1", "y1", "input", "net",
           "net_x0", "net_y0", "net_x1", "net_y1", "blocks"]


def read_cell_list(path):
    """Master and class of every instance in a list written by cell_list.tcl."""
    cells = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise ValueError(f"{path} line 1: not a cell list header")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS) or not fields[0] or not fields[1] or not fields[2]:
                raise ValueError(f"{path} line {number}: {len(fields)} fields, expected {len(COLUMNS)}")
            cells[fields[0]] = (fields[1], fields[2])
    if not cells:
        raise ValueError(f"{path}: no instances")
    return cells


def logic_cells(cells):
    """Own placed cells without blocks, taps, endcaps, fill and decap, by cause."""
    return collections.Counter(cause(name, master) for name, (master, kind) in cells.items()
                               if kind != "BLOCK" and cause(name, master) not in PHYSICAL)


def slvt_cells(cells):
    return sum(1 for name, (master, kind) in cells.items()
               if kind != "BLOCK" and cause(name, master) not in PHYSICAL and master.endswith("_SL"))


class Report:
    def __init__(self, level):
        self.level = level
        self.misses = 0

    def figure(self, name, value):
        print(f"FIGURE {self.level}_{name} {value}")

    def target(self, name, value, limit, ok, detail=""):
        self.figure(name, value)
        if not ok:
            self.misses += 1
            print(f"FAIL {self.level} {name}: {value}{detail}, target {limit}")


def measure(level, synth, final, chains, partition_final=None, partition_chains=None):
    report = Report(level)
    synth_cells = read_cell_list(synth)
    final_cells = read_cell_list(final)

    # CELLS
    synthesized = sum(logic_cells(synth_cells).values())
    causes = logic_cells(final_cells)
    placed = sum(causes.values())
    added = placed - synthesized
    report.figure("synthesized_cells", synthesized)
    if level == "fpc_port":
        report.figure("placed_cells", placed)
        report.figure("hold_buffers", causes["hold"])
        report.target("flow_added_cells", added, f"{PORT_ADDED_MAX} or fewer (60% of {PORT_ADDED_RELEASE_1_0})",
                      added <= PORT_ADDED_MAX)
    else:
        report.figure("flow_added_cells", added)
        report.target("placed_cells", placed, f"{TOP_CELLS_MAX} or fewer", placed <= TOP_CELLS_MAX)
        report.target("hold_buffers", causes["hold"], f"{TOP_HOLD_MAX} or fewer", causes["hold"] <= TOP_HOLD_MAX)

    # SLVT SHARE
    slvt = slvt_cells(final_cells)
    report.figure("slvt_pct", f"{100.0 * slvt / placed:.2f}")
    if level == "fpc_top":
        partition_cells = read_cell_list(partition_final)
        partition_placed = sum(logic_cells(partition_cells).values())
        partition_slvt = slvt_cells(partition_cells)
        block = placed + 8 * partition_placed
        report.figure("block_cells", block)
        report.figure("block_slvt_pct", f"{100.0 * (slvt + 8 * partition_slvt) / block:.2f}")

    # SCAN CHAINS
    listed = read_chain_list(chains)
    expected = PORT_CHAINS if level == "fpc_port" else TOP_CHAINS
    if sorted(listed) != list(expected):
        raise ValueError(f"{chains}: chains {sorted(listed)}, expected {list(expected)}")
    lengths = {chain: flop_count(members) for chain, members in listed.items()}
    for chain, flops in sorted(lengths.items()):
        report.figure(f"chain{chain}_flops", flops)
    partition = None
    if level == "fpc_top":
        partition = {chain: flop_count(members) for chain, members in read_chain_list(partition_chains).items()}
        if sorted(partition) != list(PORT_CHAINS):
            raise ValueError(f"{partition_chains}: chains {sorted(partition)}, expected {list(PORT_CHAINS)}")
    report.figure("chain_balance", f"{max(lengths.values()) / max(1, min(lengths.values())):.3f}")
    report.figure("chain_longest_flops", max(list(lengths.values()) + list((partition or {}).values())))
    for name, ok, detail in chain_targets(lengths, partition):
        if not ok:
            report.misses += 1
            print(f"FAIL {level} chain_{name}: {detail}")
    return report.misses


def run(arguments):
    try:
        misses = measure(arguments.level, arguments.synth, arguments.final, arguments.chains,
                         arguments.partition_final, arguments.partition_chains)
    except (OSError, ValueError, TypeError) as error:
        print(f"FAIL {arguments.level} read: {type(error).__name__}: {error}")
        print(f"AREA TARGETS FAIL {arguments.level}")
        return 1
    if misses:
        print(f"AREA TARGETS FAIL {arguments.level}: {misses} targets missed")
        return 1
    print(f"AREA TARGETS PASS {arguments.level}")
    return 0


# SELF-TEST
# Made-up cell and chain lists, one good and the rest each missing one target or unreadable.
def write_cells(path, counts):
    with open(path, "w") as handle:
        handle.write("\t".join(COLUMNS) + "\n")
        for prefix, master, total in counts:
            for index in range(total):
                handle.write("\t".join([f"{prefix}{index}", master, "CORE"] + [""] * 11) + "\n")


def write_chains(path, lengths):
    with open(path, "w") as handle:
        handle.write("# chain position instance cell kind\n")
        for chain, length in lengths.items():
            for index in range(length):
                handle.write(f"{chain} {index} flop_{chain}_{index} SDFHx1_ASAP7_75t_R rise\n")
                if index == 0:
                    handle.write(f"{chain} - scan_lockup_{chain} DLLx1_ASAP7_75t_L lockup\n")


def self_test():
    logic = ("u_logic_", "NAND2xp33_ASAP7_75t_R", 1000)
    cases = [
        ("good partition", "fpc_port", [("hold", "BUFx2_ASAP7_75t_R", PORT_ADDED_MAX)], {0: 100, 1: 104}, True),
        ("partition adds one cell too many", "fpc_port", [("hold", "BUFx2_ASAP7_75t_R", PORT_ADDED_MAX + 1)],
         {0: 100, 1: 104}, False),
        ("partition chains out of balance", "fpc_port", [], {0: 100, 1: 106}, False),
        ("good top", "fpc_top", [("hold", "BUFx2_ASAP7_75t_SL", TOP_HOLD_MAX)], {16: 50, 17: 50, 18: 51, 19: 50}, True),
        ("top over its hold target", "fpc_top", [("hold", "BUFx2_ASAP7_75t_R", TOP_HOLD_MAX + 1)],
         {16: 50, 17: 50, 18: 51, 19: 50}, False),
        ("top over its cell target", "fpc_top", [("rebuffer", "BUFx2_ASAP7_75t_R", TOP_CELLS_MAX)],
         {16: 50, 17: 50, 18: 51, 19: 50}, False),
        ("top chain over the length target", "fpc_top", [], {16: 5101, 17: 5101, 18: 5101, 19: 5101}, False),
        ("unreadable cell list", "fpc_port", "bad line", {0: 100, 1: 104}, False),
        ("missing chain list", "fpc_port", [], None, False),
    ]
    outcomes = []
    for name, level, added, lengths, passes in cases:
        print(f"--- {name}")
        with tempfile.TemporaryDirectory() as folder:
            paths = {key: os.path.join(folder, f"{key}.txt") for key in
                     ("synth", "final", "chains", "partition_final", "partition_chains")}
            write_cells(paths["synth"], [logic])
            write_cells(paths["final"], [logic, ("TAP_", "TAPCELL_ASAP7_75t_R", 50)] +
                        (added if added != "bad line" else []))
            if added == "bad line":
                with open(paths["final"], "a") as handle:
                    handle.write("u_short\tBUFx2_ASAP7_75t_R\n")
            write_cells(paths["partition_final"], [logic])
            write_chains(paths["partition_chains"], {0: 100, 1: 104})
            if lengths:
                write_chains(paths["chains"], lengths)
            arguments = argparse.Namespace(level=level, **paths)
            status = run(arguments)
        ok = (status == 0) == passes
        print(f"{'PASS' if ok else 'FAIL'} self-test/{name}: exit {status}, expected {0 if passes else 1}")
        outcomes.append(ok)
    print(f"self-test: {sum(outcomes)} passed, {len(outcomes) - sum(outcomes)} failed")
    return 0 if all(outcomes) else 1


def main():
    if sys.argv[1:] == ["--self-test"]:
        return self_test()
    parser = argparse.ArgumentParser(description="Release 1.1 cell, hold buffer and scan chain targets of a level")
    parser.add_argument("level", choices=("fpc_port", "fpc_top"))
    parser.add_argument("--synth", required=True, help="cell list of 1_synth.odb")
    parser.add_argument("--final", required=True, help="cell list of 6_final.odb")
    parser.add_argument("--chains", required=True, help="the level's chain list")
    parser.add_argument("--partition-final", help="the partition's cell list of 6_final.odb (top only)")
    parser.add_argument("--partition-chains", help="the partition's chain list (top only)")
    arguments = parser.parse_args()
    if arguments.level == "fpc_top" and not (arguments.partition_final and arguments.partition_chains):
        parser.error("fpc_top needs --partition-final and --partition-chains")
    return run(arguments)


if __name__ == "__main__":
    sys.exit(main())
