#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import os
import re
import sys

LEVELS = ["fpc_port", "fpc_top"]
MODES = ["func100", "func50", "shift"]
CORNERS = ["SS", "TT", "FF"]
CHECKS = ["setup", "hold"]
COLUMNS = ["level", "mode", "corner", "check", "group", "worst_ps", "tns_ps", "violations", "endpoints"]
VIEW_ROLES = {"SS": "slow", "TT": "typical", "FF": "fast"}
DIFFERENCE_PS = 1.0
EXCERPT_STAGES = 3

ROW = re.compile(r"^\s*(?:(\d+)\s+)?(?:(-?\d+\.\d)\s+)?(-?\d+\.\d)\s+(\S.*)$")
PIN_ROW = re.compile(r"^[\^v] (\S+) \(([^)]*)\)$")
INPUT_LINE = re.compile(r"^INPUT (netlist|spef|sdc|liberty) (\S+)$")
DERATE_LINE = re.compile(r"^DERATE set_timing_derate (?:-(cell_delay|net_delay) )?-(early|late) (\d+\.\d+)"
                         r"(?: \[get_lib_cells \{([^}]+)\}\])?$")
ITEM_TEXT = re.compile(r"^(-?\d+(?:\.\d+)?(?:e-?\d+)?) ns \(at least [^)]*\), (.+)$")


class InputError(Exception):
    pass


def fail(text):
    print(f"timing_tables: {text}", file=sys.stderr)
    sys.exit(1)


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{where}: not a number: {text!r}")


