#!/usr/bin/env python3
import math
import re
import sys

results = []


def check(name, ok, detail):
    results.append((name, bool(ok)))
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")


# DEF AND LEF READING

def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design = {"units": units, "die": die, "components": {}, "pins": {},
              "blockages": [], "nets": {}}

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            design["components"][name] = (master, int(x) / units, int(y) / units, orient)
        elif entry.strip().startswith("-"):
            name = entry.split()[1]
            design["components"][name] = (entry.split()[2], None, None, None)

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for entry in section.group(1).split(";"):
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        name = entry.split()[1]
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        special = "+ SPECIAL" in entry
        pin = design["pins"].setdefault(name, {"layers": set(), "places": [], "special": special})
        if layer:
            pin["layers"].add(layer.group(1))
        if place:
            pin["places"].append((int(place.group(2)) / units, int(place.group(3)) / units))

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if section:
        for entry in section.group(1).split(";"):
            layer = re.search(r"-\s+LAYER\s+(\S+)", entry)
            placement = re.search(r"-\s+PLACEMENT", entry)
            soft = "+ SOFT" in entry or "+ PARTIAL" in entry
            for rect in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
                box = [int(v) / units for v in rect]
                design["blockages"].append({
                    "layer": layer.group(1) if layer else None,
                    "placement": bool(placement), "soft": soft, "box": box})

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if section:
        for entry in section.group(1).split(";\n"):
            entry = entry.strip()
            if not entry.startswith("-"):
                continue
            name = entry.split()[1]
            head = entry.split("+ ROUTED")[0]
            design["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    return design


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for macro, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            cls = re.search(r"CLASS\s+(\S+)", body)
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", body, re.S | re.M):
                rects = re.findall(r"RECT\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)", pin_body)
                pins[pin] = [tuple(float(v) for v in r) for r in rects]
            if size:
                sizes[macro] = {"w": float(size.group(1)), "h": float(size.group(2)),
                                "class": cls.group(1) if cls else "", "pins": pins}
    return sizes


def read_config(path):
    values = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)", line)
        if match:
            values[match.group(1)] = match.group(2).strip()
    return values


# SHARED CHECKS

def edge_of(point, die, tolerance=0.5):
    x, y = point
    x0, y0, x1, y1 = die
    edges = []
    if abs(y - y0) <= tolerance:
        edges.append("S")
    if abs(y - y1) <= tolerance:
        edges.append("N")
    if abs(x - x0) <= tolerance:
        edges.append("W")
    if abs(x - x1) <= tolerance:
        edges.append("E")
    return edges


def signal_pins(design):
    return {name: pin for name, pin in design["pins"].items() if not pin["special"]}


def check_pin_side(design, pattern, side, label):
    pins = {n: p for n, p in signal_pins(design).items() if re.fullmatch(pattern, n.split("[")[0])}
    wrong = [n for n, p in pins.items() if not p["places"] or side not in edge_of(p["places"][0], design["die"])]
    check(f"pins/{label}", pins and not wrong,
          f"{len(pins)} pins on the {side} edge" if not wrong else f"{len(wrong)} of {len(pins)} off the {side} edge, e.g. {wrong[:3]}")


def utilization(design, sizes, core):
    cell_area = 0.0
    macro_area = 0.0
    missing = set()
    for master, *_ in design["components"].values():
        size = sizes.get(master)
        if size is None:
            missing.add(master)
            continue
        area = size["w"] * size["h"]
        if size["class"] == "BLOCK":
            macro_area += area
        elif not re.match(r"(FILLER|DECAP|TAPCELL)", master):
            cell_area += area
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    return cell_area, macro_area, core_area, missing


def pin_side_of_macro(size):
    """The macro edge that holds its signal pins in R0: W, E, S or N."""
    xs = [(r[0] + r[2]) / 2 for name, rects in size["pins"].items()
          if name not in ("VDD", "VSS") for r in rects]
    if not xs:
        return None
    mean = sum(xs) / len(xs)
    return "W" if mean < size["w"] / 2 else "E"


def facing(orient, side):
    flips = {"N": side, "FS": side, "S": {"W": "E", "E": "W"}[side], "FN": {"W": "E", "E": "W"}[side]}
    return flips.get(orient)


def next_scan_pin(design, pin_net, net, skip):
    """The SI pin or port that a scan net reaches, through buffers and inverters."""
    frontier = [net]
    visited = set()
    while frontier:
        current = frontier.pop(0)
        if current in visited:
            continue
        visited.add(current)
        for inst, pin in design["nets"].get(current, []):
            if (inst, pin) == skip:
                continue
            if pin == "SI" or (inst == "PIN" and pin.startswith("scan_out")):
                return inst, pin
        for inst, pin in design["nets"].get(current, []):
            master = design["components"].get(inst, ("",))[0]
            if pin == "A" and re.match(r"(BUF|INV|HB|CKINV)", master):
                output = pin_net.get((inst, "Y"))
                if output:
                    frontier.append(output)
    return None


