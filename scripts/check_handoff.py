#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import sys
import tempfile

# CONTENT MARKERS BY KIND
# Each pattern must match somewhere in the file; {cell} is the file's level.
MARKERS = {
    ".lef": [r"^MACRO {cell}\b", r"^END LIBRARY"],
    ".lib": [r"^library \(", r"cell \(\"?{cell}\"?\)"],
    ".v": [r"^module {cell}\b", r"^endmodule"],
    ".spef": [r'^\*DESIGN "{cell}"', r"^\*D_NET "],
    ".sdc": [r"^create_clock ", r"^current_design {cell}$"],
    ".txt": [r"^# chain position instance cell", r"^\d+ \d+ \S+ SDF"],
}


def level_of(name):
    match = re.match(r"(fpc_port|fpc_top)", os.path.basename(name))
    if not match:
        raise ValueError(f"{name}: no level in the file name")
    return match.group(1)


def text_faults(path, suffix, cell):
    patterns = [re.compile(p.format(cell=cell), re.M) for p in MARKERS[suffix]]
    found = [False] * len(patterns)
    with open(path, errors="replace") as handle:
        for line in handle:
            for index, pattern in enumerate(patterns):
                if not found[index] and pattern.search(line):
                    found[index] = True
            if all(found):
                return []
    return [f"no line matches {patterns[i].pattern}" for i, ok in enumerate(found) if not ok]


# The top's GDS must hold the partition's cell with its own shapes, not an empty reference.
def gds_faults(path, cell):
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    faults = []
    tops = [top.name for top in layout.top_cells()]
    if tops != [cell]:
        faults.append(f"top cells {tops}, expected [{cell}]")
    if cell == "fpc_top":
        partition = layout.cell("fpc_port")
        if partition is None:
            faults.append("no fpc_port cell")
        elif sum(partition.shapes(index).size() for index in layout.layer_indexes()) == 0:
            faults.append("fpc_port cell has no shapes of its own")
    return faults


def check(folder, names):
    faults = []
    manifest = []
    for name in names:
        path = os.path.join(folder, name)
        suffix = os.path.splitext(name)[1]
        if not os.path.isfile(path):
            faults.append(f"{name}: missing")
            continue
        size = os.path.getsize(path)
        if size == 0:
            faults.append(f"{name}: empty")
            continue
        cell = level_of(name)
        if suffix == ".gds":
            problems = gds_faults(path, cell)
        elif suffix in MARKERS:
            problems = text_faults(path, suffix, cell)
        else:
            problems = [f"unknown kind {suffix}"]
        faults.extend(f"{name}: {problem}" for problem in problems)
        digest = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        manifest.append(f"{digest.hexdigest()}  {size:>11}  {name}")
    return faults, manifest


# SELF TEST
# A small folder of good views passes, and the same folder fails once a view is emptied,
# another removed and a third given the wrong design.
def self_test():
    good = {
        "lef/fpc_port.lef": "VERSION 5.8 ;\nMACRO fpc_port\nEND fpc_port\nEND LIBRARY\n",
        "lib/fpc_port_slow.lib": "library (fpc_port_slow) {\n  cell (fpc_port) {\n  }\n}\n",
        "netlist/fpc_top.v": "module fpc_top (a);\nendmodule\n",
        "spef/fpc_top_SS.spef": '*SPEF "ieee 1481-1999"\n*DESIGN "fpc_top"\n*D_NET a 0.1\n',
        "sdc/fpc_port_shift.sdc": "current_design fpc_port\ncreate_clock -name core_clk\n",
    }
    with tempfile.TemporaryDirectory() as folder:
        for name, text in good.items():
            os.makedirs(os.path.join(folder, os.path.dirname(name)), exist_ok=True)
            with open(os.path.join(folder, name), "w") as handle:
                handle.write(text)
        faults, _ = check(folder, list(good))
        if faults:
            print("HANDOFF FAIL self-test: good views rejected:", faults)
            return 1
        open(os.path.join(folder, "lef/fpc_port.lef"), "w").close()
        os.remove(os.path.join(folder, "netlist/fpc_top.v"))
        with open(os.path.join(folder, "spef/fpc_top_SS.spef"), "w") as handle:
            handle.write('*DESIGN "fpc_port"\n*D_NET a 0.1\n')
        faults, _ = check(folder, list(good))
        expected = ["lef/fpc_port.lef: empty", "netlist/fpc_top.v: missing", "spef/fpc_top_SS.spef: no line"]
        missed = [e for e in expected if not any(f.startswith(e) for f in faults)]
        if missed:
            print("HANDOFF FAIL self-test: bad views passed:", missed)
            return 1
    print("HANDOFF self-test passed: good views pass, an empty, a missing and a wrong view fail")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", nargs="?")
    parser.add_argument("files", nargs="*")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    if not args.folder or not args.files:
        print("HANDOFF FAIL: no folder or no file list")
        return 1
    faults, manifest = check(args.folder, args.files)
    with open(os.path.join(args.folder, "MANIFEST.txt"), "w") as handle:
        handle.write("\n".join(manifest) + "\n")
    for fault in faults:
        print(f"HANDOFF FAIL {fault}")
    if faults:
        return 1
    print(f"HANDOFF PASS {len(args.files)} views in {args.folder} (MANIFEST.txt)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
