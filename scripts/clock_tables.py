#!/usr/bin/env python3
import argparse
import csv
import math
import os
import re
import sys
from pathlib import Path

LEVELS = ["fpc_port", "fpc_top"]
LEVEL_TITLES = {"fpc_port": "Partition (fpc_port)", "fpc_top": "Top (fpc_top)"}
RECEIVE = {"func100": "rx_hi", "func50": "rx_lo"}
RATE_MODES = ["func100", "func50"]
PORTS = [f"u_port{port}" for port in range(8)]
KIT_SLEW_PS = 60.0

# LOG LINES
# Every line that starts with CLOCK or FIGURE must match one of these; the timer's own output
# is skipped.
HEADER = re.compile(r"^CLOCK (fpc_port|fpc_top) (\w+) (ss|ff|tt): (\S+), parasitics (.+)$")
PASSED = re.compile(r"^CLOCK PASS (fpc_port|fpc_top) (\w+) (ss|ff|tt)$")
FAILED = re.compile(r"^CLOCK FAIL (fpc_port|fpc_top) (\w+) (ss|ff|tt): \d+ failed$")
FIGURE = re.compile(r"^FIGURE (\w+) (-?\d+(?:\.\d+)?)$")
SLEW = re.compile(r"^CLOCK {6}slew of (\S+): (\d+) pins, worst (\d+\.\d) ps at (\S+), (\d+) over (\d+) ps, (\d+) of them sinks$")
DETAIL = [
    re.compile(r"^CLOCK {6}(core_clk|rx_hi|rx_lo)_(insertion|skew) +-?\d+\.\d ps(, limit +\d+\.\d ps)? (at|from) \S+$"),
    re.compile(r"^CLOCK {6}clock_slew +\d+\.\d ps(, limit +\d+\.\d ps)? at \S*, \d+ pins( \(kit limit 60 ps at typical: (over|within)\))?$"),
    re.compile(r"^CLOCK {6}core_clk sinks \d+ \(\d+ partition pins\), tree pins \d+$"),
    re.compile(r"^CLOCK {6}core_clk at the top's own registers -?\d+\.\d to -?\d+\.\d ps, \d+ sinks$"),
    re.compile(r"^CLOCK {6}core_clk at u_port\d/core_clk .+ ps$"),
    re.compile(r"^CLOCK {6}(rx_hi|rx_lo) sinks \d+ through the mux, \d+ before it: .*$"),
    re.compile(r"^CLOCK {6}(rx_hi|rx_lo)_\d at u_port\d/(rx_hi|rx_lo) .+ ps$"),
    re.compile(r"^CLOCK {6}(rx_hi|rx_lo) total insertion .+$"),
    re.compile(r"^CLOCK note: .+$"),
]
OTHER_FAIL = re.compile(r"^CLOCK FAIL .+$")


class Missing(Exception):
    pass


def read_log(path, level, mode, corner):
    if not path.is_file():
        raise Missing(f"no log {path}")
    session = {"figures": {}, "slew": {}, "failures": [], "verdict": None, "layout": None, "parasitics": None}
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.startswith(("CLOCK", "FIGURE")):
                continue
            where = f"{path}:{number}"
            if match := HEADER.match(line):
                if match.group(1, 2, 3) != (level, mode, corner):
                    raise Missing(f"{where}: log of {' '.join(match.group(1, 2, 3))}, expected {level} {mode} {corner}")
                session["layout"] = match.group(4)
                session["parasitics"] = match.group(5)
            elif match := PASSED.match(line):
                session["verdict"] = "PASS"
            elif match := FAILED.match(line):
                session["verdict"] = "FAIL"
            elif match := FIGURE.match(line):
                session["figures"][match.group(1)] = float(match.group(2))
            elif match := SLEW.match(line):
                tree, pins, worst, _, over, reference, sinks_over = match.groups()
                session["slew"][tree] = {"pins": int(pins), "worst": float(worst), "over": int(over),
                                         "reference": float(reference), "sinks_over": int(sinks_over)}
            elif any(pattern.match(line) for pattern in DETAIL):
                pass
            elif OTHER_FAIL.match(line):
                session["failures"].append(line)
            else:
                raise Missing(f"{where}: unparsed line: {line}")
    if session["verdict"] is None or session["layout"] is None:
        raise Missing(f"{path}: no verdict or no header line, so the session did not finish")
    return session


