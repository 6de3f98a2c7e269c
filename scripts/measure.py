#!/usr/bin/env python3
import argparse
import csv
import re
import sys

SLVT_LIMIT_PCT = 32.0
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")
VT_SUFFIX = {"L": "lvt", "R": "rvt", "SL": "slvt", "SRAM": "sram"}
FIELDS = ["level", "die_width_um", "die_height_um", "die_area_um2", "core_area_um2",
          "macro_area_um2", "cell_area_um2", "utilization_pct", "cells", "macros",
          "lvt", "rvt", "slvt", "sram", "slvt_pct", "block_cells", "block_slvt_pct"]

failures = []


def fail(message):
    failures.append(message)
    print(f"MEASURE FAIL {message}")


# LEF SIZES

def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "width": None, "height": None}
            elif name and words[0] == "CLASS" and not masters[name]["class"]:
                masters[name]["class"] = words[1].rstrip(";")
            elif name and words[0] == "SIZE":
                masters[name]["width"] = float(words[1])
                masters[name]["height"] = float(words[3])
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


# DEF OUTLINE, ROWS AND COMPONENTS

def read_def(path):
    units = None
    die = None
    rows = []
    components = []
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                points = [int(value) for value in re.findall(r"-?\d+", line)]
                xs, ys = points[0::2], points[1::2]
                die = (min(xs), min(ys), max(xs), max(ys), len(xs))
            elif words[0] == "ROW":
                rows.append(line)
            elif words[0] == "COMPONENTS":
                section = "components"
            elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                section = None
            elif section == "components" and words[0] == "-":
                components.append((words[1], words[2]))
    if units is None or die is None or not rows or not components:
        raise ValueError(f"{path} lacks units, DIEAREA, ROW or COMPONENTS")
    return units, die, rows, components


