#!/usr/bin/env python3
import argparse
import math
import os
import tempfile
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
            head = re.split(r"\s\+\s", entry, maxsplit=1)[0]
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


# SCAN CHAINS
# Balance and length targets of the re-stitched chains. Each partition's two chains feed
# top scan ports 0 to 15, two for each of the eight instances.
CHAIN_BALANCE = 1.05
LONGEST_CHAIN = 5100
PORT_CHAINS = (0, 1)
TOP_CHAINS = (16, 17, 18, 19)
CHAIN_KINDS = ("rise", "fall", "lockup")
PASS_THROUGH = r"(BUF|INV|HB|CKINV)"


def read_chain_list(path):
    """Chain number to its members in order: (position, instance, cell, kind)."""
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#"):
                continue
            fields = line.split()
            problem = None
            if len(fields) != 5 or not fields[0].isdigit() or fields[4] not in CHAIN_KINDS:
                problem = "expected CHAIN POSITION INSTANCE CELL KIND"
            else:
                chain, position, instance, cell, kind = fields
                members = chains.setdefault(int(chain), [])
                flops = sum(1 for member in members if member[3] != "lockup")
                if kind == "lockup" and (position != "-" or not cell.startswith("DLL")):
                    problem = "a lockup line needs position - and a DLL cell"
                elif kind != "lockup" and (position != str(flops) or not cell.startswith("SDF")):
                    problem = f"a flop line needs position {flops} and an SDF cell"
                else:
                    members.append((position, instance, cell, kind))
            if problem:
                raise ValueError(f"{path} line {number}: {problem}: {line.strip()!r}")
    if not chains:
        raise ValueError(f"{path}: no chain members")
    return chains


def flop_count(members):
    return sum(1 for member in members if member[3] != "lockup")


def chain_targets(own, partition=None):
    """Balance of the level's own chains and the longest chain on any scan port of the level."""
    shortest, longest = min(own.values()), max(own.values())
    results = [("balance", longest <= CHAIN_BALANCE * shortest,
                f"own chains of {shortest} to {longest} flops, limit {CHAIN_BALANCE:.2f} x shortest = {CHAIN_BALANCE * shortest:.1f}")]
    ports = dict(own)
    if partition is not None:
        for instance in range(8):
            for chain, flops in partition.items():
                ports[len(PORT_CHAINS) * instance + chain] = flops
    port, flops = max(ports.items(), key=lambda item: item[1])
    results.append(("longest", flops <= LONGEST_CHAIN,
                    f"{flops} flops on scan port {port} of {len(ports)}, limit {LONGEST_CHAIN}"))
    return results


def scan_members(design, pin_net, net):
    """Every SI pin, lockup latch D pin and scan_out port that a net reaches through buffers and inverters."""
    frontier = [net]
    visited = set()
    hits = []
    while frontier:
        current = frontier.pop(0)
        if current in visited:
            continue
        visited.add(current)
        for inst, pin in design["nets"].get(current, []):
            master = design["components"].get(inst, ("",))[0]
            if pin == "SI" or (pin == "D" and master.startswith("DLL")) or (inst == "PIN" and pin.startswith("scan_out")):
                hits.append((inst, pin))
            elif pin == "A" and re.match(PASS_THROUGH, master):
                output = pin_net.get((inst, "Y"))
                if output:
                    frontier.append(output)
    return hits


def clock_root(design, pin_net, inst):
    """The port or mux cell at the root of a clock pin, through buffers, inverters and gates,
    and the number of inversions on the way."""
    net = pin_net.get((inst, "CLK"))
    inversions = 0
    for _ in range(64):
        if net is None:
            return None, inversions
        drivers = [(i, p) for i, p in design["nets"].get(net, []) if i == "PIN" or p in ("Y", "GCLK")]
        if not drivers:
            return None, inversions
        cell, pin = drivers[0]
        if cell == "PIN":
            return pin, inversions
        master = design["components"].get(cell, ("",))[0]
        if pin == "GCLK":
            net = pin_net.get((cell, "CLK"))
        elif re.match(PASS_THROUGH, master):
            inversions += 1 if re.match(r"(INV|CKINV)", master) else 0
            net = pin_net.get((cell, "A"))
        else:
            return cell, inversions
    return None, inversions