# INPUTS
def read_rows(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise InputError(f"{path} is missing or empty")
    rows = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != COLUMNS:
            raise InputError(f"{path}:1: the header is {header}, not {COLUMNS}")
        for line, fields in enumerate(reader, start=2):
            where = f"{path}:{line}"
            if len(fields) != len(COLUMNS):
                raise InputError(f"{where}: {len(fields)} fields, not {len(COLUMNS)}")
            row = dict(zip(COLUMNS, fields))
            if row["level"] not in LEVELS or row["mode"] not in MODES or row["corner"] not in CORNERS \
                    or row["check"] not in CHECKS or not row["group"]:
                raise InputError(f"{where}: unknown level, mode, corner, check or group: {fields}")
            for name in ("worst_ps", "tns_ps"):
                row[name] = number(row[name], where)
            for name in ("violations", "endpoints"):
                if not row[name].isdigit():
                    raise InputError(f"{where}: {name} is not a count: {row[name]!r}")
                row[name] = int(row[name])
            key = (row["level"], row["mode"], row["corner"], row["check"], row["group"])
            if key in rows:
                raise InputError(f"{where}: a second row for {' '.join(key)}")
            rows[key] = row
    for level in LEVELS:
        for mode in MODES:
            for corner in CORNERS:
                for check in CHECKS:
                    if not any(key[:4] == (level, mode, corner, check) for key in rows):
                        raise InputError(f"{path}: no {check} row for {level} {mode} {corner}")
    return rows


def read_paths(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise InputError(f"{path} is missing or empty")
    inputs = {}
    derates = []
    blocks = {}
    key = None
    with open(path) as handle:
        for number_of_line, line in enumerate(handle, start=1):
            line = line.rstrip("\n")
            where = f"{path}:{number_of_line}"
            if key is not None:
                if line == "END PATH":
                    blocks[key] = parse_report(body, f"{path} ({' '.join(key)})")
                    key = None
                else:
                    body.append(line)
                continue
            if line.startswith("PATH "):
                fields = line.split(" ", 5)
                if len(fields) != 6 or fields[1] not in LEVELS or fields[4] not in CHECKS:
                    raise InputError(f"{where}: unparsed path heading: {line}")
                key = tuple(fields[1:])
                body = []
            elif match := INPUT_LINE.match(line):
                inputs.setdefault(match.group(1), []).append(match.group(2))
            elif match := DERATE_LINE.match(line):
                derates.append(match.groups())
            elif line.strip():
                raise InputError(f"{where}: unparsed line: {line}")
    if key is not None:
        raise InputError(f"{path}: the path {' '.join(key)} has no END PATH")
    for name in ("netlist", "spef", "sdc", "liberty"):
        if name not in inputs:
            raise InputError(f"{path}: no INPUT {name} line")
    if not derates:
        raise InputError(f"{path}: no DERATE line")
    return inputs, derates, blocks


# PATH REPORTS
def parse_report(lines, where):
    report = {"rows": []}
    for line in lines:
        if not line.strip() or set(line.strip()) == {"-"} or line.split() == ["Fanout", "Delay", "Time", "Description"]:
            continue
        for label in ("Startpoint", "Endpoint", "Path Group", "Path Type"):
            if line.startswith(label + ": "):
                if label in report:
                    raise InputError(f"{where}: more than one path in the report")
                report[label] = line[len(label) + 2:]
                break
        else:
            match = ROW.match(line)
            if not match:
                raise InputError(f"{where}: unparsed line: {line}")
            fanout, delay, time, description = match.groups()
            report["rows"].append({"line": line, "delay": None if delay is None else float(delay),
                                   "time": float(time), "text": description})
    for label in ("Startpoint", "Endpoint", "Path Group", "Path Type"):
        if label not in report:
            raise InputError(f"{where}: no {label} line")
    texts = [row["text"] for row in report["rows"]]
    for text in ("data arrival time", "data required time"):
        if text not in texts:
            raise InputError(f"{where}: no '{text}' line")
    slacks = [row for row in report["rows"] if re.fullmatch(r"slack \((MET|VIOLATED)\)", row["text"])]
    if len(slacks) != 1:
        raise InputError(f"{where}: {len(slacks)} slack lines")
    report["slack"] = slacks[0]["time"]
    report["excerpt"] = excerpt(report, where)
    return report


def pin_of(row):
    match = PIN_ROW.match(row["text"])
    return match.group(1) if match else None


def excerpt(report, where):
    rows = report["rows"]
    start_name = report["Startpoint"].split(" ")[0]
    end_name = report["Endpoint"].split(" ")[0]
    texts = [row["text"] for row in rows]
    arrival = texts.index("data arrival time")
    required = texts.index("data required time")

    # Launch: from the start point's own pin, the largest stages, the end pin
    data = rows[:arrival]
    starts = [index for index, row in enumerate(data)
              if pin_of(row) in (start_name,) or (pin_of(row) or "").startswith(start_name + "/")]
    if not starts:
        raise InputError(f"{where}: no row of the start point {start_name}")
    first = starts[0]
    if first > 0 and data[first - 1]["text"].endswith("input external delay"):
        first -= 1
    last = len(data) - 1
    end_pin = pin_of(data[last]) or ""
    if end_pin != end_name and not end_pin.startswith(end_name + "/"):
        raise InputError(f"{where}: the last row before the arrival is not the end point {end_name}")
    stages = range(starts[0] + 1, last)
    kept = sorted(sorted(stages, key=lambda index: -(data[index]["delay"] or 0.0))[:EXCERPT_STAGES])
    chosen = sorted(set(range(first, starts[0] + 1)) | set(kept) | {last})
    lines = [f"Startpoint: {report['Startpoint']}", f"Endpoint: {report['Endpoint']}"]
    previous = None
    for index in chosen:
        if previous is not None and index > previous + 1:
            lines.append(f"{'':>20}... {index - previous - 1} more stages")
        lines.append(data[index]["line"])
        previous = index
    lines.append(rows[arrival]["line"])

    # Capture: the clock arrival at the end point and what follows it
    capture = rows[arrival + 1:required + 1]
    pins = [index for index, row in enumerate(capture) if pin_of(row)]
    for index, row in enumerate(capture):
        if pin_of(row) and index != pins[-1]:
            continue
        if row["text"] in ("clock source latency", "clock reconvergence pessimism") and not row["delay"]:
            continue
        if row["text"].startswith("clock ") and row["text"].endswith(" edge)"):
            continue
        lines.append(row["line"])
    slack = [row for row in rows if row["text"].startswith("slack (")][0]
    lines.append(slack["line"])
    return lines


# SIGN-OFF RUN
def signoff_items(run):
    path = os.path.join(run, "report.json")
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    with open(path) as handle:
        report = json.load(handle)
    try:
        items = report["checks"]["slack"]["items"]
    except (KeyError, TypeError):
        raise InputError(f"{path}: no checks.slack.items")
    found = {}
    for item in items:
        name = item.get("name", "")
        parts = name.split("/")
        if len(parts) != 3 or parts[0] not in CHECKS:
            continue
        match = ITEM_TEXT.match(item.get("text", ""))
        if not match:
            raise InputError(f"{path}: unparsed slack item {name}: {item.get('text')!r}")
        found[tuple(parts)] = (float(match.group(1)) * 1000.0, match.group(2))
    for mode in MODES:
        for corner in CORNERS:
            for check in CHECKS:
                if (check, mode, corner) not in found:
                    raise InputError(f"{path}: no slack item {check}/{mode}/{corner}")
    return report, found


def check_views(top_report, views, recorded_as):
    recorded = top_report.get("inputs", {})
    for role in VIEW_ROLES.values():
        name = f"fpc_port_{role}.lib"
        path = os.path.join(views, name)
        if not os.path.isfile(path):
            raise InputError(f"{path} is missing")
        key = f"{recorded_as}/{name}"
        if key not in recorded:
            raise InputError(f"the top's report.json records no checksum for {key}")
        with open(path, "rb") as handle:
            digest = hashlib.sha256(handle.read()).hexdigest()
        if digest != recorded[key]:
            raise InputError(f"{path} is not the view that the top's sign-off run read")


def check_inputs(path, inputs, run, views, level, mode, corner):
    expected = {"netlist": os.path.join(run, "layout", "final.v"),
                "spef": os.path.join(run, "parasitics", f"{corner}.spef")}
    for name, wanted in expected.items():
        if [os.path.realpath(file) for file in inputs[name]] != [os.path.realpath(wanted)]:
            raise InputError(f"{path}: the session read {name} {inputs[name]}, not {wanted}")
    if [os.path.basename(file) for file in inputs["sdc"]] != [f"{level}_{mode}.sdc"]:
        raise InputError(f"{path}: the session read the SDC {inputs['sdc']}, not {level}_{mode}.sdc")
    if level == "fpc_top":
        view = os.path.realpath(os.path.join(views, f"fpc_port_{VIEW_ROLES[corner]}.lib"))
        if view not in [os.path.realpath(file) for file in inputs["liberty"]]:
            raise InputError(f"{path}: the session did not read the partition view {view}")


# DOCUMENT
def ps(value):
    return f"{value:.1f}"


def spoken(words):
    words = list(words)
    return words[0] if len(words) == 1 else ", ".join(words[:-1]) + " and " + words[-1]


def same_point(ours, theirs):
    return theirs == ours or theirs.startswith(ours + "/")


def describe_derates(derates, where):
    general = {}
    cells = {}
    for kind, side, value, lib_cells in derates:
        if lib_cells:
            if kind != "cell_delay":
                raise InputError(f"{where}: unparsed derate on {lib_cells}")
            cells.setdefault(lib_cells.split("/")[-1], {})[side] = value
        else:
            general[side] = value
    if set(general) != {"early", "late"}:
        raise InputError(f"{where}: no early and late derate for every cell and net")
    text = f"cells and nets are derated by {float(general['early']):.2f} early and {float(general['late']):.2f} late"
    by_value = {}
    for cell, sides in sorted(cells.items()):
        if set(sides) != {"early", "late"}:
            raise InputError(f"{where}: {cell} lacks an early or late derate")
        by_value.setdefault((float(sides["early"]), float(sides["late"])), []).append(f"``{cell}``")
    for (early, late), names in sorted(by_value.items()):
        text += f", and {spoken(names)} by {early:.2f} and {late:.2f}"
    return text


def shown(path):
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    absolute = os.path.abspath(path)
    return os.path.relpath(absolute, root) if absolute.startswith(root + os.sep) else absolute


def table(level, rows, signoff):
    header = ["Mode", "Corner", "Group", "Setup worst (ps)", "Setup TNS (ps)", "Setup failing / timed",
              "Hold worst (ps)", "Hold TNS (ps)", "Hold failing / timed", "Sign-off setup (ps)",
              "Sign-off hold (ps)"]
    lines = [".. list-table::", "   :header-rows: 1", ""]
    lines.append("   * - " + header[0])
    lines += ["     - " + cell for cell in header[1:]]
    for mode in MODES:
        for corner in CORNERS:
            groups = sorted({key[4] for key in rows if key[:3] == (level, mode, corner)})
            for number_in_block, group in enumerate(groups):
                cells = [mode, corner] if number_in_block == 0 else ["", ""]
                cells.append(group)
                for check in CHECKS:
                    row = rows.get((level, mode, corner, check, group))
                    if row:
                        cells += [ps(row["worst_ps"]), ps(row["tns_ps"]), f"{row['violations']} / {row['endpoints']}"]
                    else:
                        cells += ["", "", ""]
                if number_in_block == 0:
                    cells += [ps(signoff[(check, mode, corner)][0]) for check in CHECKS]
                else:
                    cells += ["", ""]
                lines.append("   * - " + cells[0])
                lines += ["     - " + cell for cell in cells[1:]]
    return [line.rstrip() for line in lines]


def worst_by_check(rows, level, mode, corner, check):
    found = [row for key, row in rows.items() if key[:4] == (level, mode, corner, check)]
    return min(found, key=lambda row: row["worst_ps"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", action="append", required=True, help="LEVEL=FOLDER of a sign-off run")
    parser.add_argument("--views", required=True, help="folder of the partition's Liberty views")
    parser.add_argument("--views-recorded-as", default="build/fpc_port/views",
                        help="the views' folder as the top's sign-off configuration names it")
    parser.add_argument("csv")
    parser.add_argument("paths", nargs="+")
    arguments = parser.parse_args()

    try:
        runs = {}
        for entry in arguments.run:
            level, _, folder = entry.partition("=")
            if level not in LEVELS or not folder:
                raise InputError(f"--run {entry}: give LEVEL=FOLDER for {' or '.join(LEVELS)}")
            runs[level] = folder
        if set(runs) != set(LEVELS):
            raise InputError(f"--run is needed for {' and '.join(LEVELS)}")

        rows = read_rows(arguments.csv)
        blocks = {}
        derates = {level: set() for level in LEVELS}
        for path in arguments.paths:
            inputs, session_derates, session_blocks = read_paths(path)
            if not session_blocks:
                raise InputError(f"{path}: no path")
            level, mode, corner = next(iter(session_blocks))[:3]
            check_inputs(path, inputs, runs[level], arguments.views, level, mode, corner)
            derates[level].update(session_derates)
            for key, block in session_blocks.items():
                if key in blocks:
                    raise InputError(f"{path}: a second path for {' '.join(key)}")
                blocks[key] = block
        for key, row in rows.items():
            if key not in blocks:
                raise InputError(f"no worst path for {' '.join(key)}")
            if abs(blocks[key]["slack"] - row["worst_ps"]) > 0.11:
                raise InputError(f"{' '.join(key)}: the path report gives {blocks[key]['slack']} ps, "
                                 f"the table {row['worst_ps']} ps")
        for key in blocks:
            if key not in rows:
                raise InputError(f"a path without a table row: {' '.join(key)}")

        reports = {}
        signoff = {}
        for level in LEVELS:
            reports[level], signoff[level] = signoff_items(runs[level])
        check_views(reports["fpc_top"], arguments.views, arguments.views_recorded_as)
        derate_text = {level: describe_derates(derates[level], level) for level in LEVELS}
    except InputError as error:
        fail(str(error))

    # OPENING
    out = [f".. Generated by scripts/timing_tables.py from the sign-off run folders "
           f"{shown(runs['fpc_port'])} and {shown(runs['fpc_top'])}. Do not edit.", ""]
    out += ["Timing by mode and corner", "=========================", ""]
    verdicts = {level: reports[level].get("verdict", "none") for level in LEVELS}
    if len(set(verdicts.values())) == 1:
        verdict = f"verdict {verdicts['fpc_top']} at both levels"
    else:
        verdict = spoken(f"verdict {verdicts[level]} at {level}" for level in LEVELS)
    out.append(
        f"These tables give setup and hold slack by path group at both levels, in the modes "
        f"{spoken(MODES)} and at the corners {spoken(CORNERS)}. They were timed in OpenROAD, "
        f"the timer that sign-off runs, on the sign-off runs in ``{shown(runs['fpc_port'])}`` and ``{shown(runs['fpc_top'])}`` "
        f"(sign-off {reports['fpc_top'].get('version', 'of unknown version')}, {verdict}). Each session "
        f"read the run's netlist (``layout/final.v``) and the parasitics of its corner "
        f"(``parasitics/SS.spef``, ``TT.spef`` or ``FF.spef``), and the mode's SDC "
        f"(``constraints/LEVEL_MODE.sdc``).")
    out.append("")
    out.append(
        "The Liberty set is the one that sign-off loads for the corner: the kit's LVT, RVT and SLVT "
        "libraries, with the clock gate's CLK to GCLK fall arc taken without its ENA and SE condition, "
        "the SRAM views, and at the top the partition view of the corner (``fpc_port_slow.lib``, "
        "``fpc_port_typical.lib`` or ``fpc_port_fast.lib``). The views that were read have the checksums "
        "that the top's sign-off run recorded.")
    out.append("")
    out.append(
        f"Clocks are propagated and the analysis is on-chip variation. In the partition, "
        f"{derate_text['fpc_port']}. At the top, {derate_text['fpc_top']}.")
    out.append("")
    out.append(
        "Groups are named by capture clock. Paths under set_max_delay are in the group ``path delay``, "
        "which has no hold side. The recovery checks of the reset synchronisers are bounded that way in "
        "every mode, so they are counted there. TNS sums the negative slack of "
        "every endpoint of a group. The last two columns give sign-off's own worst setup and hold item "
        "of the mode and corner. Pulse width and minimum period are not in these tables.")
    out.append("")

    # COMPARISON
    differences = []
    at_ports = True
    for level in LEVELS:
        for mode in MODES:
            for corner in CORNERS:
                for check in CHECKS:
                    ours = worst_by_check(rows, level, mode, corner, check)
                    theirs, path = signoff[level][(check, mode, corner)]
                    if abs(ours["worst_ps"] - theirs) > DIFFERENCE_PS:
                        block = blocks[(level, mode, corner, check, ours["group"])]
                        start = block["Startpoint"].split(" ")[0]
                        end = block["Endpoint"].split(" ")[0]
                        their_start, _, their_end = path.partition(" to ")
                        text = f"- {level} {mode} {corner} {check}: {ps(ours['worst_ps'])} ps against {ps(theirs)} ps, "
                        if same_point(start, their_start) and same_point(end, their_end):
                            text += f"both on ``{start}`` to ``{end}``"
                        else:
                            text += f"on ``{start}`` to ``{end}`` here and ``{path}`` in sign-off"
                        differences.append(text)
                        if "(input port" not in block["Startpoint"] and "(output port" not in block["Endpoint"]:
                            at_ports = False
    if differences:
        out.append(f"The worst slack differs from sign-off's by more than {DIFFERENCE_PS:.0f} ps here:")
        out.append("")
        out += differences
        if at_ports:
            out.append("")
            out.append("Each of these paths starts or ends at a port, whose budget the SDC counts from the "
                       "register nearest the mean clock arrival.")
    else:
        out.append(f"Every worst slack is within {DIFFERENCE_PS:.0f} ps of sign-off's own item.")
    out.append("")

    # TABLES
    for level, title in (("fpc_port", "Partition"), ("fpc_top", "Top")):
        heading = f"{title} ({level})"
        out += [heading, "-" * len(heading), ""]
        out += table(level, rows, signoff[level])
        out.append("")

    # WORST PATHS
    out += ["Worst paths", "-----------", ""]
    out.append("Each excerpt is the worst path of its group over all modes and corners, with the start "
               "point's own row, the three largest stages, the end point and the capture side. Times are "
               "in ps.")
    out.append("")
    for level in LEVELS:
        for check in CHECKS:
            groups = sorted({key[4] for key in rows if key[0] == level and key[3] == check})
            for group in groups:
                keys = [key for key in rows if key[0] == level and key[3] == check and key[4] == group]
                key = min(keys, key=lambda key: (rows[key]["worst_ps"], MODES.index(key[1]), CORNERS.index(key[2])))
                out.append(f"{level}, {check}, ``{group}``, worst in {key[1]} at {key[2]}::")
                out.append("")
                out += ["   " + line.rstrip() for line in blocks[key]["excerpt"]]
                out.append("")

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(out).rstrip("\n") + "\n")
    print(f"timing_tables: wrote {arguments.out} ({len(rows)} rows, {len(differences)} differences over "
          f"{DIFFERENCE_PS:.0f} ps)")


if __name__ == "__main__":
    main()
