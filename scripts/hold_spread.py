#!/usr/bin/env python3
import argparse
import math
import os
import sys
import tempfile

SIGNOFF_HEADER = ["level", "mode", "corner", "group", "pin", "slack_ps"]
FLOW_HEADER = ["level", "stage", "corner", "clock", "pin", "slack_ps"]
FLOW_CORNERS = {"SS": ["slow"], "FF": ["fast"], "TT": ["slow", "fast"]}
HOLD_CORNERS = {"SS": "slow", "FF": "fast"}


class TableError(Exception):
    pass


def read_table(path, header):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise TableError(f"{path} is missing or empty")
    rows = []
    with open(path) as table:
        first = table.readline().rstrip("\n").split("\t")
        if first != header:
            raise TableError(f"{path}: unexpected header {first}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise TableError(f"{path}:{number}: unparsed line {line.rstrip()!r}")
            try:
                fields[-1] = float(fields[-1])
            except ValueError:
                fields[-1] = math.nan
            if not math.isfinite(fields[-1]):
                raise TableError(f"{path}:{number}: slack is not a finite number: {line.rstrip()!r}")
            # The database and the netlist escape bus brackets differently.
            fields[4] = fields[4].replace("\\", "")
            rows.append(fields)
    if not rows:
        raise TableError(f"{path}: no endpoint rows")
    return rows


def mode_clocks(mode, clocks):
    """Flow clocks whose paths belong to a sign-off mode."""
    if mode == "shift":
        return {clock for clock in clocks if clock == "scan_clk"}
    wanted = "rx_hi" if mode == "func100" else "rx_lo"
    return {clock for clock in clocks
            if clock in ("core_clk", "pclk") or clock.startswith(wanted)}


def flow_clock(level, mode, group):
    # In shift the partition's own mode file names the core_clk pin's clock core_clk, and the
    # flow puts scan_clk on that pin, so the flow's shift paths at the core side are scan_clk's.
    if level == "fpc_port" and mode == "shift" and group == "core_clk":
        return "scan_clk"
    return group


def percentile(values, share):
    ordered = sorted(values)
    rank = max(1, math.ceil(share * len(ordered)))
    return ordered[rank - 1]


def compare(level, mode, corner, flow_corner, signoff_rows, flow_rows, window):
    flow_clocks = {row[3] for row in flow_rows}
    flow_slack = {(row[3], row[4]): row[5] for row in flow_rows if row[2] == flow_corner}
    flow_pins = {}
    for row in flow_rows:
        if row[2] == flow_corner:
            flow_pins.setdefault(row[4], set()).add(row[3])

    result = {"compared": [], "missing": {}, "other_groups": {}, "flow_only": 0, "lowest": None}
    timed = set()
    for _, _, _, group, pin, slack in signoff_rows:
        clock = flow_clock(level, mode, group)
        if clock in flow_clocks and (result["lowest"] is None or slack < result["lowest"]):
            result["lowest"] = slack
        if group in flow_clocks or clock in flow_clocks:
            timed.add((clock, pin))
        if slack >= window:
            continue
        if clock not in flow_clocks:
            result["other_groups"][group] = result["other_groups"].get(group, 0) + 1
            continue
        if (clock, pin) in flow_slack:
            result["compared"].append((flow_slack[(clock, pin)] - slack, slack, flow_slack[(clock, pin)], clock, pin))
            continue
        if pin not in flow_pins:
            reason = "pin not timed in the flow"
        else:
            reason = "flow times it under " + " ".join(sorted(flow_pins[pin])) + " only"
        result["missing"].setdefault(reason, []).append(pin)

    # Endpoints near the limit in the flow that sign-off does not time in this mode
    for row in flow_rows:
        if row[2] == flow_corner and row[3] in mode_clocks(mode, flow_clocks) and row[5] < window \
           and (row[3], row[4]) not in timed:
            result["flow_only"] += 1
    return result


def statistics(differences):
    if not differences:
        return None
    return {
        "median": percentile(differences, 0.5),
        "p95": percentile(differences, 0.95),
        "p99": percentile(differences, 0.99),
        "max": max(differences),
        "above": sum(1 for value in differences if value > 0),
    }


def figure(value):
    return "-" if value is None else f"{value:+.1f}"


def run(arguments, out):
    def say(*items):
        print(*items, file=out)

    levels = arguments.levels.split()
    modes = arguments.modes.split()
    corners = arguments.corners.split()
    stages = arguments.stages.split()
    guards = {}
    for item in arguments.guard:
        level, _, value = item.partition("=")
        guards[level] = float(value)

    flow = {}
    for level in levels:
        for stage in stages:
            rows = read_table(os.path.join(arguments.dir, f"flow_{level}_{stage}.tsv"), FLOW_HEADER)
            if {(row[0], row[1]) for row in rows} != {(level, stage)}:
                raise TableError(f"flow_{level}_{stage}.tsv holds rows of another level or stage")
            flow[(level, stage)] = rows
    signoff = {}
    for level in levels:
        for mode in modes:
            for corner in corners:
                rows = read_table(os.path.join(arguments.dir, f"signoff_{level}_{mode}_{corner}.tsv"), SIGNOFF_HEADER)
                if {(row[0], row[1], row[2]) for row in rows} != {(level, mode, corner)}:
                    raise TableError(f"signoff_{level}_{mode}_{corner}.tsv holds rows of another session")
                signoff[(level, mode, corner)] = rows

    say(f"Hold slack spread, flow minus sign-off, in ps ({arguments.run})")
    say(f"Sign-off endpoints with hold slack below {arguments.window:g} ps, by capture clock")
    worst = {}
    worst_kept = {}
    lowest = {}
    details = []
    for stage in stages:
        say()
        say(f"Flow stage {stage}")
        line = "{:<9} {:<8} {:<7} {:<5} {:>8} {:>8} {:>9} {:>8} {:>8} {:>8} {:>8} {:>7} {:>8} {:>8}"
        say(line.format("level", "mode", "corner", "flow", "compared", "missing", "flow_only",
                        "median", "p95", "p99", "max", "above0", "lowest", "max_kept"))
        for level in levels:
            for mode in modes:
                for corner in corners:
                    for flow_corner in FLOW_CORNERS[corner]:
                        result = compare(level, mode, corner, flow_corner, signoff[(level, mode, corner)],
                                         flow[(level, stage)], arguments.window)
                        differences = [item[0] for item in result["compared"]]
                        figures = statistics(differences)
                        # Endpoints whose flow slack fell by more than the drift limit between the
                        # last hold repair and the final view changed after that repair.
                        kept = differences
                        if stage != stages[-1]:
                            final = {(row[3], row[4]): row[5] for row in flow[(level, stages[-1])]
                                     if row[2] == flow_corner}
                            kept = [item[0] for item in result["compared"]
                                    if item[2] - final.get((item[3], item[4]), item[2]) <= arguments.drift]
                            changed = [item for item in result["compared"]
                                       if item[2] - final.get((item[3], item[4]), item[2]) > arguments.drift]
                            for item in sorted(changed, reverse=True):
                                details.append(f"{stage} {level} {mode} {corner}/{flow_corner}: changed after repair, "
                                               f"spread {item[0]:+.1f} at {item[4]} ({item[3]}, flow {item[2]:+.1f}, "
                                               f"final {final[(item[3], item[4])]:+.1f}, sign-off {item[1]:+.1f})")
                        missing = sum(len(pins) for pins in result["missing"].values())
                        say(line.format(level, mode, corner, flow_corner, len(differences), missing,
                                          result["flow_only"],
                                          *(figure(figures and figures[key]) for key in ("median", "p95", "p99", "max")),
                                          "-" if figures is None else figures["above"], figure(result["lowest"]),
                                          figure(max(kept) if kept else None)))
                        for reason, pins in sorted(result["missing"].items()):
                            details.append(f"{stage} {level} {mode} {corner}/{flow_corner}: {len(pins)} missing, "
                                           f"{reason} (first {pins[0]})")
                        for group, count in sorted(result["other_groups"].items()):
                            details.append(f"{stage} {level} {mode} {corner}/{flow_corner}: {count} endpoints in "
                                           f"group '{group}', which names no flow clock, not compared")
                        if result["compared"]:
                            top = max(result["compared"])
                            details.append(f"{stage} {level} {mode} {corner}/{flow_corner}: largest spread "
                                           f"{top[0]:+.1f} at {top[4]} ({top[3]}, flow {top[2]:+.1f}, "
                                           f"sign-off {top[1]:+.1f})")
                        if corner in HOLD_CORNERS and flow_corner == HOLD_CORNERS[corner]:
                            key = (stage, level, corner)
                            lowest[key] = min(lowest.get(key, math.inf), result["lowest"] or math.inf)
                            if figures and (key not in worst or figures["max"] > worst[key][0]):
                                worst[key] = (figures["max"], mode)
                            if kept and (key not in worst_kept or max(kept) > worst_kept[key][0]):
                                worst_kept[key] = (max(kept), mode)

    say()
    say("Notes")
    for item in details:
        say(f"  {item}")

    say()
    say(f"Derived hold margin: the largest spread of any mode, rounded up, plus the level's guard")
    # A corner at which no sign-off endpoint comes within the window gives no spread, and its
    # hold does not bind, so it is reported without a margin.
    stage = stages[0]
    compared = False
    for level in levels:
        margins = {}
        for corner in HOLD_CORNERS:
            if (stage, level, corner) not in worst:
                say(f"MARGIN {level} {corner} none (no sign-off endpoint below {arguments.window:g} ps in any mode, "
                    f"lowest sign-off slack {figure(lowest.get((stage, level, corner)))} ps)")
                continue
            compared = True
            spread, mode = worst[(stage, level, corner)]
            guard = guards.get(level, 0.0)
            margins[corner] = max(0, math.ceil(spread)) + guard
            say(f"MARGIN {level} {corner} {margins[corner]:g} ps (spread {spread:+.1f} ps in {mode} at {stage}, "
                f"guard {guard:g} ps)")
            if len(stages) > 1 and (stage, level, corner) in worst_kept:
                spread, mode = worst_kept[(stage, level, corner)]
                say(f"MARGIN_KEPT {level} {corner} {max(0, math.ceil(spread)) + guard:g} ps (spread {spread:+.1f} ps "
                    f"in {mode}, without endpoints that lost more than {arguments.drift:g} ps after the repair)")

        # Flow endpoints that a repair to the larger margin would act on, at each corner
        if margins:
            largest = max(margins.values())
            for corner, flow_corner in HOLD_CORNERS.items():
                pins = {row[4] for row in flow[(level, stage)] if row[2] == flow_corner and row[5] < largest}
                say(f"BELOW {level} {corner} {len(pins)} flow endpoints below {largest:g} ps at {stage}")
    if not compared:
        raise TableError(f"no endpoint was compared at stage {stage}")
    return 0


SELF_TEST_FLOW = """level\tstage\tcorner\tclock\tpin\tslack_ps
fpc_port\t5_1_grt\tslow\tcore_clk\tu_a/D\t20.0
fpc_port\t5_1_grt\tfast\tcore_clk\tu_a/D\t16.0
fpc_port\t5_1_grt\tfast\tscan_clk\tu_b/SI\t15.0
"""
SELF_TEST_SIGNOFF = """level\tmode\tcorner\tgroup\tpin\tslack_ps
fpc_port\t{mode}\t{corner}\tcore_clk\tu_a/D\t18.0
fpc_port\t{mode}\t{corner}\tcore_clk\tu_c/D\t12.0
"""


def self_test():
    """Runs the join on a small good set, then on damaged copies, each of which must fail."""
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        def write(name, text):
            with open(os.path.join(folder, name), "w") as handle:
                handle.write(text)

        def attempt(label, expect_ok):
            nonlocal failures
            arguments = argparse.Namespace(dir=folder, levels="fpc_port", modes="func100", corners="SS FF",
                                           stages="5_1_grt", window=40.0, guard=[], run="self-test",
                                           drift=10.0)
            sink = open(os.devnull, "w")
            try:
                run(arguments, sink)
                ok = True
            except TableError as error:
                ok = False
                message = str(error)
            sink.close()
            verdict = "as expected" if ok == expect_ok else "WRONG"
            if ok != expect_ok:
                failures += 1
            print(f"HOLD SPREAD SELF-TEST {label}: {'passed' if ok else 'refused: ' + message} ({verdict})")

        def good():
            write("flow_fpc_port_5_1_grt.tsv", SELF_TEST_FLOW)
            for corner in ("SS", "FF"):
                write(f"signoff_fpc_port_func100_{corner}.tsv", SELF_TEST_SIGNOFF.format(mode="func100", corner=corner))

        good()
        attempt("good tables", True)
        os.remove(os.path.join(folder, "signoff_fpc_port_func100_FF.tsv"))
        attempt("missing sign-off table", False)
        good()
        write("flow_fpc_port_5_1_grt.tsv", SELF_TEST_FLOW + "fpc_port\t5_1_grt\tslow\tcore_clk\tu_d/D\n")
        attempt("short line", False)
        good()
        write("flow_fpc_port_5_1_grt.tsv", SELF_TEST_FLOW + "fpc_port\t5_1_grt\tslow\tcore_clk\tu_d/D\tINF\n")
        attempt("slack INF", False)
        good()
        write("flow_fpc_port_5_1_grt.tsv", SELF_TEST_FLOW.replace("slack_ps", "slack"))
        attempt("wrong header", False)
        good()
        write("signoff_fpc_port_func100_SS.tsv", SELF_TEST_SIGNOFF.format(mode="func50", corner="SS"))
        attempt("rows of another mode", False)
        good()
        write("flow_fpc_port_5_1_grt.tsv", "level\tstage\tcorner\tclock\tpin\tslack_ps\n")
        attempt("header only", False)

    # The good set's figures: u_a/D is compared (+2.0 at SS, -2.0 at FF) and u_c/D is missing.
    flow_rows = [line.split("\t") for line in SELF_TEST_FLOW.strip().split("\n")[1:]]
    for row in flow_rows:
        row[5] = float(row[5])
    signoff_rows = [line.split("\t") for line in SELF_TEST_SIGNOFF.format(mode="func100", corner="SS").strip().split("\n")[1:]]
    for row in signoff_rows:
        row[5] = float(row[5])
    result = compare("fpc_port", "func100", "SS", "slow", signoff_rows, flow_rows, 40.0)
    expected = ([round(item[0], 1) for item in result["compared"]] == [2.0]
                and sum(len(pins) for pins in result["missing"].values()) == 1)
    print(f"HOLD SPREAD SELF-TEST join figures: {'as expected' if expected else 'WRONG'}")
    if not expected:
        failures += 1

    if failures:
        print(f"HOLD SPREAD SELF-TEST FAIL: {failures} cases")
        return 1
    print("HOLD SPREAD SELF-TEST PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Join the flow's and sign-off's hold slack by endpoint.")
    parser.add_argument("--dir")
    parser.add_argument("--levels", default="fpc_port fpc_top")
    parser.add_argument("--modes", default="func100 func50 shift")
    parser.add_argument("--corners", default="SS FF TT")
    parser.add_argument("--stages", default="5_1_grt 6_final")
    parser.add_argument("--window", type=float, default=40.0)
    parser.add_argument("--guard", action="append", default=[], help="LEVEL=PS added to the level's margin")
    parser.add_argument("--drift", type=float, default=10.0,
                        help="flow slack lost between the first and last stage that marks a later change")
    parser.add_argument("--run", default="")
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test()
    if not arguments.dir:
        parser.error("--dir is required")
    try:
        return run(arguments, sys.stdout)
    except TableError as error:
        print(f"HOLD SPREAD FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