def trace_chain(design, pin_net, chain):
    """The flops and lockup latches from scan_in[chain] to scan_out[chain], and what broke the trace."""
    members = []
    seen = set()
    net = pin_net.get(("PIN", f"scan_in[{chain}]"))
    while True:
        after = members[-1] if members else f"scan_in[{chain}]"
        if net is None:
            return members, f"no net after {after}"
        hits = scan_members(design, pin_net, net)
        if len(hits) != 1:
            return members, f"{len(hits)} scan pins after {after}: {hits[:3]}"
        inst, pin = hits[0]
        if inst == "PIN":
            return members, None if pin == f"scan_out[{chain}]" else f"reaches {pin}"
        if inst in seen:
            return members, f"loops back to {inst}"
        seen.add(inst)
        members.append(inst)
        latch = design["components"][inst][0].startswith("DLL")
        net = pin_net.get((inst, "Q" if latch else "QN"))


def cell_family(master):
    return re.sub(r"x\d+(p\d+)?_ASAP7_75t_\w+$", "", master)


def check_scan(design, chains, listed, partition=None):
    pin_net = {}
    for net, conns in design["nets"].items():
        for inst, pin in conns:
            pin_net[(inst, pin)] = net
    on_chains = set()
    lengths = {}
    check("scan/list", sorted(listed) == list(chains),
          f"chains {sorted(listed)} in the list, {list(chains)} expected")
    for chain in chains:
        members, problem = trace_chain(design, pin_net, chain)
        on_chains.update(members)
        roots = {}
        kinds = []
        for inst in members:
            master = design["components"][inst][0]
            root, inversions = clock_root(design, pin_net, inst)
            roots[inst] = root
            if master.startswith("DLL"):
                kinds.append("lockup")
            else:
                kinds.append("fall" if (master[3] == "L") != (inversions % 2 == 1) else "rise")
        flops = sum(1 for kind in kinds if kind != "lockup")
        latches = len(members) - flops
        lengths[chain] = flops
        check(f"scan/chain{chain}", problem is None and flops > 0,
              f"scan_in[{chain}] reaches scan_out[{chain}] through {flops} scan flops and {latches} lockup latches"
              if problem is None else f"chain {chain} broken after {flops} flops: {problem}")

        # order against the chain list
        expected = listed.get(chain, [])
        mismatch = None
        for line, (entry, inst) in enumerate(zip(expected, members), 1):
            _, name, cell, kind = entry
            master = design["components"][inst][0]
            if (name, cell_family(cell), kind) != (inst, cell_family(master), kinds[line - 1]):
                mismatch = f"member {line} is {name} {cell} {kind} in the list, {inst} {master} {kinds[line - 1]} in the layout"
                break
        if mismatch is None and len(expected) != len(members):
            mismatch = f"{len(expected)} members in the list, {len(members)} traced"
        check(f"scan/chain{chain}_order", mismatch is None,
              f"{len(members)} members equal the chain list in order" if mismatch is None else mismatch)

        # clock trees: a change of root only across a lockup latch clocked from the flop before it
        faults = []
        crossings = 0
        previous = None
        latch = None
        for inst, kind in zip(members, kinds):
            if roots[inst] is None:
                faults.append(f"{inst} has no clock root")
            elif kind == "lockup":
                if previous is None:
                    faults.append(f"{inst} has no flop before it")
                elif roots[inst] != roots[previous]:
                    faults.append(f"{inst} clocked from {roots[inst]}, the flop before it from {roots[previous]}")
                latch = inst
            else:
                if previous is not None and roots[inst] != roots[previous]:
                    if latch is None:
                        faults.append(f"{previous} ({roots[previous]}) to {inst} ({roots[inst]}) without a lockup latch")
                    crossings += 1
                previous = inst
                latch = None
        tree_names = sorted({str(root) for root in roots.values()})
        check(f"scan/chain{chain}_clock", members and not faults,
              f"roots {tree_names}, {crossings} tree changes, each through a lockup latch" if not faults
              else f"{len(faults)} faults, e.g. {faults[:2]}")

        last = members[-1] if members else None
        end_ok = last is not None and kinds[-1] != "lockup" and not re.search(r"stage1", last)
        check(f"scan/chain{chain}_end", end_ok, f"last member {last}")

    flops = [n for n, c in design["components"].items() if c[0].startswith("SDF")]
    found = sum(lengths.values())
    check("scan/coverage", found == len(flops),
          f"{found} of {len(flops)} scan flops on the chains")
    lockups = [n for n in design["components"] if n.startswith("scan_lockup_")]
    stray = [n for n in lockups if n not in on_chains]
    check("scan/lockups", not stray, f"{len(lockups)} lockup latches, all on the chains" if not stray
          else f"{len(stray)} of {len(lockups)} off the chains, e.g. {stray[:3]}")

    if min(lengths.values()) == 0:
        check("scan/balance", False, f"a chain traced no flops: {lengths}")
        return
    top = chains == TOP_CHAINS
    if top and partition is None:
        check("scan/longest", False, "no partition chain list, so scan ports 0 to 15 are unknown")
    for name, ok, detail in chain_targets(lengths, partition if top else None):
        if not (name == "longest" and top and partition is None):
            check(f"scan/{name}", ok, detail)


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