def clock_root(design, pin_net, inst):
    """The port or mux cell at the root of a flop's clock, through buffers and gates."""
    net = pin_net.get((inst, "CLK"))
    for _ in range(64):
        if net is None:
            return None
        drivers = [(i, p) for i, p in design["nets"].get(net, []) if i == "PIN" or p in ("Y", "GCLK")]
        if not drivers:
            return None
        cell, pin = drivers[0]
        if cell == "PIN":
            return pin
        master = design["components"].get(cell, ("",))[0]
        if pin == "GCLK":
            net = pin_net.get((cell, "CLK"))
        elif re.match(r"(BUF|INV|HB|CKINV)", master):
            net = pin_net.get((cell, "A"))
        else:
            return cell
    return None


def check_scan(design, chains):
    pin_net = {}
    for net, conns in design["nets"].items():
        for inst, pin in conns:
            pin_net[(inst, pin)] = net
    found = 0
    for chain in range(chains):
        start = ("PIN", f"scan_in[{chain}]")
        net = pin_net.get(start)
        length = 0
        seen = set()
        ends_ok = False
        roots = set()
        last = None
        while net:
            hit = next_scan_pin(design, pin_net, net, start)
            if hit is None:
                break
            inst, pin = hit
            if inst == "PIN":
                ends_ok = pin == f"scan_out[{chain}]"
                break
            if inst in seen:
                break
            seen.add(inst)
            roots.add(clock_root(design, pin_net, inst))
            last = inst
            length += 1
            start = (inst, "QN")
            net = pin_net.get((inst, "QN")) or pin_net.get((inst, "Q"))
        check(f"scan/chain{chain}", ends_ok and length > 0,
              f"scan_in[{chain}] reaches scan_out[{chain}] through {length} scan flops" if ends_ok
              else f"chain {chain} broken after {length} flops")
        check(f"scan/chain{chain}_clock", len(roots) == 1 and None not in roots,
              f"one clock root: {sorted(map(str, roots))}")
        check(f"scan/chain{chain}_end", last is not None and not re.search(r"stage1", last),
              f"last flop {last}")
        found += length
    flops = [n for n, c in design["components"].items() if c[0].startswith("SDF")]
    check("scan/coverage", found == len(flops),
          f"{found} of {len(flops)} scan flops on the chains")


# PARTITION

def check_port(design, config, sizes):
    die = design["die"]
    core = [float(v) for v in config["CORE_AREA"].split()]
    cell_area, macro_area, core_area, missing = utilization(design, sizes, core)
    check("lef/masters", not missing, "every master has a LEF size" if not missing else f"missing {sorted(missing)[:5]}")
    util = 100 * cell_area / (core_area - macro_area)
    check("utilization", 55 <= util <= 75, f"{util:.1f}% of the free core area (starting target 62%)")

    width = die[2] - die[0]
    height = die[3] - die[1]
    check("outline/orientation", height > width, f"{width:.1f} x {height:.1f} um, narrow edge on the SerDes side")

    check_pin_side(design, r"sd_flit|sd_vld|sd_ltp_end|sd_ltp_crc|sd_ltp_seq|rx_hi|rx_lo", "S", "serdes_south")
    check_pin_side(design, r"ev_data|ev_valid|ev_ready|st_\w+|cfg_\w+|core_clk|scan_\w+|rst_n", "N", "inner_north")
    vertical = {"M3", "M5", "M7"}
    wrong = [n for n, p in signal_pins(design).items() if not p["layers"] <= vertical]
    check("pins/layers", not wrong, "every signal pin on a vertical layer" if not wrong else f"{wrong[:3]}")

    supply = [p for p in design["pins"].values() if p["special"]]
    layers = set().union(*[p["layers"] for p in supply]) if supply else set()
    check("supply/layer", layers == {"M6"}, f"supply pins on {sorted(layers)}")
    check("routing/layers", config.get("MAX_ROUTING_LAYER") == "M6", f"MAX_ROUTING_LAYER = {config.get('MAX_ROUTING_LAYER')}")

    macros = [(n, c) for n, c in design["components"].items() if sizes.get(c[0], {}).get("class") == "BLOCK"]
    check("macros/count", len(macros) == 2, f"{len(macros)} SRAMs")
    centre_x = (die[0] + die[2]) / 2
    for name, (master, x, y, orient) in macros:
        size = sizes[master]
        side = facing(orient, pin_side_of_macro(size))
        mid = x + size["w"] / 2
        towards = "W" if mid > centre_x else "E"
        check(f"macros/{name}", side == towards, f"{orient} at ({x:.2f}, {y:.2f}), pins face {side}, logic lies {towards}")

    check_scan(design, 2)


# TOP

