#!/usr/bin/env python3
import argparse
import collections
import csv
import re
import sys
from pathlib import Path

STAGES = ["1_synth", "2_1_floorplan", "2_3_floorplan_tapcell", "3_2_place_iop", "3_3_place_gp",
          "3_4_place_resized", "3_place", "4_cts", "5_1_grt", "6_final"]

# CAUSE BY NAME
# The resizer, the tree builder and our hooks name the cells they add; the rest keep
# synthesis names. Ties are told by their master, taps and fill by theirs.
CAUSES = [
    ("tie", None, re.compile(r"^TIE(HI|LO)")),
    ("tap and endcap", None, re.compile(r"^TAPCELL")),
    ("filler and decap", None, re.compile(r"^(FILLER|DECAP)")),
    ("port buffer", re.compile(r"^(input|output)\d+$"), None),
    ("receive clock port buffer", re.compile(r"_port_buf\d*$"), None),
    ("SRAM clock leaf", re.compile(r"^sram_clock_buffer_\d+$"), None),
    ("clock tree", re.compile(r"^(clkbuf|clkload|clkinv|delaybuf)"), None),
    ("hold", re.compile(r"^hold\d+$"), None),
    ("scan lockup latch", re.compile(r"^scan_lockup_\d+_\d+$"), None),
    ("slew, load and length", re.compile(r"^(load_slew|max_length|max_cap|fanout|split|wire)\d+$"), None),
    ("timing buffer", re.compile(r"^rebuffer\d+$"), None),
    ("rebuilt logic", re.compile(r"^(remap|clone|gate_clone)\d+"), None),
]
PHYSICAL = {"tap and endcap", "filler and decap"}


def cause(name, master):
    for label, by_name, by_master in CAUSES:
        if by_name and by_name.search(name):
            return label
        if by_master and by_master.search(master):
            return label
    return "synthesized"


def read_cells(path):
    with open(path) as handle:
        return {row["name"]: row for row in csv.DictReader(handle, delimiter="\t")}


def box(row, prefix):
    return tuple(float(row[prefix + key]) for key in ("x0", "y0", "x1", "y1"))


def overlaps(first, second):
    return first[0] < second[2] and first[2] > second[0] and first[1] < second[3] and first[3] > second[1]


# NET ABOVE EACH NEW CHAIN
# A buffer that a stage added is traced up its inputs through the other buffers of the
# same stage, to the net that the previous stage had there.
def placement_of_chains(before, after, added, partition_master):
    driver = {row["net"]: name for name, row in after.items() if row["net"]}
    previous_nets = {row["net"]: row for row in before.values() if row["net"]}
    blocks = [(row["master"], box(row, "")) for row in after.values() if row["class"] == "BLOCK"]
    kinds = collections.Counter()
    nets = collections.defaultdict(set)
    for name in added:
        net = after[name]["input"]
        for _ in range(1000):
            if driver.get(net) not in added:
                break
            net = after[driver[net]]["input"]
        row = previous_nets.get(net)
        if row is None or not row["net_x0"]:
            kind = "net of a port or a new net"
        elif partition_master in row["blocks"].split(","):
            kind = "into a partition"
        elif row["blocks"]:
            kind = "into an SRAM"
        else:
            span = box(row, "net_")
            crossed = [master for master, outline in blocks if overlaps(span, outline)]
            if partition_master in crossed:
                kind = "pin box over a partition"
            elif crossed:
                kind = "pin box over an SRAM"
            else:
                kind = "clear of blocks"
        kinds[kind] += 1
        nets[kind].add(net)
    return kinds, {kind: len(names) for kind, names in nets.items()}


def main():
    parser = argparse.ArgumentParser(description="Cells added by each stage of a layout, by cause")
    parser.add_argument("cells_dir", help="folder of the cell lists, one STAGE.tsv a saved stage")
    parser.add_argument("--partition", default="fpc_port", help="master of the hardened partitions")
    parser.add_argument("--trace", default="5_1_grt", help="stage whose new buffers are traced")
    arguments = parser.parse_args()

    folder = Path(arguments.cells_dir)
    missing = [stage for stage in STAGES if not (folder / f"{stage}.tsv").is_file()]
    if missing:
        print(f"CELL GROWTH FAIL: no cell list for {', '.join(missing)} in {folder}")
        return 1

    # COUNTS BY STAGE
    lists = {stage: read_cells(folder / f"{stage}.tsv") for stage in STAGES}
    labels = [label for label, _, _ in CAUSES] + ["synthesized"]
    header = ["stage", "instances", "logic cells"] + labels
    print("\t".join(header))
    for stage in STAGES:
        counts = collections.Counter(cause(name, row["master"]) for name, row in lists[stage].items()
                                     if row["class"] != "BLOCK")
        logic = sum(count for label, count in counts.items() if label not in PHYSICAL)
        print("\t".join([stage, str(len(lists[stage])), str(logic)] + [str(counts[label]) for label in labels]))

    # ADDED AND REMOVED BY STAGE
    print()
    print("stage\tcause\tadded\tremoved")
    for previous, stage in zip(STAGES, STAGES[1:]):
        before, after = lists[previous], lists[stage]
        added = collections.Counter(cause(name, row["master"]) for name, row in after.items() if name not in before)
        removed = collections.Counter(cause(name, row["master"]) for name, row in before.items() if name not in after)
        for label in labels:
            if added[label] or removed[label]:
                print(f"{stage}\t{label}\t{added[label]}\t{removed[label]}")

    # WHERE THE TRACED STAGE BUFFERED
    stage = arguments.trace
    previous = STAGES[STAGES.index(stage) - 1]
    added = {name for name, row in lists[stage].items()
             if name not in lists[previous] and cause(name, row["master"]) == "slew, load and length"}
    kinds, nets = placement_of_chains(lists[previous], lists[stage], added, arguments.partition)
    print()
    print(f"net above each chain of slew, load and length buffers added by {stage}")
    print("kind\tbuffers\tnets")
    for kind, count in kinds.most_common():
        print(f"{kind}\t{count}\t{nets[kind]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
