#!/usr/bin/env python3
import argparse
import io
import json
import math
import os
import re
import shutil
import sys
import tempfile
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LEVELS = ("fpc_port", "fpc_top")
PARTITION = "fpc_port"

# TARGETS OF RELEASE 1.2
PINS_EXPECTED = {"fpc_port": 4, "fpc_top": 24}
BLOCK_PINS_EXPECTED = 56
OPEN_OVER_ACCESS_MAX = 5.0      # points
BLOCK_POWER_MAX_MW = 225.0      # Liberty charge of the block, without the added macro power
BLOCK_POWER_RUN = "test=workload"

# A gate on its access enable opens in exactly the cycles of an access, so the two shares differ
# only by the counting at the ends of the window (one receive cycle is 0.09 points of the
# partition's 1,175) and the six digits of the rates. Below that, an access has lost its edge.
OPEN_UNDER_ACCESS_MAX = 0.5     # points

# The specification's macro power, which static drop must assume
ASSUMED_MW = {"fakeregfile_128x64": 3.0, "fakeram_256x64": 4.0}

# Clock pins of each SRAM master and the enable that marks an access on each
CLOCK_PINS = {
    "fakeregfile_128x64": {"wclk": "wen_in", "rclk": "ren_in"},
    "fakeram_256x64": {"clk": "ce_in"},
}

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
SEQUENTIAL = ("DFF", "SDF", "DHL", "DLL", "ASYNC")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


class ReadError(Exception):
    pass


def megawatt(watts):
    return 1000.0 * watts


# NETLIST
# The run's layout/final.v, flat, as OpenROAD writes it
class Netlist:
    def __init__(self, path):
        self.path = path
        self.inputs = set()
        self.cells = {}
        self.drivers = {}
        self.loads = {}
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise ReadError(f"{path}: {error.strerror}")
        start = text.find("module ")
        header_end = text.find(");", start)
        if start < 0 or header_end < 0 or "endmodule" not in text:
            raise ReadError(f"{path}: no module")
        body = text[header_end + 2:text.rindex("endmodule")]
        instance = re.compile(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.S)
        pin = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith(("wire ", "output ", "inout ", "assign ")):
                continue
            if statement.startswith("input "):
                self.inputs.add(statement.split()[-1])
                continue
            match = instance.match(statement)
            if not match:
                raise ReadError(f"{path}: statement not read: {statement[:80]}")
            master, name, connections = match.groups()
            name = name.lstrip("\\")
            pins = {key: value.strip().lstrip("\\").strip() for key, value in pin.findall(connections)}
            if not pins and connections.strip():
                raise ReadError(f"{path}: connections of {name} not read")
            self.cells[name] = (master, pins)
            for key, net in pins.items():
                if net.startswith("{") or not net:
                    continue
                if key in OUTPUT_PINS:
                    self.drivers[net] = (name, key)
                else:
                    self.loads.setdefault(net, []).append((name, key))
        if not self.cells:
            raise ReadError(f"{path}: no cells")

    def masters(self, name):
        return sorted(cell for cell, (master, _) in self.cells.items() if master == name)

    def clocks_behind(self, net, clocks, seen=None, depth=0):
        """Clock ports that reach a net through buffers, inverters, clock gates and muxes."""
        seen = {} if seen is None else seen
        if net in seen:
            return seen[net]
        seen[net] = set()
        if net in self.inputs:
            seen[net] = {net} & clocks
            return seen[net]
        if net not in self.drivers or depth > 64:
            return set()
        cell, _ = self.drivers[net]
        master, pins = self.cells[cell]
        if master.startswith("ICG"):
            found = self.clocks_behind(pins.get("CLK", ""), clocks, seen, depth + 1)
        elif master.startswith(SEQUENTIAL) or master.startswith(("fake", PARTITION)):
            found = set()
        else:
            found = set()
            for key, source in pins.items():
                if key not in OUTPUT_PINS and not source.startswith("{"):
                    found |= self.clocks_behind(source, clocks, seen, depth + 1)
        seen[net] = found
        return found


# ACTIVITY
# Each entry is {toggle_rate_per_second static_probability}, keyed by instance.pin.
def read_activity(path):
    entry = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    try:
        handle = open(path)
    except OSError as error:
        raise ReadError(f"{path}: {error.strerror}")
    trailer = False
    with handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line:
                continue

            # the loop that applies the entries to pins and ports closes the file
            if trailer or (activity and line.startswith("foreach ")):
                trailer = True
                if line.startswith('set "::so::activity('):
                    raise ReadError(f"{path} line {number}: an entry after the loop that applies them")
                continue
            match = entry.match(line)
            if not match:
                raise ReadError(f"{path} line {number}: not an activity entry")
            try:
                activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                raise ReadError(f"{path} line {number}: not a number")
    if not activity:
        raise ReadError(f"{path}: no entries")
    return activity


def lookup(activity, key, path):
    if key not in activity:
        raise ReadError(f"{path}: no entry for {key}")
    return activity[key]