def check_top(design, config, sizes):
    die = design["die"]
    width = die[2] - die[0]
    height = die[3] - die[1]
    check("outline/aspect", 1.5 <= width / height <= 1.7, f"{width:.1f} x {height:.1f} um, {width / height:.2f}:1")

    ports = {n: c for n, c in design["components"].items() if re.fullmatch(r"u_port\d", n)}
    check("partitions/count", len(ports) == 8, f"{len(ports)} partitions")
    if len(ports) != 8:
        return
    port_size = sizes[ports["u_port0"][0]]
    for index in range(8):
        master, x, y, orient = ports[f"u_port{index}"]
        if index < 4:
            ok = orient in ("FS", "MX") and abs((y + port_size["h"]) - (die[3] - 2.0)) <= 1.0
            row = "north, mirrored, about 2 um from the edge"
        else:
            ok = orient == "N" and abs(y - (die[1] + 2.0)) <= 1.0
            row = "south, R0, about 2 um from the edge"
        check(f"partitions/u_port{index}", ok, f"{orient} at ({x:.2f}, {y:.2f}), expected {row}")
    for k in range(4):
        top_x = ports[f"u_port{k}"][1]
        bottom_x = ports[f"u_port{k + 4}"][1]
        check(f"partitions/column{k}", abs(top_x - bottom_x) <= 0.5, f"u_port{k} at x {top_x:.2f}, u_port{k + 4} at x {bottom_x:.2f}")

    west = sorted(range(8), key=lambda i: ports[f"u_port{i}"][1])
    check("partitions/west_corner", west[0] in (0, 4) and ports["u_port4"][1] <= die[0] + 12.0,
          f"u_port4 at x {ports['u_port4'][1]:.2f}")

    side = 0.2 * math.sqrt(width * height)
    hard = [b for b in design["blockages"] if b["placement"] and not b["soft"]]
    keepout = max(hard, key=lambda b: (b["box"][2] - b["box"][0]) * (b["box"][3] - b["box"][1]), default=None)
    if keepout is None:
        check("keepout/placement", False, "no hard placement blockage")
        return
    kx0, ky0, kx1, ky1 = keepout["box"]
    check("keepout/size", abs((kx1 - kx0) - side) <= 1.0 and abs((ky1 - ky0) - side) <= 1.0,
          f"{kx1 - kx0:.2f} x {ky1 - ky0:.2f} um against 0.2 x sqrt(die area) = {side:.2f}")
    check("keepout/west_edge", abs(kx0 - (die[0] + width / 4)) <= 1.0, f"west edge at {kx0:.2f}, quarter width {width / 4:.2f}")
    check("keepout/south_half", ky1 <= die[1] + height / 2 + 1.0, f"north edge at {ky1:.2f}, mid-height {height / 2:.2f}")
    for partition in ports.values():
        px0, py0 = partition[1], partition[2]
        px1, py1 = px0 + port_size["w"], py0 + port_size["h"]
        if px0 < kx1 and kx0 < px1 and py0 < ky1 and ky0 < py1:
            check("keepout/clear", False, "a partition overlaps the keep-out")
    layers = {b["layer"] for b in design["blockages"] if b["layer"] and b["box"] == keepout["box"]}
    wanted = {f"M{i}" for i in range(1, 8)}
    check("keepout/routing", wanted <= layers, f"routing blockages on {sorted(layers)}")

    core_clk = design["pins"].get("core_clk")
    if core_clk and core_clk["places"]:
        cx, cy = core_clk["places"][0]
        ok = abs(cx - (kx0 + kx1) / 2) <= 2.0 and abs(cy - ky1) <= 2.0
        check("pins/core_clk", ok, f"at ({cx:.2f}, {cy:.2f}), keep-out north edge middle ({(kx0 + kx1) / 2:.2f}, {ky1:.2f})")
    else:
        check("pins/core_clk", False, "core_clk has no placed pin")

    north = [f"u_port{k}" for k in range(4)]
    south = [f"u_port{k}" for k in range(4, 8)]
    for row in (north, south):
        xs = sorted(ports[name][1] for name in row)
        gaps = [xs[i + 1] - (xs[i] + port_size["w"]) for i in range(3)]
        plain = [g for g in gaps if g < side]
        check(f"channels/{row[0]}", all(g <= 12.0 for g in plain), f"channels {', '.join(f'{g:.2f}' for g in gaps)} um")

    check_pin_side(design, r"rec\d_\w+|apb_\w+|pclk", "E", "east")
    check_pin_side(design, r"rst_n|scan_clk|scan_en|scan_mode|scan_in|scan_out", "W", "west")
    for index in range(8):
        check_pin_side(design, rf"sd{index}_\w+|rx_hi_{index}|rx_lo_{index}", "N" if index < 4 else "S", f"serdes{index}")
    check("routing/layers", config.get("MAX_ROUTING_LAYER") == "M7", f"MAX_ROUTING_LAYER = {config.get('MAX_ROUTING_LAYER')}")


def main():
    if len(sys.argv) < 4 or sys.argv[1] not in ("fpc_port", "fpc_top"):
        print("usage: check_floorplan.py fpc_port|fpc_top PLACED.DEF CONFIG.MK LEF...")
        return 2
    level, def_path, config_path, lefs = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    try:
        design = read_def(def_path)
        config = read_config(config_path)
        sizes = read_lef_sizes(lefs)
        (check_port if level == "fpc_port" else check_top)(design, config, sizes)
    except (OSError, AttributeError, KeyError, ValueError, IndexError) as error:
        check("read", False, f"{type(error).__name__}: {error}")
    failed = sum(1 for _, ok in results if not ok)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed or not results else 0


if __name__ == "__main__":
    sys.exit(main())
