#!/usr/bin/env python3
import argparse
import collections
import csv
import statistics
import sys
from pathlib import Path

KINDS = ["into a partition", "over a partition", "into an SRAM", "over an SRAM", "clear of blocks",
         "new net or port"]


def kind_of(row, partition):
    if row is None:
        return "new net or port"
    if partition in row["into"].split(","):
        return "into a partition"
    if row["over_partition"]:
        return "over a partition"
    if row["into"]:
        return "into an SRAM"
    if row["over_sram"]:
        return "over an SRAM"
    return "clear of blocks"


def read(path):
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def main():
    parser = argparse.ArgumentParser(description="Buffers of a route repair trial by the net above each chain")
    parser.add_argument("prefix", help="FPC_TRIAL_OUT of the trial: PREFIX_nets.tsv and PREFIX_buffers.tsv")
    parser.add_argument("--partition", default="fpc_port", help="master of the hardened partitions")
    arguments = parser.parse_args()

    files = [Path(arguments.prefix + "_nets.tsv"), Path(arguments.prefix + "_buffers.tsv")]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        print(f"ROUTE TRIAL FAIL: missing {', '.join(missing)}")
        return 1
    nets = {row["net"]: row for row in read(files[0])}
    buffers = read(files[1])

    # NETS ABOVE THE CHAINS
    chains = collections.Counter(row["root_net"] for row in buffers)
    counts = collections.Counter()
    net_counts = collections.Counter()
    lengths = collections.defaultdict(list)
    top_layer = collections.defaultdict(collections.Counter)
    for net, count in chains.items():
        row = nets.get(net)
        kind = kind_of(row, arguments.partition)
        counts[kind] += count
        net_counts[kind] += 1
        if row is not None:
            lengths[kind].append(float(row["guide_um"]))
            layers = [layer for layer in row["layers"].split(",") if layer]
            top_layer[kind][max(layers, key=lambda name: int(name[1:])) if layers else "-"] += 1
    every = collections.Counter(kind_of(row, arguments.partition) for row in nets.values())

    print("kind\tbuffers\tbuffered nets\tsignal nets\tmedian guide um\ttop layer of buffered nets")
    for kind in KINDS:
        median = f"{statistics.median(lengths[kind]):.0f}" if lengths[kind] else "-"
        layers = " ".join(f"{layer}:{count}" for layer, count in sorted(top_layer[kind].items()))
        print(f"{kind}\t{counts[kind]}\t{net_counts[kind]}\t{every[kind]}\t{median}\t{layers}")
    print(f"total\t{sum(counts.values())}\t{sum(net_counts.values())}\t{len(nets)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
