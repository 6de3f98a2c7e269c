"""Tables of the slew and load buffers of a level, from scripts/slew_nets.tcl.

python3 scripts/slew_tables.py PREFIX.roots.tsv [--margin 15] [--timing LABEL=OTHER.timing.tsv ...]
A root net is over when its worst pin, bare, is over its Liberty slew or capacitance limit,
inside the margin when it is over the limit less the repair's slew margin, and clear
otherwise. An over net that the largest driver of its kind carries bare is counted apart.
"""
import argparse
import collections
import csv
import sys

COLUMNS = ["root", "master", "net", "source", "buffers", "loads", "kinds", "units", "behind", "span_um",
           "logical_root", "slack_ps", "bare_slew_ps", "slew_limit_ps", "slew_pin", "bare_cap_ff",
           "cap_limit_ff", "cap_pin", "strong_master", "strong_slew_ps", "strong_slew_limit_ps",
           "strong_cap_ff", "strong_cap_limit_ff"]
VERDICTS = ["over, any driver", "over, larger driver meets", "inside the margin", "clear"]

# NET KINDS
MANY_LOADS = 32
LONG_UM = 150


def kind_of(row):
    kinds = row["kinds"]
    if row["source"] == "scan_en":
        return "scan enable"
    if row["source"] in ("rst_n", "scan_mode") or "rstsync" in row["root"]:
        return "reset and test mode"
    if "/" not in row["source"]:
        return "input port"
    if "sram=" in kinds:
        return "into an SRAM"
    if "partition=" in kinds:
        return "into a partition"
    if "port=" in kinds:
        return "output port"
    if int(row["loads"]) >= MANY_LOADS:
        return f"{MANY_LOADS} loads and more"
    if float(row["span_um"]) >= LONG_UM:
        return f"under {MANY_LOADS} loads, {LONG_UM} um and longer"
    return f"under {MANY_LOADS} loads, shorter"


def ratio(value, limit):
    try:
        return float(value) / float(limit)
    except ValueError:
        return 0.0


def verdict(row, margin):
    bare = max(ratio(row["bare_slew_ps"], row["slew_limit_ps"]), ratio(row["bare_cap_ff"], row["cap_limit_ff"]))
    strong = max(ratio(row["strong_slew_ps"], row["strong_slew_limit_ps"]),
                 ratio(row["strong_cap_ff"], row["strong_cap_limit_ff"]))
    if bare > 1:
        return VERDICTS[0] if strong > 1 else VERDICTS[1]
    if bare > 1 - margin / 100:
        return VERDICTS[2]
    return VERDICTS[3]


def read(path, header):
    with open(path) as handle:
        lines = list(csv.reader(handle, delimiter="\t"))
    if not lines or lines[0] != header:
        sys.exit(f"SLEW TABLES FAIL: unknown header in {path}")
    for number, fields in enumerate(lines[1:], 2):
        if len(fields) != len(header):
            sys.exit(f"SLEW TABLES FAIL: line {number} of {path} has {len(fields)} fields, not {len(header)}")
    return [dict(zip(header, fields)) for fields in lines[1:]]


def main():
    parser = argparse.ArgumentParser(description="Slew and load buffers by net kind and verdict")
    parser.add_argument("roots")
    parser.add_argument("--margin", type=float, default=0, help="slew margin of the repair, percent")
    parser.add_argument("--timing", action="append", default=[], help="LABEL=FILE of timing buffer trees")
    arguments = parser.parse_args()

    roots = read(arguments.roots, COLUMNS)
    if not roots:
        sys.exit(f"SLEW TABLES FAIL: no roots in {arguments.roots}")
    others = {}
    for item in arguments.timing:
        label, _, path = item.partition("=")
        others[label] = {row["logical_root"] for row in read(path, ["logical_root", "buffers"])}

    # BY KIND AND VERDICT
    trees = collections.Counter()
    cells = collections.defaultdict(collections.Counter)
    units = collections.defaultdict(collections.Counter)
    covered = collections.defaultdict(lambda: [0, 0])
    clear_slack = collections.Counter()
    for row in roots:
        kind = kind_of(row)
        count = int(row["buffers"])
        judged = verdict(row, arguments.margin)
        trees[kind] += 1
        cells[kind][judged] += count
        units[kind][row["units"].split("=")[0] or "-"] += count
        for label, names in others.items():
            if {row["logical_root"], row["root"], row["source"]} & names:
                covered[label][0] += 1
                covered[label][1] += count
        if judged in VERDICTS[2:]:
            slack = float(row["slack_ps"]) if row["slack_ps"] not in ("-", "") else None
            clear_slack["50 ps and more" if slack is not None and slack >= 50 else "under 50 ps or none"] += count

    total = sum(int(row["buffers"]) for row in roots)
    print(f"slew and load buffers {total} in {len(roots)} trees, margin {arguments.margin:g}%")
    print("\t".join(["kind", "trees", "buffers"] + VERDICTS + ["units reached"]))
    for kind in sorted(trees, key=lambda kind: -sum(cells[kind].values())):
        reached = ",".join(f"{unit}={count}" for unit, count in units[kind].most_common(4))
        print("\t".join([kind, str(trees[kind]), str(sum(cells[kind].values()))]
                        + [str(cells[kind][name]) for name in VERDICTS] + [reached]))
    print("\t".join(["all", str(len(roots)), str(total)]
                    + [str(sum(cells[kind][name] for kind in cells)) for name in VERDICTS]))

    # SAME NETS AS TIMING BUFFERS ELSEWHERE
    for label in others:
        trees_hit, buffers_hit = covered[label]
        print(f"on nets with timing buffers in {label}: {trees_hit} trees, {buffers_hit} buffers")
    print("setup slack through nets inside the margin or clear: "
          + ", ".join(f"{key} {value}" for key, value in sorted(clear_slack.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