def read_slew(path, level, mode, corner):
    if not path.is_file():
        raise Missing(f"no slew file {path}")
    trees = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        if next(reader, None) != ["level", "mode", "corner", "tree", "pin", "slew_ps"]:
            raise Missing(f"{path}: unexpected header")
        for number, row in enumerate(reader, 2):
            if len(row) != 6 or tuple(row[:3]) != (level, mode, corner):
                raise Missing(f"{path}:{number}: unparsed row: {row}")
            try:
                slew = float(row[5])
            except ValueError:
                raise Missing(f"{path}:{number}: unparsed slew: {row}") from None
            trees.setdefault(row[3], []).append(slew)
    return trees


def percentile(values, share):
    ordered = sorted(values)
    return ordered[max(0, math.ceil(share * len(ordered)) - 1)]


def figure(session, name, where):
    if name not in session["figures"]:
        raise Missing(f"{where}: no FIGURE {name}")
    return session["figures"][name]


def table(header, rows):
    cells = [[str(cell) for cell in row] for row in [header] + rows]
    widths = [max(len(row[index]) for row in cells) for index in range(len(header))]
    border = "  ".join("=" * width for width in widths)
    text = [border, "  ".join(cell.ljust(width) for cell, width in zip(cells[0], widths)).rstrip(), border]
    text += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in cells[1:]]
    return text + [border, ""]


def spoken(items):
    items = list(items)
    return items[0] if len(items) == 1 else ", ".join(items[:-1]) + " and " + items[-1]


def ps(value):
    return f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser(description="Clock-tree tables from the clock runs of both levels")
    parser.add_argument("--checks", required=True, type=Path, help="folder of the clock runs (CHECKS_DIR)")
    parser.add_argument("--modes", default="func100 func50 shift")
    parser.add_argument("--corners", default="ss ff tt")
    parser.add_argument("--run", required=True, help="the run that made the layouts, as the report names it")
    parser.add_argument("--output", required=True, type=Path)
    arguments = parser.parse_args()
    modes = arguments.modes.split()
    corners = arguments.corners.split()

    # READ EVERY SESSION
    sessions = {}
    try:
        for level in LEVELS:
            for mode in modes:
                for corner in corners:
                    log = arguments.checks / level / f"clock_{mode}_{corner}.log"
                    session = read_log(log, level, mode, corner)
                    slews = read_slew(arguments.checks / level / f"clock_slew_{mode}_{corner}.csv", level, mode, corner)
                    if set(slews) != set(session["slew"]):
                        raise Missing(f"{log}: trees {sorted(session['slew'])} in the log, {sorted(slews)} in its slew file")
                    for tree, values in slews.items():
                        summary = session["slew"][tree]
                        if len(values) != summary["pins"] or abs(max(values) - summary["worst"]) > 0.06:
                            raise Missing(f"{log}: slew file disagrees with the log on {tree}")
                        summary["p99"] = percentile(values, 0.99)
                    sessions[level, mode, corner] = session
    except Missing as error:
        print(f"CLOCK TABLES FAIL {error}", file=sys.stderr)
        return 1

    try:
        text = write(sessions, modes, corners, arguments)
    except Missing as error:
        print(f"CLOCK TABLES FAIL {error}", file=sys.stderr)
        return 1
    arguments.output.write_text(text)
    passed = sum(session["verdict"] == "PASS" for session in sessions.values())
    print(f"CLOCK TABLES {arguments.output}: {len(sessions)} sessions, {passed} passed")
    return 0