# SELF-TEST
# Made-up layouts: a hold buffer on each scan_in, flops on the core_clk tree and on the
# receive tree behind u_clkmux.u_or3, a lockup latch where chain 0 changes tree, and one
# buffer before each scan_out.
def made_up_layout(folder, lengths, latch="core", partition_lengths=None, edit=None):
    components = {"u_clkmux.u_or3": "OR3x1_ASAP7_75t_R", "clkbuf_core": "BUFx4_ASAP7_75t_R",
                  "clkbuf_rx": "BUFx4_ASAP7_75t_R"}
    nets = {"core_clk": [("PIN", "core_clk"), ("clkbuf_core", "A")], "core_leaf": [("clkbuf_core", "Y")],
            "rx_root": [("u_clkmux.u_or3", "Y"), ("clkbuf_rx", "A")], "rx_leaf": [("clkbuf_rx", "Y")]}
    pins = ["core_clk"]
    lines = ["# chain position instance cell kind"]
    for chain, length in lengths.items():
        pins += [f"scan_in[{chain}]", f"scan_out[{chain}]"]
        nets[f"scan_in_{chain}"] = [("PIN", f"scan_in[{chain}]"), (f"hold_{chain}", "A")]
        components[f"hold_{chain}"] = "BUFx2_ASAP7_75t_R"
        previous = (f"hold_{chain}", "Y")
        crossing = length // 2 if chain == min(lengths) else None
        for index in range(length):
            if index == crossing and latch != "none":
                name = f"scan_lockup_{chain}"
                components[name] = "DLLx1_ASAP7_75t_L"
                nets[f"{name}_d"] = [previous, (name, "D")]
                nets[f"{latch}_leaf"].append((name, "CLK"))
                lines.append(f"{chain} - {name} DLLx1_ASAP7_75t_L lockup")
                previous = (name, "Q")
            name = f"u_core.flop_{chain}_{index}"
            components[name] = "SDFHx1_ASAP7_75t_R"
            nets[f"{name}_si"] = [previous, (name, "SI")]
            tree = "rx" if crossing is not None and index >= crossing else "core"
            nets[f"{tree}_leaf"].append((name, "CLK"))
            lines.append(f"{chain} {index} {name} SDFHx1_ASAP7_75t_R rise")
            previous = (name, "QN")
        components[f"output_{chain}"] = "BUFx2_ASAP7_75t_R"
        nets[f"scan_tail_{chain}"] = [previous, (f"output_{chain}", "A")]
        nets[f"scan_out_{chain}"] = [(f"output_{chain}", "Y"), ("PIN", f"scan_out[{chain}]")]

    def net_line(name, conns):
        return f"    - {name} " + " ".join(f"( {inst} {pin} )" for inst, pin in conns) + " + USE SIGNAL ;"

    text = ["VERSION 5.8 ;", "DESIGN made_up ;", "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 100000 100000 ) ;",
            f"COMPONENTS {len(components)} ;"]
    text += [f"    - {name} {master} + PLACED ( 0 0 ) N ;" for name, master in components.items()]
    text += ["END COMPONENTS", f"PINS {len(pins)} ;"]
    text += [f"    - {pin} + NET {pin} + DIRECTION INPUT + USE SIGNAL ;" for pin in pins]
    text += ["END PINS", f"NETS {len(nets)} ;"] + [net_line(n, c) for n, c in nets.items()] + ["END NETS", "END DESIGN"]
    routed = os.path.join(folder, "routed.def")
    with open(routed, "w") as handle:
        handle.write("\n".join(text) + "\n")
    if edit:
        lines = edit(lines)
    chains = os.path.join(folder, "chains.txt")
    with open(chains, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    partition = None
    if partition_lengths:
        partition = os.path.join(folder, "partition_chains.txt")
        with open(partition, "w") as handle:
            handle.write("# chain position instance cell kind\n")
            for chain, length in partition_lengths.items():
                for index in range(length):
                    handle.write(f"{chain} {index} u_core.flop_{chain}_{index} SDFHx1_ASAP7_75t_R rise\n")
    return routed, chains, partition


def swap_members(lines):
    first, second = lines[2].split(), lines[3].split()
    first[2], second[2] = second[2], first[2]
    lines[2], lines[3] = " ".join(first), " ".join(second)
    return lines


def self_test():
    port = {0: 6, 1: 6}
    top = {16: 6, 17: 6, 18: 6, 19: 6}
    cases = [
        ("good partition", port, {}, set()),
        ("good top", top, {"partition_lengths": {0: 5, 1: 5}}, set()),
        ("two members swapped", port, {"edit": swap_members}, {"scan/chain0_order"}),
        ("chains over the length target", {0: LONGEST_CHAIN + 1, 1: LONGEST_CHAIN + 1}, {}, {"scan/longest"}),
        ("partition chain over the length target", top, {"partition_lengths": {0: 6, 1: LONGEST_CHAIN + 1}},
         {"scan/longest"}),
        ("chains out of balance", {0: 20, 1: 22}, {}, {"scan/balance"}),
        ("tree change without a lockup latch", port, {"latch": "none"}, {"scan/chain0_clock"}),
        ("lockup latch on the next flop's tree", port, {"latch": "rx"}, {"scan/chain0_clock"}),
        ("line the parser cannot read", port, {"edit": lambda lines: lines + ["0 7 u_core.extra SDFHx1_ASAP7_75t_R"]},
         {"read/scan"}),
    ]
    outcomes = []
    for name, lengths, options, expected in cases:
        with tempfile.TemporaryDirectory() as folder:
            routed, chains, partition = made_up_layout(folder, lengths, **options)
            results.clear()
            print(f"--- {name}")
            try:
                listed = read_chain_list(chains)
                partition_lengths = None
                if partition:
                    partition_lengths = {c: flop_count(m) for c, m in read_chain_list(partition).items()}
                check_scan(read_def(routed), tuple(sorted(lengths)), listed, partition_lengths)
            except ValueError as error:
                check("read/scan", False, f"{type(error).__name__}: {error}")
            failed = {check_name for check_name, ok in results if not ok}
            ok = failed == expected
            print(f"{'PASS' if ok else 'FAIL'} self-test/{name}: failed {sorted(failed) or 'nothing'}, "
                  f"expected {sorted(expected) or 'nothing'}")
            outcomes.append(ok)
    print(f"self-test: {sum(outcomes)} passed, {len(outcomes) - sum(outcomes)} failed")
    return 0 if all(outcomes) else 1


def check_level(level, placed, config_path, lefs, routed, chain_list, partition_list):
    try:
        design = read_def(placed)
        config = read_config(config_path)
        sizes = read_lef_sizes(lefs)
        (check_port if level == "fpc_port" else check_top)(design, config, sizes)
    except (OSError, AttributeError, KeyError, ValueError, IndexError) as error:
        check("read/floorplan", False, f"{type(error).__name__}: {error}")

    try:
        listed = read_chain_list(chain_list)
        partition = None
        if partition_list:
            partition = {chain: flop_count(members) for chain, members in read_chain_list(partition_list).items()}
            if sorted(partition) != list(PORT_CHAINS):
                raise ValueError(f"{partition_list}: chains {sorted(partition)}, expected {list(PORT_CHAINS)}")
        check_scan(read_def(routed), PORT_CHAINS if level == "fpc_port" else TOP_CHAINS, listed, partition)
    except (OSError, AttributeError, KeyError, ValueError, IndexError) as error:
        check("read/scan", False, f"{type(error).__name__}: {error}")


def main():
    if sys.argv[1:] == ["--self-test"]:
        return self_test()
    parser = argparse.ArgumentParser(description="Floorplan items of the placed level and scan chains of the routed level")
    parser.add_argument("level", choices=("fpc_port", "fpc_top"))
    parser.add_argument("placed", help="placed DEF, for the floorplan items")
    parser.add_argument("config", help="the level's config.mk")
    parser.add_argument("lefs", nargs="+", help="technology, cell and block LEFs")
    parser.add_argument("--routed", required=True, help="routed DEF, for the scan chains")
    parser.add_argument("--chains", required=True, help="the level's chain list")
    parser.add_argument("--partition-chains", help="the partition's chain list, for the top's longest chain")
    parser.add_argument("--self-test", action="store_true", help="run the scan check on made-up layouts and stop")
    arguments = parser.parse_args()
    check_level(arguments.level, arguments.placed, arguments.config, arguments.lefs,
                arguments.routed, arguments.chains, arguments.partition_chains)
    failed = sum(1 for _, ok in results if not ok)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed or not results else 0


if __name__ == "__main__":
    sys.exit(main())