# POWER BY INSTANCE
INSTANCE_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def read_instances(path, cells):
    rows = {}
    try:
        handle = open(path)
    except OSError as error:
        raise ReadError(f"{path}: {error.strerror}")
    with handle:
        if handle.readline().rstrip("\n").split("\t") != INSTANCE_COLUMNS:
            raise ReadError(f"{path} line 1: not the header {' '.join(INSTANCE_COLUMNS)}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(INSTANCE_COLUMNS):
                raise ReadError(f"{path} line {number}: {len(fields)} fields")
            if fields[1] in cells:
                try:
                    rows[fields[0]] = (fields[1], *[megawatt(float(value)) for value in fields[2:]])
                except ValueError:
                    raise ReadError(f"{path} line {number}: not a number")
    return rows


# The watts that the drop check gave each instance, from its own script
def read_ir_watts(path, names):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise ReadError(f"{path}: {error.strerror}")
    line = next((line for line in text.splitlines() if line.startswith("set ::so::watts [list ")), None)
    if line is None:
        raise ReadError(f"{path}: no instance watts")
    items = re.findall(r'"((?:[^"\\]|\\.)*)"', line)
    watts = dict(zip(items[0::2], items[1::2]))
    found = {}
    for name in names:
        if name not in watts:
            raise ReadError(f"{path}: no watts for {name}")
        found[name] = megawatt(float(watts[name]))
    return found


# ADDED MACRO POWER
# power.macro_mw of the level's configuration and every file that it includes
def read_macro_power(config_dir, level):
    added = {}
    pending = [f"signoff/{level}.toml"]
    read = set()
    while pending:
        name = pending.pop()
        if name in read:
            continue
        read.add(name)
        path = Path(config_dir) / name
        try:
            with open(path, "rb") as handle:
                data = tomllib.load(handle)
        except OSError as error:
            raise ReadError(f"{path}: {error.strerror}")
        except tomllib.TOMLDecodeError as error:
            raise ReadError(f"{path}: {error}")
        include = data.get("include", [])
        pending += [include] if isinstance(include, str) else list(include)
        for master, value in data.get("power", {}).get("macro_mw", {}).items():
            if master in added and added[master] != value:
                raise ReadError(f"{path}: macro_mw.{master} given twice")
            added[master] = float(value)
    return added


# REPORT
def figure(report, name, path):
    value = report.get("figures", {}).get(name)
    if not isinstance(value, (int, float)) or isinstance(value, bool) or math.isnan(value):
        raise ReadError(f"{path}: no figure {name}")
    return float(value)


def item_text(report, check, item, path):
    for entry in report.get("checks", {}).get(check, {}).get("items", []):
        if entry.get("name") == item and isinstance(entry.get("text"), str):
            return entry["text"]
    raise ReadError(f"{path}: no item {check}/{item}")


# ONE SIGN-OFF RUN
class Run:
    def __init__(self, level, folder, config_dir, config=None):
        self.level = level
        config = config or level
        self.folder = Path(folder)
        path = self.folder / "report.json"
        try:
            self.report = json.loads(path.read_text())
        except OSError as error:
            raise ReadError(f"{path}: {error.strerror}")
        except json.JSONDecodeError as error:
            raise ReadError(f"{path}: {error}")
        if self.report.get("name") != config:
            raise ReadError(f"{path}: a run of {self.report.get('name')}, not of {config}")
        self.verdict = self.report.get("verdict", "none")

        # power and drop figures
        self.power = {name: figure(self.report, f"{name}_power_mw", path)
                      for name in ("clock", "sequential", "combinational", "macro", "pad", "leakage")}
        self.power["total"] = figure(self.report, "power_mw", path)
        total_text = item_text(self.report, "power", "total", path)
        match = re.search(r"on the run (\S+), mode (\S+), corner (\S+)$", total_text)
        if not match:
            raise ReadError(f"{path}: power/total not read: {total_text}")
        self.workload, self.mode, self.corner = match.groups()
        self.drop = {}
        for rail in ("VDD", "VSS"):
            text = item_text(self.report, "ir", f"drop/{rail}", path)
            match = re.match(r"([\d.]+) % \(at most ([\d.]+)\)", text)
            if not match:
                raise ReadError(f"{path}: ir/drop/{rail} not read: {text}")
            self.drop[rail] = (float(match.group(1)), float(match.group(2)))
        self.clocks = {name[len("period_"):-len("_ns")] for name in self.report.get("figures", {})
                       if name.startswith("period_") and name != "period_ns"}
        if not self.clocks:
            raise ReadError(f"{path}: no clock periods")

        # netlist, SRAMs and partitions
        self.netlist = Netlist(self.folder / "layout" / "final.v")
        self.srams = {name: self.netlist.cells[name][0] for master in CLOCK_PINS
                      for name in self.netlist.masters(master)}
        self.partitions = self.netlist.masters(PARTITION)

        # charge by instance and the power that the lock adds
        self.instances = read_instances(self.folder / "power" / "instances.tsv", set(CLOCK_PINS) | {PARTITION})
        for name in list(self.srams) + self.partitions:
            if name not in self.instances:
                raise ReadError(f"{self.folder / 'power' / 'instances.tsv'}: no row for {name}")
        self.macro_mw = read_macro_power(config_dir, config)
        if PARTITION in self.macro_mw:
            raise ReadError(f"{config_dir}/signoff/{level}.toml: macro_mw.{PARTITION} is set, and the "
                            "partition then no longer counts at its own run's power")
        self.ir_watts = read_ir_watts(self.folder / "ir" / "VDD.tcl", list(self.srams) + self.partitions)

        self.activity_path = self.folder / "activity" / "activity.tcl"
        self.activity = read_activity(self.activity_path)

    def added_mw(self, name):
        return self.macro_mw.get(self.srams[name], 0.0)


# MEASUREMENT OF ONE RELEASE (a partition run and a top run)
class Measurement:
    def __init__(self, port, top):
        self.port = port
        self.top = top
        self.failures = []
        self.pins = []
        self.gates()
        self.charges()
        self.block_power()
        self.slvt()

    def fail(self, level, item, text):
        self.failures.append((level, item, text))

    # GATED CLOCK PINS
    def gates(self):
        for run in (self.port, self.top):
            found = 0
            for name, master in sorted(run.srams.items()):
                for pin, enable in CLOCK_PINS[master].items():
                    found += 1
                    self.pins.append(self.gate_of(run, name, master, pin, enable))
            if found != PINS_EXPECTED[run.level]:
                self.fail(run.level, "pins", f"{found} SRAM clock pins, expected {PINS_EXPECTED[run.level]}")
        self.copies = len(self.top.partitions)
        gated = {level: sum(1 for pin in self.pins if pin["level"] == level and pin["gate"] and pin["clock"])
                 for level in LEVELS}
        self.block_pins = PINS_EXPECTED[PARTITION] * self.copies + PINS_EXPECTED["fpc_top"]
        self.block_gated = gated[PARTITION] * self.copies + gated["fpc_top"]
        if self.block_pins != BLOCK_PINS_EXPECTED:
            self.fail("fpc_top", "pins", f"{self.copies} partitions give {self.block_pins} SRAM clock pins, "
                      f"expected {BLOCK_PINS_EXPECTED}")

    def gate_of(self, run, name, master, pin, enable):
        netlist = run.netlist
        label = f"{name}/{pin}"
        net = netlist.cells[name][1].get(pin)
        if not net:
            raise ReadError(f"{netlist.path}: {label} is not connected")
        record = {"level": run.level, "pin": label, "master": master, "enable": enable,
                  "gate": None, "gate_master": None, "clock": None}
        driver = netlist.drivers.get(net)
        pin_rate, pin_high = lookup(run.activity, f"{name}.{pin}", run.activity_path)
        enable_high = lookup(run.activity, f"{name}.{enable}", run.activity_path)[1]
        reference_high = pin_high
        open_share = 1.0
        if driver is None or not netlist.cells[driver[0]][0].startswith("ICG") or driver[1] != "GCLK":
            source = f"{driver[0]} ({netlist.cells[driver[0]][0]})" if driver else "nothing"
            self.fail(run.level, "gate", f"{label} is driven by {source}, not by a clock gate")
        else:
            gate = driver[0]
            record["gate"] = gate
            record["gate_master"] = netlist.cells[gate][0]
            others = [load for load in netlist.loads.get(net, []) if load != (name, pin)]
            if others:
                self.fail(run.level, "gate", f"{gate} drives {len(others)} pins besides {label}")
            clock_net = netlist.cells[gate][1].get("CLK", "")
            clocks = netlist.clocks_behind(clock_net, run.clocks)
            if clocks:
                record["clock"] = "/".join(sorted(clocks))
            else:
                self.fail(run.level, "tree", f"the CLK of {gate}, which gates {label}, is on no clock tree")
            clock_rate, reference_high = lookup(run.activity, f"{gate}.CLK", run.activity_path)
            gate_rate = lookup(run.activity, f"{gate}.GCLK", run.activity_path)[0]
            if gate_rate != pin_rate:
                raise ReadError(f"{run.activity_path}: {gate}.GCLK toggles at {gate_rate:g}/s and "
                                f"{name}.{pin} at {pin_rate:g}/s on one net")
            if clock_rate <= 0.0:
                raise ReadError(f"{run.activity_path}: {gate}.CLK does not toggle")
            open_share = pin_rate / clock_rate

        # The partition's receive clock starts only after the mux's synchronisers, so the
        # enable's share of time is taken over the time in which the gate's clock runs.
        running = min(1.0, 2.0 * reference_high)
        if running <= 0.0:
            raise ReadError(f"{run.activity_path}: the clock of {label} never runs")
        access = min(1.0, enable_high / running)
        stopped = (1.0 - running) / running
        over = 100.0 * (open_share - access)
        record.update(open=open_share, enable_high=enable_high, running=running, access=access, over=over)
        if over > OPEN_OVER_ACCESS_MAX:
            self.fail(run.level, "open", f"{label} opens in {100 * open_share:.2f}% of cycles, "
                      f"{over:.2f} points over its {100 * access:.2f}% of accesses")
        if -over > OPEN_UNDER_ACCESS_MAX + 100.0 * stopped:
            self.fail(run.level, "lost", f"{label} opens in {100 * open_share:.2f}% of cycles, "
                      f"{-over:.2f} points under its {100 * access:.2f}% of accesses")
        return record

    # CHARGE BY INSTANCE
    def charges(self):
        self.summary = []
        for run in (self.port, self.top):
            for name in run.srams:
                expected = run.instances[name][4] + run.added_mw(name)
                if abs(run.ir_watts[name] - expected) > 1e-6:
                    self.fail(run.level, "added", f"the drop charged {name} {run.ir_watts[name]:.4f} mW, but its "
                              f"Liberty {run.instances[name][4]:.4f} mW and the limits' "
                              f"{run.added_mw(name):.2f} mW give {expected:.4f} mW")
            for name in run.partitions:
                if abs(run.ir_watts[name] - self.port.power["total"]) > 1e-6:
                    self.fail(run.level, "added", f"the top charged {name} {run.ir_watts[name]:.4f} mW, "
                              f"and the partition run gives {self.port.power['total']:.4f} mW")
            for master in CLOCK_PINS:
                names = sorted((run.instances[name][4], name) for name, cell in run.srams.items() if cell == master)
                if not names:
                    continue
                least, most = names[0], names[-1]
                added = run.macro_mw.get(master, 0.0)
                below = least[0] + added < ASSUMED_MW[master]
                self.summary.append({"level": run.level, "master": master, "count": len(names),
                                     "least": least, "most": most, "added": added, "below": below})

                # Static drop must take every instance at the assumed power or more (review row R26)
                if added <= 0.0:
                    self.fail(run.level, "nothing_added", f"the limits add no macro power to {master}, which has "
                              f"{len(names)} instances here")
                if below:
                    self.fail(run.level, "assumption", f"the least charged {master}, {least[1]}, takes "
                              f"{least[0]:.3f} mW and the limits add {added:.2f} mW: {least[0] + added:.3f} mW, "
                              f"under the {ASSUMED_MW[master]:.0f} mW that static drop must assume")

    # BLOCK POWER AT TT
    def block_power(self):
        port, top = self.port, self.top
        self.port_added = sum(port.added_mw(name) for name in port.srams)
        self.top_added = sum(top.added_mw(name) for name in top.srams)
        self.block_added = self.top_added + self.copies * self.port_added
        self.block_liberty = top.power["total"] - self.block_added
        for run in (port, top):
            groups = sum(run.power[name] for name in ("clock", "sequential", "combinational", "macro", "pad"))
            if abs(groups - run.power["total"]) > 0.01:
                self.fail(run.level, "power", f"groups add up to {groups:.3f} mW, power_mw is "
                          f"{run.power['total']:.3f} mW")
        self.port_srams = sum(port.instances[name][4] for name in port.srams)
        self.top_srams = sum(top.instances[name][4] for name in top.srams)
        for run, srams, added, partitions in ((port, self.port_srams, self.port_added, 0.0),
                                              (top, self.top_srams, self.top_added,
                                               self.copies * port.power["total"])):
            rest = run.power["macro"] - partitions - srams - added
            if abs(rest) > 0.01:
                self.fail(run.level, "power", f"the macro group holds {rest:.3f} mW besides the partitions, "
                          "the SRAMs' Liberty charge and the added macro power")
        if (top.workload, top.corner) != (BLOCK_POWER_RUN, "TT"):
            self.fail("fpc_top", "power", f"the top's power comes from {top.workload} at {top.corner}, and the "
                      f"target is set under {BLOCK_POWER_RUN} at TT")
        if self.block_liberty > BLOCK_POWER_MAX_MW:
            self.fail("fpc_top", "block_power", f"{self.block_liberty:.1f} mW without the added macro power, "
                      f"target {BLOCK_POWER_MAX_MW:.0f} mW or less")

    # SLVT SHARE of the cells in the signed netlists, without macros, partitions, taps and fill
    def slvt(self):
        self.vt = {}
        for run in (self.port, self.top):
            masters = [master for master, _ in run.netlist.cells.values()
                       if not master.startswith(("fake", PARTITION) + PHYSICAL)]
            self.vt[run.level] = (len(masters), sum(1 for master in masters if master.endswith("_SL")))
        cells = self.vt["fpc_top"][0] + self.copies * self.vt[PARTITION][0]
        slvt = self.vt["fpc_top"][1] + self.copies * self.vt[PARTITION][1]
        self.vt["block"] = (cells, slvt)

    def worst_over(self):
        return max(pin["over"] for pin in self.pins)


# RESTRUCTUREDTEXT
def table(headers, rows):
    rows = [[str(cell) if str(cell) else "-" for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in rows + [headers]) for column in range(len(headers))]
    border = "  ".join("=" * width for width in widths)
    line = lambda row: "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()
    return "\n".join([border, line(headers), border] + [line(row) for row in rows] + [border, ""])


def percent(share):
    return f"{100.0 * share:.2f}"


def mw(value):
    return f"{value:.2f}"


def write_tables(now, before, label, before_label):
    port, top = now.port, now.top
    out = []
    out.append(f"Runs read: ``{port.folder}`` ({port.verdict}, {port.workload}) and ``{top.folder}`` "
               f"({top.verdict}, {top.workload}), mode {top.mode} at {top.corner}.\n")

    out.append(f"SRAM clock pins of {label}, with the open share of each gate against the share of cycles "
               f"with an access on its pin:\n")
    rows = []
    for pin in now.pins:
        rows.append([pin["level"], pin["pin"], pin["gate_master"] or "no gate", pin["clock"] or "-",
                     percent(pin["open"]), pin["enable"], percent(pin["enable_high"]), percent(pin["running"]),
                     percent(pin["access"]), f"{pin['over']:+.2f}"])
    out.append(table(["Level", "Pin", "Gate", "Clock at gate", "Open %", "Enable", "Enable high %",
                      "Clock runs %", "Access %", "Open - access"], rows))
    out.append(f"{now.block_gated} of {now.block_pins} SRAM clock pins of the block are behind a gate on a "
               f"clock tree (the partition's {PINS_EXPECTED[PARTITION]} counted {now.copies} times). "
               f"Limits: open at most {OPEN_OVER_ACCESS_MAX:.0f} points over access, and at most "
               f"{OPEN_UNDER_ACCESS_MAX} points under it beyond the time in which the gate's clock is stopped.\n")

    out.append(f"Liberty charge of each SRAM at {top.corner} (power/instances.tsv), the macro power that the "
               "limits add, and the charge that static drop takes:\n")
    rows = []
    for run in (port, top):
        for name, master in sorted(run.srams.items()):
            internal, switching, leakage, total = run.instances[name][1:]
            rows.append([run.level, name, master, f"{internal:.3f}", f"{switching:.4f}", f"{leakage:.3f}",
                         f"{total:.3f}", mw(run.added_mw(name)), f"{run.ir_watts[name]:.3f}",
                         mw(ASSUMED_MW[master])])
    out.append(table(["Level", "Instance", "Master", "Internal mW", "Switching mW", "Leakage mW", "Liberty mW",
                      "Added mW", "Drop takes mW", "Assumed mW"], rows))

    out.append("Least and most charged instance of each master:\n")
    rows = []
    for entry in now.summary:
        copies = f"{entry['count']} ({entry['count'] * now.copies} in the block)" \
            if entry["level"] == PARTITION else str(entry["count"])
        rows.append([entry["level"], entry["master"], copies, f"{entry['least'][1]}",
                     f"{entry['least'][0]:.3f}", f"{entry['most'][1]}", f"{entry['most'][0]:.3f}",
                     mw(entry["added"]), mw(ASSUMED_MW[entry["master"]]),
                     "below" if entry["below"] else "reaches"])
    out.append(table(["Level", "Master", "Instances", "Least charged", "mW", "Most charged", "mW",
                      "Added mW", "Assumed mW", "Least + added"], rows))

    out.append(f"Power at {top.corner} under {top.workload}, with each partition at its own run "
               f"under {port.workload} (report.json, mW):\n")
    rows = [[group, mw(port.power[group]), mw(top.power[group])]
            for group in ("clock", "sequential", "combinational", "macro", "pad")]
    rows += [["total (power_mw)", mw(port.power["total"]), mw(top.power["total"])],
             ["of which leakage", mw(port.power["leakage"]), mw(top.power["leakage"])],
             ["macro: partitions", "-", f"{mw(now.copies * port.power['total'])} ({now.copies} x "
                                          f"{mw(port.power['total'])})"],
             ["macro: SRAMs, Liberty", mw(now.port_srams), mw(now.top_srams)],
             ["macro: added by the limits", mw(now.port_added), mw(now.top_added)]]
    out.append(table(["Group", "Partition", "Top with partitions"], rows))
    added_text = f"{mw(now.top_added)} at the top and {now.copies} x {mw(now.port_added)} in the partitions"
    out.append(f"Block power without the added macro power: {mw(top.power['total'])} less "
               f"{added_text}, {now.block_liberty:.1f} mW against the target of {BLOCK_POWER_MAX_MW:.0f} mW "
               "or less.\n")

    out.append("Static drop (report.json) and SLVT share of the signed netlists (layout/final.v, without "
               "macros, partitions, taps and fill):\n")
    rows = []
    for run in (port, top):
        below = [entry["master"] for entry in now.summary if entry["level"] == run.level and entry["below"]]
        mark = "charged below the assumption (" + ", ".join(below) + ")" if below \
            else "charged at or above the assumption"
        cells, slvt = now.vt[run.level]
        rows.append([run.level, f"{run.drop['VDD'][0]:.2f}", f"{run.drop['VSS'][0]:.2f}",
                     f"{run.drop['VDD'][1]:g}", mark, str(cells), f"{100.0 * slvt / cells:.2f}"])
    cells, slvt = now.vt["block"]
    rows.append(["block", "-", "-", "-", "-", str(cells), f"{100.0 * slvt / cells:.2f}"])
    out.append(table(["Level", "VDD drop %", "VSS drop %", "Limit %", "SRAM charge", "Cells", "SLVT %"], rows))

    if before:
        out.append(f"Before and after, {before_label} against {label}:\n")
        rows = [
            ["SRAM clock pins behind a gate", f"{before.block_gated} of {before.block_pins}",
             f"{now.block_gated} of {now.block_pins}", f"all {BLOCK_PINS_EXPECTED}"],
            ["Worst open over access, points", f"{before.worst_over():+.1f}", f"{now.worst_over():+.1f}",
             f"{OPEN_OVER_ACCESS_MAX:.0f} or less"],
            ["Block power_mw", mw(before.top.power["total"]), mw(now.top.power["total"]), "-"],
            ["Added macro power, mW", mw(before.block_added), mw(now.block_added), "-"],
            ["Block power without added macro power, mW", f"{before.block_liberty:.1f}",
             f"{now.block_liberty:.1f}", f"{BLOCK_POWER_MAX_MW:.0f} or less"],
            ["Partition power_mw", mw(before.port.power["total"]), mw(now.port.power["total"]), "-"],
        ]
        for group in ("clock", "sequential", "combinational", "macro"):
            rows.append([f"Top {group} group, mW", mw(before.top.power[group]), mw(now.top.power[group]), "-"])
        earlier = {(entry["level"], entry["master"]): entry for entry in before.summary}
        for entry in now.summary:
            old = earlier.get((entry["level"], entry["master"]))
            if old is None:
                raise ReadError(f"{before.top.folder}: no {entry['master']} at {entry['level']}")
            rows.append([f"{entry['level']} {entry['master']}, least and most mW",
                         f"{old['least'][0]:.2f} and {old['most'][0]:.2f}",
                         f"{entry['least'][0]:.2f} and {entry['most'][0]:.2f}",
                         f"least + added {mw(ASSUMED_MW[entry['master']])} or more"])
        for old, run in ((before.port, now.port), (before.top, now.top)):
            rows.append([f"{run.level} drop VDD and VSS, %", f"{old.drop['VDD'][0]:.2f} and {old.drop['VSS'][0]:.2f}",
                         f"{run.drop['VDD'][0]:.2f} and {run.drop['VSS'][0]:.2f}", f"{run.drop['VDD'][1]:g}"])
        for level in ("fpc_port", "fpc_top", "block"):
            old_cells, old_slvt = before.vt[level]
            cells, slvt = now.vt[level]
            rows.append([f"SLVT share, {level}", f"{100.0 * old_slvt / old_cells:.2f}%",
                         f"{100.0 * slvt / cells:.2f}%", "32% or less" if level == "block" else "-"])
        out.append(table(["Figure", before_label, label, "Target"], rows))
    return "\n".join(out)


# CHECK
def measure(port_dir, top_dir, config_dir, configs=None):
    port_config, top_config = configs or ("fpc_port", "fpc_top")
    port = Run("fpc_port", port_dir, config_dir, port_config)
    top = Run("fpc_top", top_dir, config_dir, top_config)
    return Measurement(port, top)


def run(arguments, stream=sys.stdout):
    """Prints the tables and the verdict. Returns the failures as (level, item, text)."""
    try:
        now = measure(arguments.port, arguments.top, arguments.config, getattr(arguments, "configs", None))
        before = None
        if arguments.before:
            before = measure(arguments.before[0], arguments.before[1], arguments.before_config or arguments.config)
        text = write_tables(now, before, arguments.label, arguments.before_label)
    except ReadError as error:
        print(f"FAIL read: {error}", file=stream)
        print("SRAM GATES FAIL: a run could not be read", file=stream)
        return [("read", "read", str(error))]
    print(text, file=stream)
    for level, item, text in now.failures:
        print(f"FAIL {level} {item}: {text}", file=stream)
    if now.failures:
        print(f"SRAM GATES FAIL: {len(now.failures)} failures", file=stream)
    else:
        print(f"SRAM GATES PASS: {now.block_gated} of {now.block_pins} pins gated, worst open over access "
              f"{now.worst_over():+.2f} points, block {now.block_liberty:.1f} mW", file=stream)
    return now.failures


# SELF-TEST
# A made-up partition and top, written small, then copies each broken in one way. The check must
# pass the good pair and fail each copy on the item that was broken.
PORT_SRAMS = [("u_flitbuf.u_ram0", "fakeregfile_128x64"), ("u_flitbuf.u_ram1", "fakeregfile_128x64")]
TOP_SRAMS = [(f"u_bank{bank}.u_{kind}{index}", master) for bank in range(4)
             for kind, master in (("seq", "fakeregfile_128x64"), ("way", "fakeram_256x64")) for index in range(2)]
GATE_NAMES = {"wclk": "u_write_gate", "rclk": "u_read_gate", "clk": "u_gate"}


# Macro power that the made-up limits add: with the made-up charges (2.0 mW a register file,
# 2.5 mW a RAM) every instance reaches the assumption, by 0.2 mW.
FIXTURE_LIMITS = {"fpc_port": {"fakeregfile_128x64": 1.2},
                  "fpc_top": {"fakeregfile_128x64": 1.2, "fakeram_256x64": 1.7}}


def fixture(folder, level, changes, partition_power=0.0, limits=None):
    folder = Path(folder)
    for sub in ("layout", "power", "ir", "activity"):
        (folder / sub).mkdir(parents=True, exist_ok=True)
    srams = PORT_SRAMS if level == "fpc_port" else TOP_SRAMS
    if "missing sram" in changes:
        srams = srams[:-1]
    clock = "rx_hi" if level == "fpc_port" else "core_clk"
    clocks = ["core_clk", "rx_hi", "rx_lo", "scan_clk"] if level == "fpc_port" else ["core_clk", "pclk", "scan_clk"]
    lines = [f"module {level} ({', '.join(clocks + ['scan_en', 'data_in'])});"]
    lines += [f" input {name};" for name in clocks + ["scan_en", "data_in"]]
    lines.append(f" BUFx12f_ASAP7_75t_L clkbuf_0 (.A({clock}), .Y(clknet_0));")
    lines.append(" DFFHQNx1_ASAP7_75t_R flop_0 (.CLK(clknet_0), .D(data_in), .QN(flop_q));")
    activity = {clock: (2.7e9, 0.5), "clknet_0": (2.7e9, 0.5)}
    instances = []
    watts = []
    limits = FIXTURE_LIMITS[level] if limits is None else limits
    for index, (name, master) in enumerate(srams):
        pins = {}
        for pin, enable in CLOCK_PINS[master].items():
            gate = f"{name}.{GATE_NAMES[pin]}.u_icg"
            gated = f"{name}_{pin}_gated"
            access = 0.30 if pin != "rclk" else 0.05
            source = "flop_q" if ("off tree" in changes and index == 0) else "clknet_0"
            if "no gate" in changes and index == 0 and pin == next(iter(CLOCK_PINS[master])):
                lines.append(f" BUFx4f_ASAP7_75t_L {name}_buffer (.A({source}), .Y({gated}));")
            else:
                lines.append(f" ICGx2_ASAP7_75t_L \\{gate}  (.CLK({source}), .ENA({name}_{enable}), "
                             f".SE(scan_en), .GCLK({gated}));")
            opened = access + 0.01
            if "always open" in changes and index == 0:
                opened = 1.0
            if "lost access" in changes and index == 0:
                opened = access - 0.05
            activity[f"{gate}.CLK"] = (2.7e9, 0.5)
            activity[f"{gate}.GCLK"] = (2.7e9 * opened, 0.5 * opened)
            activity[f"{name}.u_macro.{pin}"] = (2.7e9 * opened, 0.5 * opened)
            if not ("no activity" in changes and index == 0):
                activity[f"{name}.u_macro.{enable}"] = (1e8, access)
            pins[pin] = gated
            pins[enable] = f"{name}_{enable}"
        connections = ", ".join(f".{pin}({net})" for pin, net in pins.items())
        lines.append(f" {master} \\{name}.u_macro  ({connections});")
        charge = 2.0 if master == "fakeregfile_128x64" else 2.5
        if "hot" in changes:
            charge += 10.0
        instances.append((f"{name}.u_macro", master, charge))
        watts.append((f"{name}.u_macro", charge + limits.get(master, 0.0)))
    if level == "fpc_top":
        for copy in range(8):
            lines.append(f" fpc_port u_port{copy} (.core_clk(clknet_0), .scan_en(scan_en));")
            instances.append((f"u_port{copy}", "fpc_port", 0.0))
            watts.append((f"u_port{copy}", partition_power))
    lines.append("endmodule")
    (folder / "layout" / "final.v").write_text("\n".join(lines) + "\n")

    with open(folder / "activity" / "activity.tcl", "w") as handle:
        for key, (rate, high) in activity.items():
            handle.write(f'set "::so::activity({key})" {{{rate:g} {high:g}}}\n')
    if "missing instances" not in changes:
        with open(folder / "power" / "instances.tsv", "w") as handle:
            handle.write("\t".join(INSTANCE_COLUMNS) + "\n")
            handle.write("flop_0\tDFFHQNx1_ASAP7_75t_R\t1e-05\t1e-06\t1e-07\t1.11e-05\n")
            for name, master, charge in instances:
                handle.write(f"{name}\t{master}\t{charge * 0.00095}\t0.0\t{charge * 0.00005}\t{charge / 1000}\n")
    watts_text = " ".join(f'"{name}" "{value / 1000}"' for name, value in watts)
    (folder / "ir" / "VDD.tcl").write_text(f'set ::so::watts [list "flop_0" "1.11e-05" {watts_text}]\n')

    srams_mw = sum(charge for _, master, charge in instances if master != "fpc_port")
    added = sum(limits.get(master, 0.0) for _, master, _ in instances)
    macro = srams_mw + added + (8 * partition_power if level == "fpc_top" else 0.0)
    figures = {"clock_power_mw": 1.0, "sequential_power_mw": 2.0, "combinational_power_mw": 3.0,
               "macro_power_mw": macro, "pad_power_mw": 0.0, "leakage_power_mw": 0.5,
               "power_mw": 6.0 + macro}
    figures.update({f"period_{name}_ns": 1.0 for name in clocks})
    if "no power" in changes:
        del figures["power_mw"]
    workload = "test=b2b" if level == "fpc_port" else "test=workload"
    report = {"name": level, "verdict": "PASS", "figures": figures, "checks": {
        "power": {"items": [{"name": "total", "text": f"{figures.get('power_mw', 0):.1f} mW on the run {workload}, "
                                                      "mode func100, corner TT"}]},
        "ir": {"items": [{"name": f"drop/{rail}", "text": f"0.3 % (at most 0.5), 2 mV at {srams[0][0]}.u_macro"}
                         for rail in ("VDD", "VSS")]}}}
    (folder / "report.json").write_text(json.dumps(report))
    return figures.get("power_mw", 0.0)


def fixture_config(folder, limits):
    signoff = Path(folder) / "signoff"
    signoff.mkdir(parents=True, exist_ok=True)
    for level in LEVELS:
        (signoff / f"{level}.toml").write_text(f'include = "signoff/{level}.limits.toml"\n')
        text = 'kind = "block"\n'
        if limits[level]:
            text += "[power]\n" + "".join(f"macro_mw.{master} = {value}\n"
                                          for master, value in limits[level].items())
        (signoff / f"{level}.limits.toml").write_text(text)


def limits_with(level, master, value):
    """The made-up limits with one master's added power at one level changed (None: left out)."""
    limits = {name: dict(masters) for name, masters in FIXTURE_LIMITS.items()}
    if value is None:
        del limits[level][master]
    else:
        limits[level][master] = value
    return limits


# The partition's made-up power keeps the block near 100 mW, so "hot" adds 10 mW to each SRAM.
# Each case: name, changes by level, the item it must fail on, the limits that the runs were
# charged with, and the limits in the checkout (None: the same).
LIMITS_DIFFER = limits_with("fpc_top", "fakeram_256x64", 2.1)
PORT_BELOW = limits_with("fpc_port", "fakeregfile_128x64", 0.9)
TOP_RAM_BELOW = limits_with("fpc_top", "fakeram_256x64", 1.4)
TOP_NOTHING = limits_with("fpc_top", "fakeregfile_128x64", None)
CASES = [
    ("good runs", {}, None, FIXTURE_LIMITS, None),
    ("partition pin driven by a buffer", {"fpc_port": ["no gate"]}, "gate", FIXTURE_LIMITS, None),
    ("top pin driven by a buffer", {"fpc_top": ["no gate"]}, "gate", FIXTURE_LIMITS, None),
    ("gate clocked from a flop", {"fpc_top": ["off tree"]}, "tree", FIXTURE_LIMITS, None),
    ("gate opened in every cycle", {"fpc_port": ["always open"]}, "open", FIXTURE_LIMITS, None),
    ("gate open below its accesses", {"fpc_top": ["lost access"]}, "lost", FIXTURE_LIMITS, None),
    ("top SRAM missing", {"fpc_top": ["missing sram"]}, "pins", FIXTURE_LIMITS, None),
    ("block power over the target", {"fpc_top": ["hot"], "fpc_port": ["hot"]}, "block_power", FIXTURE_LIMITS,
     None),
    ("limits differ from the run", {}, "added", FIXTURE_LIMITS, LIMITS_DIFFER),
    ("partition register file below the assumption", {}, "assumption", PORT_BELOW, None),
    ("top RAM below the assumption", {}, "assumption", TOP_RAM_BELOW, None),
    ("top register file with nothing added", {}, "nothing_added", TOP_NOTHING, None),
    ("enable missing from the activity", {"fpc_top": ["no activity"]}, "read", FIXTURE_LIMITS, None),
    ("no power by instance", {"fpc_port": ["missing instances"]}, "read", FIXTURE_LIMITS, None),
    ("no power_mw figure", {"fpc_top": ["no power"]}, "read", FIXTURE_LIMITS, None),
    ("no limits file", {}, "read", FIXTURE_LIMITS, None),
]


def self_test_case(name, expected, run_arguments, count=1):
    """Runs the check with its tables held back. A bad case must fail at least count times on its item."""
    print(f"--- {name}")
    buffer = io.StringIO()
    failures = run(run_arguments, buffer)
    for line in buffer.getvalue().splitlines():
        if line.startswith(("FAIL", "SRAM GATES")):
            print(line)
    items = [item for _, item, _ in failures]
    ok = not failures if expected is None else items.count(expected) >= count
    want = "pass" if expected is None else f"fail on {expected}" + (f" {count} times" if count > 1 else "")
    print(f"{'PASS' if ok else 'FAIL'} self-test/{name}: failed on {', '.join(sorted(set(items))) or 'nothing'}, "
          f"expected to {want}")
    return ok


def open_every_cycle(run_folder, level, work):
    """A copy of a run, linked but for its activity file, in which every SRAM clock opens in every cycle."""
    source = Path(run_folder)
    copy = Path(work) / f"{level}_open"
    (copy / "activity").mkdir(parents=True)
    for name in ("report.json", "layout", "power", "ir"):
        os.symlink(source.resolve() / name, copy / name)
    netlist = Netlist(source / "layout" / "final.v")
    activity = read_activity(source / "activity" / "activity.tcl")
    forced = {}
    for master, pins in CLOCK_PINS.items():
        for name in netlist.masters(master):
            for pin in pins:
                net = netlist.cells[name][1][pin]
                driver = netlist.drivers.get(net)
                if driver and netlist.cells[driver[0]][0].startswith("ICG"):
                    full = lookup(activity, f"{driver[0]}.CLK", source / "activity" / "activity.tcl")
                    forced[f"{driver[0]}.GCLK"] = full
                    forced[f"{name}.{pin}"] = full
    entry = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    with open(source / "activity" / "activity.tcl") as reader, open(copy / "activity" / "activity.tcl", "w") as writer:
        for line in reader:
            match = entry.match(line.strip())
            key = re.sub(r"\\(.)", r"\1", match.group(1)) if match else None
            if key in forced:
                line = f'set "::so::activity({match.group(1)})" {{{forced[key][0]:g} {forced[key][1]:g}}}\n'
            writer.write(line)
    return copy, len(forced) // 2


def self_test(arguments):
    outcomes = []
    work = Path(tempfile.mkdtemp(prefix="sram_gates_", dir=arguments.work))
    try:
        for name, changes, expected, charged, checkout in CASES:
            folder = work / re.sub(r"\W+", "_", name)
            fixture_config(folder, checkout or charged)
            if name == "no limits file":
                (folder / "signoff" / "fpc_top.limits.toml").unlink()
            partition_power = fixture(folder / "fpc_port", "fpc_port", changes.get("fpc_port", []),
                                      limits=charged["fpc_port"])
            fixture(folder / "fpc_top", "fpc_top", changes.get("fpc_top", []), partition_power,
                    limits=charged["fpc_top"])
            arguments_case = argparse.Namespace(port=folder / "fpc_port", top=folder / "fpc_top", config=folder,
                                                before=None, before_config=None, label="made-up run",
                                                before_label="")
            outcomes.append(self_test_case(name, expected, arguments_case))

        # The real runs: with gates, a copy in which every gate opens in every cycle must fail on
        # each gated pin. Without any gate (release 1.1), the runs themselves must fail on each pin.
        if arguments.port and arguments.top:
            copies = {}
            opened = 0
            for level, folder in (("fpc_port", arguments.port), ("fpc_top", arguments.top)):
                try:
                    copies[level], gated = open_every_cycle(folder, level, work)
                except (ReadError, OSError, KeyError) as error:
                    print(f"FAIL self-test/{level} run copy: {error}")
                    outcomes.append(False)
                    break
                print(f"{level}: {gated} gated SRAM clock pins opened in every cycle in a copy of {folder}")
                opened += gated
            if len(copies) == 2 and opened:
                arguments_case = argparse.Namespace(port=copies["fpc_port"], top=copies["fpc_top"],
                                                    config=arguments.config, configs=arguments.configs,
                                                    before=None, before_config=None,
                                                    label="copy of the runs", before_label="")
                outcomes.append(self_test_case("runs with every gate open in every cycle", "open", arguments_case,
                                               opened))
            elif len(copies) == 2:
                arguments_case = argparse.Namespace(port=arguments.port, top=arguments.top, config=arguments.config,
                                                    configs=arguments.configs, before=None, before_config=None, label="runs without gates",
                                                    before_label="")
                outcomes.append(self_test_case("runs without gates", "gate", arguments_case,
                                               sum(PINS_EXPECTED.values())))
    finally:
        shutil.rmtree(work, ignore_errors=True)
    print(f"self-test: {sum(outcomes)} passed, {len(outcomes) - sum(outcomes)} failed")
    return 0 if all(outcomes) else 1


def main():
    parser = argparse.ArgumentParser(description="SRAM clock gates, their open share, SRAM charge, block power "
                                     "and static drop of a partition run and a top run of sign-off")
    parser.add_argument("--port", default=ROOT / "build" / "signoff" / "fpc_port", type=Path,
                        help="the partition's sign-off run folder")
    parser.add_argument("--top", default=ROOT / "build" / "signoff" / "fpc_top", type=Path,
                        help="the top's sign-off run folder")
    parser.add_argument("--config", default=ROOT, type=Path,
                        help="checkout whose signoff/LEVEL.toml and limits the runs used")
    parser.add_argument("--configs", nargs=2, metavar=("PORT", "TOP"), default=("fpc_port", "fpc_top"),
                        help="the sign-off configurations that the runs used, such as an ECO's")
    parser.add_argument("--label", default="this run")
    parser.add_argument("--before", nargs=2, metavar=("PORT_RUN", "TOP_RUN"), type=Path,
                        help="run folders of an earlier release, for a before-and-after table")
    parser.add_argument("--before-config", type=Path, help="checkout of the earlier release (default --config)")
    parser.add_argument("--before-label", default="before")
    parser.add_argument("--self-test", action="store_true",
                        help="made-up runs, and a copy of --port and --top with every gate always open")
    parser.add_argument("--work", type=Path, help="folder for the self-test's copies")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test(arguments)
    return 1 if run(arguments) else 0


if __name__ == "__main__":
    sys.exit(main())
