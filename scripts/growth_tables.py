"""Tables of the hold and timing buffers of a finished level, from scripts/growth_paths.tcl.

python3 scripts/growth_tables.py LEVEL.tsv
A hold chain counts once, under the pin kinds that it feeds and the corner and clock of its
worst end; scan_clk is the shift mode, every other clock a functional one.
"""
import collections
import sys


def main(path):
    chains = collections.OrderedDict()
    timing = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["kind", "name", "cells", "pin", "corner", "clock", "slack_ps", "end"]:
            sys.exit(f"GROWTH TABLES FAIL: unknown header in {path}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 8:
                sys.exit(f"GROWTH TABLES FAIL: line {number} of {path} has {len(fields)} fields")
            kind, name, cells, pin, corner, clock, slack, end = fields
            if kind == "hold":
                chains.setdefault(name, []).append((int(cells), pin, corner, clock, slack, end))
            elif kind == "timing":
                timing.append(None if slack == "none" else float(slack))
            else:
                sys.exit(f"GROWTH TABLES FAIL: line {number} of {path} is of kind {kind}")
    by_pin = collections.Counter()
    by_mode = collections.Counter()
    cells_total = 0
    for name, ends in chains.items():
        cells = ends[0][0]
        cells_total += cells
        kinds = "+".join(sorted({pin for _, pin, _, _, _, _ in ends}))
        timed = [end for end in ends if end[4] != "none"]
        if timed:
            worst = min(timed, key=lambda end: float(end[4]))
            mode = "shift" if worst[3] == "scan_clk" else "func"
            where = (mode, worst[2])
        else:
            where = ("untimed", "-")
        by_pin[kinds] += cells
        by_mode[where] += cells
    print(f"hold buffers {cells_total} in {len(chains)} chains")
    print("pin fed\tbuffers")
    for key, count in by_pin.most_common():
        print(f"{key}\t{count}")
    print("mode\tcorner\tbuffers")
    for key, count in sorted(by_mode.items()):
        print(f"{key[0]}\t{key[1]}\t{count}")
    bins = [(None, -1e9, 0), ("0 to 25", 0, 25), ("25 to 50", 25, 50), ("50 to 100", 50, 100),
            ("100 to 200", 100, 200), ("200 and more", 200, 1e12)]
    print(f"timing buffers {len(timing)}: worst setup slack through each at the slow corner (ps)")
    print("slack\tbuffers")
    print(f"untimed\t{sum(1 for s in timing if s is None)}")
    for label, low, high in bins:
        count = sum(1 for s in timing if s is not None and low <= s < high)
        print(f"{label or 'below 0'}\t{count}")


if __name__ == "__main__":
    main(sys.argv[1])