def row_box(rows, units, masters):
    """Bounding box of the rows in um; a row's site width comes from the LEF sites."""
    x0 = y0 = float("inf")
    x1 = y1 = float("-inf")
    for line in rows:
        match = re.match(r"\s*ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", line)
        if not match:
            raise ValueError(f"unread ROW line: {line.strip()}")
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        width = count_x * step_x if count_x > 1 else step_x
        height = count_y * step_y if count_y > 1 else masters["__row_height__"] * units
        x0, y0 = min(x0, x), min(y0, y)
        x1, y1 = max(x1, x + width), max(y1, y + height)
    return tuple(value / units for value in (x0, y0, x1, y1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("def_file")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--csv", help="file for the level's line")
    parser.add_argument("--partition", action="append", default=[],
                        help="MASTER=CSV of a hardened block, whose cells count in the block's Vt mix")
    args = parser.parse_args()

    try:
        masters = read_lefs(args.lefs)
        units, die, rows, components = read_def(args.def_file)
    except (OSError, ValueError, IndexError) as error:
        fail(f"cannot read the layout: {error}")
        return 1

    # The rows of every kit cell are one standard-cell height.
    heights = {m["height"] for name, m in masters.items() if name.endswith(("_L", "_R", "_SL")) and m["class"] == "CORE"}
    if len(heights) != 1:
        fail(f"standard cells of several heights in the LEFs: {sorted(heights)}")
        return 1
    masters["__row_height__"] = heights.pop()

    # OUTLINE
    die_box = tuple(value / units for value in die[:4])
    die_width = die_box[2] - die_box[0]
    die_height = die_box[3] - die_box[1]
    if die[4] > 2 and die[4] != 4:
        fail(f"the die is a polygon of {die[4]} points, and only its bounding box is measured")
    core_box = row_box(rows, units, masters)
    core_area = (core_box[2] - core_box[0]) * (core_box[3] - core_box[1])

    # CELLS
    counts = {"lvt": 0, "rvt": 0, "slvt": 0, "sram": 0}
    cell_area = 0.0
    macro_area = 0.0
    macros = {}
    physical = 0
    unknown = set()
    for name, master in components:
        size = masters.get(master)
        if size is None or size["width"] is None:
            unknown.add(master)
            continue
        area = size["width"] * size["height"]
        if size["class"] == "BLOCK":
            macro_area += area
            macros[master] = macros.get(master, 0) + 1
            continue
        if PHYSICAL_ONLY.match(master):
            physical += 1
            continue
        match = re.search(r"_ASAP7_75t_(\w+)$", master)
        if not match or match.group(1) not in VT_SUFFIX:
            unknown.add(master)
            continue
        counts[VT_SUFFIX[match.group(1)]] += 1
        cell_area += area
    if unknown:
        fail(f"{len(unknown)} masters without a LEF size or Vt: {sorted(unknown)[:5]}")

    cells = sum(counts.values())
    if cells == 0:
        fail("no standard cells")
        return 1
    utilization = 100.0 * cell_area / (core_area - macro_area)
    slvt_pct = 100.0 * counts["slvt"] / cells

    row = {
        "level": args.level,
        "die_width_um": f"{die_width:.3f}",
        "die_height_um": f"{die_height:.3f}",
        "die_area_um2": f"{die_width * die_height:.1f}",
        "core_area_um2": f"{core_area:.1f}",
        "macro_area_um2": f"{macro_area:.1f}",
        "cell_area_um2": f"{cell_area:.1f}",
        "utilization_pct": f"{utilization:.1f}",
        "cells": cells,
        "macros": sum(macros.values()),
        **counts,
        "slvt_pct": f"{slvt_pct:.1f}",
    }

    print(f"MEASURE {args.level}: {args.def_file}")
    print(f"  die        {die_width:.3f} x {die_height:.3f} um ({die_width / die_height:.2f}:1), "
          f"from ({die_box[0]:.3f}, {die_box[1]:.3f}) to ({die_box[2]:.3f}, {die_box[3]:.3f})")
    print(f"  core       {core_box[2] - core_box[0]:.3f} x {core_box[3] - core_box[1]:.3f} um, "
          f"from ({core_box[0]:.3f}, {core_box[1]:.3f}) to ({core_box[2]:.3f}, {core_box[3]:.3f}), {core_area:.1f} um2")
    print(f"  macros     {', '.join(f'{count} {name}' for name, count in sorted(macros.items())) or 'none'}, {macro_area:.1f} um2")
    print(f"  cells      {cells} ({physical} fill, decap and tap cells left out), {cell_area:.1f} um2")
    print(f"  use        {utilization:.1f}% of the core less macros")
    print(f"  Vt         LVT {counts['lvt']}, RVT {counts['rvt']}, SLVT {counts['slvt']}, SRAM {counts['sram']}")

    # VT MIX OF THE WHOLE BLOCK
    # At the top, each hardened block adds its own cells once for every placed copy.
    total = dict(counts)
    for entry in args.partition:
        master, _, path = entry.partition("=")
        copies = macros.get(master, 0)
        try:
            with open(path) as handle:
                figures = next(csv.DictReader(handle))
            for key in total:
                total[key] += copies * int(figures[key])
        except (OSError, StopIteration, KeyError, ValueError) as error:
            fail(f"cannot read the figures of {master} from {path}: {error}")
            continue
        print(f"  with       {copies} x {master} from {path}")
    whole = sum(total.values())
    whole_slvt = 100.0 * total["slvt"] / whole
    if args.partition:
        print(f"  block      {whole} cells, SLVT {total['slvt']}")
    row["block_cells"] = whole
    row["block_slvt_pct"] = f"{whole_slvt:.1f}"
    line = f"SLVT {whole_slvt:.1f}% of {whole} cells, limit {SLVT_LIMIT_PCT:.0f}%"
    if whole_slvt > SLVT_LIMIT_PCT:
        fail(line)
    else:
        print(f"MEASURE {line}")

    print("FIGURE " + " ".join(f"{key}={row[key]}" for key in FIELDS[1:]))
    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.DictWriter(handle, fieldnames=FIELDS)
            writer.writeheader()
            writer.writerow(row)

    if failures:
        print(f"MEASURE FAIL {args.level}: {len(failures)} failed")
        return 1
    print(f"MEASURE PASS {args.level}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