def write(sessions, modes, corners, arguments):
    rate_modes = [mode for mode in RATE_MODES if mode in modes]
    lines = [f".. Generated by scripts/clock_tables.py from the clock runs on {arguments.run}. Do not edit.", ""]
    title = f"Clock trees of {arguments.run}"
    lines += [title, "=" * len(title), ""]

    # OPENING
    passed = sum(session["verdict"] == "PASS" for session in sessions.values())
    lines += [
        f"We ran ``make clock-reports`` on {arguments.run}, in {spoken(modes)} at "
        f"{spoken(corner.upper() for corner in corners)}, one session each. "
        f"{passed} of {len(sessions)} sessions passed. The layouts and parasitics read are these:",
        "",
    ]
    rows = []
    for level in LEVELS:
        layouts = sorted({session["layout"] for key, session in sessions.items() if key[0] == level})
        read = [sessions[level, mode, corner]["parasitics"] for mode in modes for corner in corners]
        files = {}
        for entry in read:
            entry = re.sub(r"^extracted \((.*)\)$", r"\1", entry)
            folder, name = os.path.split(entry) if entry.startswith("/") else ("", entry)
            files.setdefault(folder, [])
            if name not in files[folder]:
                files[folder].append(name)
        parasitics = "; ".join(f"``{folder}/`` {spoken(names)}" if folder else spoken(names)
                               for folder, names in files.items())
        rows.append([level, spoken(f"``{layout}``" for layout in layouts), parasitics])
    lines += table(["Level", "Layout", "Parasitics"], rows)
    lines += [
        "Every pin's slew is in ``build/checks/<level>/clock_slew.csv``. Arrivals are the late ones with "
        "the SDC's derates, measured from the clock's pin. Insertion and skew are judged at SS and FF "
        "against 650 ps and 60 ps (120 ps across levels) for core_clk and 380 ps and 60 ps for the "
        "receive clocks, and are only reported at TT. Shift has no insertion or skew target, so only its "
        "slew is read.",
        "",
    ]

    for level in LEVELS:
        heading = LEVEL_TITLES[level]
        lines += [heading, "-" * len(heading), ""]

        # INSERTION AND SKEW
        if rate_modes:
            rows = []
            for mode in rate_modes:
                receive = RECEIVE[mode]
                for corner in corners:
                    session = sessions[level, mode, corner]
                    where = f"{level} {mode} {corner}"
                    prefix = f"{mode}_{corner}"
                    row = [mode, corner.upper(), ps(figure(session, f"{prefix}_core_clk_max_ps", where)),
                           ps(figure(session, f"{prefix}_core_clk_skew_ps", where)), receive]
                    if level == "fpc_port":
                        row += [ps(figure(session, f"{prefix}_{receive}_max_ps", where)),
                                ps(figure(session, f"{prefix}_{receive}_skew_ps", where))]
                    else:
                        row += [ps(figure(session, f"{prefix}_{receive}_max_ps", where)),
                                ps(figure(session, f"{prefix}_{receive}_port_spread_ps", where))]
                    rows.append(row + [session["verdict"]])
            if level == "fpc_port":
                lines += ["Insertion and skew inside the partition, in ps. The receive figures count the "
                          "registers behind the mux (``u_clkmux.u_or3``) from the partition's receive pin.", ""]
                header = ["Mode", "Corner", "core_clk insertion", "core_clk skew", "Receive clock",
                          "Receive insertion", "Receive skew", "Verdict"]
            else:
                lines += ["Insertion and skew across both levels, in ps. Each partition pin counts with the "
                          "partition's own earliest and latest arrival of the same mode and corner. The "
                          "receive insertion is the largest of the eight ports, from the top port through the "
                          "partition's mux, and the spread is that of the eight ports' largest insertions.", ""]
                header = ["Mode", "Corner", "core_clk insertion", "core_clk skew", "Receive clock",
                          "Largest port insertion", "Spread across ports", "Verdict"]
            lines += table(header, rows)

        # CORE_CLK AT EACH PARTITION
        if level == "fpc_top":
            for mode in rate_modes:
                lines += [f"core_clk at each partition in {mode}, in ps. The pin arrival is at the "
                          "partition's core_clk pin, the total adds the partition's own earliest and latest "
                          "arrival, and the skew is taken against the top's own registers.", ""]
                header = ["Instance"]
                for corner in corners:
                    header += [f"{corner.upper()} pin", f"{corner.upper()} total", f"{corner.upper()} skew"]
                rows = []
                for instance in PORTS:
                    row = [f"``{instance}``"]
                    for corner in corners:
                        session = sessions[level, mode, corner]
                        where = f"{level} {mode} {corner}"
                        prefix = f"{mode}_{corner}_core_clk_{instance}"
                        row += [ps(figure(session, f"{prefix}_pin_ps", where)),
                                f"{ps(figure(session, f'{prefix}_min_ps', where))} to "
                                f"{ps(figure(session, f'{prefix}_max_ps', where))}",
                                ps(figure(session, f"{prefix}_skew_ps", where))]
                    rows.append(row)
                row = ["Top's own registers"]
                for corner in corners:
                    session = sessions[level, mode, corner]
                    where = f"{level} {mode} {corner}"
                    prefix = f"{mode}_{corner}_core_clk"
                    row += ["", f"{ps(figure(session, f'{prefix}_own_min_ps', where))} to "
                                f"{ps(figure(session, f'{prefix}_own_max_ps', where))}", ""]
                rows.append(row)
                lines += table(header, rows)

            # RECEIVE CLOCK OF EACH PORT
            for mode in rate_modes:
                receive = RECEIVE[mode]
                lines += [f"{receive} of each port in {mode}, in ps. The top arrival runs from the top port "
                          f"``{receive}_<k>`` to ``u_port<k>/{receive}``, and the total adds the partition's "
                          "latest arrival behind its pin.", ""]
                header = ["Instance"]
                for corner in corners:
                    header += [f"{corner.upper()} top arrival", f"{corner.upper()} total"]
                rows = []
                for instance in PORTS:
                    row = [f"``{instance}``"]
                    for corner in corners:
                        session = sessions[level, mode, corner]
                        where = f"{level} {mode} {corner}"
                        prefix = f"{mode}_{corner}_{receive}_{instance}"
                        row += [ps(figure(session, f"{prefix}_pin_ps", where)),
                                ps(figure(session, f"{prefix}_max_ps", where))]
                    rows.append(row)
                inner_row = ["Partition, behind the pin"]
                spread_row = ["Spread across ports"]
                for corner in corners:
                    session = sessions[level, mode, corner]
                    where = f"{level} {mode} {corner}"
                    prefix = f"{mode}_{corner}_{receive}"
                    inner_row += [f"{ps(figure(session, f'{prefix}_inner_min_ps', where))} to "
                                  f"{ps(figure(session, f'{prefix}_inner_max_ps', where))}", ""]
                    spread_row += ["", ps(figure(session, f"{prefix}_port_spread_ps", where))]
                lines += table(header, rows + [inner_row, spread_row])

        # SLEW BY TREE
        lines += [f"Clock slew by tree, in ps. The pins are the ports, buffer, gate and mux pins and the "
                  f"sinks' clock pins of each tree, and the last column counts the sinks (register, SRAM "
                  f"and partition clock pins) among the pins over the reference. Where no SDC sets "
                  f"``set_max_transition -clock_path``, the kit's {KIT_SLEW_PS:.0f} ps at typical is the "
                  "reference at every corner, although sign-off judges it at register clock pins at TT "
                  "only. The 99th percentile is the nearest rank.", ""]
        rows = []
        for mode in modes:
            for corner in corners:
                session = sessions[level, mode, corner]
                for tree, summary in session["slew"].items():
                    rows.append([mode, corner.upper(), tree, summary["pins"], ps(summary["worst"]),
                                 ps(summary["p99"]), f"{summary['reference']:.0f}", summary["over"],
                                 summary["sinks_over"]])
        lines += table(["Mode", "Corner", "Tree", "Pins", "Worst", "99th percentile", "Reference",
                        "Over", "Sinks over"], rows)

    # FAILURES
    failures = [f"{' '.join(key)}: {line}" for key, session in sessions.items() for line in session["failures"]]
    heading = "Failures"
    lines += [heading, "-" * len(heading), ""]
    if failures:
        lines += ["The sessions printed these failures:", "", ".. code-block:: text", ""]
        lines += [f"   {line}" for line in failures] + [""]
    else:
        lines += ["No session printed a failure.", ""]
    return "\n".join(lines)


if __name__ == "__main__":
    sys.exit(main())
